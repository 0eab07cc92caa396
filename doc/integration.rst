.. ----------------------------------------------------------------------------
.. integration.rst: Niort-ECC notes for controller integration
.. ----------------------------------------------------------------------------

===========================
Niort-ECC integration notes
===========================

--------
1 Block
--------

``niort_ecc`` is the chipkill ECC codec of one lockstep pair of DDR5 channels,
hardened as one flat ASAP7 block at 1.2 GHz with ten ``fakeregfile_64x64``
SRAMs. The PHY ports are on the south edge, the host ports on the north edge,
and the AXI4-Lite port, clocks, resets, interrupt and scan on the east edge. The
ports and protocols are specified in the *Niort-ECC interface* document, which
also gives the read-return, replay and interrupt rules that the controller must
follow (sections 3, 4, 7 and 8).

Release 1.3 is the 1.2 GHz grade of release 1.2, built again on all layers at
833 ps (``clk``) and 1,666 ps (``reg_clk``). Its pins, outline, keep-out,
supplies, power grid and register map are release 1.2's; its abstract adds
obstructions on the SLVT implant layers (section 3), and its timing views,
netlist, SPEF, standalone constraints and power reports are new. The figures
in these notes come from sign-off run 18 (commit 5baf614) and the hand-off set
built from its layout, whose final DEF equals that of the release run. All
coordinates are in um from the lower left corner of the die.

The outline is fixed and is listed below.

==============  ==========================================
Item            Value
==============  ==========================================
Die             177.444 x 90.720 um (16,097.7 um2)
Core            173.124 x 86.400 um (14,957.9 um2)
Core origin     (2.160, 2.160), a 2.16 um margin on each side
Rows            0.270 um high, on a 0.054 um site
==============  ==========================================

-------
2 Pins
-------

Every signal pin is a 24 x 84 nm rectangle at the die edge, on M5 on the north
and south edges and on M4 on the east edge. The pins of each interface are
listed below as placed in the final DEF. Positions are pin centres, x on the
north and south edges and y on the east edge.

========================  =====  ======  =====  ================  ===================================
Interface                 Pins   Side    Layer  Range (um)        Order from west (or south)
========================  =====  ======  =====  ================  ===================================
PHY write, A and B          644  south   M5     x 2.220-59.820    ``phy_a_wr_valid``, ``phy_a_wr_first``,
                                                                  ``phy_b_wr_valid``, ``phy_b_wr_first``,
                                                                  then codeword fields 0 to 3
PHY read, A and B           656  south   M5     x 59.964-175.212  fields 0 and 1, then A valid, first
                                                                  and tag bits 0 to 5, B valid, first
                                                                  and tag bits 0 to 5 (x 115.020-117.516),
                                                                  then fields 2 and 3
Host write                  515  north   M5     x 2.220-59.820    ``host_wr_valid``, ``host_wr_ready``,
                                                                  ``host_wr_last``, then data bits 0 to
                                                                  511
Host read return            523  north   M5     x 59.964-175.164  data bits 0 to 255, then valid, ready,
                                                                  tag bits 0 to 5, last, poison, replay
                                                                  (x 115.404-117.468), then bits 256
                                                                  to 511
AXI4-Lite                   102  east    M4     y 0.780-88.332    pin placer order (table below)
Clocks                        2  east    M4     y 57.996-58.092   ``clk``, then ``reg_clk``, adjacent
Resets                        2  east    M4     y 70.476-82.956   ``reg_rst_n``, then ``rst_n``
Interrupt                     1  east    M4     y 62.508          ``reg_irq``
Scan                         33  east    M4     y 54.156-89.868   pin placer order (table below)
========================  =====  ======  =====  ================  ===================================

On the north and south edges the data pins are grouped in codeword fields, so
that each field of the PHY pins lies directly below the host pins that carry the
same codewords. Within a field the PHY pins hold channel A's 80 bits and then
channel B's, and the host pins hold 128 bits, each with its lowest bit at the
west end. The fields are listed below, with the stretch of edge that holds both
the PHY and the host pins of each.

=====  ==========  ==========  =========  ===================  ===================
Field  PHY bits    Host bits   Codewords  Write stretch (um)   Read stretch (um)
=====  ==========  ==========  =========  ===================  ===================
0      0 to 79     0 to 127    0 and 4    x 2.556-16.524       x 59.964-88.620
1      80 to 159   128 to 255  1 and 5    x 16.620-30.972      x 88.812-115.212
2      160 to 239  256 to 383  2 and 6    x 31.068-45.420      x 117.660-146.364
3      240 to 319  384 to 511  3 and 7    x 45.468-59.820      x 146.508-175.212
=====  ==========  ==========  =========  ===================  ===================

Neighbouring pins are 48 to 96 nm apart (90 nm on average) among the PHY write
pins, 144 to 192 nm among the PHY read pins, 96 to 144 nm among the host write
pins and 192 to 240 nm among the host read pins.

The east pins were placed by the pin placer within the edge and are not in bit
order. Their groups are listed below from south to north.

===================================================  =====  ==================================
Pins                                                 Count  Range, y (um)
===================================================  =====  ==================================
``axi_wdata[20:10]``                                    11  0.780-1.740
``axi_r*``                                              36  50.508-61.644, mixed with the
                                                            scan and clock pins
``scan_en``                                              1  54.156
``scan_out[15:0]``                                      16  55.020-56.556
``clk``, ``reg_clk``                                     2  57.996, 58.092
``axi_ar*``                                             14  59.532-62.124
``reg_irq``                                              1  62.508
``axi_aw*``                                             14  62.700-67.116
``axi_wdata[6:0]``, ``axi_wvalid``, ``axi_wready``       9  64.428-67.308
``axi_b*``                                               4  66.060-68.940
``reg_rst_n``                                            1  70.476
``rst_n``                                                1  82.956
``axi_wdata[31:21]``, ``axi_wdata[9:7]``                14  87.084-88.332
``scan_in[15:0]``                                       16  88.428-89.868
===================================================  =====  ==================================

The block reads only ``axi_wdata[7:0]``, because its widest writable registers
hold eight bits (seven in release 1.1, which leaves ``axi_wdata[7]`` unread). The
other 24 write data pins have no load inside the block and sit at the two ends
of the edge.

------------------
3 Monitor keep-out
------------------

The keep-out for the chip's process and thermal monitor is placed as listed
below.

================  ==================  ==================
Item              Die (um)            Core (um)
================  ==================  ==================
x                 42.552 to 77.166    40.392 to 75.006
y                 28.080 to 62.640    25.920 to 60.480
Size              34.614 x 34.560     8.0% of the core
Centre            (59.859, 45.360)    W/3 and H/2
================  ==================  ==================

The block has a placement blockage and routing blockages on M1 to M5 over the
keep-out, and its rows stop at the keep-out's edges. The final layout therefore
has no cell, rail, strap or wire on M1 to M5 inside it. The block's own signals
cross it on M6 and M7 (490 M6 and 482 M7 wire segments), and its M6, M8 and M9
supply straps run through it. The top may use M1 to M5 inside the keep-out for
the monitor and its wiring.

The abstract LEF obstructs M1 to M9 and the cells' implant layers (LVTN,
LVTP, and SLVTN and SLVTP for the 254 SLVT cells of release 1.3) over the
whole outline, except over the keep-out, where M1 to M5 and every implant
layer are left open for the monitor. The SLVT implant obstructions are the
only difference from release 1.2's abstract; its 2,480 pins are equal in
name, direction, layer and shape.

---------------------------
4 Supplies and power grid
---------------------------

The block has one supply net, ``VDD``, and one ground net, ``VSS``. The grid
runs from rails on M1 and M2 through straps on M5, M6 and M8 to straps on M9,
which are the block's supply pins. Its layers are listed below, with the centre
line of the first strap of each net and the pitch between straps of one net.

=========  ==========  ==========  ==========  ======================  ==============================
Layer      Direction   Width (um)  Pitch (um)  First VSS / VDD (um)    Use
=========  ==========  ==========  ==========  ======================  ==============================
M1, M2     horizontal  0.018       0.540       on the row edges        cell rails
M5         vertical    0.120       5.400       x 2.460 / 2.652         core straps, none in the
                                                                       keep-out
M5         vertical    0.120       2.160       over each SRAM          SRAM straps, joined to the
                                                                       SRAM's M4 supply pins
M6         horizontal  0.288       5.400       y 2.673 / 3.057         core straps
M8         horizontal  1.600       10.800      y 4.160 / 9.560         core straps
M9         vertical    1.600       10.800      x 4.160 / 7.360         supply pins
=========  ==========  ==========  ==========  ======================  ==============================

Each net has 16 M9 straps, which run from y = 2.151 to 88.569 um. The VSS straps
are centred at x = 4.160 + 10.8k um and the VDD straps at x = 7.360 + 10.8k um,
for k = 0 to 15, so the last ones lie at 166.160 and 169.360 um. The top
connects its grid to these M9 straps. The block uses M1 to M7 for its signals and
M8 and M9 for its grid, so the top routes no wire across it.

---------
5 Clocks
---------

5.1 Clocks and modes
~~~~~~~~~~~~~~~~~~~~

The clocks and modes of the block are listed below.

==========  ==========================================================================
Name        Value
==========  ==========================================================================
clk         833 ps (1.2 GHz), core clock
reg_clk     1,666 ps (600 MHz), ``clk``'s source divided by two, rising edges
            on every other rising edge of ``clk``
func        both clocks at speed, ``scan_en`` held at 0
shift       both clocks at 5,000 ps (200 MHz), ``scan_en`` held at 1
==========  ==========================================================================

``reg_clk`` must be divided by two from the source of ``clk`` outside the block,
with both rising together. The block times the two as synchronous clocks and
passes events between them without synchronizers, so this relation must hold in
the chip. In the ``func`` mode ``scan_en`` must be held at 0, because it drives
the test enable of every clock gate. Scan chains 0 to 14 hold ``clk`` flops and
chain 15 holds ``reg_clk`` flops. The chains are stitched in layout, so their
order is that of the hand-off netlist.

5.2 Arrival at the clock ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rising edges of ``clk`` and ``reg_clk`` may arrive at the block's clock
ports at most 20 ps apart, in either direction, at every corner. The block's
constraints add these 20 ps to the uncertainty of every path between the two
clocks, which becomes 47 ps for setup and 28 ps for hold. A larger difference
can fail hold between the domains in the chip although the block is clean at
sign-off. The two clock pins sit 96 nm apart on the east edge to help the top
meet this.

5.3 Insertion delay
~~~~~~~~~~~~~~~~~~~

The insertion delays from the clock ports to the block's registers are listed
below, as ``clock_insertion.txt`` of the hand-off set gives them for the
``func`` mode. They were computed on the final layout of release 1.3 (the
layout of runs 18 and 19) with its extracted parasitics, one corner a session,
with the functional constraints and propagated clocks. The SS corner is 0.63
V and 100 C, the FF corner 0.77 V and 0 C. The mean is taken over the
registers of the midpoint of the early and late arrival of the rising edge,
which differ by the 5% derates; early and late are those of the register
nearest the mean, from which the port budgets count. Clock gates and SRAMs
are not counted as sinks.

=======  ======  ========  ========  ========
Clock    Corner  Mean      Early     Late
=======  ======  ========  ========  ========
clk      SS      233.8     211.7     256.0
reg_clk  SS      244.2     225.4     263.1
clk      FF      139.6     127.4     151.7
reg_clk  FF      143.9     134.7     153.0
=======  ======  ========  ========  ========

All delays are in ps. Over all registers the late SS arrivals of ``clk`` span
57 ps (sign-off's clock skew), and the registers on port paths lie within
37.1 ps of the mean, inside the 41.7 ps window of 5% of the period. The SRAM
clock pins are placed on the ``clk`` tree ahead of the registers, by 27.0 to
57.9 ps at SS (late SRAM pin arrivals of 197.8 to 227.6 ps in the flow's
final clock report), to cover the SRAM's input hold (block specification,
section 12.4). The figures include the ``BUFx4_ASAP7_75t_L`` that the
constraints put on each clock port.

---------
6 Resets
---------

The two resets are listed below with what each does alone.

==========  ========  ========================  ===================================================
Port        Clock     Kind                      Effect alone
==========  ========  ========================  ===================================================
rst_n       clk       active low, synchronous   clears the read and write paths, tag table, return
                                                queue, replay list and the ``clk``-side event
                                                registers. Reads in flight get no response, and
                                                ``host_wr_ready`` is low. The register file and
                                                its counters are kept.
reg_rst_n   reg_clk   active low, synchronous   clears the register file (counters, status, log,
                                                interrupt enables and AXI4-Lite state). The AXI4-Lite
                                                readies are low, and the read and write paths keep
                                                running.
==========  ========  ========================  ===================================================

Each reset port is sampled by its own clock into two flops at the boundary, one
for the control state and one for the output ports. No ASAP7 scan flop has an
asynchronous reset, so both clocks must run while a reset is asserted. The
internal reset is active from the cycle after the first edge that samples the
port low up to the edge that samples it high again. The behaviour of every port
around each reset, and the first access after it, are given in the interface
document, section 6.

Because a core reset drops the reads in flight without a response, the
controller must drop its outstanding reads with it. ``rst_n`` must also be held
low for longer than the longest read round trip of the PHY. Every half of a read
issued before the reset then arrives while the reset is active and is discarded,
instead of being taken as the first half of a new line with its tag.

``reg_rst_n`` clears the device history and should be used only when that
history may be lost. The AXI4-Lite master should be reset with it, because a
transfer taken at the reset edge gets no response.

At power-up both resets are asserted together, and they can be released in
either order. ``phy_a_wr_valid`` and ``phy_b_wr_valid`` are defined only from the
second edge after the reset edge (interface document, section 5.3). The PHY must
ignore its write ports in the two cycles that follow the reset edge of the
power-up reset.

---------------
7 Port budgets
---------------

The external delays of the ``func`` mode are listed below by interface. Each
value is the ``-max`` delay outside the block, and every ``-min`` delay is 0.
Every input, the clock ports included, is driven by ``BUFx4_ASAP7_75t_L``, and
every output drives the load in the last column.

=====================  =================================  =======  ==========  ==========  =========
Interface              Ports                              Clock    Input (ps)  Output      Load (fF)
                                                                               (ps)
=====================  =================================  =======  ==========  ==========  =========
PHY read               ``phy_a_rd_*``, ``phy_b_rd_*``     clk      400
PHY write              ``phy_a_wr_*``, ``phy_b_wr_*``     clk                  400         5
Host read return       ``host_rd_*``                      clk      490         490         10
Host write             ``host_wr_*``                      clk      490         490         10
AXI4-Lite              ``axi_*``                          reg_clk  890         890         10
Core reset             ``rst_n``                          clk      416.5
Register reset         ``reg_rst_n``                      reg_clk  833
Interrupt              ``reg_irq``                        reg_clk              833         10
Scan chains 0 to 14    ``scan_in``, ``scan_out`` [14:0]   clk      416.5       416.5       10
Scan chain 15          ``scan_in[15]``, ``scan_out[15]``  reg_clk  833         833         10
=====================  =================================  =======  ==========  ==========  =========

``scan_en`` is held at 0 in the ``func`` mode and has no budget there. In the
``shift`` mode every port has 2,500 ps on its clock at the 5,000 ps period, and
every output drives 10 fF.

The project's constraints count these delays from the mean arrival of the clock
at the block's registers (section 5.3), through a reference pin on the register
nearest that mean. The timer then takes that register's late arrival for setup
and its early arrival for hold. In the ``func`` mode at SS the ``clk`` reference
register's late arrival is 256.0 ps, so a PHY read input must be stable at the
port 400 + 256.0 = 656.0 ps after the edge at the ``clk`` port. The budgets
are release 1.2's in absolute time; the half-period budgets of the resets,
interrupt and scan ports follow the new periods.

The hand-off constraints of section 11 stand alone and count from the clock edge
at the clock port, with these arrivals folded in. An input's ``-max`` delay is
its budget plus the reference register's late arrival at SS, and its ``-min``
delay the budget plus the early arrival at FF. Outputs take the arrival off
instead. The arrivals of each mode, clock and corner are listed in
``clock_insertion.txt`` and in each file's header, and are given below for the
``func`` mode.

=======  ================  ================  ================
Clock    Mean at SS (ps)   Late at SS (ps)   Early at FF (ps)
=======  ================  ================  ================
clk      233.8             256.0             127.4
reg_clk  244.2             263.1             134.7
=======  ================  ================  ================

Timed with the hand-off constraints, every port's setup slack at SS and hold
slack at FF equals the one with the project's constraints within 1 ps, which
``make check-handoff-sdc`` checks. Hold at SS and setup at FF are not matched,
because the insertion delay differs between the corners.

-----------------
8 Static IR drop
-----------------

The specification's limit is a static drop of 3% of the supply per rail, with
each SRAM taken at 2 mW at full rate. The block's drop and the chip grid's drop
add, so the limit is shared between the levels. The block's own worst drop, from
its M9 supply pins to its cells, was computed by the sign-off IR check at the
TT supply of 0.70 V in the workload's full-load window at 1.2 GHz, in run 18
(commit 5baf614). It is listed below with what it leaves to the levels above.

=====  ==========  ============  ======================  =======================
Rail   Drop (mV)   Drop (%)      Worst place (um)        Left above the block
=====  ==========  ============  ======================  =======================
VDD    11.3        1.61          (174.960, 4.050)        1.39% (9.7 mV)
VSS    10.3        1.47          (42.390, 88.020)        1.53% (10.7 mV)
=====  ==========  ============  ======================  =======================

The chip grid, down to the block's M9 straps, was given 0.88% on VDD and
1.21% on VSS by release 1.2, whose block dropped 2.12% and 1.79%. Release
1.3 drops less on both rails at its higher clock, so a chip built to release
1.2's shares stays within 3%. The worst places are a hold buffer beside the
south pins (VDD) and an input port buffer beside the north pins (VSS). The
wide clock buffers stand on the core grid's strap pairs, which moved release
1.2's worst place, a trunk clock buffer between two SRAMs, off the top of
the list.

The drop was computed with each rail fed at its 16 M9 supply straps as ideal
sources, and with each instance drawing its average power over the full-load
window of the workload (25.0 to 2,849.7 ns, 73.3 mW in all at TT). The SRAM
currents come from the kit's typical-only SRAM Liberty, at 3.39 mW a macro in
that window, above the 2 mW of the limit, so they are estimates.

---------
9 Power
---------

The power figures are listed below. All are at TT (0.70 V, 25 C) with the
parasitics of the final layout, from testbench activity of the workload run
(``test=workload``) simulated without cell delays, so glitch power is not
included. SRAM power comes from the kit's typical-only Liberty and is an
estimate.

==========================  =======================  ==========  ==========  =============  =====
Figure                      Window (ns)              Standard    SRAMs       Share of full  Run
                                                     cells (mW)  (mW)        load (limit)
==========================  =======================  ==========  ==========  =============  =====
Sign-off, full load         25.0 to 2,849.7          39.40       33.94                      18
Full load                   25.0 to 2,849.7          40.07       33.89       100%           18
25% load                    2,874.7 to 5,694.4       12.40       9.44        30.9% (40%)    18
Idle                        5,712.7 to 8,544.9       2.09        1.29        5.2% (15%)     18
==========================  =======================  ==========  ==========  =============  =====

The sign-off figure is 73.3 mW in all, cells and SRAMs, from the sign-off power
check in the full-load window of run 18 (commit 5baf614), with the workload
at the 833 ps period. The three windows are measured by
``scripts/power_windows.sh`` on the final netlist and parasitics at the same
period, and ``make handoff`` writes them with their activity as
``power_full.rpt``, ``power_quarter.rpt`` and ``power_idle.rpt``. At one line
every two cycles, full load is 66.8 pJ a line of standard cells, against
65.4 pJ at the 1.125 GHz of release 1.2 (36.78 mW); the budget of the grade is
42.4 mW. The windows are the times that the testbench prints for its three
phases. In the full-load phase 1,700 lines are read and 1,700 written, one
every two cycles in each direction, and in the 25% phase 425 lines, one every
eight cycles. One line in 32 carries a single-device error. Each of these
windows opens once the first line of its phase has been returned and written,
and closes three cycles after the last line of the phase has started at the
ports. The idle window is 3,400 cycles with both clocks running and no
traffic, taken once the block has gone quiet.

-------------------------------
10 Estimates from the SRAM view
-------------------------------

The kit's ``fakeregfile_64x64`` has an abstract LEF and a typical-only Liberty,
and no layout. The results that rest on it are listed below, and all are
estimates.

===========================  ==================================================================
Result                       How the SRAM view enters
===========================  ==================================================================
Timing of the SRAM paths     typical arcs and pin checks at SS and FF, derated by 10% each
                             way: arcs 0.90 early and 1.10 late, setup and hold times 1.10
Power (section 9)            SRAM energy per clock edge from the typical Liberty
Static IR drop (section 8)   SRAM currents from the same power
GDS                          the SRAM is an empty cell
===========================  ==================================================================

-----------------
11 Hand-off files
-----------------

``make handoff`` builds the hand-off set of release 1.3 from its final layout
into ``build/niort_ecc/handoff/``. The sets of releases 1.2, 1.1 and 1.0 are
built at their own commits. The files are listed below.

===============================================  ==================================================
File                                             Content
===============================================  ==================================================
``niort_ecc.gds``                                merged GDS of the block, with the SRAMs as empty
                                                 cells
``niort_ecc.lef``                                abstract with the signal pins, the M9 supply pins
                                                 and obstructions of M1 to M9 and the implants
                                                 over the outline, open on M1 to M5 and the
                                                 implants over the keep-out
``niort_ecc_ss.lib``, ``niort_ecc_ff.lib``       timing models at SS (0.63 V, 100 C) and FF
                                                 (0.77 V, 0 C)
``niort_ecc.v``                                  final netlist with the scan chains, without
                                                 tap, fill and decap cells
``niort_ecc_ss.spef``, ``niort_ecc_ff.spef``     extracted parasitics of the routed block
``func.sdc``, ``shift.sdc``                      standalone constraints of the two modes,
                                                 counted from the clock ports (section 7)
``clock_insertion.txt``                          insertion delays of section 5.3
``power_full.rpt``, ``power_full.vcd.gz``        full-load power report and its activity
``power_quarter.rpt``, ``power_quarter.vcd.gz``  25%-load power report and its activity
``power_idle.rpt``, ``power_idle.vcd.gz``        idle power report and its activity
``manifest.txt``                                 every file with its size, SHA-256 and content,
                                                 and the commit it was built from
===============================================  ==================================================

Each timing model is written in its own session with only that corner's
libraries loaded, and from constraints without ``set_driving_cell``, which the
model would otherwise count into every arc.

----------------
12 Spare cells
----------------

The block carries 512 spare cells in 32 sets, for fixes in metal only. Every
set holds two INVx2, NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1, XNOR2x1, AO22x1
(the 2:1 multiplexer, with an inverter on its select), AO21x1, OA21x2, two
BUFx2, one TIELOx1 that ties every input of the set, and one SDFHx1 scan flop;
every fourth set also holds an ICGx2. Sets 28 to 31 hold two more OR2x2,
XOR2x1 and AO22x1 each (``spare_NN_or2b``, ``or2c``, ``xor2b``, ``xor2c``,
``mux2b``, ``mux2c``). Instances are named
``spare_NN_KIND`` (for example ``spare_07_nand2``, ``spare_07_flop``), and the
set's tie net is ``spare_NN_low``. Outputs are open.

The sets are listed below with their place in die coordinates (the cells of a
set lie within 1.4 um of it) and the clock of their flop. A spare flop sits on
its clock tree as a leaf and in a scan chain with D tied low, so it is clocked
and scanned before a fix uses it. To use a spare gate, its inputs are taken off
the tie net and its output joined to the fix. A spare clock gate has its clock
input tied, so a fix that uses one must time its branch again.

==========  ========  ========  =========  ===========
Set         x (um)    y (um)    Flop on    Clock gate
==========  ========  ========  =========  ===========
spare_00       14.53     12.96  clk        yes
spare_01       39.26     12.96  clk
spare_02       63.99     12.96  clk
spare_03       88.72     12.96  clk
spare_04      113.45     12.96  clk        yes
spare_05      138.19     12.96  clk
spare_06      162.92     12.96  clk
spare_07       14.53     34.56  clk
spare_08       39.26     34.56  clk        yes
spare_09       63.99     27.54  clk
spare_10       88.72     42.66  clk
spare_11      111.72     34.56  clk
spare_12      138.73     34.56  clk        yes
spare_13      162.92     42.66  clk
spare_14       14.53     56.16  clk
spare_15       39.26     56.16  clk
spare_16       63.99     62.91  clk        yes
spare_17       88.72     56.16  clk
spare_18      119.56     56.16  clk
spare_19      130.95     56.16  clk
spare_20      162.92     56.16  clk        yes
spare_21       14.53     77.76  clk
spare_22       39.26     77.76  clk
spare_23       63.99     77.76  clk
spare_24       88.72     77.76  clk        yes
spare_25      113.45     77.76  clk
spare_26      138.19     77.76  clk
spare_27      162.92     77.76  clk
spare_28      171.73     59.67  reg_clk    yes
spare_29       60.43     66.15  reg_clk
spare_30      163.67     55.35  reg_clk
spare_31      167.75     78.30  reg_clk
==========  ========  ========  =========  ===========

Sets 0 to 27 form a grid of 7 columns and 4 bands. Where a grid point falls on
the keep-out, an SRAM or a short row, the set moves to the nearest row of 10 um
or more. Sets 28 to 31 lie at the medians of the south and north halves of
the register file's cells and of its counters' cells. Three of them are
beside the register file in the east; set 29 lies in the west, where part of
the register file's event sampling is placed. Every point of the core outside
the keep-out and the SRAMs lies within 20 um of a set (17.0 um at worst).
Every spare of release 1.3 is free.

12.1 Spares taken by release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section applies to release 1.2's layout alone. Release 1.2 takes the 42
spare cells below into use (specification, section
13). Each keeps its place; its inputs left the tie net and its output drives
the net named. The three flops stay in their scan chains and on their clock
nets.

==================  ======  ========================  ===========================================
Instance            Kind    Output net                Function
==================  ======  ========================  ===========================================
spare_13_xor2       XOR2    eco_carry_t1              carries of DEVICE_COUNT 16 and 17
spare_13_or2        OR2     eco_carry_t2              and of 18
spare_13_ao21       AO21    eco_carry_t6              and of 10
spare_13_mux2       AO22    eco_carry_t7              carries of the south counters
spare_20_xor2       XOR2    eco_carry_t17             carries of DEVICE_COUNT 0, 1, 11 and 12
spare_20_or2        OR2     eco_carry_t18             and of the two other counters
spare_20_ao21       AO21    eco_carry_t19             and of the north counters
spare_20_mux2       AO22    eco_carry_any             OR of the 22 carries
spare_20_nor2       NOR2    eco_status7_clear         write of 1 to STATUS bit 7
spare_20_oa21       OA21    eco_irq_any_n             enabled STATUS bits all clear, bit 7 included
spare_27_xor2       XOR2    eco_carry_t12             carries of DEVICE_COUNT 2 and 4
spare_27_mux2       AO22    eco_carry_t15             and of 3 and 5
spare_27_or2        OR2     eco_carry_t16             and of 6 and 7
spare_27_buf0       BUF     eco_wdata7_port           port buffer of ``axi_wdata[7]``
spare_28_xor2       XOR2    eco_carry_t8              carries of DEVICE_COUNT 8 and 9
spare_28_mux2       AO22    eco_carry_t20             and of the south counters
spare_28_nor2       NOR2    eco_status7_keep          STATUS bit 7 held
spare_28_oa21       OA21    eco_status7_next          next STATUS bit 7
spare_28_flop       SDFH    (QN)                      STATUS bit 7
spare_28_ao21       AO21    eco_rdata7_next           read data bit 7
spare_28_or2        OR2     eco_rdata1_next           read data bit 1, ID revision
spare_29_xor2       XOR2    eco_carry_t9              carries of DEVICE_COUNT 0 and 1
spare_29_ao21       AO21    eco_carry_t10             carries of UNCORRECTABLE and PROTOCOL
spare_29_nor2       NOR2    eco_enable7_hold          IRQ_ENABLE bit 7 held
spare_29_mux2       AO22    eco_enable7_next          next IRQ_ENABLE bit 7
spare_29_flop       SDFH    (QN)                      IRQ_ENABLE bit 7
spare_29_and2       AND2    eco_read_low_word         read address of words 0 to 15
spare_29_or2        OR2     eco_read_bit7             STATUS or IRQ_ENABLE bit 7 read
spare_30_xor2       XOR2    eco_carry_t3              carries of DEVICE_COUNT 13 and 14
spare_30_ao21       AO21    eco_carry_t4              carries of 15 and 19
spare_30_mux2       AO22    eco_carry_t5              and of 13 and 14
spare_30_nor2       NOR2    eco_read_status7          STATUS bit 7 read
spare_30_or2        OR2     eco_rdata0_not_id         read data bit 0, ID revision
spare_31_xor2       XOR2    eco_carry_t11             carries of DEVICE_COUNT 11 and 12
spare_31_ao21       AO21    eco_carry_t13             carries of 3 and 5
spare_31_or2        OR2     eco_carry_t14             carries of 6 and 7
spare_31_inv0       INV     eco_write_data7           write data bit 7
spare_31_inv1       INV     eco_write_accept_n        no W transfer
spare_31_buf0       BUF     eco_wdata7                ``axi_wdata[7]`` to its register
spare_31_mux2       AO22    eco_write_data7_next      next write data bit 7
spare_31_flop       SDFH    (QN)                      write data bit 7
spare_31_nor2       NOR2    eco_read_enable7          IRQ_ENABLE bit 7 read
==================  ======  ========================  ===========================================

The free spares left are listed below by kind, over the whole die and in the
seven sets that release 1.2 used.

============  =====  ==========================================
Kind          Free   In sets 13, 20 and 27 to 31
============  =====  ==========================================
INV           62     12 (all but two in set 31)
NAND2         32     7
NOR2          27     2 (sets 13, 27)
AND2          31     6 (all but set 29)
OR2           25     0
XOR2          25     0
XNOR2         32     7
AO22          25     0
AO21          26     1 (set 27)
OA21          30     5 (sets 13, 27, 29, 30, 31)
BUF           62     12 (all but buf0 of sets 27 and 31)
ICG           8      2 (sets 20, 28; clock input tied)
SDFH          29     4 (sets 13, 20 and 27 on ``clk``, 30 on ``reg_clk``)
============  =====  ==========================================

OR2, XOR2 and AO22 are gone from the north-east. The spare check gives each
kind's reach over the core and lists the area where a kind is no longer within
20 um of a free spare; the run record of release 1.2 (run 13) has its output.


--------------------------------------------
13 The column derivative (release 1.4)
--------------------------------------------

13.1 Block
~~~~~~~~~~

The column derivative (layout ``col``) is release 1.3's RTL, function,
register map (ID 0x4E450002), clocks, port budgets and hand-off file set on
the next die's slot: the block abuts the PHY strip on its west edge and the
host fabric on its east edge. Everything in sections 5 to 7 and 10 holds for
it as written; its timing views, netlist, SPEF, standalone constraints,
clock insertion delays and power reports are its own, in
``build/niort_ecc_col/handoff/`` (``make handoff VARIANT=col``). Its figures
come from sign-off run 21 (commit 665ad4e), whose final DEF the release run
rebuilt. Coordinates are in um from the lower left corner of its die.

==============  ==========================================
Item            Value
==============  ==========================================
Die             87.804 x 171.180 um (15,030.3 um2)
Core            83.484 x 166.860 um (13,930.1 um2)
Core origin     (2.160, 2.160), a 2.16 um margin on each side
Rows            0.270 um high, on a 0.054 um site
==============  ==========================================

13.2 Pins by edge
~~~~~~~~~~~~~~~~~

Every pin is 24 nm wide on M4 (west and east edges) or M5 (north edge),
placed at the die's edge. No pin lies on the south edge. Within each bus the
pins follow the bit order of section 2, channels A and B in 80-bit codeword
fields, so that codeword field k enters on the west edge at the height where
it leaves on the east edge.

======  =====================================  =====  =====  ========================
Edge    Ports                                  Pins   Layer  Range (um)
======  =====================================  =====  =====  ========================
West    ``phy_a_wr_*``, ``phy_b_wr_*``           644  M4     y 2.160 to 57.780
West    ``phy_a_rd_*``, ``phy_b_rd_*``           656  M4     y 57.780 to 169.020
East    ``host_wr_*``                            515  M4     y 2.160 to 57.780
East    ``host_rd_*``                            523  M4     y 57.780 to 169.020
North   scan, AXI4-Lite, clocks, resets,         140  M5     x 2.160 to 85.644
        ``reg_irq``
======  =====================================  =====  =====  ========================

Each of the four codeword fields takes one quarter of each range, from the
south: field 0 (PHY bits 0 to 79, host bits 0 to 127) lowest. On the
write ranges the fields lie at y 2.160, 16.065, 29.970 and 43.875 to
57.780 um; on the read ranges at y 57.780, 85.590, 113.400 and 141.210 to
169.020 um. The side-band pins lead codeword 0's write stretch
(``phy_a_wr_valid``, ``phy_a_wr_first``, ``phy_b_wr_valid``,
``phy_b_wr_first``; ``host_wr_valid``, ``host_wr_ready``,
``host_wr_last``) and follow codeword 1's read data (the PHY valid, first
and tag pins of each channel; ``host_rd_valid``, ``host_rd_ready``, the tag,
``host_rd_last``, ``host_rd_poison``, ``host_rd_replay``).

The north edge holds its 140 pins at an even pitch of 596 nm from west to
east: ``scan_in[7:0]``, ``scan_out[7:0]``, the AXI4-Lite write address,
write data and write response channels, ``clk``, ``reg_clk``, ``rst_n``,
``reg_rst_n``, ``reg_irq``, ``scan_en``, the read address and read data
channels, ``scan_in[15:8]`` and ``scan_out[15:8]``. The abstract LEF gives
each pin's exact shape.

13.3 Monitor keep-out
~~~~~~~~~~~~~~~~~~~~~

================  ==================  ==========================================
Item              Die (um)            Core (um)
================  ==================  ==========================================
x                 26.622 to 61.236    24.462 to 59.076
y                 26.730 to 61.290    24.570 to 59.130
Size              34.614 x 34.560     release 1.3's box
Centre            (43.929, 44.010)    halfway across, a quarter of the way up
                                      (0.027 um east and 0.135 um north, half
                                      a site and half a row)
================  ==================  ==========================================

As in release 1.3 (section 3), the block has no cell, rail, strap or wire on
M1 to M5 inside the box, its own signals cross it on M6 and M7, and its M6,
M8 and M9 straps run through it. The abstract obstructs M1 to M9 and the
implant layers over the outline, except over the box, where M1 to M5 and
every implant layer are open.

13.4 Supplies and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One supply net, ``VDD``, and one ground net, ``VSS``, as in release 1.3. The
grid is release 1.3's (section 4) but for the M8 straps, at half the pitch.

=========  ==========  ==========  ==========  ======================  ==============================
Layer      Direction   Width (um)  Pitch (um)  First VSS / VDD (um)    Use
=========  ==========  ==========  ==========  ======================  ==============================
M1, M2     horizontal  0.018       0.540       on the row edges        cell rails
M5         vertical    0.120       5.400       x 2.460 / 2.652         core straps, none in the
                                                                       keep-out
M5         vertical    0.120       2.160       over each SRAM          SRAM straps
M6         horizontal  0.288       5.400       y 2.673 / 3.057         core straps
M8         horizontal  1.600       5.400       y 4.160 / 6.860         core straps
M9         vertical    1.600       10.800      x 4.160 / 7.360         supply pins
=========  ==========  ==========  ==========  ======================  ==============================

Each net has 8 M9 straps, from y = 2.151 to 169.029 um: VSS centred at
x = 4.160 + 10.8k um and VDD at x = 7.360 + 10.8k um, k = 0 to 7, the last
at 79.760 and 82.960 um. The top connects its grid to these straps.

13.5 Static IR drop and the chip's shares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Computed as in section 8 (sign-off IR check, TT, the workload's full-load
window at 1.2 GHz, each rail fed at its M9 straps), in run 21:

=====  ==========  ============  ======================  =======================
Rail   Drop (mV)   Drop (%)      Worst place (um)        Left above the block
=====  ==========  ============  ======================  =======================
VDD    9.5         1.36          (12.771, 159.570)       1.64% (11.5 mV)
VSS    9.4         1.34          (26.217, 27.540)        1.66% (11.6 mV)
=====  ==========  ============  ======================  =======================

Both rails stay below release 1.2's 2.12% and 1.79%, on which the chip
grid's shares of 0.88% (VDD) and 1.21% (VSS) rest, so those shares stand on
the next die. The worst places are a correction register in the ingress
band beside SRAM 4 (VDD) and the keep-out's south-west corner (VSS). The
window's power is 75.2 mW at TT, 33.9 mW of it the SRAMs' estimate.

--------------------------------------------------
14 The register-file derivative (release 1.5)
--------------------------------------------------

14.1 Block
~~~~~~~~~~

The register-file derivative (layout ``rf128``) is release 1.3's function
for legal traffic, register map (ID 0x4E450002), clocks, port budgets and
hand-off file set, with the alignment buffer in five 128-word register
files (``fakeregfile_128x64``) on a smaller 2:1 outline. It takes the first
die's slot with the same edges as release 1.3: PHY on the south edge, host
on the north edge, the rest on the east edge. Everything in sections 5 to 7
and 10 holds for it as written, and the driver sees the responses of
release 1.3 under the interface's tag order; the cases that differ under
order violations and lost halves are listed in the interface document,
section 3.6. Its timing views, netlist, SPEF, standalone constraints, clock
insertion delays and power reports are its own, in
``build/niort_ecc_rf128/handoff/`` (``make handoff VARIANT=rf128``).
Coordinates are in um from the lower left corner of its die.

==============  ==========================================
Item            Value
==============  ==========================================
Die             166.968 x 85.590 um (14,290.8 um2)
Core            162.648 x 81.270 um (13,218.4 um2)
Core origin     (2.160, 2.160), a 2.16 um margin on each side
Rows            0.270 um high, on a 0.054 um site
Macros          five ``fakeregfile_128x64``, unmirrored, y 25.920 to
                59.520; x from 84.240, 102.048, 119.808, 137.616
                and 155.376 (8.36 um wide)
==============  ==========================================

14.2 Pins by edge
~~~~~~~~~~~~~~~~~

Every pin is 24 nm wide on M5 (south and north edges) or M4 (east edge),
placed at the die's edge, in release 1.3's edges and order. Within each bus
the pins follow the bit order of section 2, channels A and B in 80-bit
codeword fields.

======  =====================================  =====  =====  ========================
Edge    Ports                                  Pins   Layer  Range (um)
======  =====================================  =====  =====  ========================
South   ``phy_a_wr_*``, ``phy_b_wr_*``           644  M5     x 2.160 to 59.868
South   ``phy_a_rd_*``, ``phy_b_rd_*``           656  M5     x 59.868 to 164.808
North   ``host_wr_*``                            515  M5     x 2.160 to 59.868
North   ``host_rd_*``                            523  M5     x 59.868 to 164.808
East    scan, AXI4-Lite, clocks, resets,         140  M4     y 0.732 to 84.876
        ``reg_irq``
======  =====================================  =====  =====  ========================

The write ranges keep release 1.3's length (57.708 um), so the PHY write
pins keep its pitch of 89.6 nm. Each of the four codeword fields takes one
quarter of each range, from the west: on the write ranges at x 2.160,
16.587, 31.014 and 45.441 to 59.868 um, on the read ranges at x 59.868,
86.103, 112.338 and 138.573 to 164.808 um. The side-band pins sit as in
release 1.3. The east edge holds release 1.3's 140 pins in its order, in
six runs at 96 nm, each moved as a whole by 0.048 to 4.992 um toward the
south to keep its share of the shorter edge. The abstract LEF gives each
pin's exact shape.

14.3 Monitor keep-out
~~~~~~~~~~~~~~~~~~~~~

================  ==================  ==========================================
Item              Die (um)            Core (um)
================  ==================  ==========================================
x                 39.096 to 73.710    36.936 to 71.550
y                 25.380 to 59.940    23.220 to 57.780
Size              34.614 x 34.560     release 1.3's box, 641 sites by 128 rows
Centre            (56.403, 42.660)    a third of the way in from the west edge
                                      and halfway up (0.027 um east and 0.135 um
                                      south, half a site and half a row)
================  ==================  ==========================================

As in release 1.3 (section 3), the block has no cell, rail, strap or wire on
M1 to M5 inside the box, its own signals cross it on M6 and M7, and its M6,
M8 and M9 straps run through it. The abstract obstructs M1 to M9 and the
implant layers over the outline, except over the box, where M1 to M5 and
every implant layer are open.

14.4 Supplies and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One supply net, ``VDD``, and one ground net, ``VSS``. The grid is release
1.3's (section 4) but for the M8 straps, at half the pitch, as in the column
derivative.

=========  ==========  ==========  ==========  ======================  ==============================
Layer      Direction   Width (um)  Pitch (um)  First VSS / VDD (um)    Use
=========  ==========  ==========  ==========  ======================  ==============================
M1, M2     horizontal  0.018       0.540       on the row edges        cell rails
M5         vertical    0.120       5.400       x 2.460 / 2.652         core straps, none in the
                                                                       keep-out
M5         vertical    0.120       2.160       over each macro         macro straps
M6         horizontal  0.288       5.400       y 2.673 / 3.057         core straps
M8         horizontal  1.600       5.400       y 4.160 / 6.860         core straps
M9         vertical    1.600       10.800      x 4.160 / 7.360         supply pins
=========  ==========  ==========  ==========  ======================  ==============================

Each net has 15 M9 straps over the full height: VSS centred at
x = 4.160 + 10.8k um and VDD at x = 7.360 + 10.8k um, k = 0 to 14, the last
at 155.360 and 158.560 um. The top connects its grid to these straps.

14.5 Static IR drop and the chip's shares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Computed as in section 8 (sign-off IR check, TT, the workload's full-load
window at 1.2 GHz, each rail fed at its M9 straps, the macros at their
Liberty power, each drawing twice release 1.3's SRAM current):

=====  ==========  ============  ======================  =======================
Rail   Drop (mV)   Drop (%)      Worst place (um)        Left above the block
=====  ==========  ============  ======================  =======================
VDD    8.1         1.16          (74.709, 38.610)        1.84% (12.9 mV)
VSS    9.0         1.28          (82.674, 38.340)        1.72% (12.0 mV)
=====  ==========  ============  ======================  =======================

Both rails stay below release 1.2's 2.12% and 1.79%, on which the chip
grid's shares of 0.88% (VDD) and 1.21% (VSS) rest, so those shares stand
for this block. The worst places lie in the channel between the keep-out
and macro 0: a correction register (VDD) and a clock buffer (VSS).

15 Error injection (release 1.6)
--------------------------------

15.1 Block
~~~~~~~~~~

Release 1.6 is release 1.3's part with write-path error injection. Its
ports, pins, outline, keep-out, supplies, power grid and abstract are
release 1.3's, and every cell of release 1.3 keeps its place: the change
adds cells in free sites and routes the new and changed nets. ID reads
0x4E450003; releases 1.4 and 1.5 keep 0x4E450002 and have no injection, so a
driver tells them apart by ID. Its timing views, netlist, SPEF, standalone
constraints and power reports are its own, in
``build/niort_ecc_inject/handoff/`` (``make handoff VARIANT=inject``).

15.2 Registers
~~~~~~~~~~~~~~

The registers are specified in the interface document, sections 5.4, 6.3, 7
and 8.2. All four reset to 0 on the register reset and keep their values
through a core reset.

==========  ===============  ==============================================
Address     Register         Use
==========  ===============  ==============================================
0x020       INJECT_CONTROL   bit 0 ARM: write 1 to arm one injection; reads
                             1 while it is pending and 0 once a line took it
0x024       INJECT_DEVICE_A  bit 7 enable, bits 4:0 device 0 to 19
0x028       INJECT_DEVICE_B  bit 7 enable, bits 4:0 device 0 to 19
0x02C       INJECT_PATTERN   bits 7:0, XORed into the selected devices'
                             symbol in all eight codewords
==========  ===============  ==============================================

One device with a non-zero pattern gives a line that the read path
corrects: it counts in DEVICE_COUNT[d] and sets STATUS bit 0 and
LAST_CORRECTED. Two devices give a poisoned line: it counts in
UNCORRECTABLE_COUNT and sets STATUS bit 1 and LAST_POISONED. The error is
stored in the DRAM, so the line reads back with it until it is written
again.

15.3 Firmware sequence
~~~~~~~~~~~~~~~~~~~~~~

The host write port carries no address or tag, so an arm is taken by the
next line written on the pair, whatever its address. Injection therefore
needs a pair with one writer, and firmware must follow this sequence:

1. Stop every other agent that writes to the pair, and drain the
   controller's write queue for the pair.
2. Write INJECT_DEVICE_A, INJECT_DEVICE_B and INJECT_PATTERN.
3. Write 1 to INJECT_CONTROL.
4. Write the test line and flush it to the controller.
5. Poll INJECT_CONTROL until ARM reads 0.
6. Resume the other writers.

Read the test line back to see the response, counters and log. To inject
again, start from step 2 once ARM reads 0: a write of 1 while an arm is
pending, or at the edge at which a line takes it, is ignored.

15.4 Limitation
~~~~~~~~~~~~~~~

The arm cannot select a line. On a pair whose writers are not stopped, the
arm is taken by whichever line the controller sends next, which then stores
bad devices in the DRAM and poisons the program that reads it, while the
test line leaves clean. Choosing the line would need an address or tag at
the host write port, which this change keeps as it is.

16 The 1.3 GHz grade (release 1.7)
----------------------------------

16.1 Block
~~~~~~~~~~

Release 1.7 (``niort_ecc_g1300``) is release 1.6's part at a core clock of
769 ps (1.3 GHz) and a register clock of 1,538 ps, still divided by two from
the same source and rising together. Its function, ports, register map and
ID (0x4E450003) are release 1.6's, cycle for cycle: read latency 7 cycles,
one line every two cycles each way, so one pair at DDR5-10400 (650 million
lines a second) is served. The slot, outline (177.444 x 90.720 um), pins in
their edges, order, layers and positions, monitor keep-out, supply pins and
power grid are release 1.3's, and the hand-off LEF's 2,480 pins equal
release 1.3's; the abstract obstructs the SLVT implants over the outline as
release 1.3's does. The part therefore drops into release 1.3's place on the
die. Its timing views, netlist, SPEF, standalone constraints, clock
insertion delays and power reports are its own, in
``build/niort_ecc_g1300/handoff/`` (``make handoff VARIANT=g1300``).

16.2 Port budgets
~~~~~~~~~~~~~~~~~

The neighbours' budgets are unchanged in picoseconds: PHY 400 ps, host 490
ps, AXI4-Lite 890 ps, counted as before from the mean clock arrival at the
block's registers (section 7). At 769 ps the block keeps 342 ps inside on
the PHY ports, 252 ps on the host ports and 621 ps on the AXI4-Lite ports
(specification, section 18.2). A top that runs the pair at 1.3 GHz must
itself meet the neighbours' budgets at that clock; nothing in them moves
for this block.

16.3 Insertion delay
~~~~~~~~~~~~~~~~~~~~

The insertion delays from the clock ports to the block's registers, as
``clock_insertion.txt`` of the grade's hand-off set gives them for the
``func`` mode, computed as in section 5.3 on the final layout of runs 31
and 32 with its extracted parasitics, one corner a session (times in ps):

=======  ======  ========  ========  ========
Clock    Corner  Mean      Early     Late
=======  ======  ========  ========  ========
clk      SS      268.8     246.3     291.3
reg_clk  SS      271.5     250.3     292.5
clk      FF      156.6     143.5     169.6
reg_clk  FF      161.7     149.7     173.7
=======  ======  ========  ========  ========

They are about 35 ps (SS) and 17 ps (FF) longer than release 1.3's
(section 5.3); the hand-off constraints fold them in as section 7
describes, so a top that uses them needs no change beyond the new files.

16.4 Static IR drop and the chip's shares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Computed as in section 8 (sign-off IR check, TT, the workload's full-load
window at 1.3 GHz, each rail fed at its M9 straps), in run 31. The analysis
takes each SRAM at its Liberty power in that window, 3.67 mW, above the 2.31
mW (2 mW at 1.125 GHz scaled to 1.3 GHz) that the target assumes, so the
figures bound the drop at 2.31 mW from above:

=====  ==========  ============  ======================  =======================
Rail   Drop (mV)   Drop (%)      Worst place (um)        Left above the block
=====  ==========  ============  ======================  =======================
VDD    12.2        1.74          (175.068, 3.510)        1.26% (8.8 mV)
VSS    10.2        1.46          (42.795, 88.020)        1.54% (10.8 mV)
=====  ==========  ============  ======================  =======================

Both rails stay below release 1.2's 2.12% and 1.79%, on which the chip
grid's shares of 0.88% (VDD) and 1.21% (VSS) rest, so those shares stand.
The worst places are fill cells beside the south pins (VDD) and beside the
north pins (VSS). The window's power is 81.1 mW at TT, 36.7 mW of it the
SRAMs' estimate.

16.5 Power
~~~~~~~~~~

Standard cells at full load, TT: 45.28 mW (69.6 pJ a line), against 41.05
mW for release 1.6 at 1.2 GHz; quarter load 31.9% and idle 6.5% of it. The
SRAMs' share is the kit's estimate (36.6 mW at full load). The split by
class and cause is in the specification, section 18.8.

17 Power recovery of the 1.3 GHz grade (release 1.8)
----------------------------------------------------

17.1 Block
~~~~~~~~~~

Release 1.8 replaces release 1.7's layout of ``niort_ecc_g1300``. Clocks,
function cycle for cycle, register map and ID (0x4E450003), slot, outline,
pins, keep-out, supply pins, power grid and the hand-off LEF's 2,480 pins
are release 1.7's, so nothing changes at the block's edge; a top must take
the new insertion delays (section 17.2). Timing views, netlist, SPEF, standalone constraints,
clock insertion delays and power reports are new, in
``build/niort_ecc_g1300/handoff/`` (``make handoff VARIANT=g1300``).

17.2 Insertion delay
~~~~~~~~~~~~~~~~~~~~

The insertion delays from the clock ports to the block's registers, as
``clock_insertion.txt`` of release 1.8's hand-off set gives them for the
``func`` mode (run 35, computed as in section 5.3, one corner a session,
times in ps):

=======  ======  ========  ========  ========
Clock    Corner  Mean      Early     Late
=======  ======  ========  ========  ========
clk      SS      238.7     219.1     258.4
reg_clk  SS      234.3     216.2     252.4
clk      FF      139.6     127.9     151.4
reg_clk  FF      140.6     130.3     150.9
=======  ======  ========  ========  ========

They are about 30 ps (SS) and 17 ps (FF) shorter than release 1.7's
(section 16.3), since the tree is now built balanced without the tree
builder's timing-driven delay buffers. The hand-off constraints fold them
in as section 7 describes; a top balanced to release 1.7's insertion delay
must take the new figures.

17.3 Static IR drop and the chip's shares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Computed as in section 16.4, in run 34, with each SRAM again at its
Liberty power of 3.67 mW in the full-load window, a bound for the 2.31 mW
of the target:

=====  ==========  ============  ======================  =======================
Rail   Drop (mV)   Drop (%)      Worst place (um)        Left above the block
=====  ==========  ============  ======================  =======================
VDD    12.9        1.85          (174.960, 4.050)        1.15% (8.1 mV)
VSS    8.3         1.19          (86.373, 88.020)        1.81% (12.7 mV)
=====  ==========  ============  ======================  =======================

Both rails stay below release 1.2's 2.12% and 1.79%, so the chip grid's
shares of 0.88% (VDD) and 1.21% (VSS) stand. The worst VDD point moved to
the south-east corner, beside the AXI4-Lite pins.

17.4 Power
~~~~~~~~~~

Standard cells at full load, TT: 39.73 mW (61.1 pJ a line), 5.55 mW below
release 1.7; quarter load 12.69 mW and idle 2.63 mW, both below release
1.7's. The SRAMs' share is unchanged (36.6 mW at full load, the kit's
estimate). Sign-off's figure for cells and macros is 75.71 mW against
81.14 mW. The split by class and cause is in the specification, section
19.5.

18 Releases 1.3.1 to 1.8.1
--------------------------

Releases 1.3.1, 1.4.1, 1.5.1, 1.6.1 and 1.8.1 replace releases 1.3, 1.4,
1.5, 1.6 and 1.8 in the same slots, with the same outlines, pins, supply
pins, grids, abstracts and port budgets. The host read port sends a replay
response below full load in the first cycle with the queue empty, the port
free and no decoded beat entering (interface document, section 4.4); a
controller that matches responses by tag needs no change. Each hand-off
set is new (``make handoff`` with the layout's ``VARIANT``), with its own
insertion delays in ``clock_insertion.txt``. The drop stays within each
layout's share (specification, section 20.3).
