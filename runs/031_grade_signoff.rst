.. ----------------------------------------------------------------------------
.. 031_grade_signoff.rst: the 1.3 GHz grade, sign-off and release
.. ----------------------------------------------------------------------------

=======================================================
Runs 31 and 32: the 1.3 GHz grade, sign-off and release
=======================================================

1 Fixes after the first layout
------------------------------

Run 29's record, section 3, left the grade's first layout with three open
items: the VSS drop, the SRAM clock leads' tolerance and the record run. In
the working build, one stage at a time:

======================================  ==============================  ================================================
Change (commit)                         Asked for by                    Result on the working build
======================================  ==============================  ================================================
Wide clock buffers whose straps the     VSS drop 1.83% at               ``clkbuf_4_8__f_clk`` moved 2.0 um onto the
SRAMs cut go onto the nearest pair,     ``clkbuf_4_8__f_clk`` (161.5,   straps; worst VSS 1.46%, VDD 1.74% (the move
held through legalization (03dd23f)     40.0) between SRAMs 4 and 9     with the reach alone, 1.77 to 1.79%)
SRAM leads measured once every gate     SRAM 0 read lead 60.5 ps at     3, then 1 gate settled again; all 20 leads 32.9
is hung, missing gates settled again,   the stage (38.6 ps as printed   to 49.7 ps at the stage, 32.2 to 52.9 ps at SS
stage stops outside 40 +- 10 ps         when settled), 61.2 ps routed   routed; stage stops at a 1 ps tolerance
(03dd23f)
Hold cells taken off setup paths        sign-off setup +17.8 ps at SS   10 cells released; sign-off setup +21.2 ps,
below 30 ps where the hold keeps the    (goal +20): ``host_rd_ready``   hold at FF +6.0 ps, at SS +18.5 ps
floor (8aef224)                         to a select copy through a
                                        38.7 ps hold buffer
======================================  ==============================  ================================================

The first of these was judged on sign-off's power and drop groups alone
(``--only power,ir``, own ``--out``), in three steps. A reach of 2.8 um for
buffers with no pair moved other buffers but not this one (VSS 1.77%, and
1.79% once the lead rounds were in); holding moved buffers through
legalization changed nothing for it either. The cause was the pair rule:
its nearest straps, a lone VDD strap at SRAM 9's edge and a VSS strap 1.82
um from it, were farther apart than the stage's 1.08 um. With straps up to
2.16 um apart taken for a pair it moved, held in place beside SRAM 9's read
clock gate, which fills the rest of its row segment. Whether the move would
have stood without the hold was not tried. The
third was found by a record run of commit 03dd23f in a clean clone, which
failed only the goal ``setup_slack_ns`` (0.017757, at least 0.02): every
one of its five worst setup paths (+17.8 to +19.9 ps) ran through a hold
cell of 27 to 44 ps at SS, and the worst had +33.3 ps of hold at FF with
its cell. The change was checked on sign-off's slack and clock groups
(``--only slack,clocks``, own ``--out``) before the record run below.

2 Sign-off (run 31)
-------------------

A fresh clone of commit 8aef224, beside the locked limits, with an empty
build folder and an empty home folder, ran ``make signoff VARIANT=g1300
THREADS=8 SIGNOFF_ARGS=--record``: the whole flow from synthesis, sign-off
with the grade's configuration and the own checks. Its final DEF (SHA-256
510706cb...) equals the working build's, on which the reports of section
3 and the DRC draws of section 5 ran.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  macros       7 of 7 items passed, 30 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 46 s
   PASS  bench        16 of 16 items passed, 87 s
   PASS  crossings    2 of 2 items passed, 91 s
   PASS  coverage     4 of 4 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  electrical   13 of 13 items passed, 123 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  slack        36 of 36 items passed, 128 s
   PASS  corners      11 of 11 items passed, 130 s
   PASS  lvs          7 of 7 items passed, 178 s
   PASS  routing      6 of 6 items passed, 244 s
   PASS  rtl          7 of 7 items passed, 281 s
   PASS  drc          3 of 3 items passed, 360 s
   PASS  power        4 of 4 items passed, 378 s
   PASS  mutants      2 of 2 items passed, 401 s
   PASS  ir           2 of 2 items passed, 424 s
   PASS  gatesim      24 of 24 items passed, 483 s
   PASS  exceptions   3 of 3 items passed, 911 s
   PASS  constrained  19 of 19 items passed, 912 s
   PASS  clocks       16 of 16 items passed, 912 s
   PASS  sdc          21 of 21 items passed, 913 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        14 of 14 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS niort_ecc_g1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Goals of the grade's configuration, all met: periods 0.769 and 1.538 ns,
setup at SS in ``func`` +21.2 ps (at least +20), hold +6.0 ps at FF and
+18.5 ps at SS in both modes (at least +2.7), read latency 7 cycles, 4
codewords a cycle, die area 16,098 um2. Port registers lie within 14.1 ps
(limit 38.5 ps, 5% of the period), clock skew 25.8 ps, clock slew 30.3 ps.
The worst paths, setup at SS: ``host_wr_valid`` to the enable of
``u_encode.g_input[5].u_clock_gate`` (+21.2 ps), ``host_rd_ready`` to the
select copies (+21.9 ps, through a 38.5 ps hold cell whose hold would not
keep the floor without it); output setup +64.8 ps (a select copy to
``host_rd_data[80]``); hold at FF +6.0 ps between two correction stages.
The own checks ran after sign-off in the same clone:

.. code-block:: text

   === check-final-gating         PASS gated flip-flops 97.3% of 9319
   === check-final-vt             PASS SLVT cells 5.4% of 44016
   === check-final-reset          PASS no control output unknown after reset
   === check-final-scan           PASS 16 chains shift through their netlist length
   === check-final-power          PASS quarter load 31.9%, idle 6.5% of full (TT corner)
                                  PASS full load 45.28 mW (69.6 pJ a line), within 47.00 mW
   === check-final-ready          PASS host_rd_ready reaches no clock gate enable
   === check-final-ir             PASS VDD worst drop 12.20 mV (1.74%, limit 2.12%) at FILLER_4_3201 (175.0680, 3.5100) um
                                  PASS VSS worst drop 10.24 mV (1.46%, limit 1.79%) at FILLER_318_752 (42.7950, 88.0200) um
   === check-handoff-lef          PASS 2480 pins equal to the reference in name, direction, use, layer and shape
   === check-release-1.3-def      make[2]: *** [checks.mk:210: check-release-1.3-def] Error 2
   === check-release-1.4-def      make[2]: *** [checks.mk:214: check-release-1.4-def] Error 2
   === check-release-1.5-def      make[2]: *** [checks.mk:218: check-release-1.5-def] Error 2
   === check-release-1.6-def      make[2]: *** [checks.mk:226: check-release-1.6-def] Error 2
   own checks: 11 passed, 4 failed

The four release checks failed in this run, each in its rebuild's clock
tree stage: the grade's settings of the three new steps reached the
rebuilt release layouts through the environment, since the common settings
did not name them (release 1.3: lead check with 10 ps tolerance, stopped at
SRAM 0's read gate at 51.2 ps; column and register-file derivatives:
``DPL-0033`` once buffers were held through legalization). Commit 6f8e0af
sets the three empty in ``flow/config.mk``; release 1.3's DEF then rebuilt
equal to 353b3051... from the grade's own check in the working build, and
the release run (section 6) rebuilt all four.


The floorplan, spare cell and hand-off constraint checks passed as well
(the 15 clk chains of 587 flops and the reg_clk chain of 514, every core
point within 16.9 um of a spare set, every port within 1.0 ps of the
reference in both modes at SS and FF).

3 Against release 1.6
---------------------

==============================================  ==========================  ==========================
Figure                                          Release 1.6 (run 27)        Release 1.7 (run 31)
==============================================  ==========================  ==========================
Periods                                         833 / 1,666 ps              769 / 1,538 ps
Setup at SS, func / shift                       +28.4 / +2,184.9 ps         +21.2 / +2,161.5 ps
Output setup at SS                              --                          +64.8 ps
Hold at FF / SS, both modes                     +3.4 / +16.4 ps             +6.0 / +18.5 ps
Port registers (window)                         37.8 ps (41.7)              14.1 ps (38.5)
Synthesized cells                               36,808                      36,819
Placed cells, cell area                         43,696, 7,029.3 um2         44,016, 7,120.8 um2
Flops, behind clock gates                       9,151, 97.7%                9,319, 97.3%
SLVT cells                                      0.6%                        2,381, 5.4%
Standard cells at full load, TT (own check)     41.05 mW, 68.4 pJ           45.28 mW, 69.6 pJ
Quarter load / idle                             30.9% / 5.2%                31.9% / 6.5%
Sign-off power, cells and macros                74.27 mW                    81.14 mW
Static drop VDD / VSS                           1.61% / 1.51%               1.74% / 1.46%
Routed wire (sign-off)                          375,015 um                  362,675 um
Scan chains                                     575-576, 514                587, 514
==============================================  ==========================  ==========================

The power split by class and cause, the leakage by threshold and unit, the
SLVT count and place and the SRAM port table are in the specification,
sections 18.5 to 18.8, from this run's layout (the working build's final
DEF equals it) and sign-off's extraction of this run. The worst SRAM port
entries: setup at SS +99.5 ps (SRAM 4's read port), gate enable setup
+59.7 ps (SRAM 8's write gate), hold at FF +18.2 ps (SRAM 5's write enable).

4 CI in a clean clone
---------------------

A fresh clone of commit f809d10, with an empty home folder and no build
folder, ran ``.ci/run`` at ``THREADS=4``: 42 steps passed, 0 failed, in
12 minutes 49 seconds (wall), against the aim of 20 minutes. The grade's
steps took 238 s of it: ``g1300-function`` 107 s, ``grade-compare`` 37 s,
``grade-compare-fault`` 36 s, ``sram-reads`` 1 s, ``sram-reads-fault`` 1 s,
``g1300-place`` 14 s and its floorplan, spare, gating and reset checks 10 s.
The longest other steps: ``function`` 130 s, ``rf128-function`` 118 s,
``inject-function`` 111 s, ``early`` 49 s. The same run on commit 4108a6d,
which carries every flow change of this record, with two DRC draws of
section 5 sharing the machine, passed 42 of 42 in 14 minutes 54 seconds
(the grade's steps 220 s, ``g1300-function`` 121 s).

5 DRC windows
-------------

Each sign-off DRC run checks 36 of the die's 180 windows (an 18 x 10 grid of
9.858 x 9.072 um). Besides run 31's own draw, draws with seeds 1 to 26 ran
on the working build's final DEF (SHA-256 510706cb..., equal to run 31's,
checked before every draw and after the last), two at a time, each with its own ``--out``
(``build/signoff/g1300_drc_sN``) and three cores. Every draw passed (``PASS  drc  3
of 3``), in 319 to 488 s each. ``scripts/drc_windows.py`` with ``--def`` lists
the windows that the 27 draws reached and the cover of those they did not:

==========  ======  ========
Draw        New     In all
==========  ======  ========
sign-off    36      36
seed 1      25      61
seed 2      24      85
seed 3      21      106
seed 4      12      118
seed 5      12      130
seed 6      11      141
seed 7      3       144
seed 8      4       148
seed 9      5       153
seed 10     2       155
seed 11     2       157
seed 12     1       158
seed 13     0       158
seed 14     4       162
seed 15     0       162
seed 16     1       163
seed 17     1       164
seed 18     1       165
seed 19     0       165
seed 20     2       167
seed 21     1       168
seed 22     0       168
seed 23     0       168
seed 24     0       168
seed 25     0       168
seed 26     0       168
==========  ======  ========

168 of the 180 windows were drawn, every window without the keep-out or an
SRAM over it among them. The 12 that no draw reached:

=======  ==============================
Window   Over (share of the window)
=======  ==============================
5, 3     keep-out 90.5%
5, 5     keep-out 100.0%
6, 3     keep-out 90.5%
6, 4     keep-out 100.0%
6, 5     keep-out 100.0%
6, 6     keep-out 90.5%
13, 2    u_sram_7 84.8%
13, 3    u_sram_7 84.8%
15, 6    u_sram_8 84.8%
15, 7    u_sram_8 84.8%
17, 2    u_sram_9 67.1%
17, 3    u_sram_9 67.1%
=======  ==============================

They were not checked on this layout. Two more draws (seeds 27 and 28)
were stopped at the series' time limit and are not counted; the last five
counted draws added no window.

6 Release run (run 32)
----------------------

A fresh clone of commit 8069173, beside the locked limits, with an empty
build folder and an empty home folder, ran ``make signoff VARIANT=g1300
THREADS=8 SIGNOFF_ARGS=--release`` and then ``make handoff VARIANT=g1300
THREADS=8``, 42 minutes in all at eight threads. The commit adds run 31's figures to
``runs/signoff.csv`` and the fix of section 2 to ``flow/config.mk``; the
grade's stages and configuration are run 31's. The grade's final DEF equals
run 31's (SHA-256 510706cb...).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  rtl          7 of 7 items passed, 263 s
   PASS  drc          3 of 3 items passed, 388 s
   PASS  mutants      2 of 2 items passed, 425 s
   PASS  gatesim      24 of 24 items passed, 490 s
   PASS  sdc          21 of 21 items passed, 936 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS niort_ecc_g1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === check-release-1.3-def
   build/niort_ecc/final/niort_ecc.def: OK
   === check-release-1.4-def
   build/niort_ecc_col/final/niort_ecc.def: OK
   === check-release-1.5-def
   build/niort_ecc_rf128/final/niort_ecc.def: OK
   === check-release-1.6-def
   build/niort_ecc/final/niort_ecc.def: OK
   build/niort_ecc_inject/final/niort_ecc.def: OK
   own checks: 15 passed, 0 failed

The other checks passed as in run 31 (placement, grid, macros, size,
structure, design, crossings, coverage, equiv, electrical, parasitics,
corners, slack, lvs, routing, rtl, drc, power, mutants, ir, gatesim,
exceptions, clocks, constrained, sdc). The own checks passed 15 of 15, and releases 1.3 to 1.6
rebuilt in this clone equal their released final DEFs (353b3051...,
6ee80cd1..., 7d1f8935..., 25d4e8d2...). ``make handoff`` built the set in
``build/niort_ecc_g1300/handoff/``: 16 files and a manifest that names
layout ``niort_ecc_g1300``, commit 8069173 and a clean checkout. The LEF has
release 1.3's 2,480 pins with the same shapes, obstructions added on SLVTN
and SLVTP (own check); the netlist, Liberty at SS and FF, SPEF, standalone
constraints, clock insertion delays (``clk`` at SS: mean 268.8 ps, late
291.3 ps; at FF early 143.5 ps) and the three power reports with their
activity are new. The full-load report reads 45.29 mW of standard cells at
TT and 36.60 mW of SRAM estimate, as the own check.
