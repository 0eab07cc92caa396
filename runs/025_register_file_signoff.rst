.. ----------------------------------------------------------------------------
.. 025_register_file_signoff.rst: sign-off of the rf128 derivative (1.5)
.. ----------------------------------------------------------------------------

====================================================
Run 25: sign-off of the register-file derivative
====================================================

1 Run
-----

A fresh clone of commit c8ce9a0 beside the locked limits, with an empty
build folder and an empty home folder, ran::

    make signoff VARIANT=rf128 THREADS=8 SIGNOFF_ARGS=--record

It synthesized the derivative's RTL, built its layout to GDS at eight
threads, ran the whole sign-off of ``signoff/niort_ecc_rf128.toml`` and
then the derivative's own checks, which built release 1.3's and the column
derivative's layouts from the same commit. The final DEF (SHA-256
7d1f8935...) equals the working build's, on which the DRC seed draws of
section 5 ran. The flow took about 6 minutes and the sign-off 17.

2 Verdict
---------

``SIGNOFF PASS niort_ecc_rf128: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, with the goals 12 of 12 (periods 833 and
1,666 ps, latency 7 cycles, 4 codewords, drop 2.12%, die area 14,291 um2,
and the locked goals). The figures went to ``runs/signoff.csv`` under
``niort_ecc_rf128``. The goals as the report gives them: ``period_ns`` 0.833
(at most 0.833), ``period_reg_clk_ns`` 1.666 (at most 1.666), read latency
7 cycles (at most 7), 4 codewords a cycle (at least 4), ``ir_drop_pct``
1.284 (at most 2.12), ``die_area_um2`` 14,291 (at most 14,291, and at most
16,098 by the locked limits). ``signoff validate`` reads all three
configurations (release 1.3's, the column derivative's and this one) as
valid, each naming its own design description and macro.

The derivative's own checks then ran on the same layout: 12 passed, 1
failed. ``check-handoff-lef`` could not build the abstract: the script
that opens the keep-out took each routing blockage of the layout for a
keep-out box, and this layout has ten more, on V3 and V4 over the macros'
pin columns (run 23, section 7). The keep-out is now the one placement
blockage and the layers blocked over its box (commit 7120461); release
1.3's and the column derivative's abstracts rebuild byte-identical, and the
check passed on this layout in the working build (``PASS 2478 pins on
their edges and layers, keep-out open on LVTN LVTP M1 M2 M3 M4 M5 SLVTN
SLVTP``). The other twelve passed: floorplan (67 items), spares (1.32%,
worst point 19.5 um), gating, Vt mix, reset, scan shift, power, ready, drop
per rail, hand-off constraints (four mode and corner pairs within 1 ps), and
``check-release-1.3-def`` and ``check-release-1.4-def``, which built both
released layouts from this commit in the same clone and found their final
DEFs equal to the released ones (``OK``).

3 Figures
---------

From the sign-off report, and the own checks where named.

==========================================  ==========================================
Figure                                      Run 25
==========================================  ==========================================
Setup at SS, func (worst path)              +20.4 ps (syndrome to locator)
Setup at SS, shift                          +2,194.5 ps
Hold at FF, func and shift                  +7.8 ps (correction stage to stage)
Hold at SS                                  +20.1 ps
Output ports at SS, setup / hold            +47.2 / +90.5 ps
Port registers against the skew window      26.6 of 41.7 ps (clk), 5.6 of 83.3 ps
                                            (reg_clk)
Clock slew, TT                              52.2 of 60 ps
Die, core                                   14,290.8 um2, 13,218.4 um2
Cells (buffers and ties aside), placed      35,453; 41,570 standard cells and 5
                                            macros, 6,770.1 um2
Utilization after routing                   62.4% (floorplan check)
Wire                                        324,283 um, 303,697 um of it signal
Sign-off power, full-load window, TT        71.63 mW, macros 32.9 mW
Standard cells, full load, TT (own check)   39.09 mW, 65.1 pJ a line; quarter load
                                            31.9%, idle 6.2%
Static drop VDD / VSS (own check)           1.16% / 1.28%
Mutants                                     30 of 30, 20 of 20 (collision bench
                                            among the benches)
Coverage, lines and branches                100% and 100%
Gated flops, SLVT                           97.6% of 9,105; 0%
Spares                                      34 sets, 543 cells, 1.32% of the
                                            logic cells, every point within 19.5 um
==========================================  ==========================================

4 Hold and the SRAM clock leads
-------------------------------

Hold-repair cells by the class of endpoint they serve, at FF
(``make report-hold VARIANT=rf128``), against release 1.3's of run 18:

===============  ============  ===========
Class            Release 1.3   Derivative
===============  ============  ===========
Input ports      1,004         794
Scan links       88            139
SRAM pins        14            0
Other D pins     30            192
Across clocks    24            37
Total            1,160         1,162
===============  ============  ===========

The post-route floor is 9 ps (run 23, section 7). On this layout the
routed extraction read hold at most 4.7 ps above sign-off over the 1,180
endpoints within -5 to 15 ps of zero at FF (``make report-hold-gap
VARIANT=rf128``), and sign-off holds +7.8 ps, above the 2.7 ps the floor
keeps. The register file leads and their window are given in the
specification, section 16.9: write ports 24 to 95 ps, built 34.7 to
43.4 ps; read ports 36.1 to 45.4 ps, unbounded.

5 DRC windows
-------------

The sign-off DRC deck checks 36 of the derivative's 153 windows (a 17 x 9
grid of 9.82 x 9.51 um) per draw, and ``--seed`` draws others. Besides the
default draw, which is the same for run 25 and the working build, draws
with seeds 1 to 40, each with its own ``--out``
(``build/signoff/rf128_drc_sN``), ran one at a time on the working build's
final DEF, which equals run 25's and run 26's. All 41 draws passed. Each
draw's window layouts were mapped to the grid with
``scripts/drc_windows.py``; seeds 33 to 37 were the first five in a row to
add no window, and seeds 38 to 40, already queued, added none either.

==========  ======  ========  ==========  ======  ========  ==========  ======  ========
Draw        New     In all    Draw        New     In all    Draw        New     In all
==========  ======  ========  ==========  ======  ========  ==========  ======  ========
default     36      36        seed 14     0       127       seed 28     1       138
seed 1      25      61        seed 15     3       130       seed 29     1       139
seed 2      19      80        seed 16     0       130       seed 30     0       139
seed 3      11      91        seed 17     1       131       seed 31     0       139
seed 4      10      101       seed 18     1       132       seed 32     1       140
seed 5      7       108       seed 19     2       134       seed 33     0       140
seed 6      7       115       seed 20     1       135       seed 34     0       140
seed 7      4       119       seed 21     0       135       seed 35     0       140
seed 8      3       122       seed 22     1       136       seed 36     0       140
seed 9      3       125       seed 23     0       136       seed 37     0       140
seed 10     0       125       seed 24     1       137       seed 38     0       140
seed 11     0       125       seed 25     0       137       seed 39     0       140
seed 12     1       126       seed 26     0       137       seed 40     0       140
seed 13     1       127       seed 27     0       137
==========  ======  ========  ==========  ======  ========  ==========  ======  ========

140 of the 153 windows were drawn. The 13 that no draw reached, with what
covers them (column and row from the south-west corner; share of the
window's area):

=======  ====================  ====================  =================================
Window   x (um)                y (um)                Covered by
=======  ====================  ====================  =================================
6, 3     58.9 to 68.8          28.5 to 38.0          keep-out 100%
4, 4     39.3 to 49.1          38.0 to 47.5          keep-out 100%
6, 4     58.9 to 68.8          38.0 to 47.5          keep-out 100%
4, 5     39.3 to 49.1          47.5 to 57.1          keep-out 100%
5, 5     49.1 to 58.9          47.5 to 57.1          keep-out 100%
6, 5     58.9 to 68.8          47.5 to 57.1          keep-out 100%
14, 3    137.5 to 147.3        28.5 to 38.0          macro 3 85%
16, 3    157.1 to 167.0        28.5 to 38.0          macro 4 67%
12, 4    117.9 to 127.7        38.0 to 47.5          macro 2 80%
16, 5    157.1 to 167.0        47.5 to 57.1          macro 4 67%
0, 5     0.0 to 9.8            47.5 to 57.1          nothing: the encoder strip at the
                                                     west edge
1, 5     9.8 to 19.6           47.5 to 57.1          nothing: the encoder strip
0, 6     0.0 to 9.8            57.1 to 66.6          nothing: the encoder strip at the
                                                     west edge
=======  ====================  ====================  =================================

Windows 0,5 and 0,6 hold no logic cell and window 1,5 logic cells on 2.1%
of its area; what the three hold is mostly fill, the power grid and some
signal wiring. They were not checked on this layout.

Further draws with seeds 41 to 60 ran one at a time on the same DEF (SHA-256
7d1f8935... checked before and after), each with its own ``--out``
(``build/signoff/rf128_drc_sN``), until twenty draws in a row had added none
of the three encoder-strip windows. Every draw passed (``PASS  drc  3 of 3``,
0 violations), in 116 to 226 s each.

==========  ======  ========  ==========  ======  ========  ==========  ======  ========
Draw        New     In all    Draw        New     In all    Draw        New     In all
==========  ======  ========  ==========  ======  ========  ==========  ======  ========
seed 41     0       140       seed 48     0       141       seed 55     0       144
seed 42     0       140       seed 49     0       141       seed 56     0       144
seed 43     1       141       seed 50     2       143       seed 57     0       144
seed 44     0       141       seed 51     0       143       seed 58     0       144
seed 45     0       141       seed 52     0       143       seed 59     1       145
seed 46     0       141       seed 53     0       143       seed 60     0       145
seed 47     0       141       seed 54     1       144
==========  ======  ========  ==========  ======  ========  ==========  ======  ========

Seed 43 reached window 16,5, seed 50 windows 4,4 and 4,5, seed 54 window
14,3 and seed 59 window 6,5. 145 of the 153 windows are drawn. The eight that
no draw of the 61 reached are 6,3, 6,4 and 5,5 (keep-out), 16,3 and 12,4
(macros) and the three encoder-strip windows 0,5, 1,5 and 0,6, which stay
unchecked on this layout.

5.1 Locator cells in the write strip's pin bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The encoder's fence (region ``write``) runs from the core's west edge to the
keep-out (x 2.160 to 39.096 um) and from y 7.560 to 78.030 um, 20 rows short
of the core's south and north edges. The two bands it leaves, 199.5 um2
each, are the only rows west of the keep-out that the read path may use,
since the fence is exclusive and the encoder fills 42.1% of it. The south
band lies beside the PHY write pins (413 output buffers) and the north band
beside the host write pins (330 input buffers). ``scripts/band_cells.tcl``,
run on the final DEF with the sign-off run's SS extraction in mode func,
names what they hold:

=============================  =========================  =========================
Figure                         South band                 North band
=============================  =========================  =========================
Box (um)                       x 2.160 to 39.096,         x 2.160 to 39.096,
                               y 2.160 to 7.560           y 78.030 to 83.430
Cells named ``u_locate.``      26: codeword 1's step      25: codeword 0's step
                               registers (24), its        registers (24, one
                               ``nonzero_reg`` and its    SDFHx2) and its
                               clock gate                 ``nonzero_reg``
Locator cells, unit table      1,308, 130.7 um2 (65.5%)   1,264, 126.1 um2 (63.2%)
Band area used, all cells      86.9%                      85.5%
Fan-in                         codeword 1's 32 syndrome   codeword 0's 32 syndrome
                               registers: 31 east of the  registers: 27 east of the
                               strip, 1 in the band       strip, 5 in the band
Fan-out                        single-symbol test in the  the same, and the end of
                               band; held and verdict     chain 0 at scan_out[0]
                               registers, x 83 to 95 um
Worst setup slack, SS, func    +27.9 ps (step_reg[3])     +40.3 ps (step_reg[7])
Function nets (D, QN, ENA)     51 nets, 400.6 um          50 nets, 390.6 um
Longest function net           124.2 um (clock gate       52.9 um (step_reg[2]
                               enable, shared with        output)
                               codewords 2 and 3)
All nets, scan and clock too   60 nets, 787.3 um,         57 nets, 597.9 um,
                               longest 206.9 um (scan     longest 64.6 um (scan
                               enable)                    link from the encoder)
=============================  =========================  =========================

These are the last stages of two codewords' log tables. Codewords 0 and 1
have their syndrome registers at the strip's east edge, and after the port
buffers each band kept about 130 um2 free, about one codeword's tables, so
the placer spread codeword 1's tables into the south band and codeword 0's
into the north one. That is read from the placement; the placer gives no
reason of its own, and run 23 saw the same pull into the strip without a
fence. The placement costs no timing: the same registers of codewords 2 and
3, east of the strip, have +20.4 ps (the layout's worst path) and +22.4 ps.
Hold at FF and the shift mode were not looked at for these cells.

6 Continuous integration
------------------------

A fresh clone of commit c3050b9 with an empty home folder ran ``.ci/run``
at four threads (``THREADS=4``), beside the release run of section 7 at
eight: 28 steps passed, none failed, in 8 minutes 32 seconds, against the 20
minutes that CI aims at. The step times, in seconds:

========================================  =====  ========================================  =====
Step                                      Time   Step                                      Time
========================================  =====  ========================================  =====
test-model                                3      col-place                                 19
function (release 1.3)                    156    col-check-floorplan, -fault, -spares      8
place                                     14     rf128-function                            145
placed.v                                  1      collision                                 11
early                                     59     fault-read-priority                       32
check-floorplan, -fault                   4      rf128-place                               20
check-spares, -fault                      6      rf128-check-floorplan, -fault             5
check-gating, -vt, -reset-rtl             3      rf128-check-spares, -gating,              5
                                                 -reset-rtl
check-scan                                5      rf128-equiv                               7
equiv                                     8
========================================  =====  ========================================  =====

The two function steps (lock, design, bench, mutants and coverage of each
design) take 60% of the time. The same CI on a clone of the same commit
with ``tests/faults/rf128_read_priority.patch`` applied to the derivative's
RTL failed, as it must: 25 passed, 3 failed (``rf128-function``: the locked
bench's ``test=protocol`` fails and with it coverage and mutants;
``collision``: the derivative fails failed_stored, completions and chains
with lines no rule explains; ``fault-read-priority``: the patch no longer
applies to the patched copy), in 6 minutes.

7 Release run (run 26)
----------------------

A fresh clone of commit c3050b9 (run 25's record committed) beside the
locked limits, with an empty build folder and an empty home folder, ran at
eight threads::

    make signoff VARIANT=rf128 THREADS=8 SIGNOFF_ARGS=--release
    make default-layout-checks THREADS=8
    make column-layout-checks THREADS=8
    make handoff VARIANT=rf128 THREADS=8
    make handoff VARIANT=col THREADS=8
    make handoff THREADS=8

- ``SIGNOFF PASS niort_ecc_rf128: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults``, with the record 25 of 25; the
  derivative's own checks 13 of 13, among them ``check-handoff-lef`` and
  both DEF comparisons (``build/niort_ecc/final/niort_ecc.def: OK``,
  ``build/niort_ecc_col/final/niort_ecc.def: OK``).
- Release 1.3's layout: sign-off's power and drop, then its own checks
  13 of 13 (40.07 mW at full load, drop 1.61% and 1.47%, abstract's 2,480
  pins equal to release 1.2's).
- The column derivative's layout: the same, 13 of 13 (42.07 mW, 1.36% and
  1.34%, 2,478 pins on their edges).
- The three hand-off sets, 16 files and a manifest each, naming their
  layout, commit c3050b9 and a clean checkout.

The final DEFs equal run 25's and the working build's: register-file
derivative 7d1f8935..., release 1.3 353b3051..., column derivative
6ee80cd1.... The run took 70 minutes: 30 for the derivative's flow, sign-off
and own checks (both other layouts built within them), 14 and 15 for the
other layouts' checks, and 3 to 4 for each hand-off set. The commits after
c3050b9 change only documents, run records and the tools' README.
