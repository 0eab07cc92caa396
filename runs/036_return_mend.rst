.. ----------------------------------------------------------------------------
.. 036_return_mend.rst: replay send rule and SRAM check derates, all layouts
.. ----------------------------------------------------------------------------

==========================================================================
Runs 36 and 37: releases 1.3.1, 1.4.1, 1.5.1, 1.6.1 and 1.8.1
==========================================================================

1 Causes and changes
--------------------

Four faults were found on the released layouts. Each is mended in every
layout that carried it, and every layout was built again from synthesis
(release 1.6.1's ECO again on release 1.3.1):

=====  ==============================================  ==============================================
No.    Cause                                           Change
=====  ==============================================  ==============================================
1      ``replay_ready`` also needed no beat 0           The term and its three look-ahead flops are
       entering the return path in the next cycle,      gone from both return units; a replay is sent
       which never holds while lines arrive every two   in any cycle with the queue empty, the port
       or three cycles, so an overflowed tag got no     free and no decoded beat entering (interface
       replay response until the stream ended           document, section 4.4)
2      CI ran early sign-off and the equivalence        ``col-early``, ``col-equiv``, ``rf128-early``,
       proof on release 1.3's placed netlist only       ``g1300-early`` and ``g1300-equiv`` in CI
3      Coverage excluded the whole field package,       Only its elaboration-time functions are
       although three of its functions run on live      excluded
       data
4      The SRAM cells were derated with                 ``-cell_check`` derates of 1.10 late and 1.10
       ``-cell_delay`` only, so their setup and hold    early: the timer derates a setup check by the
       checks were taken at the typical 50 ps           late factor and a hold check by the early one
=====  ==============================================  ==============================================

The derate's direction was seen on one SRAM pin in the timer before the
change: ``-late 1.10 -cell_check`` took the setup time from 50 to 55 ps,
``-early 1.10`` the hold time from 50 to 55 ps, and ``-early 0.90`` took it
to 45 ps. Every sign-off SRAM path of run 36 shows a library setup time of
55.0 ps.

The replay bench's new test ``slow_stream`` (forty lines at full load,
``host_rd_ready`` low in cycles 30 to 33, one overflow, then lines every
three cycles) fails on the earlier RTL and passes on the mended one, for
release 1.3's RTL and the grade's:

.. code-block:: text

   BENCH FAIL cycle 119 (99.1 ns): slow stream: replay of tag 1 not offered by cycle 98, although cycle 95 allowed it
   BENCH SUMMARY slow stream: tag 1 overflows in cycle 33, may be sent from cycle 95, offered in cycle 159   (earlier RTL)
   BENCH SUMMARY slow stream: tag 1 overflows in cycle 33, may be sent from cycle 95, offered in cycle 96    (mended RTL)

The locked testbench's predictor with the old rule fails on the mended RTL
(``random`` seeds 1 and 2, ``protocol`` and ``resets``: "replay response
for tag N in a cycle where no replay may be loaded"); with the mended rule
it passes on both RTLs, since none of its runs holds a replay through a
long stream below full load. The compare bench, release 1.7's RTL against
the grade's, differs in every one of its 15 tests without the same change
patched into release 1.7's copy, and passes with it (15 tests, 4.4
million cycles).

Coverage with the narrowed exclusion (18 of 306 points left out, all in
constant functions): 455 of 461 lines (98.7%) and 163 of 166 branches
(98.2%) on release 1.3.1's RTL, 98.8% and 98.4% on the grade's. The misses
are the one-``return`` arms of ``position_channel`` and
``position_lane`` (``niort_gf``, three ``if`` arms), which the
simulator's coverage counter does not record: a scratch copy with a
result variable in place of the returns counted them, and the bench's
``test=errors`` reaches the wrap arm of ``gf_log_difference``, for which
the counter makes no point at all.

2 Sign-off (run 36)
-------------------

Each layout was built in the working build and signed off there with
``make signoff VARIANT=... THREADS=8 SIGNOFF_ARGS=--record`` (release
1.3.1's at commit 980266e's content, the others likewise; release 1.6.1's
at commit 3967004's). Two or three sign-offs shared the
machine, so each took 40 to 45 minutes, most of it in the timing audit of
the constraints checks.

======================  ==========  ==========  ==========  ==========  ===========
Figure                  1.3.1       1.4.1       1.5.1       1.6.1       1.8.1
======================  ==========  ==========  ==========  ==========  ===========
Sign-off                PASS (28)   PASS (28)   PASS (28)   PASS (29)   PASS (28)
Own checks              13 of 13    13 of 13    13 of 13    15 of 15    17 of 17
Setup at SS, func (ps)  +23.7       +45.0       +39.2       +22.0       +21.2
Hold at FF (ps)         +3.7        +4.6        +4.1        +3.7        +4.7
SRAM setup at SS (ps)   +84.4       +55.5       +57.6       +82.4       +88.0
SRAM gate setup at SS   +33.6       +52.7       +54.3       +31.5       +81.0
SRAM hold at FF (ps)    +4.8        +10.6       +7.5        +4.8        +13.9
Full load, TT (mW)      39.82       41.69       37.78       40.80       40.19
Quarter, idle of full   31.1, 5.4%  31.5, 6.2%  31.1, 5.2%  31.0, 5.4%  32.0, 6.6%
Drop VDD, VSS (%)       1.68, 1.52  1.17, 1.27  1.06, 1.00  1.70, 1.55  1.89, 1.40
Cell area (um2)         6,813.2     6,825.6     6,721.7     6,974.9     7,190.2
Routed wire (um)        360,507     359,492     314,599     387,780     368,287
Final DEF               27d5fa21    f270d943    9b9bc961    a3507472    1035179a
======================  ==========  ==========  ==========  ==========  ===========

The SRAM columns are the least port of ``make report-paths`` on sign-off's
extraction (register file ports for release 1.5.1). The periods are 833 ps
for releases 1.3.1 to 1.6.1 and 769 ps for release 1.8.1; the power,
drop, gating, spare and scan figures are the own checks'.

Against the released layouts (their record runs, before the arrow):

============  ==============  ============  ==============  ======================
Release       Setup SS (ps)   Hold FF (ps)  Full load (mW)  Drop VDD / VSS (%)
============  ==============  ============  ==============  ======================
1.3 (run 18)  +27.3 -> +23.7  +5.8 -> +3.7  40.07 -> 39.82  1.61/1.47 -> 1.68/1.52
1.4 (run 21)  +31.2 -> +45.0  +2.4 -> +4.6  42.07 -> 41.69  1.36/1.34 -> 1.17/1.27
1.5 (run 25)  +20.4 -> +39.2  +7.8 -> +4.1  39.09 -> 37.78  1.16/1.28 -> 1.06/1.00
1.6 (run 27)  +28.4 -> +22.0  +3.4 -> +3.7  41.05 -> 40.80  1.61/1.51 -> 1.70/1.55
1.8 (run 34)  +28.7 -> +21.2  +3.9 -> +4.7  39.73 -> 40.19  1.85/1.19 -> 1.89/1.40
============  ==============  ============  ==============  ======================

Every layout moved as a fresh build does: the return unit lost three flops
and a gate, the placement and tree differ, and each figure moved within its
target. The grade's worst setup path is again ``host_wr_valid`` into an
encoder input gate (+21.2 ps against +20 ps); the SRAM ports lost 5 ps of
setup and hold to the check derates (release 1.8.1's least hold at FF is
+13.9 ps, release 1.3.1's +4.8 ps).

3 Release 1.6.1: the spare flop's clock
---------------------------------------

The first release 1.6.1 layout (final DEF 1fa19d09...) failed sign-off on
one item:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 66.097 ps (at most 60), spare_13_flop/CLK; 1 of 9148 pins over
           fail slew/shift/TT: 66.097 ps (at most 60), spare_13_flop/CLK; 1 of 9148 pins over

Release 1.3.1's tree clocks ``spare_13_flop`` from ``clkbuf_leaf_63_clk``,
100 um away; sign-off reads 57.8 ps at its clock pin there. The ECO's new
wires beside that leaf net took its wire capacitance from 18.5 to 21.1 fF.
A first mend moved the flop onto the nearest clk leaf (``clknet_leaf_38``,
15.2 um away): the slew fell to 30.8 ps in the flow's extraction, but the
leaf arrives 70 ps earlier than leaf 63 (172.5 against 229.2 ps at its
output, SS), and the flop's scan path into
``u_return.g_entry[1].g_slice[3].data_q[30]`` missed hold by 14.1 ps at SS
in both modes. Every clk leaf within 45 um of the flop arrives 57 to 78 ps
earlier than leaf 63. The ECO now keeps the flop on leaf 63 and drives its
clock through a new ``BUFx6f`` placed halfway along
(``spare_13_clock_buffer``); the flow's extraction reads 20.4 ps at the
flop's clock pin.

4 CI
----

The new CI steps were run one at a time in the working build at four
threads, with sign-offs sharing the machine: ``col-early`` 333 s,
``col-equiv`` 55 s, ``rf128-early`` 332 s, ``g1300-early`` 272 s and
``g1300-equiv`` 31 s, all passing, beside ``early`` 316 s, ``equiv`` 45 s
and ``rf128-equiv`` 49 s. The whole of ``make ci`` was not run in a clean
clone in this work; the early steps took about 50 s each on a quiet
machine in run 31's CI, so the added steps are expected to add about five
minutes to its 12 to 13.

5 Release (run 37)
------------------

A fresh clone of commit a48892a beside the locked limits, with an empty
build folder and an empty home folder and a clean environment, ran
``make signoff VARIANT=g1300 THREADS=8 SIGNOFF_ARGS=--release``; the clone
was brought forward to commit 3967004 (release 1.6.1's ECO with the clock
buffer, nothing else) before that run's own checks began, and to 23c4e61
(release 1.6.1's record row) before release 1.6.1's own run. The other
layouts ran ``make signoff ... SIGNOFF_ARGS=--release`` in the same clone,
up to three at a time:

=======  =======================  ========  ==========  =======
Layout   Sign-off                 Record    Own checks  Time
=======  =======================  ========  ==========  =======
g1300    SIGNOFF PASS, 29 checks  25 of 25  17 of 17    100 min
default  SIGNOFF PASS, 29 checks  25 of 25  13 of 13    59 min
col      SIGNOFF PASS, 29 checks  25 of 25  13 of 13    57 min
rf128    SIGNOFF PASS, 29 checks  25 of 25  13 of 13    57 min
inject   SIGNOFF PASS, 30 checks  25 of 25  see below   --
=======  =======================  ========  ==========  =======

The five final DEFs built in the clone equal run 36's (27d5fa21...,
f270d943..., 9b9bc961..., a3507472..., 1035179a...); the part's own checks
built the other four from the clone and release 1.7 in a fresh clone of
8069173 (510706cb..., equal). ``make handoff`` in the clone built the hand-off sets of release 1.3.1
and of the part (16 files each, manifests naming commit 23c4e61, clean
checkout); those of releases 1.4.1, 1.5.1 and 1.6.1 were not built in
this work. Release 1.6.1's own checks were still running in the clone
when this record was written; its own checks passed 15 of 15 on the same
final DEF in run 36.

6 Not done or open
------------------

- DRC: each layout's sign-off drew its 36 windows once; the seed draws that
  reached 145 to 170 of the windows on the earlier layouts were not run on
  these layouts.
- Hold at FF stays thin on every layout (+3.7 to +4.7 ps against +2.7 ps).
- The grade's setup is +21.2 ps against +20 ps.
- The coverage counter does not record three one-return arms of the field
  package's position functions (section 1).
- The SRAM figures remain estimates on the typical-only view.
