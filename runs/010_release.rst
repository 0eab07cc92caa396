.. ----------------------------------------------------------------------------
.. 010_release.rst: release 1.0, sign-off and hand-off set
.. ----------------------------------------------------------------------------

===============================
Run 10: release 1.0
===============================

1 Run
-----

A fresh clone of commit 8e5a19e, beside the locked limits, with an empty
build folder and an empty home folder, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--release``: synthesis to GDS, the whole sign-off command under
the release bars, and the own checks. ``make handoff THREADS=8`` then built the
hand-off set in the same clone. The final DEF is byte for byte the one of runs
7 to 9 (SHA-256 2cceeac2...). The commit differs from run 9's by the counter
saturation run of the bench, the full-load power window of the sign-off
configuration, the unit picture, the path and hold reports, the complete
hand-off target with its constraint check, and documents.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 147 s
   PASS  gatesim      22 of 22 items passed, 717 s
   PASS  mutants      2 of 2 items passed, 749 s
   PASS  power        4 of 4 items passed, 756 s
   PASS  ir           2 of 2 items passed, 832 s
   PASS  sdc          21 of 21 items passed, 1668 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS niort_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   57 passed, 0 failed                          (floorplan check, routed DEF)
   PASS gated flip-flops 98.6% of 9008
   PASS SLVT cells 0.0% of 45809
   PASS no control output unknown after reset
   PASS 16 chains shift through their netlist length
   PASS quarter load 30.9%, idle 5.5% of full (TT corner)
   PASS func.sdc at SS: every port within 1.0 ps of the reference
   PASS func.sdc at FF: every port within 1.0 ps of the reference
   PASS shift.sdc at SS: every port within 1.0 ps of the reference
   PASS shift.sdc at FF: every port within 1.0 ps of the reference
   own checks: 7 passed, 0 failed

``make signoff`` took 56 minutes with eight threads while the machine was
shared. The own checks include the new hand-off constraint check, whose
largest difference over every port of both modes was 0.001 ps.

2 Figures
---------

The figures below come from this run. Timing, area and layout figures equal
those of runs 7 to 9, since the layout is the same.

==========================================  =====================  ================================
Figure                                      Run 9                  Run 10
==========================================  =====================  ================================
Setup slack, SS, ``func``                   +22.0 ps               +22.0 ps
Hold slack, FF                              +2.7 ps                +2.7 ps
Die area                                    16,098 um2             16,098 um2
Sign-off power, TT                          29.85 mW, whole run    68.83 mW, full-load window
Static IR drop, worst rail                  0.68%, whole run       1.64%, full-load window
Bench runs                                  10                     11, with ``+test=saturate``
RTL simulation of all runs                  4.0 s                  13.7 s (machine shared)
Gate-level runs                             20 of 20               22 of 22
Mutants caught                              30 of 30, 20 of 20     30 of 30, 20 of 20
Lines and branches covered                  100%, 100%             100%, 100%
==========================================  =====================  ================================

The power and IR checks now count the workload's full-load window (26.7 to
3,041.3 ns), where each SRAM draws 3.19 mW as estimated from its typical-only
view, above the 2 mW that the IR limit assumes. The recorded power figure was
renewed for that window before this run, and the record check passed against
it.

3 Hand-off set
--------------

``make handoff`` took 10 minutes after the sign-off run and built the files
listed below in ``build/niort_ecc/handoff/`` (323 MB). Its manifest names
commit 8e5a19e and a clean checkout, and marks every figure that includes
SRAM timing or power as an estimate.

.. code-block:: text

   clock_insertion.txt           1364   clock insertion delay to the registers at SS and FF
   func.sdc                      5929   functional mode constraints, standalone
   niort_ecc.gds             59587930   layout, standard cells merged; the SRAMs are empty cells
   niort_ecc.lef               404014   abstract LEF, keep-out open on M1 to M5 and the implants
   niort_ecc.v                5431111   final netlist, without tap, fill and decap cells
   niort_ecc_ff.lib           6591087   timing model at FF (0.77 V, 0 C)
   niort_ecc_ff.spef         53068618   parasitics of the routed block, for FF
   niort_ecc_ss.lib           6516774   timing model at SS (0.63 V, 100 C)
   niort_ecc_ss.spef         53068630   parasitics of the routed block, for SS
   power_full.rpt                1850   power at TT, full load; SRAM figure an estimate
   power_full.vcd.gz        118478437   activity of the full load window
   power_quarter.rpt             1853   power at TT, 25% load
   power_quarter.vcd.gz      34534857   activity of the 25% load window
   power_idle.rpt                1825   power at TT, idle
   power_idle.vcd.gz           888665   activity of the idle window
   shift.sdc                     5158   scan shift mode constraints, standalone
   manifest.txt                  2850   the list above with SHA-256 hashes

The three power figures come from the ``+test=workload`` run of the testbench
on the final netlist with its parasitics, at TT, in the windows that the
testbench prints. They meet their targets.

========================  ===================  ===============  ================  ================
Window                    Time in the run      Standard cells   Share of full     SRAMs (estimate)
                                                                (limit)
========================  ===================  ===============  ================  ================
Full load                 26.7 to 3,041.3 ns   37.63 mW         100%              31.84 mW
25% load                  3,067.9 to 6,077.2   11.61 mW         30.9% (40%)       8.93 mW
Idle                      6,096.8 to 9,119.4   2.07 mW          5.5% (15%)        1.29 mW
========================  ===================  ===============  ================  ================

4 Not checked
-------------

The sign-off DRC deck ran on its own draw of 36 windows, the same draw as
runs 8 and 9. The further draws of run 9 cover 164 of the 180 windows on this
layout; 16 windows remain unchecked by the deck. The hand-off constraints
were compared with the project's at SS for setup and at FF for hold only.
