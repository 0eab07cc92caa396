.. ----------------------------------------------------------------------------
.. 021_column_signoff.rst: sign-off of the column derivative (release 1.4)
.. ----------------------------------------------------------------------------

==============================================
Run 21: sign-off of the column derivative
==============================================

1 Run
-----

A fresh clone of commit 665ad4e beside the locked limits, with an empty
build folder and an empty home folder, ran::

    make signoff VARIANT=col THREADS=8 SIGNOFF_ARGS=--record

It synthesized the RTL, built the derivative's layout to GDS at eight
threads, ran the whole sign-off of ``signoff/niort_ecc_col.toml`` and then
the derivative's own checks. The final DEF (SHA-256 6ee80cd1...) equals the
working build's, on which the DRC seed draws of section 5 ran. The sign-off
took 17 minutes, the flow before it about 6.

2 Verdict
---------

``SIGNOFF PASS niort_ecc_col: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, with the goals 12 of 12 (periods 833 and
1,666 ps, latency 7 cycles, 4 codewords, drop 2.12%, die area 15,031 um2,
and the locked goals). The figures went to ``runs/signoff.csv`` under
``niort_ecc_col``.

The derivative's own checks then ran on the same layout: 11 passed, 1
failed. ``check-handoff-lef`` failed on the obstruction layers: the
abstract had no SLVTN and SLVTP obstructions, since this layout holds no
SLVT cell, while release 1.3's has them. The abstract now obstructs the
implants of every threshold that the flow may place (LVT and SLVT), so its
layers no longer follow the cells one layout holds; release 1.3's LEF
rebuilds byte-identical with that change, and the check passed on run 21's
layout in the working build (``PASS 2478 pins on their edges and layers,
keep-out open on LVTN LVTP M1 M2 M3 M4 M5 SLVTN SLVTP``). The other
eleven passed: floorplan (62 items), spares (23), gating, Vt mix, reset,
scan shift, power, ready, drop per rail, hand-off constraints (four mode
and corner pairs within 1 ps) and ``check-release-1.3-def``, which built
release 1.3's layout from this commit in the same clone and found its final
DEF equal to release 1.3's (``build/niort_ecc/final/niort_ecc.def: OK``).

3 Figures
---------

From the sign-off report, and the own checks where named.

=========================================  ==========================  ==========================
Figure                                     Release 1.3 (run 18)        Derivative (run 21)
=========================================  ==========================  ==========================
Die, core                                  177.444 x 90.720,           87.804 x 171.180,
                                           173.124 x 86.400 um         83.484 x 166.860 um
Die area                                   16,097.7 um2                15,030.3 um2
Utilization, floorplan / routed            52.2% / 62.2%               56.1% / 66.8%
Setup at SS, func / shift                  +27.3 / +2,195 ps           +31.2 / +2,202 ps
Hold at FF / SS (both modes)               +5.8 / +19.3 ps             +2.4 / +16.0 ps
Port skew (window 41.7 ps)                 37.1 ps                     14.1 ps
Clock skew                                 57.2 ps                     26.7 ps
Placed cells, logic cells                  42,563, 35,686              42,069, 35,686
Cell area                                  6,867.0 um2                 6,856.0 um2
SLVT cells                                 254 (0.6%)                  0
Hold-repair cells                          1,160                       809
Sign-off power (TT, full load window)      73.34 mW                    75.20 mW
  of it SRAMs (estimate)                   33.94 mW                    33.94 mW
Standard cells at full load, TT (own)      40.07 mW, 66.8 pJ a line    42.07 mW, 70.1 pJ a line
25% load, idle (own)                       30.9%, 5.2%                 32.2%, 7.0%
Static drop VDD / VSS                      1.61% / 1.47%               1.36% / 1.34%
Routed signal wire                         347,775 um                  356,199 um
Flops behind clock gates                   97.6% of 9,100              97.6% of 9,100
Spares, worst reach                        512 (1.22%), 17.0 um        512 (1.23%), 17.9 um
Coverage, mutants                          100/100%, 30/30, 20/20      100/100%, 30/30, 20/20
=========================================  ==========================  ==========================

The worst setup path runs from ``host_rd_ready`` to the return queue's
write pointer (+31.2 ps). The VDD drop's worst place is a correction
register in the ingress band beside SRAM 4 (12.771, 159.570 um), the VSS
drop's the keep-out's south-west corner (26.217, 27.540 um).

The derivative's standard cells draw 2.0 mW more at full load than release
1.3's, 1.48 mW of it in the clock network (8.13 against 6.65 mW in the own
power check's full-load window, release 1.3's measured on its layout in the
same working tree): the 171 um tall outline takes longer trunks. They stay
within the grade's 42.4 mW, by 0.33 mW.

4 Hold repair
-------------

``make report-hold`` (in run 21's clone, on sign-off's FF extraction)
counts the hold-repair cells by the endpoint that each serves, beside
release 1.3's:

==============  ===============  ===========  ============================
Class           Release 1.3      Run 21       Endpoints served (run 21)
==============  ===============  ===========  ============================
Input ports     1,004            533          461
Scan links      88               120          104
SRAM pins       14               0            0
Other D pins    30               99           99
Cross-clock     24               57           25
Total           1,160            809
==============  ===============  ===========  ============================

The input ports take about half of release 1.3's cells, the SRAM pins
none, and the scan links, other D pins and cross-clock paths more; the
cause of each difference was not traced path by path.

The post-route floor stayed at 7 ps. ``make report-hold-gap`` measured the
gap again on this layout: over the 2,219 endpoints within -5 to 15 ps of
hold at FF, the flow's extraction of the final layout read at most 5.6 ps
above sign-off (release 1.3's layout: 2.9 ps; the floor assumes 3.3 ps),
at an input port, and at global route at most 9.0 ps. The worst hold at
sign-off is +2.4 ps at FF, so hold is met, but with less than the 2.7 ps
that the floor was built to leave. The floor was not raised: the standard
cells' full-load power keeps only 0.33 mW below the grade's 42.4 mW, and
more delay cells would spend it. The item stands among the open ones in the
README.

5 DRC windows
-------------

The sign-off DRC deck checks 36 of the derivative's 162 windows (a 9 x 18
grid of 9.76 x 9.51 um) per draw, and ``--seed`` draws others. Besides
this run's draw, draws with seeds 1 to 27, each with its own ``--out``
(``build/signoff/col_drc_sN``), ran one at a time on the working build's
final DEF, which equals this run's and the release run's, with ``-j 4`` to
``-j 14`` as the machine allowed. All 28 draws passed. Each draw's window
layouts were mapped to the grid with ``window_of`` of
``scripts/drc_windows.py``, each draw once, and the draws stopped when five
in a row (seeds 23 to 27) added no window:

==========  ======  ========  ==========  ======  ========
Draw        New     In all    Draw        New     In all
==========  ======  ========  ==========  ======  ========
run 21      36      36        seed 14     0       143
seed 1      25      61        seed 15     3       146
seed 2      19      80        seed 16     0       146
seed 3      18      98        seed 17     0       146
seed 4      13      111       seed 18     1       147
seed 5      8       119       seed 19     0       147
seed 6      6       125       seed 20     1       148
seed 7      2       127       seed 21     0       148
seed 8      4       131       seed 22     1       149
seed 9      3       134       seed 23     0       149
seed 10     5       139       seed 24     0       149
seed 11     0       139       seed 25     0       149
seed 12     1       140       seed 26     0       149
seed 13     3       143       seed 27     0       149
==========  ======  ========  ==========  ======  ========

149 of the 162 windows were drawn. The 13 that no draw reached, with what
covers them (column and row from the south-west corner; share of the
window's area):

=======  ====================  ====================  =================================
Window   x (um)                y (um)                Covered by
=======  ====================  ====================  =================================
3, 4     29.3 to 39.0          38.0 to 47.5          keep-out 100%
3, 5     29.3 to 39.0          47.5 to 57.1          keep-out 100%
4, 4     39.0 to 48.8          38.0 to 47.5          keep-out 100%
4, 5     39.0 to 48.8          47.5 to 57.1          keep-out 100%
5, 3     48.8 to 58.5          28.5 to 38.0          keep-out 100%
5, 5     48.8 to 58.5          47.5 to 57.1          keep-out 100%
3, 6     29.3 to 39.0          57.1 to 66.6          keep-out 44%, SRAM 5 42%
3, 7     29.3 to 39.0          66.6 to 76.1          SRAM 5 84%
3, 8     29.3 to 39.0          76.1 to 85.6          SRAM 5 84%
3, 12    29.3 to 39.0          114.1 to 123.6        SRAM 7 84%
3, 15    29.3 to 39.0          142.7 to 152.2        SRAM 9 84%
5, 14    48.8 to 58.5          133.1 to 142.7        SRAM 3 84%
7, 9     68.3 to 78.0          85.6 to 95.1          SRAM 6 49%
=======  ====================  ====================  =================================

Over the keep-out the block has only its M6 and M7 signal wires and its M6,
M8 and M9 straps; over an SRAM, its M5 straps and the wires above the
macro's obstructions, and the SRAM is an empty cell in the GDS. The rest
of each of these windows (the rows beside the SRAM halos) was not checked
on this layout either.

6 What was not run
------------------

- The sign-off command's ``record`` check compares with an earlier record
  of the same name; there was none for ``niort_ecc_col``, so it had nothing
  to judge.
- The reports of section 4 ran in run 21's clone after its sign-off, not
  in the sign-off run itself.

7 Release run (run 22)
----------------------

A fresh clone of commit 00593ab beside the locked limits, with an empty
build folder and an empty home folder, ran the four commands of the
README's release section at eight threads:

- ``make signoff VARIANT=col THREADS=8 SIGNOFF_ARGS=--release``:
  ``SIGNOFF PASS niort_ecc_col: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``, with ``record`` 25 of 25 against run 21's
  figures, in 42 minutes with the flow and the own checks. The final DEF
  equals run 21's (SHA-256 6ee80cd1...), and the slacks are run 21's
  (setup +31.2 ps, hold +2.4 ps at FF, +16.0 ps at SS). The derivative's
  own checks: 12 passed, 0 failed, among them ``check-handoff-lef`` (2,478
  pins on their edges and layers, keep-out open on LVTN, LVTP, M1 to M5,
  SLVTN and SLVTP, release 1.3's obstruction layers) and
  ``check-release-1.3-def`` (release 1.3's layout built from this commit:
  ``build/niort_ecc/final/niort_ecc.def: OK``).
- ``make default-layout-checks THREADS=8``: sign-off's power and drop on
  release 1.3's layout (``--only power,ir``: 2 passed) and its own checks,
  12 passed, 0 failed: floorplan (60 items), spares (23), gating 97.6%,
  SLVT 0.6%, reset, scan shift, power 40.07 mW at full load (66.8 pJ a
  line, quarter 30.9%, idle 5.2%), ready, drop 1.61% (VDD) and 1.47% (VSS),
  hand-off constraints, abstract equal to release 1.2's pins with SLVTN and
  SLVTP added, and the DEF comparison. These are release 1.3's figures of
  run 18.
- ``make handoff VARIANT=col THREADS=8``: the derivative's set in
  ``build/niort_ecc_col/handoff/``, 16 files and the manifest (GDS,
  abstract LEF, Liberty at SS and FF, netlist, SPEF at SS and FF, both
  modes' standalone constraints, clock insertion delays, the three power
  reports with their activity), which names layout ``niort_ecc_col``,
  commit 00593ab and a clean checkout; 6 minutes.
- ``make handoff THREADS=8``: release 1.3's set in
  ``build/niort_ecc/handoff/``, 16 files and the manifest (layout
  ``niort_ecc``, commit 00593ab), from the same final DEF as run 19; its LEF
  equals the one built from release 1.3's layout before this release.
  Run 19's files have no recorded hashes, so the other files were not
  compared with them.

The whole run took 73 minutes (17:21 to 18:34 on this machine's clock).
The commits after 00593ab change only documents and run records.
