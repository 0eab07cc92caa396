.. ----------------------------------------------------------------------------
.. 018_signoff_833.rst: sign-off of the 1.2 GHz grade, release 1.3
.. ----------------------------------------------------------------------------

==================================================
Run 18: sign-off at 833 ps, release 1.3
==================================================

1 Run
-----

The layout of run 16 was taken on to sign-off with three more changes, each
judged on a routed layout and sign-off's slack, clocks, power and ir checks in
the working build before this run:

- The east-edge pins were placed from release 1.2's abstract, after the pin
  placer had moved 112 of the 140 (commit 5df8d0b and the digest of release
  1.2's LEF in ``tests/reference``). Sign-off setup went from +44.3 to +30.8
  ps on that layout, with 353 SLVT cells swapped after global routing, since
  the output path of the return queue moved further from its pins' clock.
- The worst static drop on both rails sat at one trunk clock buffer in the
  channel between SRAMs 7 and 4 (VDD 2.05%, VSS 1.92%). Moving the wide clock
  buffers onto the core grid's strap pairs took it to 1.61% and 1.47%
  (specification, section 14.6); the first try took the SRAM grid's straps
  too, sent that buffer over an SRAM, and changed nothing (VSS 1.93%).
- ``scripts/ir_rails.py`` holds each rail to release 1.2's figure, and failed
  on the layout before the buffer move.

The figures below come from a fresh clone of commit 5baf614 beside the locked
limits, with an empty build folder and an empty home folder, which ran
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in 52 minutes: synthesis to
GDS, the whole sign-off command and the own checks. Its final DEF equals the
working build's byte for byte (SHA-256 353b3051...), on which the DRC draws
of section 5 ran.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 308 s
   PASS  slack        36 of 36 items passed, 343 s
   PASS  bench        15 of 15 items passed, 367 s
   PASS  equiv        6 of 6 items passed, 407 s
   PASS  routing      6 of 6 items passed, 776 s
   PASS  drc          3 of 3 items passed, 779 s
   PASS  mutants      2 of 2 items passed, 856 s
   PASS  power        4 of 4 items passed, 863 s
   PASS  gatesim      22 of 22 items passed, 949 s
   PASS  ir           2 of 2 items passed, 1015 s
   PASS  clocks       16 of 16 items passed, 1947 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS niort_ecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the own checks, ten passed in that run and ``check-handoff-sdc`` failed:
the standalone constraint writer could not read the half-period budgets,
which now name ``$core_half`` and ``$register_half``. Commit 92611aa mends
the writer; in the same clone, at that commit, ``make own-checks`` then
passed all eleven (the hand-off constraints within 0.001 ps of the
project's at every port).

2 Figures
---------

=============================================  ======================  ======================
Figure                                         Release 1.2 (run 13)    Run 18
=============================================  ======================  ======================
Periods                                        889 / 1,778 ps          833 / 1,666 ps
Setup, SS, func / shift                        +34.2 / +2,135 ps       +27.3 / +2,195 ps
Setup, TT / FF, func                           --                      +119.3 / +159.8 ps
Hold, FF / SS / TT                             +3.5 / +15.3 ps / --    +5.8 / +19.3 / +12.2 ps
Port skew (window)                             24.7 ps (44.5 ps)       37.1 ps (41.7 ps)
Clock skew, latency                            --                      57.2 ps, 243.2 ps
Read latency                                   7 cycles, 6.22 ns       7 cycles, 5.83 ns
Placed cells / logic cells                     43,114 / 36,156         42,563 / 35,686
Cell area                                      6,780.2 um2             6,867.0 um2
Flops, behind clock gates                      9,040, 98.2%            9,100, 97.6%
SLVT                                           0%                      254 cells, 0.6%
Hold-repair cells                              1,353                   1,160
Delay cells (HB), all                          2,393                   2,200
Clock tree cells                               726                     714
Standard cells, full load, TT (own check)      36.78 mW, 65.4 pJ       40.07 mW, 66.8 pJ
Quarter and idle share of full load            30.6%, 5.1%             30.9%, 5.2%
Sign-off power, cells and SRAMs                68.04 mW                73.34 mW (SRAMs 33.94)
Static drop VDD / VSS                          2.12% / 1.79%           1.61% / 1.47%
Routed signal wire                             350,907 um              347,775 um
Spare cells, worst reach                       488, 16.9 um            512, 17.0 um
=============================================  ======================  ======================

3 Paths
-------

The worst setup path at SS runs from ``host_rd_ready`` into the replay list
(``u_return.replay_list[*]``), and the return queue's output path from the
select copies to ``host_rd_data`` follows it. Every endpoint that ready
reaches is a D pin (132, ``make report-ready``; the least at +40.2 ps with
the flow's extraction). The SRAM paths of specification section 12.4 keep
76.3 ps of setup (SRAM 4's write port) and 14.7 ps of hold at FF (SRAM 5's
write port).

4 Hold repair
-------------

``make report-hold`` counts the hold-repair cells at FF by the endpoint that
each serves, with release 1.1's classes beside them.

==============  ===============  ===========  ============================
Class           Release 1.1      Run 18       Endpoints served (run 18)
==============  ===============  ===========  ============================
Input ports     933              1,004        804
Scan links      105              88           85
SRAM pins       35               14           14
Other D pins    260              30           29
Cross-clock     20               24           23
Total           1,353            1,160
==============  ===============  ===========  ============================

The post-route floor stays at 7 ps. ``make report-hold-gap`` measured it
again on this layout: over the 1,860 endpoints within -5 to 15 ps of hold at
FF, the flow's extraction of the final layout read at most 2.9 ps above
sign-off (3.3 ps on release 1.1's first layout), and at global route at most
8.0 ps. The worst hold at sign-off is +5.8 ps at FF, so the floor keeps its
margin. Input ports take more cells than in release 1.1 (1,004 against 933),
and the other classes fewer.

5 DRC windows
-------------

The sign-off DRC deck checks 36 of the die's 180 windows per draw, and
``--seed`` draws others. Besides the draw of this run, 28 draws with seeds
1 to 28, each with its own ``--out``, ran on the working build's final DEF,
which equals this run's, and all passed (seeds 1 to 25 two at a time, seeds
26 to 28 one at a time with ``-j 4``). ``scripts/drc_windows.py`` maps the
window layouts that each draw wrote to the 18 x 10 grid: 168 of the 180
windows were drawn at least once, and the last five draws added none. The
12 windows that no draw reached are listed below (column and row from the
south-west corner, windows of 9.86 x 9.07 um); each is mostly covered by the
monitor keep-out or an SRAM.

=============  =====================  =====================  ==================
Window         x (um)                 y (um)                 Covered by
=============  =====================  =====================  ==================
15, 2          147.9 to 157.7         18.1 to 27.2           SRAM 4, 64%
17, 2          167.6 to 177.4         18.1 to 27.2           SRAM 9, 67%
5, 3           49.3 to 59.1           27.2 to 36.3           keep-out, 90%
13, 3          128.2 to 138.0         27.2 to 36.3           SRAM 7, 85%
15, 3          147.9 to 157.7         27.2 to 36.3           SRAM 4, 64%
17, 3          167.6 to 177.4         27.2 to 36.3           SRAM 9, 67%
6, 4           59.1 to 69.0           36.3 to 45.4           keep-out, 100%
5, 5           49.3 to 59.1           45.4 to 54.4           keep-out, 100%
6, 5           59.1 to 69.0           45.4 to 54.4           keep-out, 100%
6, 6           59.1 to 69.0           54.4 to 63.5           keep-out, 90%
15, 6          147.9 to 157.7         54.4 to 63.5           SRAM 8, 85%
15, 7          147.9 to 157.7         63.5 to 72.6           SRAM 8, 85%
=============  =====================  =====================  ==================

6 Replay bench
--------------

The bench of ``tests/bench`` (six runs: replays offered while ready is low,
replay storms with ready toggling, stalls of 1 to 3 cycles with a replay in
between, overflow at the fourth stall, resets with replays pending) was added
after this run. ``make function`` in the working build at commit bf23e9b,
with it as an extra bench: lock, design, bench, coverage (437 of 437 lines,
160 of 160 branches) and mutants passed, 30 of 30 and 20 of 20 caught. The
return queue's mutant that the locked bench misses (``!host_rd_valid`` held
at 0 in ``replay_if_not_ready``) is caught by ``test=replay_reset``. Planted
by hand in a scratch copy, the same fault failed the four runs whose replays
meet an idle port with ready low; the two others passed.

7 Release run (run 19)
----------------------

Run 19 is release 1.3: a fresh clone of commit 2d3f99f (which adds run 18's
record, the constraint writer's fix, the replay bench and the documents)
beside the locked limits, with an empty build folder and an empty home
folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in 45 minutes
and then ``make handoff THREADS=8``. Its final DEF equals run 18's byte for
byte (SHA-256 353b3051...).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 182 s
   PASS  drc          3 of 3 items passed, 556 s
   PASS  mutants      2 of 2 items passed, 597 s
   PASS  ir           2 of 2 items passed, 603 s
   PASS  gatesim      22 of 22 items passed, 643 s
   PASS  clocks       16 of 16 items passed, 1216 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS niort_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 11 passed, 0 failed

``make handoff`` built the 17 files of the set in 6 minutes into
``build/niort_ecc/handoff/``; its manifest names commit 2d3f99f and a clean
checkout. The LEF passed the check against release 1.2's digest in the
release run's own checks (2,480 pins equal, obstructions added on SLVTN and
SLVTP), the standalone constraints timed every port within 0.001 ps of the
project's, and the power reports give 40.07 mW (full load), 12.40 mW (25%)
and 2.09 mW (idle) of standard cells at TT, with the workload at 833 ps.

CI (``.ci/run``) ran on a fresh clone of 2d3f99f with an empty home folder at
four threads: 14 steps passed, 0 failed, in 8 minutes 13 seconds.
