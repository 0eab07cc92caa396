.. ----------------------------------------------------------------------------
.. 020_column_floorplan.rst: floorplan trial and placement of the derivative
.. ----------------------------------------------------------------------------

=====================================================
Run 20: floorplan trial and placement, column layout
=====================================================

1 Run
-----

Release 1.3's RTL and constraints (833 and 1,666 ps), laid out with
``VARIANT=col`` in the working build at eight threads (four or three where
several trials ran side by side), from the netlist that release 1.3's
synthesis gives. Scan flops, clock gates, 5% OCV and the 27 ps setup
uncertainty are in. Every figure of sections 2 to 5 was read from the stage
logs and reports of the build named; the static drop estimates are the
placement stage's (``analyze_power_grid`` at SS, vectorless), which read
3.11% (VDD) and 2.78% (VSS) on release 1.3's placement, whose routed
sign-off drop is 1.61% and 1.47%. The layout that this run settled is the
one of commit 665ad4e with the spare cells held (section 6).

2 Outline and keep-out
----------------------

The outline was sized from the synthesized cells (5,473.3 um2) and the ten
SRAMs (2,340.8 um2) at 56%, 1:2, on the site and row grid: core 83.484 x
166.860 um (1,546 sites by 618 rows), 56.1% as the floorplan stage counts
it (release 1.3: 52.2%), die 87.804 x 171.180 um with release 1.3's
2.16 um margin, 15,030 um2 (6.6% below release 1.3's 16,098 um2).

The monitor box is release 1.3's, 641 sites by 128 rows (34.614 x
34.560 um), centred halfway across the core and a quarter of the way up,
its lower left corner put on the grid first: x 26.622 to 61.236 um, y
26.730 to 61.290 um on the die. Its centre lies 0.027 um east and 0.135 um
north of the target (41.742, 41.715 um from the core's corner), half a site
and half a row, since the core's width and height minus the box's are odd
numbers of sites and rows. North of the box 107.7 um of core remain (the
plan's 108 um).

3 SRAM arrangement, bands and the gap the drop needs
----------------------------------------------------

The pairs keep release 1.3's orientation rule: SRAM j mirrored on the west
and SRAM j+5 unmirrored on the east of a 6 um pin channel, pins on M4 facing
the channel. Release 1.3's two rows, turned by a quarter, became two columns
north of the box: pairs 0, 2 and 4 in the west column and 1 and 3 in the
east one, each pair at the height of the read pins that carry its 64 bits,
so that each column leaves rows between its pairs for the logic that crosses
it from west to east (picture: ``build/niort_ecc_col/placed.png``).

========  ====================  ====================
Pair      x (um, die)           y (um, die)
========  ====================  ====================
0         14.656 to 37.448      61.824 to 89.824
1         50.368 to 73.112      79.920 to 107.920
2         14.656 to 37.448      101.232 to 129.232
3         50.368 to 73.112      122.592 to 150.592
4         14.656 to 37.448      140.400 to 168.400
========  ====================  ====================

The bands left, measured from each SRAM's halo to the core edge:

=====================================  ======================================  ======================================
Band                                   Release 1.3                             Derivative
=====================================  ======================================  ======================================
PHY ingress, pins to the SRAMs         11.32 um (south of the rows)            11.42 um (west of the columns)
Return queue, SRAMs to the host pins   11.44 um (north of the rows)            11.45 um (east of the columns)
Encoder (write path)                   40.39 um strip west of the box,         24.57 um band south of the box,
                                       86.4 um long, shared with the           83.5 um long (2,051 um2), the
                                       register file (3,490 um2)               encoder alone
Rows between SRAM rows (columns)       5.4 um                                  10.8 um
=====================================  ======================================  ======================================

The gap between the columns was set by the drop. With release 1.3's
5.4 um the rows between the columns, enclosed by SRAMs, drew their current
through few M5 to M8 stacks. The placement estimates, all with the same
first encoder fence (which, through the naming fault of section 4, held only
the encoder's unnamed cells):

==================  ============  ============  =============
Column gap          M8 pitch      VDD           VSS
==================  ============  ============  =============
5.4 um              10.8 um       5.78%         5.78%
10.8 um             10.8 um       4.27%         3.88%
10.8 um             5.4 um        2.66%         2.74%
10.8 um             5.4 um, M9    2.66%         2.72%
                    at 5.4 um
5.4 um              5.4 um        4.07%         4.34%
==================  ============  ============  =============

The worst spot moved from the 5.4 um gap (x 41 to 44 um) to the rows
between pairs 2 and 4 of the west column, and then to the ingress band
beside SRAM 2. M8 straps at 5.4 um (1.6 um wide, 1.1 um apart) with the
10.8 um gap gave 2.66% and 2.74%, below release 1.3's own estimate; M9 at
5.4 um changed nothing and was left at 10.8 um. With the corrected fence
of section 4, which packs the read path denser north of the box, the
estimate read 4.01% and 2.83%; routed sign-off read 1.16% and 1.20% on the
first routed layout (section 4) and 1.36% and 1.34% on the released one
(run 21), below the 2.12% and 1.79% limits.

The outcome: 56% keeps release 1.3's ingress and return bands and gives the
drop its gap, so the outline stays at 56% and is frozen with a goal on
``die_area_um2`` (at most 15,031 um2) in the derivative's configuration.
The write band is 24.57 um against release 1.3's 40.39 um strip, but it
holds the encoder alone, at 52% of its rows after placement.

4 Placement by data flow
------------------------

Each cell's unit comes from ``scripts/unit_cells.py``, which assigns cells
as the unit picture does. A first fence of the encoder missed every cell
with a bracket in its name (the table's names lost their escapes when read
as a Tcl list); the figures of section 3 come from that fence, the ones
below from the corrected one (split, not list reading). Placement at SS
times with ideal clocks. The distances are the mean and largest bounding
box (half perimeter) of the signal nets between two units, from
``placed.def``.

============================================  ========  ===========  ==============  ==============  ===========
Regions                                       Placed    Wire (HPWL)  Locator to      Correction to   Drop est.
                                              WNS (ps)  (um)         syndrome (um)   locator (um)    VDD / VSS
============================================  ========  ===========  ==============  ==============  ===========
none                                          +9.0      266,780      22.5 / 70.6     11.9 / 59.2     3.07 / 2.54
encoder in the south band (kept)              -7.6      280,847      29.1 / 72.1     7.6 / 66.0      4.01 / 2.83
encoder; locator between the columns          -15.0     302,481      33.1 / 67.9     27.3 / 65.4     3.70 / 1.71
encoder; locator between and beside the       -25.8     304,489      32.6 / 67.1     24.7 / 56.6     4.03 / 1.87
east column
encoder; syndrome and locator there           -48.0     318,723      22.7 / 50.7     23.8 / 74.0     2.91 / 3.53
release 1.3, final layout                     --        --           42.0 / 97.1     17.7 / 99.4     --
============================================  ========  ===========  ==============  ==============  ===========

Without regions the placer put the ingress at the west edge, the syndrome
trees beside the SRAM pairs whose bits they take, the correction logic east
of the columns and the return queue along the east edge, but 694 um2 of the
read path (correction 233, locator 180, return 166, syndrome 107 um2) in
the free rows of the write band. With the encoder fenced into that band,
the write path has it alone and the read path holds the core north of the
box and the strips beside it. Fencing the locator between the SRAM columns
(alone, or with the syndrome trees) did not bring it nearer to its
neighbours: the locator tables take few nets and many cells, and their
nets to the syndrome and correction grew longer, as did the wide data
nets that the fence pushed aside. The locator is left where the placer puts
it, in clusters: the largest in the strip east of the box, beside the
correction logic and the return queue, others beside the east pairs
(SRAMs 1, 6 and 8) and west of SRAM 2 beside a syndrome tree. No net
between locator and syndrome cells spans more than 72 um (release 1.3:
97 um), and none between locator and correction cells more than 66 um
(release 1.3: 99 um).

Both the unfenced layout and the kept one were routed and timed by the
sign-off command (``--only slack,power,ir``, own ``--out`` each), before
the spares were held:

=================================  ===============  ===============
Figure                             No regions       Encoder fence
=================================  ===============  ===============
Setup at SS, func                  +11.8 ps         +8.2 ps
Hold at FF / SS                    +5.5 / +14.4 ps  +2.2 / +17.6 ps
Static drop VDD / VSS              1.49% / 0.80%    1.16% / 1.20%
Power, cells and SRAMs (TT)        73.43 mW         74.99 mW
=================================  ===============  ===============

Both pass. The fence is kept for the write band that the plan gives the
write path and the lower VDD drop, at 3.6 ps of setup.

5 Failing endpoints at SS by class
----------------------------------

At the clock tree stage, with the tree built and the SRAM gates hung,
before and after the stage's setup repair (placement parasitics,
``scripts/setup_classes.tcl``), beside release 1.3's layout rebuilt in the
same working tree:

========  ==========  ==============================  ==================  ==================  ===================
Clock     Unit        Class                           Release 1.3,        Derivative,         Derivative,
                                                      before repair       before repair       after repair
========  ==========  ==============================  ==================  ==================  ===================
clk       port        register to output port         118, -81.0 ps       51, -81.2 ps        none below 20 ps
clk       u_locate    syndrome to locator tables      48, -72.7 ps        24, -55.3 ps        none below 20 ps
clk       u_return    input port to register          83, -40.5 ps        18, -36.4 ps        none below 20 ps
clk       u_align     SRAM clock gate enable          3, -18.4 ps         none                none below 20 ps
reg_clk   all         register clock                  none                none                none below 20 ps
========  ==========  ==============================  ==================  ==================  ===================

Release 1.3 after the same repair: 288 endpoints below 20 ps, worst
-15.9 ps (register to output port). The derivative's worst output paths
start at encoder input registers and end at scan outputs (a path that
shift mode times); its locator paths are shorter than release 1.3's, and
no class needed SLVT: the swap on global routes found no endpoint below
5 ps and swapped no cell. The run went on to routing.

6 Spare cells
-------------

Release 1.3's 7 x 4 grid would leave a core corner 21.7 um from a set on
this outline. 4 x 8 sets made the spares 1.44% of the logic cells, above
the spare check's 1.4%; 4 x 7 (20.9 x 23.8 um a set) with the four
register-file sets gives 512 spares in 32 sets, 1.23% of the logic cells.
Sets inside the encoder's fence join its group, or the legalizer moves them
out. On this outline the clock tree stage's repair placed every cell again
(wire -4.2%) and took the south band's sets up to 10 um from their points,
which left core points 30.4 um from a set; the spares are now held in place
once legalized (``SPARE_HOLD``), and every core point lies within 17.9 um
of a set with a free gate of each kind.

7 What was not done
-------------------

- The placement trials ran once each, with one seed; the fences' costs
  were not averaged over draws.
- The locator was not fenced beside the east pairs alone; the three fences
  tried all cost slack and wire.
