.. ----------------------------------------------------------------------------
.. 029_grade_feasibility.rst: the 1.3 GHz grade, feasibility and trial
.. ----------------------------------------------------------------------------

==================================================
Runs 29 and 30: the 1.3 GHz grade at 769 ps
==================================================

1 Release 1.6's layout at 769 ps (run 29)
-----------------------------------------

Release 1.6's final layout (DEF 25d4e8d2...) was timed under the grade's
constraints (``constraints/g1300/func.sdc``: 769 and 1,538 ps, the locked
port budgets in absolute time) by sign-off's timing group, with its own
configuration written into ``build/feasibility`` and its own ``--out``, and
by ``make report-grade-classes VARIANT=inject
GRADE_SDC=constraints/g1300/func.sdc`` on sign-off's SS and FF extraction,
one corner a session. Sign-off's verdict on the timing group:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail setup/func/SS: -0.035572 ns, host_wr_valid to u_encode.follow_inject_q$_DFF_P_/D; 174 of 19241 endpoints miss
         fail output_setup/func/SS: -0.017201 ns, u_return.g_output_slice[0].head_select_copy[2]$_SDFF_PP0_/QN to host_rd_data[33]; 57 of 1225 endpoints miss
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.769 setup_slack_ns=-0.035572 hold_slack_ns=0.003417

Hold at FF (+3.4 ps) and the shift mode do not depend on the core period
and pass as in release 1.6. The failing SS setup endpoints by class (the
flow's timer; its output-port row reads about 36 ps below sign-off's,
because it picks another reference register for the port budgets, so
sign-off's own figure is given for that row):

========  ==========  ================================  =====  ========  =============================================
Clock     Unit        Class                             Count  Worst ps  Worst path
========  ==========  ================================  =====  ========  =============================================
clk       port        register to output port              57     -17.2  select copy to ``host_rd_data[33]`` (sign-off)
clk       u_locate    syndrome to locator tables           87     -38.5  syndrome value to the locator's step register
clk       u_encode    input port to register                5     -35.5  ``host_wr_valid`` to ``follow_inject_q``
clk       u_encode    input port to gate enable             8     -30.5  ``host_wr_valid`` to an input register gate
clk       u_return    input port to register               71     -25.7  ``host_rd_ready`` to a select copy
clk       u_align     gate enable: u_align                  4     -22.5  ingress tag to the SRAM 4 read gate
reg_clk   all         register clock                        0     > 300  none fails
========  ==========  ================================  =====  ========  =============================================

The host classes, with their causes as read from the paths:

* ``host_wr_valid`` to ``follow_inject_q``: the flag sat behind a clock
  gate of its own that drove it directly, so its clock arrived 67 ps ahead
  of the leaves, and the path ran through ``accept``, which also drives the
  eight input register gates (fanout 12).
* ``host_wr_valid`` to the input register gates: ``accept`` (valid and not
  reset) and two buffers ahead of an ICG enable, whose setup is 60 to 85 ps
  at SS and whose clock leads the leaves by about 46 ps.
* ``host_rd_ready`` to the replay list and the select copies: the clear of
  the replay list was formed from ``replay_send``, which takes ready
  through ``output_free``, so ready crossed four gates and a fanout of 64
  before the list's D pins.
* Select copies to ``host_rd_data``: each copy drove 64 mux bits through a
  buffer (38 ps) ahead of the two-level AND-OR and the port buffer. The
  copies' input and output paths are one port-to-port budget of 2 x 252 ps
  less the copy's clock-to-output and setup, about 420 ps; the two sides
  together missed it by 43 ps (-25.7 and -17.2 ps).

The fixes named before the layout, each keeping every cycle:

======================================  ====================================================================
Class                                   Structural fix
======================================  ====================================================================
``host_wr_valid`` to the take flag      ``follow_inject_q`` without its one-flop gate (equal, since the gate
                                        was closed only while the flag and its D were both 0); the launch
                                        and take terms of registers gathered ahead of valid and last
``host_wr_valid`` to input gates        the input register gates enabled by ``host_wr_valid`` alone; a beat
                                        taken in during a core reset is never read
``host_rd_ready`` to the replay list    the list's and the held tag's next states formed for both values of
                                        ready, the reset included, ready picking one in front of the flops
Select copies to ``host_rd_data``       one copy for each 32 data bits (16 copies), so that each copy drives
                                        its mux bits without a buffer, and the reset taken ahead of ready
SRAM write and gate enables (G2)        a one-hot copy of each ingress tag, loaded with the binary tag from
                                        the port's decoder, for the tag table's hits (AND-OR in place of a
                                        64-to-1 select)
======================================  ====================================================================

2 Placed trial, release 1.6's RTL at 769 ps (run 30)
----------------------------------------------------

Release 1.6's RTL (release 1.3's with the ECO's RTL patch, merged into
``rtl/g1300`` unchanged) was built on release 1.3's floorplan with the
grade's constraints to the clock tree stage, and ``make trial-route-classes
VARIANT=g1300`` ran the route stage's global route and repair with a class
table at each step: before repair, after the repair with LVT alone and
after the SLVT swap of release 1.3's rule (5 ps). All tables are the flow's
timer on global routes. At the clock tree stage, before its repair, 669
endpoints failed (output ports -78.7 ps, ready to the replay list -73.0 ps,
SRAM gate enables -65.7 ps, write valid to the input gates -42.1 ps, the
locator -28.7 ps); after the stage's repair the worst was -26.4 ps.

==========================  ==========  ==========  ==========
Worst ps by class           Unrepaired  LVT repair  SLVT
==========================  ==========  ==========  ==========
ready to the replay list    -25.3       -25.3       +8.5
write valid to input gates  -24.8       -24.8       -11.1
write valid to registers    -22.6       -22.6       +14.7
syndrome to locator         -21.1       -21.1       +9.4
register to output port     -20.9       -20.9       +5.9
SRAM gate enables           -11.7       -11.7       +8.7
Endpoints below 0 / 20 ps   356 / 744   744 < 20    404 < 20
==========================  ==========  ==========  ==========

The repair with LVT alone gained nothing and was taken back by the router
("ended worse than it began"); the SLVT swap put 1,755 cells on the paths
and left the input gate enables at -11.1 ps. With the fixes of section 1
except the one-hot tag (first attempt), the same steps read -28.2, -2.7
and +5.1 ps (worst class after SLVT: output ports, flow's timer), with the
input gates at +14.0 ps and ready at +14.7 ps.

3 First layout of the grade
---------------------------

With every fix of section 1, the repair margin at 15 ps and the SLVT
threshold at 25 ps (``flow/g1300/config.mk``), the full flow on release
1.3's floorplan, pins and grid ran in the working build at eight threads,
and ``make signoff VARIANT=g1300`` ran sign-off without ``--record`` and the
own checks on it.

.. code-block:: text

   figures: period_ns=0.769 setup_slack_ns=0.020684 hold_slack_ns=0.005484 power_mw=80.649 die_area_um2=16098
   SIGNOFF FAIL niort_ecc_g1300 (not signed off): 28 passed; failed: record
   PASS full load 44.79 mW (68.9 pJ a line), within 47.00 mW
   PASS quarter load 31.9%, idle 6.5% of full (TT corner)
   FAIL VSS worst drop 12.80 mV (1.83%, limit 1.79%) at clkbuf_4_8__f_clk (161.5140, 39.9600) um
   own checks: 14 passed, 1 failed

``record`` fails because the grade has no record row yet. No class needed
the 800 ps fallback: the grade stays at 769 ps. The SLVT swap placed 2,633
cells (return queue 2,090, locator 494). The VSS drop exceeds the
grade's 1.79% at three pins only, one BUFx12f trunk buffer beside SRAM 6
and two row-end cells next to it, 0.5 um from the macro: the nearest VSS
M5 strap lies over the macro and is left out of the strap search of
``flow/clock_buffer_straps.tcl``, so the buffer was not moved onto a pair.
A setting that moves such a buffer to the nearest whole strap pair, and a
check in the clock tree stage that stops it when an SRAM clock's lead
misses the 40 ps aim by more than 15 ps, were tried in the working build
and taken out again: the check stopped the stage at the read gate of SRAM
0, whose lead had drifted to 60.5 ps once the other gates were hung on the
same trunk, so the strap setting was never judged. Both stay open.
Worst SRAM port slacks on this
layout (``make report-paths``, sign-off's extraction): write setup +353.0
ps (SRAM 3), read setup +412.4 ps (SRAM 1), write hold +6.6 ps (SRAM 5),
read hold +163.2 ps (SRAM 3).
