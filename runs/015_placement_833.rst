.. ----------------------------------------------------------------------------
.. 015_placement_833.rst: release 1.2's RTL placed at 833 ps
.. ----------------------------------------------------------------------------

======================================
Run 15: release 1.2's RTL at 833 ps
======================================

1 Run
-----

Release 1.2's RTL, folded into ``rtl/`` at commit f364093, was synthesized,
placed and given its clock trees at 833 ps (``clk``) and 1,666 ps
(``reg_clk``) with the constraints of commit e901f45, in the working build at
eight threads. Scan flops, clock gates, 5% OCV and the 27 ps setup uncertainty
are in; every cell is LVT. The placement stage times with ideal clocks and
read a worst setup slack of -5.0 ps (host_rd_ready to the replay list), which
shows little, because a clock gate's enable loses the delay of the leaf tree
below the gate only once the tree is built. The class table was therefore
taken at the clock tree stage, once the tree was built and the SRAM clock
gates hung at their lead, before and after the stage's setup repair
(``reports/setup_classes_cts_unrepaired.txt`` and
``setup_classes_cts.txt``, written by ``scripts/setup_classes.tcl``). Both
tables time with placement parasitics.

2 Failing endpoints by class
----------------------------

Before repair, 178 SS setup endpoints failed, all on ``clk``. The register
clock lost 112 ps of its period but none of its paths failed: its worst, an
output from the register file, kept more than 500 ps.

========  ==========  ================================  =====  ========  ================================================
Clock     Unit        Class                             Count  Worst ps  Worst path
========  ==========  ================================  =====  ========  ================================================
clk       u_return    input port to gate enable            41    -153.4  host_rd_ready to entry 2, slice 0 gate ENA
clk       port        register to output port              12     -99.4  port_reset to host_rd_valid
clk       u_align     SRAM clock gate enable                6     -92.3  holding tag to the SRAM 9 write gate ENA
clk       u_return    input port to register               71     -55.7  host_rd_ready to the replay list
clk       u_locate    syndrome to locator tables           45     -50.1  syndrome value to the locator's step register
clk       u_encode    input port to gate enable             3      -4.1  host_wr_valid to an input register gate ENA
reg_clk   all         register clock                        0     > 500  none fails
========  ==========  ================================  =====  ========  ================================================

After the stage's repair, the endpoints below 20 ps were these.

========  ==========  ================================  =====  ========  ================================================
Clock     Unit        Class                             Count  Worst ps  Worst path
========  ==========  ================================  =====  ========  ================================================
clk       u_return    input port to gate enable            40     -35.5  host_rd_ready to entry 2, slice 6 gate ENA
clk       u_align     SRAM input                            7     -23.9  ingress tag to SRAM 2 wdata_in[53]
clk       u_return    input port to register               66     -20.6  host_rd_ready to queue_count[2]
clk       u_align     SRAM clock gate enable                6     -14.5  ingress tag to the SRAM 1 write gate ENA
clk       u_locate    syndrome to locator tables           41      +0.7  syndrome value to the locator's step register
========  ==========  ================================  =====  ========  ================================================

The classes of the plan that do not appear held more than 20 ps after
repair: SRAM read to the XOR trees, the located position's broadcast to the
correction muxes and the valid-chain gating enables. The SRAM input path of
the second table runs from the ingress tag through the 64-way tag table
lookup (about 300 ps), the write-data select's fanout tree of 320 loads
(about 200 ps) and three hold buffers (95 ps) into the SRAM, whose clock
leads by 40 ps.

3 SLVT on the same placement
----------------------------

As a first look at what threshold alone buys, ``flow/slvt_assign.tcl``
swapped the LVT cells on the worst path to every endpoint below 10 ps after
the repair: 376 cells in one round, after which 12 endpoints stayed below 10
ps with no LVT cell left on their paths. The worst slack went from -35.5 to
-7.7 ps, left on the host_rd_ready paths to the return queue's gate enables
(29 endpoints), with the locator at +0.7 ps and the SRAM gate enables at
+12.1 ps. SLVT alone does not close the ready class, since the enable's
path is a port budget and a gate setup time.

4 Result
--------

The ready class is the one that no repair or threshold closes, and it is
fixed in the RTL (run 16). The SRAM and locator classes are left to the
layout and judged on the routed design, where placement parasitics no
longer overstate them. Release 1.2's own final layout, timed at 833 ps
(``scripts/ready_endpoints.tcl``), failed on the same 41 gate enables, the
worst at -23.2 ps.
