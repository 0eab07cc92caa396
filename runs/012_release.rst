.. ----------------------------------------------------------------------------
.. 012_release.rst: release 1.1, sign-off and hand-off set
.. ----------------------------------------------------------------------------

===============================
Run 12: release 1.1
===============================

1 Run
-----

A fresh clone of commit 6d01773, beside the locked limits, with an empty
build folder and an empty home folder, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--release``: synthesis to GDS, the whole sign-off command under
the release bars, and the own checks. ``make handoff THREADS=8`` then built the
hand-off set in the same clone. Synthesis to GDS, sign-off and the own checks took
66 minutes with eight threads, while the machine was shared, and the hand-off
set 13 more. The final DEF is byte for byte the one of run
11 (SHA-256 9ec08377...). The commit differs from run 11's by the record of
that run's figures only, and the record check passed against it.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  slack        36 of 36 items passed, 328 s
   PASS  gatesim      22 of 22 items passed, 856 s
   PASS  drc          3 of 3 items passed, 897 s
   PASS  mutants      2 of 2 items passed, 914 s
   PASS  power        4 of 4 items passed, 933 s
   PASS  ir           2 of 2 items passed, 1023 s
   PASS  sdc          21 of 21 items passed, 1834 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS niort_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS clk chains balanced (570 to 570)
   PASS every core point within 20.0 um of a spare set (0 farther, worst 16.9 um at (125.7, 24.7))
   PASS gated flip-flops 98.2% of 9040
   PASS SLVT cells 0.0% of 43114
   PASS no control output unknown after reset
   PASS 16 chains shift through their netlist length
   PASS quarter load 30.6%, idle 5.1% of full (TT corner)
   PASS func.sdc at SS: every port within 1.0 ps of the reference
   PASS shift.sdc at FF: every port within 1.0 ps of the reference
   own checks: 8 passed, 0 failed

2 Figures
---------

The figures of this run equal those of run 11, since the layout is the same.
They are listed in run 11, section 4, against release 1.0. The main ones are
setup +34.2 ps at SS, hold +3.6 ps at FF and +15.3 ps at SS in both modes,
43,114 placed standard cells with 6,780.2 um2 (488 of them spares), 1,353
hold-repair cells, 2,393 delay cells with 181.8 um2, and 36.78 mW of
standard cells at full load at TT by the own power check (2.2% below release
1.0's 37.63 mW).

3 Hand-off set
--------------

``make handoff`` took 13 minutes after the sign-off run and built the files
listed below in ``build/niort_ecc/handoff/`` (312 MB). Its manifest names
commit 6d01773 and a clean checkout, and marks every figure that includes
SRAM timing or power as an estimate. The abstract, netlist, timing models and
parasitics are byte for byte those that the run 11 clone built.

.. code-block:: text

   func.sdc                       5938   functional mode constraints, standalone; SRAM derate 10%
   niort_ecc.gds              58294116   layout, standard cells merged; the SRAMs are empty cells
   niort_ecc.lef                404014   abstract LEF of the routed block
   niort_ecc.v                 5237902   final netlist, without tap, fill and decap cells
   niort_ecc_ff.lib            6764469   timing model at FF (0.77 V, 0 C); SRAM arcs are estimates
   niort_ecc_ff.spef          51941113   parasitics of the routed block, for FF
   niort_ecc_ss.lib            6765634   timing model at SS (0.63 V, 100 C); SRAM arcs are estimates
   niort_ecc_ss.spef          51941094   parasitics of the routed block, for SS
   power_full.rpt                 1850   power at TT, full load; SRAM figure an estimate
   power_full.vcd.gz         112374871   activity of the full load window
   power_idle.rpt                 1825   power at TT, idle; SRAM figure an estimate
   power_idle.vcd.gz            834337   activity of the idle window
   power_quarter.rpt              1853   power at TT, 25% load; SRAM figure an estimate
   power_quarter.vcd.gz       32442646   activity of the 25% load window
   shift.sdc                      5180   scan shift mode constraints, standalone; SRAM derate 10%

The three power figures come from the ``+test=workload`` run of the testbench
on the final netlist with its parasitics, at TT, in the windows that the
testbench prints. They meet their targets.

========================  ===================  ===============  ================  ================
Window                    Time in the run      Standard cells   Share of full     SRAMs (estimate)
                                                                (limit)
========================  ===================  ===============  ================  ================
Full load                 26.7 to 3,041.3 ns   36.78 mW         100%              31.84 mW
25% load                  3,067.9 to 6,077.2   11.25 mW         30.6% (40%)       8.93 mW
Idle                      6,096.8 to 9,119.4   1.87 mW          5.1% (15%)        1.29 mW
========================  ===================  ===============  ================  ================

4 Not checked
-------------

The sign-off DRC deck ran on its own draw of 36 of the 180 windows; no
further draws were run on this layout. The hand-off constraints were
compared with the project's at SS for setup and at FF for hold only, and in
mode ``shift`` the timer of the own scripts passes no clock through the
clock gates held open, so that half of the comparison covers few paths.
