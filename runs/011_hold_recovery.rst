.. ----------------------------------------------------------------------------
.. 011_hold_recovery.rst: hold repair, spare cells and power, release 1.1
.. ----------------------------------------------------------------------------

=========================================
Run 11: hold recovery and spare cells
=========================================

1 Run
-----

Release 1.0 signed off with 4,313 hold-repair cells, about a tenth of the
placed cells, while every class of them held 12 to 38 ps of median hold
slack against the block's worst +2.7 ps (run 9, section 3). This run takes
that area and power back from the same RTL, constraints and outline, and
puts spare cells into the base layers. The trials of section 3 were judged
at global route and on the final layout, from the placement of release 1.0
(trials t and v) or the placement with spare cells (trials w and x).
The figures of section 4 come from a fresh clone of commit 03eded3, beside
the locked limits, with an empty build folder and an empty home folder,
which ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in 59 minutes,
synthesis to GDS, the whole sign-off command and the eight own checks. Its
final DEF is byte for byte that of the working build of the same commit
(SHA-256 9ec08377...).

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        15 of 15 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  slack        36 of 36 items passed, 274 s
   PASS  drc          3 of 3 items passed, 666 s
   PASS  gatesim      22 of 22 items passed, 734 s
   PASS  power        4 of 4 items passed, 750 s
   PASS  ir           2 of 2 items passed, 835 s
   PASS  clocks       16 of 16 items passed, 1516 s
   PASS  sdc          21 of 21 items passed, 1520 s
   SIGNOFF PASS niort_ecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS 16 chains shift through their netlist length
   PASS every core point within 20.0 um of a spare set (0 farther, worst 16.9 um at (125.7, 24.7))
   PASS quarter load 30.6%, idle 5.1% of full (TT corner)
   own checks: 8 passed, 0 failed

2 Causes and fixes
------------------

The hold cells of release 1.0 were read by class on its final layout
(``make report-hold``) and with the new per-endpoint report of hold slack at
each repair stage against sign-off (``make report-hold-gap``).

Scan links (1,899 cells). The chains were stitched by location before the
clock tree, so most links joined flops of different clock leaves. Links
within one leaf held 11.4 ps or more of hold at FF without a cell, while 762
links across leaves would have stood below 2.7 ps without theirs. The chains are now cut again once
the trees are built, from whole leaves, and within a chain the leaves run in
10 ps arrival bins from the latest to the earliest
(``flow/scan_reorder.tcl``).

Input ports (2,112 cells on 1,151 endpoints). A port's minimum delay is 0 ps
from the mean clock arrival, and the port register sees its own clock late by
the derate and its place behind its slice gate, so each path needs 20 to 40
ps at FF. In release 1.0 each port had an HB1 port buffer and 1.8 hold cells.
The port buffer is now itself sized, after the clock tree, to the smallest
delay cell that meets hold there (``flow/port_hold.tcl``). A move of the port
registers' clocks was tried and dropped (trials v1 and v2).

Margin. Hold was repaired after the clock tree on placement parasitics and
again at global route, each with a 5 ps margin, and picked the delay cell with
the most delay for its area. A third of the endpoints near zero slipped
between the two stages and took a second cell. The repair after the clock
tree is gone. Global route repairs only as far as its 10 ps check needs
(margin -5 ps). A new stage after detailed routing (``flow/hold_eco.tcl``)
extracts the layout, gives each endpoint below the floor one delay cell of the
smallest size that lifts it, and trims every delay cell to the smallest that
keeps 8 ps above the floor. The floor comes from the measured gap below.

The hold gap report of the release 1.0 layout, over the endpoints whose
repair-stage slack lay within -5 to +15 ps, is listed below (ps, sign-off
minus repair stage, FF, mode ``func``).

==================  =========  =======  =======  =======  =======
Stage               Endpoints  Least    1%       5%       Median
==================  =========  =======  =======  =======  =======
Global route            3,520     -8.9     -2.8     -1.7     +0.1
Routed extraction       3,137     -2.7     -1.5     -1.0     -0.4
==================  =========  =======  =======  =======  =======

The 1.0 worst endpoint (a scan link at +2.7 ps) stood at +8.2 ps at global
route, above the 5 ps margin, and lost 5.5 ps by sign-off. A global-route
margin from the least gap would be 2.7 + 8.9 = 11.6 ps, set by one endpoint
whose reference register differed between the stages, so the floor is
applied on the routed extraction instead. On the first full layout of this
work the routed extraction read up to 3.3 ps above sign-off, and the stage's
own extraction up to 0.8 ps above the final one, and the worst sign-off hold
came out at +2.2 ps with a 5.5 ps floor. The floor is therefore 2.7 + 3.3 +
1 = 7 ps.

Spare cells and the clock tree. The 32 spare flops, left on the clock roots
for the tree builder, took tree buffers of their own (708 against 644 without
spares), and the standard cells drew 37.79 mW at full load, 0.4% above
release 1.0. They are now kept out of the build and hung on existing tree
nets, and the tree builder clusters up to 40 sinks within 60 um, so that a
gate's 32 to 64 flops take one or two leaf buffers. On the new trees the SRAM
gate hang left leads of -6 to 47 ps, so each gate's last net is now picked
among its 16 best candidates by the lead it gives, in two passes.

Other findings: with the delay cells open to setup repair, 644 output port
buffers had become HB1 delay cells; the delay cells are now opened for hold
repair only. The timer's own hold repair on the routed database added about
950 cells for 4 endpoints below the floor, so the post-route stage inserts its
cells itself.

3 Trials
--------

Each trial ran the clock tree, routing, the post-route stage where it existed
and the final stage. Cells are the hold-repair cells of the final layout,
area is that of all delay cells, and the slacks are on the flow's own
extraction. Power is the own check's full-load standard-cell power at TT.

=====  ===========================================  ======  ========  =======  =======  ========
Trial  Change                                       Hold    Delay     Setup    Hold     Power
                                                    cells   um2       ps       ps       mW
=====  ===========================================  ======  ========  =======  =======  ========
1.0    release 1.0                                  4,313   409.9     +21.3    +2.3     37.63
t1     scan reorder, port sizing, old margins       2,784   329.5     +47.9    +8.6
t3     no repair after the tree, global route -5,   1,789   263.9     +44.6    +7.1
       timer's repair after routing, floor 4
v1     t3 with port gates 12 ps earlier at SS       1,591   246.7     +18.3    +7.6
v2     t3 with port gates 24 ps earlier at SS       1,537   234.1     +20.9    +6.9
w3     spares, global route +3                      2,915   306.6     +30.3    +6.4
w5     spares, global route +6 (measured), floor    2,131   227.2     +47.8    +5.2
       4, trim, delay cells out of setup repair
w7     spares, global route -5, own post-route      1,267   176.9     +47.9    +5.5     37.79
       cells, floor 5.5
x1     w7 with spare flops hung after the build     1,704   194.4     +25.6    +5.5     37.16
x2     x1 with clusters of 40 sinks in 60 um        1,402   187.7     +27.1    +5.5     36.80
x8     x2 with the SRAM gates settled               1,166   170.8     +31.0    +5.5     36.75
11     x8 with the floor at 7 ps                    1,353   181.8     +31.0    +7.0     36.78
=====  ===========================================  ======  ========  =======  =======  ========

The trials v1 and v2 took 30 to 55% of the input hold cells away, but cost the
gate enables about 25 ps of setup and spread the port registers' arrivals at
SS from 5 ps to 13 and 33 ps, and were dropped. Trial w5 used the global-route
margin from the 1st percentile of the measured gap (6 ps) and met the cell
target only just. The layout of w7 was signed off (SIGNOFF PASS) but missed
the power target. The leads of x1 and x2 left the specification's tolerance
(down to 1.9 and 16.5 ps), which x8 mended.

4 Release 1.0 against 1.1
-------------------------

The figures of both layouts are listed below. The 1.0 column was measured on
the release 1.0 layout with the same scripts. Power is at TT in the
workload's windows, from the own power check
(``scripts/power_windows.sh``), with the sign-off power check beside it.

================================================  ======================  ======================
Figure                                            Release 1.0 (run 10)    Release 1.1 (run 11)
================================================  ======================  ======================
Hold-repair cells, count / area                   4,313 / 291.5 um2       1,353 / 87.2 um2
Delay cells HB1 to HB4, count / area              6,321 / 409.9 um2       2,393 / 181.8 um2
  of them port buffers                            1,850 / 109.1 um2       1,160 / 105.7 um2
Input port buffers, all                           1,225 / 73.3 um2        1,225 / 110.8 um2
Output port buffers, all                          1,225 / 82.6 um2        1,225 / 89.9 um2
Clock tree cells (buffers and gates)              843 / 250.9 um2         726 / 218.4 um2
Placed standard cells / area                      45,809 / 6,923.7 um2    43,114 / 6,780.2 um2
Spare cells                                       0                       488
Routed wire, signal and clock                     354,488 um              350,434 um
Full load, standard cells (own check, TT)         37.63 mW                36.78 mW (-2.2%)
  flops / clock tree / delay cells                16.68 / 6.84 / 2.24     16.80 / 6.20 / 0.95
  other buffers / logic                           1.34 / 10.53            2.38 / 10.47
25% load, standard cells (share of full)          11.61 mW (30.9%)        11.25 mW (30.6%)
Idle, standard cells (share of full)              2.07 mW (5.5%)          1.87 mW (5.1%)
Sign-off power check, full load, cells + SRAMs    68.84 mW                68.04 mW
  standard cells / clock / leakage                36.95 / 6.67 / 1.35     36.16 / 6.08 / 1.34
Setup at SS, ``func`` / ``shift``                 +22.0 / +2,123.0 ps     +34.2 / +2,135.2 ps
Hold at FF, ``func`` and ``shift``                +2.7 ps                 +3.6 ps
Hold at SS, ``func`` and ``shift``                +15.6 ps                +15.3 ps
Static IR drop, VDD / VSS                         1.49% / 1.64%           2.12% / 1.79%
Port skew, worst clock                            16.4 ps                 24.7 ps (reg_clk)
Flops behind clock gates                          98.6% of 9,008          98.2% of 9,040
================================================  ======================  ======================

The other buffers grew by 1.0 mW, mostly because the 644 output port buffers
that had been HB1 delay cells are BUFx2 again, which moved their power from
the delay cells to this class. Net of that move, the hold cells and the
clock tree account for the saving of 0.84 mW. The IR drop rose at the trunk buffer
``clkbuf_3_4__f_clk``, where several SRAM clock gates now hang, and stays under
the 3% limit. The ``reg_clk`` port skew is that of a spare flop in chain 15
and is within its 88.9 ps window.

5 Hold classes and worst paths
------------------------------

The hold-repair cells by the class of endpoint they serve, at FF on the final
layout (``make report-hold``), are listed below.

==============  =============  =============  =============  =============
Class           1.0 cells      1.0 endpoints  1.1 cells      1.1 endpoints
==============  =============  =============  =============  =============
Input ports             2,112          1,151            933            863
Scan chain SI           1,899          1,839            105            103
SRAM pins                 126            150             35             21
Other D pins              147            231            260            235
Cross-clock                29             20             20             19
Total                   4,313                         1,353
==============  =============  =============  =============  =============

The worst paths of the final layout, from the sign-off timing reports, are
listed below.

==========================  ==================================================  =========
Check                       Path                                                Slack
==========================  ==================================================  =========
Setup, SS, ``func``         ``host_rd_ready`` to the clock gate enable of        +34.2 ps
                            return queue entry 3
Hold, FF, ``func``          ``host_wr_data[270]`` to                              +3.6 ps
                            ``u_encode.g_input[4].slice_q[14]``
Hold, FF, ``shift``         the same path                                         +3.6 ps
Hold, SS                    register to register                                 +15.3 ps
==========================  ==================================================  =========

The hold gap report of the final layout (``make report-hold-gap``) gives, over
the 1,752 endpoints within -5 to 15 ps on the routed extraction, a least gap
of -3.8 ps against sign-off (1st percentile -2.6 ps). The worst sign-off
endpoint stood at 7.0 ps on the extraction and 3.6 ps at sign-off.

6 SRAM leads
------------

Only 35 hold cells remain on the SRAM pins (126 in release 1.0), so the lead
tolerance of specification section 12.4 was derived again from the slacks of
this layout. The least setup slack into an SRAM is 65.1 ps at SS, on the write
port of SRAM 1 at a lead of 49.2 ps, so every port meets setup up to a lead of
about 110 ps. The least hold slack at an SRAM input is 12.9 ps at FF, on the
write port of SRAM 9 at a lead of 45.8 ps, so a write port holds down to a
lead of about 33 ps. The read ports' inputs hold 162 ps or more and set no
lower bound. The tolerance is therefore 35 to 65 ps on the write ports and 25
to 65 ps on the read ports. The routed leads are 38.2 to 51.0 ps on the write
ports and 33.1 to 51.7 ps on the read ports, all within it.

7 Spare cells
-------------

488 spare cells in 32 sets, 1.1% of the placed cells: 64 inverters, 32 each
of NAND2, NOR2, AND2, OR2, XOR2, XNOR2, AO22 (the 2:1 mux), AO21 and OA21, 64
buffers, 32 tie cells, 8 clock gates and 32 scan flops (28 on ``clk`` in
chains 0 to 14, 4 on ``reg_clk`` in chain 15). ``scripts/check_spares.py``
counts them by kind and holds every point of the core to a set within 20 um,
and ``make check-spares-fault`` shows it failing on a copy without the sets of
the north-east sixth of the core (989 points beyond 20 um, worst 46.4 um).
The map of the final layout, as the check prints it:

.. code-block:: text

   +----------------------------------------------------------+
   |..........................................................|
   |....1........................1.......1.......1.......1....|
   |............1.......1..........MMM..MMM.....MMM..MMM......|
   |...............................MMM..MMM.....MMM..MMM..1...|
   |....................1..........MMM..MMM.....MMM..MMM......|
   |....1.......1.###########....1.MMM..MMM....1MMM..MMM.11...|
   |..............###########......MMM..MMM1....MMM..MMM.1....|
   |..............###########............................1....|
   |..............###########....1.......................1....|
   |....1.......1.###########MMM..MMM...1.MMM..MM1....MMM..MMM|
   |..............###########MMM..MMM.....MMM..MM.....MMM..MMM|
   |....................1....MMM..MMM.....MMM..MM.....MMM..MMM|
   |.........................MMM..MMM.....MMM..MM.....MMM..MMM|
   |....1.......1............MMM.1MMM....1MMM..MM.....MMM..MMM|
   |....................1........................1.......1....|
   |..........................................................|
   +----------------------------------------------------------+

8 Not done or not checked
-------------------------

- The own scripts time almost nothing in mode ``shift``, because the timer
  passes no clock through a clock gate held open with the kit's model. The
  hold gap report is therefore for mode ``func`` only, and the shift half of
  the hand-off constraint check compares little.
- The post-route floor rests on the gap of two layouts; a later layout can
  read a larger gap, which its gap report shows.
- The spare clock gates have their clock input tied, so a fix that uses one
  must time its branch again.
