.. ----------------------------------------------------------------------------
.. 034_power_signoff.rst: the grade's power recovery, sign-off and release
.. ----------------------------------------------------------------------------

==================================================================
Runs 34 and 35: the grade's power recovery, sign-off and release
==================================================================

1 Ideas by stage
----------------

Each idea was judged on the routed layout of the working build: the own
power check (TT, the workload's three windows) and sign-off's slack and
clock groups (``--only slack,clocks``, own ``--out`` each). The clock tree
database served only as a first filter, as review finding B4 asks. The
ideas were added one at a time, each asked for by a line of run 33's
record or by the layout before it:

====  ===================================  ===============  ======  =======  =====  =======  =======
Step  Idea (asked for by)                  Stage            Full    Quarter  Idle   Setup    Hold FF
                                                            (mW)    (mW)     (mW)   SS (ps)  (ps)
====  ===================================  ===============  ======  =======  =====  =======  =======
--    Release 1.7 (run 31)                 sign-off         45.28   14.46    2.95   +21.2    +6.0
1     Delay line as four slots (run 33,    routed           40.41   13.22    3.11   +41.0    +1.8
      ranked candidate 1)
2     Its pointers behind one gate (12     routed           40.81   13.32    3.06   +40.6    +3.4
      new ungated sinks)
3     Tree without waits for the later     clock tree       --      --       --     --       --
      tree (reg_clk 96 buffers)            stage
4     Tree built balanced, without         routed           40.12   12.83    2.65   +15.0    +5.2
      timing-driven skew (idle above
      2.94 mW, finding Y1)
5     ECO delay cells off setup paths      routed (ECO      40.12   12.83    2.65   +32.2    +4.8
      (+15.0 ps, finding Y2)               again)
6     Output budgets as sign-off times     routed           39.73   12.69    2.63   +28.7    +3.9
      them (the 36 ps offset, finding Y3)
====  ===================================  ===============  ======  =======  =====  =======  =======

Step 3 left the clock tree database bit for bit as step 2 built it (648
and 96 tree buffers), so it was dropped at that stage. Steps 1 and 2 differ
by the tree builder's timing-driven skew more than by the twelve flops: the
single-gate buffers of finding Y1 come and go with the placement. Step 4
built 544 and 55 tree buffers on step 2's placement and needed the SRAM
lead rounds of finding Y5; the strap move's tap cells (finding Y4) were
found at step 1. Step 6 took the SLVT cells from 2,381 (release 1.7) to
1,362.

2 Sign-off (run 34)
-------------------

A fresh clone of commit d9525b2, with an empty build folder and an empty
home folder, ran ``make signoff VARIANT=g1300 THREADS=8
SIGNOFF_ARGS=--record``: the whole flow from synthesis, sign-off with the
grade's configuration and the own checks. Its final DEF (SHA-256
8d67bfb9...) equals the working build's, on which the reports below ran.

.. code-block:: text

   SIGNOFF PASS niort_ecc_g1300: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   PASS  goals        14 of 14 items passed
   figures: synth_cells=36462 cell_area_um2=7132.1 wire_length_um=3.7194e+05
   power_mw=75.715 period_ns=0.769 setup_slack_ns=0.028734 hold_slack_ns=0.003887
   timed_endpoints=41782 exceptions=2 excepted_endpoints=0

The own checks passed 17 of 17 in the same run (43 minutes 36 seconds in
all, the machine shared with the release run's start):

.. code-block:: text

   PASS every scan flop on a chain (9363 of 9363); clk chains balanced (589 to 590)
   PASS every core point within 20.0 um of a spare set (worst 16.9 um at (125.7, 24.7))
   PASS gated flip-flops 97.3% of 9363
   PASS SLVT cells 3.2% of 43006
   PASS no control output unknown after reset
   PASS 16 chains shift through their netlist length
   PASS quarter load 31.9%, idle 6.6% of full (TT corner)
   PASS full load 39.73 mW (61.1 pJ a line), within 42.50 mW
   PASS host_wr_valid and host_wr_last reach only the encoder input gates, host_rd_ready no clock gate
   PASS VDD worst drop 12.92 mV (1.85%, limit 2.12%) at (174.9600, 4.0500) um
   PASS VSS worst drop 8.33 mV (1.19%, limit 1.79%) at (86.3730, 88.0200) um
   PASS func.sdc and shift.sdc at SS and FF: every port within 1.0 ps of the reference
   PASS 2480 pins equal to the reference in name, direction, use, layer and shape
   build/niort_ecc/final/niort_ecc.def: OK                  (release 1.3, 353b3051...)
   build/niort_ecc_col/final/niort_ecc.def: OK              (release 1.4, 6ee80cd1...)
   build/niort_ecc_rf128/final/niort_ecc.def: OK            (release 1.5, 7d1f8935...)
   build/niort_ecc_inject/final/niort_ecc.def: OK           (release 1.6, 25d4e8d2...)
   build/release_1.7/build/niort_ecc_g1300/final/niort_ecc.def: OK   (release 1.7, 510706cb..., clone of 8069173)
   FAIL host_wr_valid reaches clock gate u_correct.g_slot[0].g_slice[0].u_clock_gate.u_icg/ENA   (the fault copy, as required)
   own checks: 17 passed, 0 failed

3 Release 1.7 against release 1.8
---------------------------------

Release 1.7's figures are run 31's, release 1.8's run 34's:

=====================================  ======================  ======================
Figure                                 Release 1.7 (run 31)    Release 1.8 (run 34)
=====================================  ======================  ======================
Standard cells, full load, TT          45.28 mW (69.6 pJ)      39.73 mW (61.1 pJ)
Quarter load / idle                    14.46 / 2.95 mW         12.69 / 2.63 mW
Share of full load                     31.9% / 6.5%            31.9% / 6.6%
Leakage at full load (LVT / SLVT)      0.094 (0.056 / 0.038)   0.077 (0.058 / 0.019)
Sign-off power, cells and macros       81.14 mW                75.71 mW
Setup at SS, func                      +21.2 ps                +28.7 ps
Hold at FF / SS                        +6.0 / +18.5 ps         +3.9 / +17.2 ps
Port registers (window 38.5 ps)        14.1 ps                 18.6 ps
Placed cells, cell area                44,016, 7,120.8 um2     43,006, 7,132.1 um2
Flops, behind gates                    9,319, 97.3%            9,363, 97.3%
SLVT                                   2,381 (5.4%)            1,362 (3.2%)
Delay cells (hold* and port HB)        2,456                   2,147
Clock tree buffers and gates           665 and 198             601 and 200
Routed wire                            362,675 um              371,936 um
Static drop VDD / VSS                  1.74% / 1.46%           1.85% / 1.19%
Spares, worst reach                    512, 17.0 um            512, 16.9 um
Scan chains                            587 x 15, 514           589-590 x 15, 514
=====================================  ======================  ======================

The tree figures count the cells that carry a clock, by the power split's
rule: release 1.8's delay line has 37 gates (32 slices, 4 S0 slots and the
pointers) where release 1.7's had 35.

4 Power split
-------------

By class, full load, TT, in mW (the own power check's split):

==============  ===========  ===========  ======
Class           Release 1.7  Release 1.8  Change
==============  ===========  ===========  ======
Flops           19.97        16.22        -3.75
Clock tree      8.24         6.43         -1.81
Delay cells     1.20         0.94         -0.26
Other buffers   3.31         2.85         -0.47
Logic           12.57        13.30        +0.73
Total           45.29        39.73        -5.55
==============  ===========  ===========  ======

By unit, full load, in mW: correction 7.34 to 3.17, the tree's own buffers
6.73 to 5.21, return 6.50 to 6.95, encoder 9.96 to 9.75, alignment 5.59 to
5.56, ingress 5.59 to 5.51, syndrome 2.97 to 2.98, locator 0.42 to 0.41,
registers 0.14 to 0.14, spares 0.05 to 0.05. The correction unit's flops
went from 5.91 to 2.12 mW: a line now takes 1.09 clock edges in the unit
for each data bit, against 4.19. The return unit's logic rose by 0.62 mW;
that rise was not split further.

The saving by cause, from the steps of section 1 (full load, mW):

=========================================================  ======
Cause                                                      mW
=========================================================  ======
Delay line as four slots (step 1)                          -4.87
Pointer gate and the timing-driven tree's placement noise  +0.40
(step 2)
Balanced clock tree (step 4)                               -0.69
ECO cells off setup paths (step 5)                         -0.00
Output budgets as sign-off (step 6: SLVT and repair)       -0.39
Total                                                      -5.55
=========================================================  ======

5 Host output ports, flow against sign-off
------------------------------------------

On release 1.7's layout the flow read the host outputs about 36 ps below
sign-off. Loaded as the final stage loads it, the flow's timer gave
``host_rd_data[80]`` +32.6 ps against +64.8 ps at sign-off. For an
output's setup the flow's timer counts from the reference register's early
arrival and credits the clock path that the reference shares with the
launching register, where sign-off counts from its late arrival without
that credit: 42.5 ps of the reference register's early to late spread,
less 18.7 ps of credit, for that port. The register's choice adds 6.7 ps,
since the flow picks it before the parasitics are read, and extraction 1.8
ps. The offsets by port class (sign-off less the flow, median, min and
max) and what the fix leaves:

===========================  =====  =====================  ==================  =================
Class                        Ports  Setup at SS (ps)       Hold at FF (ps)     Left with the fix
===========================  =====  =====================  ==================  =================
host_rd_data, select copy    375    37.9 [29.9, 41.9]      12.8 [6.7, 13.6]    1.1 [-0.2, 4.5]
host_rd_data, other          137    39.9 [31.4, 44.3]      12.7 [7.6, 13.7]    2.6 [0.6, 6.9]
host_rd_tag                  6      33.1 [31.3, 33.6]      12.9 [11.9, 13.4]   3.8 [2.0, 4.3]
host_rd_last/poison/replay   3      30.9 to 32.5           7.8 to 11.7         1.6 to 3.2
host_rd_valid                1      30.3                   8.5                 1.0
host_wr_ready                1      34.8                   6.9                 5.5
phy_a_wr / phy_b_wr          644    26.9 / 31.4            5.4 / 7.1           3.2 / 3.6
axi_*                        41     21.0                   7.5                 1.5
scan_out                     16     35.7                   10.5                0.3
===========================  =====  =====================  ==================  =================

The fix (``flow/port_reference.tcl``, grade setting
``PORT_BUDGETS_AS_SIGNOFF``) sets each output budget again after every
parasitics update against its clock alone, less the registers' mean
arrival as sign-off takes it. Inputs keep their budgets: the flow reads
input setup about 5 ps above sign-off (2 to 18 ps on some ports) and input
hold 3 to 5 ps below it, and a restated input delay would serve one corner
of the session only (tried: -4.2 ps of setup at FF, -79.7 ps of hold at
SS). That offset stands and is stated here.

6 SRAM ports and the hold gap
-----------------------------

Sign-off's extraction of run 34's layout, the worst entry of each kind
(``make report-paths``): setup at SS +86.6 ps (SRAM 1 read), gate enable
setup at SS +74.6 ps (SRAM 3 read gate), hold at FF +18.7 ps (SRAM 9
write). The leads at SS lie between 34.2 and 44.7 ps.

The flow-to-sign-off hold gap, measured again (``make report-hold-gap``,
sign-off's extraction of run 34's layout, sign-off slack less the stage's):
over the 1,949 endpoints near zero, the global-route repair at FF read up
to 5.9 ps above sign-off (median 0.8 ps below it), and over 1,485 the
post-route ECO's own extraction at FF read up to 3.8 ps above sign-off
(median 0.5 ps above). The
worst sign-off hold endpoint, ``u_encode.g_input[6].slice_q[39]``, read 6.9
ps at the ECO and 3.9 ps at sign-off (-3.1 ps), inside the ECO floor's
allowance of 3.3 + 1 ps above the 2.7 ps target.

7 Function
----------

RTL, benches and checks on commit d9525b2:

- Bench of record (locked bench and bench patch, unchanged): sign-off's
  bench 16 of 16, mutants 2 of 2 (all mutants caught), coverage 100% of
  lines and branches, gate-level simulation of the final netlist 24 of 24.
- Compare bench (``make grade-compare``, release 1.7's RTL assembled from
  its release commit's hashes against release 1.8's, ``scan_en`` at 0):
  COMPARE PASS, every output equal in every cycle of 15 tests, 4.4 million
  cycles. Its fault entry fails 13 of 15 tests.
- Unit proofs (``make unit-equiv``): ``niort_align`` and ``niort_encode``
  EQUIVALENT to release 1.6's, the latter with ``core_reset`` held at 0;
  each fails on its fault copy. ``niort_correct`` changed its registers
  and has no unit proof; the compare bench covers it.
- Scan: 16 chains shift on the placed and final netlists; a copy with
  ``u_correct.g_slot[1].g_slice[0]``'s gate test enable tied low fails
  with 2 chains.
- Host-port gate check: ``host_wr_valid`` reaches 14 endpoints, 8 of them
  the encoder's input gate enables, ``host_wr_last`` no gate,
  ``host_rd_ready`` no gate; a fault copy with a correction gate's enable
  on ``host_wr_valid`` fails on that gate alone.

8 Release (run 35)
------------------

A fresh clone of commit ee5ec03 (run 34's record row added), with an
empty build folder and an empty home folder, ran ``make signoff
VARIANT=g1300 THREADS=8 SIGNOFF_ARGS=--release`` and then ``make handoff
VARIANT=g1300``, in 40 minutes:

.. code-block:: text

   PASS  goals        14 of 14 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS niort_ecc_g1300: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   PASS full load 39.73 mW (61.1 pJ a line), within 42.50 mW
   build/release_1.7/build/niort_ecc_g1300/final/niort_ecc.def: OK
   own checks: 17 passed, 0 failed
   build/niort_ecc_g1300/handoff/manifest.txt: 16 files, commit ee5ec03... (clean checkout)

The final DEF (8d67bfb9...) equals run 34's. Releases 1.3 to 1.6 rebuilt
from the clone to 353b3051..., 6ee80cd1..., 7d1f8935... and 25d4e8d2...,
and release 1.7 in a fresh clone of 8069173 to 510706cb.... Release 1.8
therefore replaces release 1.7's layout.

CI (``.ci/run``) in a clean clone of ee5ec03 with an empty home folder at
four threads, while the release run shared the machine: 46 passed, 0
failed, in 12 minutes 39 seconds. The new steps took: grade-compare 36 s,
grade-compare-fault 36 s, g1300-check-scan 5 s, g1300-check-scan-fault
4 s, unit-equiv 9 s, unit-equiv-fault 9 s.

9 DRC windows
-------------

Each sign-off DRC run checks 36 of the die's 180 windows (an 18 x 10 grid
of 9.858 x 9.072 um). Besides run 34's own draw, draws with seeds 1 to 32
ran on the working build's final DEF (SHA-256 8d67bfb9..., equal to runs
34 and 35, checked before every draw and after the last), four at a time,
each with its own ``--out`` and three cores. Every draw passed (``PASS
drc 3 of 3``), in 310 to 407 s each. ``scripts/drc_windows.py`` with
``--def`` counted the windows reached: 65 after seed 1, 122 after seed 4,
159 after seed 10, 167 after seed 16, 169 after seed 21 and 170 after seed
29; seeds 30 to 32 added none. The 10 windows not reached lie over the
monitor keep-out or an SRAM and were not checked on this layout:

.. code-block:: text

   not drawn: column 5 row 5: keep-out 100.0%
   not drawn: column 6 row 4: keep-out 100.0%
   not drawn: column 6 row 6: keep-out 90.5%
   not drawn: column 7 row 3: u_sram_0 6.7%, keep-out 74.9%
   not drawn: column 13 row 2: u_sram_7 84.8%
   not drawn: column 13 row 3: u_sram_7 84.8%
   not drawn: column 15 row 6: u_sram_8 84.8%
   not drawn: column 15 row 7: u_sram_8 84.8%
   not drawn: column 17 row 2: u_sram_9 67.1%
   not drawn: column 17 row 3: u_sram_9 67.1%

10 Not checked
--------------

- DRC: the 10 windows above.
- The SRAM lead window was not timed at shifted leads.
- The drop figures take each SRAM at 3.67 mW, not at 2.31 mW.
- The flow still reads host inputs about 5 ps away from sign-off (section
  5).
