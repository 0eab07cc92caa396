.. ----------------------------------------------------------------------------
.. 027_inject_eco.rst: release 1.6, error injection as an all-layer ECO
.. ----------------------------------------------------------------------------

=====================================================
Run 27: release 1.6, error injection on release 1.3
=====================================================

1 Run
-----

A fresh clone of commit a30c1ce, beside the locked limits, with an empty
build folder and an empty home folder, ran ``make signoff VARIANT=inject
THREADS=8 SIGNOFF_ARGS=--record``. It rebuilt release 1.3 from its frozen RTL
and scripts (final DEF SHA-256 353b3051..., as runs 18, 19, 22 and 26),
applied ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy, wrote the ECO
netlist from release 1.3's synthesized netlist and ``eco/netlist.patch``,
ran the ECO stages of ``eco.mk`` on release 1.3's routed database, the final
stage and the GDS merge, then the ECO's sign-off configuration
(``signoff/niort_ecc_inject.toml``) and the own checks. The ECO's final DEF
(SHA-256 25d4e8d2...) equals the working build's, on which the reports of
sections 3 to 6 and the DRC draws of section 8 ran.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  macros       7 of 7 items passed, 37 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  crossings    2 of 2 items passed, 151 s
   PASS  frozen       5 of 5 items passed, 176 s
   PASS  bench        16 of 16 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  electrical   13 of 13 items passed, 195 s
   PASS  parasitics   3 of 3 items passed, 197 s
   PASS  corners      11 of 11 items passed, 198 s
   PASS  coverage     4 of 4 items passed, 199 s
   PASS  slack        36 of 36 items passed, 202 s
   PASS  lvs          7 of 7 items passed, 253 s
   PASS  routing      6 of 6 items passed, 333 s
   PASS  rtl          7 of 7 items passed, 358 s
   PASS  drc          3 of 3 items passed, 486 s
   PASS  power        4 of 4 items passed, 547 s
   PASS  mutants      2 of 2 items passed, 566 s
   PASS  ir           2 of 2 items passed, 599 s
   PASS  gatesim      24 of 24 items passed, 657 s
   PASS  exceptions   3 of 3 items passed, 967 s
   PASS  clocks       16 of 16 items passed, 968 s
   PASS  constrained  19 of 19 items passed, 968 s
   PASS  sdc          21 of 21 items passed, 970 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        14 of 14 items passed, 0 s
           note: cells_added = 1133, with no bound
           note: cells_removed = 0, with no bound
           note: nets_rerouted = 2733, with no bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS niort_ecc_inject: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

2 Change list
-------------

The netlist patch (``eco/netlist_patch.py``, 1,089 cells and 650 moved pins)
and the repair add 1,133 cells to release 1.3's 42,563; sign-off's frozen
check finds 0 cells removed, 0 moved and 0 resized, and the ports, pins, pin
order and outline unchanged. Fill is taken out around the new cells and put
back in the gaps: 6,349 fill cells of release 1.3 went, 5,680 came.

=========================================  =====  ============================
Cells added                                Count  Kind
=========================================  =====  ============================
XOR in front of the PHY output register      640  XOR2x2
Mask (device select and pattern bit)         160  AND2x2
Mask sources: selects, pattern                48  AO22x2
New registers                                 51  SDFHx1: 21 on ``reg_clk``,
                                                  30 on ``clk``
Clock gates                                    7  ICGx2 (6), ICGx3
Decode, read data, responses, toggles        155  simple gates, six AO222x2
Buffers: taps 13, cross-die 28, repair 14     55  BUF
Hold delay cells                              17  HB1xp67 (15), HB2xp67 (2)
=========================================  =====  ============================

Existing pins moved: the D pins of the 640 PHY output register bits, of
``rdata_q[7:0]``, ``rresp_q[1]`` and ``bresp_q[1]`` (each onto its new gate),
the scan links of section 2.1, and the clock gate CLK pins that join two
leaf clock nets. Thirteen existing nets were tapped, each by one new
buffer.

2.1 Scan chains
~~~~~~~~~~~~~~~

The 30 new ``clk`` flops joined chains 3 (1), 4 (28) and 6 (1) as short runs
after their nearest flops; the 21 ``reg_clk`` flops joined chain 15. The cut
between each pair of clk chains then moved along the chain order, three
links a cut, so that every clk chain holds its old length plus two.

=========  ======  =====  ==========  ======  =====
Chain      Before  After  Chain       Before  After
=========  ======  =====  ==========  ======  =====
0          573     575    8           574     576
1          574     576    9           574     576
2          574     576    10          573     575
3          574     576    11          574     576
4          574     576    12          574     576
5          573     575    13          574     576
6          574     576    14          574     576
7          574     576    15 (reg)    493     514
=========  ======  =====  ==========  ======  =====

The own scan check shifts every chain through its netlist length on the
final netlist (16 chains).

2.2 Routing
~~~~~~~~~~~

Two routing sessions held every other net as special wiring: the first for
the patch's new and changed nets, the second for the repair's. The route
check holds 42,243 nets to release 1.3's wiring text and finds 1,765 of
release 1.3's nets routed again and 1,133 new nets. The 1,765 are about 740
nets whose pins the change moved or added (taps, moved D pins, scan links,
scan enable and the two leaf clock nets) and about 1,020 held nets that ran
over a new cell's pins or across a new flop or clock gate. Sign-off's frozen
check counts 2,733 nets rerouted, new nets with wiring included. The router
left no violation between wires; its report's markers against the
obstructions that keep new wiring at the trunks' rule spacing are not
counted (flow/eco_route.tcl). Wiring of the routed nets by layer, from
``make eco-report-layers VARIANT=inject`` (segments and vias):

=====  ========  ================  ======
Layer  New nets  Existing, before   after
=====  ========  ================  ======
M1            0                 0       0
V1        2,688             7,980   8,743
M2        4,051            10,886  12,224
V2        5,184            11,212  12,076
M3        5,361             9,647  10,311
V3        4,658             4,644   5,148
M4        4,747             4,510   4,430
V4        3,454             2,619   2,514
M5        5,185             3,435   2,820
V5        2,227             1,341     996
M6        2,066             1,307     728
V6        1,645             1,044     403
M7          849               541     204
=====  ========  ================  ======

The merged GDS files of releases 1.3 and 1.6 differ on every layer from the
diffusion and implants up to M7 and V6 (``make eco-report-gds
VARIANT=inject``): new cells sit in sites that held fill. V7, M8, V8 and M9,
the power grid's, are equal. A re-spin therefore needs every mask but V7
to M9.

3 Release 1.3 against 1.6
-------------------------

=============================================  ======================  ======================
Figure                                         Release 1.3 (run 18)    Release 1.6 (run 27)
=============================================  ======================  ======================
Cells added / removed / moved / resized        --                      1,133 / 0 / 0 / 0
Release 1.3 nets routed again / held           --                      1,765 / 42,243
Setup at SS, ``func`` / ``shift``              +27.3 / +2,195 ps       +28.4 / +2,184.9 ps
Hold at FF / SS / TT                           +5.8 / +19.3 / +12.2    +3.4 / +16.4 / +6.7 ps
Port skew, clk (window 41.7 ps)                37.1 ps                 37.8 ps
Read latency                                   7 cycles                7 cycles
Placed cells, cell area                        42,563, 6,867.0 um2     43,696, 7,029.3 um2
Flops behind clock gates                       9,100, 97.6%            9,151, 97.7%
SLVT                                           254 cells, 0.6%         254 cells, 0.6%
Hold-repair cells                              1,160                   1,160 and 17 new
Standard cells, full load, TT (own check)      40.07 mW, 66.8 pJ       41.05 mW, 68.4 pJ
Quarter and idle share of full load            30.9%, 5.2%             30.9%, 5.2%
Sign-off power, cells and SRAMs                73.34 mW                74.27 mW (SRAMs 33.94)
Static drop VDD / VSS                          1.61% / 1.47%           1.61% / 1.51%
Routed signal and clock wire                   347,775 um              375,015 um
Spare cells, worst reach                       512, 17.0 um            512 unused, 17.0 um
Abstract pins                                  2,480                   equal to release 1.3's
=============================================  ======================  ======================

Full load grows by 0.98 mW (+2.4%). By class (own check, release 1.3 then
1.6): logic 11.36 to 12.12 mW (+0.76), flops 18.02 to 18.11, clock tree
6.66 to 6.74, other buffers 3.09 to 3.13 and delay cells 0.94 to 0.95 mW.
The logic's share is the 640 XORs, which switch with the write data at full
load, and the load they add to the encoder's nets; the new flops and clock
gates switch only while an arm is pending and the mask stays 0 without one.
Idle and quarter load keep their shares.

Worst setup at SS is the new flag ``follow_inject_q``, fed from
``host_wr_valid`` through release 1.3's ``launch`` and the take gate,
+28.4 ps against release 1.3's worst path of +27.3 ps, which is now +29.2
ps. Worst hold at FF is the register reset input into ``port_reg_reset``,
+3.4 ps: the register clock's leaf that the four new register-clock gates
joined arrives about 7 ps later at its flops, whose input paths lost that
much (section 5).

4 Worst paths through the new logic
-----------------------------------

``make eco-report-paths VARIANT=inject`` times every new cell's output on
the sign-off run's extraction, setup at SS and hold at FF, mode ``func``.

.. code-block:: text

   Worst setup slack through each new cell output (ps), worst 10 of 1126
         28.5  u_encode.inject_take/Y                    u_encode.follow_inject_q$_DFF_P_/D
         62.1  inject_hold_1351/Y                        u_encode.output_first_q$_SDFF_PP0_/D
         62.3  inject_hold_1250/Y                        u_encode.follow_q$_SDFF_PP0_/D
         67.8  rebuffer13/Y                              u_locate.g_codeword[0].step_reg[19]$_DFF_P_/D
         71.1  load_slew9101/Y                           scan_out[3]
         83.6  u_regs.inject_a_high3/Y                   u_encode.g_output[15].slice_q[9]$_DFF_P_/D
         83.6  u_regs.inject_select12/Y                  u_encode.g_output[15].slice_q[9]$_DFF_P_/D
         83.6  u_regs.inject_select12_far/Y              u_encode.g_output[15].slice_q[9]$_DFF_P_/D
         83.6  u_regs.device_a_index_q[3]$_DFF_P_/QN     u_encode.g_output[15].slice_q[9]$_DFF_P_/D
         83.6  u_regs.inject_a_index3/Y                  u_encode.g_output[15].slice_q[9]$_DFF_P_/D

   Worst hold slack through each new cell output (ps), worst 10 of 1126
         11.8  inject_hold_543/Y                         u_syndrome.g_codeword[0].value_q[13]$_DFF_P_/SI
         11.8  u_encode.taken_toggle_q$_DFF_P_/QN        u_syndrome.g_codeword[0].value_q[13]$_DFF_P_/SI
         14.2  inject_hold_341/Y                         u_ingress.g_channel[0].g_holding_slice[1].data_q[37]$_DFF_P_/SI
         15.3  inject_hold_1553/Y                        u_regs.pattern_q[0]$_DFF_P_/SI
         15.7  inject_hold_644/Y                         u_encode.held_select_q[0]$_DFF_P_/SI
         17.3  inject_hold_1654/Y                        u_regs.device_a_enable_q$_DFF_P_/SI
         18.4  u_encode.held_select_q[7]$_DFF_P_/QN      u_encode.held_select_q[8]$_DFF_P_/SI
         20.0  u_encode.held_pattern_q[7]$_DFF_P_/QN     u_align.replay_set_valid[1]$_SDFF_PP0_/SI
         20.1  u_encode.held_select_q[11]$_DFF_P_/QN     u_encode.held_select_q[12]$_DFF_P_/SI
         20.4  inject_hold_139/Y                         u_correct.g_stage[1].g_slice[6].data_q[13]$_DFF_P_/SI

The paths from the register file into the mask keep 83.6 ps at SS, through
the cross-die buffers; the held flops' inputs from the register file keep
their hold through the delay cells of the repair. The worst new hold paths
are scan links of the moved cuts.

5 What moved
------------

``make eco-report-hold-moved VARIANT=inject`` times the hold of every
endpoint on release 1.3's final layout and on release 1.6's, both with the
flow's extraction, a corner a session.

.. code-block:: text

   hold at FF, mode func: 20357 endpoints in both layouts, 109 only in the changed one, 0 only in the base
   moved by more than 0.05 ps: 10819; of the 1860 base endpoints within 15 ps of hold, 1185 moved
   largest loss -17.73 ps (u_align.replay_set_valid[1]$_SDFF_PP0_/SI), largest gain +94.69 ps (u_encode.g_output[4].slice_q[4]$_DFF_P_/SI)
   worst hold: base 7.01 ps, changed 3.83 ps
      -17.73    39.39 ->   21.66  u_align.replay_set_valid[1]$_SDFF_PP0_/SI
      -15.76    28.25 ->   12.48  u_syndrome.g_codeword[0].value_q[13]$_DFF_P_/SI
      -11.90    65.54 ->   53.65  u_ingress.g_channel[1].g_holding_slice[3].data_q[21]$_DFF_P_/D
       -7.45    12.51 ->    5.07  u_regs.aw_held_q$_SDFF_PP0_/D
       -7.39    11.22 ->    3.83  port_reg_reset$_DFF_P_/D
       -7.38    18.23 ->   10.85  reg_reset$_DFF_P_/D
   hold at SS, mode func: worst hold: base 18.84 ps, changed 18.20 ps

Most endpoints moved by a few tenths of a ps: new wires beside old ones add
coupling, and the clock trunks keep their capacitance only because new
wiring keeps the rule's spacing from them (review Z3). The scan links of
the moved cuts lost up to 17.7 ps and keep 12.5 ps or more. The register
reset, AXI handshake and address input registers lost about 7.4 ps: they sit
on the leaf clock net that the four new register-clock gates joined, which
was routed again with the gates and arrives later. That took the worst hold
at FF from 7.01 to 3.83 ps on the flow's extraction, and to +3.4 ps at
sign-off.

6 Function
----------

The patched bench passed in this run (16 of 16 items, ``test=inject``
included), and sign-off's gate-level simulation ran the patched bench on the
final netlist (24 of 24 items). ``test=inject`` (``eco/tb.patch``, written
from the interface document by someone other than the RTL patch's author)
has 181 cases: every device alone with four patterns, 14 device pairs, both
registers on one device, pattern 0 and no enabled device, arm writes from 3
cycles before to 3 after a launch edge at both clock phases, arms in a write
gap and around both framing errors, second arms, register writes while
pending and between the groups, back-to-back lines, core resets around the
arm and between the groups, register resets at an injected launch edge, at
R - 1, R + 1, R + 2 and after a finished injection at both phases, each
followed by lines that must leave unchanged, and 800 cycles of random arms,
writes, lines and resets against the model. 322 PHY lines are compared bit
by bit and 201 injected lines read back (response, device counter or
uncorrectable count, STATUS, LAST_CORRECTED or LAST_POISONED). The bench's
first text of three cases followed the interface's earlier wording (review
Z1) and was brought to the current one.

The locked bench, unpatched, run once on the patched RTL fails in every run
only where an address became mapped or ID changed:

.. code-block:: text

   == workload, random seeds 1 and 2, errors, protocol, stalls, write, counters, saturate: 2 failures each
         1 read of 0x000 returned 0x4e450003 resp 00, expected 0x4e450002
         1 axi_bresp 00, expected 10        (its closing write of 0xFFFFFFFF to 0x020)
   == resets: 5 failures
         4 read of 0x000 returned 0x4e450003 resp 00, expected 0x4e450002
         1 axi_bresp 00, expected 10        (the same write)
   == axi: 23 failures shown
        15 read of 0x000 returned 0x4e450003 resp 00, expected 0x4e450002
         2 ID and ID after write: register 0x000 reads 0x4e450003, expected 0x4e450002
         2 axi_bresp 00, expected 10        (0x020)
         3 read and write of 0x020 in the unmapped-address list: OKAY, expected SLVERR
         1 further failures beyond the bench's display limit of 30 not shown

The bench patch changes only the ID value and the 0x020 entry of the
unmapped list (now 0x030) among the locked bench's lines, and the replay
bench's expected ID in its copy.

Sign-off's mutants passed in this run (30 of 30 in all logic, 20 of 20 in
control logic on the default draw); a draw with seed 2 on the working build
left one survivor, on an old line (``niort_sram.sv`` line 35, the SRAM read
enable stuck at 1), which the record's default draw does not land.
Coverage is 100% of lines and branches. The equivalence checker proves the
ECO netlist equal to the patched RTL (EQUIVALENT, exit 0, CI step
``inject-eco-equiv``), sign-off's equiv compares the final netlist with the
ECO netlist (6 of 6), and its rtl check compares it with the patched RTL (7
of 7), with 244 of 30,051 compare points left to 64 random runs of 20,000
cycles, which found no difference: bits 32 to 39 of each of the 16 PHY
output register slices (128 points, the check symbols of devices 8 and 9
behind the encoder's check trees and the new XOR) and 116 of the syndrome
registers (``u_syndrome.g_codeword[0..3].value_q``, 28 to 30 each), the
kind that release 1.2's ECO left too (247 points there). The list is the rtl
check's ``points.txt``.

7 Own checks
------------

The ECO's own checks ran on the same layout after sign-off, 15 of 15
passing, 41 minutes for the run in all. ``check-release-1.4-def`` and
``check-release-1.5-def`` built the column and register-file derivatives
from this clone to their released final DEFs.

.. code-block:: text

   PASS die outline is the frozen 0.000 0.000 177.444 90.720 um
   PASS every scan flop on a chain (9151 of 9151)
   PASS clk chains balanced (575 to 576)
   PASS every core point within 20.0 um of a spare set (0 farther, worst 17.0 um at (125.7, 24.7))
   PASS gated flip-flops 97.7% of 9151
   PASS SLVT cells 0.6% of 43696
   PASS no control output unknown after reset
   PASS 16 chains shift through their netlist length
   PASS quarter load 30.9%, idle 5.2% of full (TT corner)
   PASS full load 41.05 mW (68.4 pJ a line), within 42.40 mW
   PASS host_rd_ready reaches no clock gate enable
   PASS VDD worst drop 11.29 mV (1.61%, limit 2.12%) at hold8165 (174.9600, 4.0500) um
   PASS VSS worst drop 10.55 mV (1.51%, limit 1.79%) at input1912 (42.3900, 88.0200) um
   PASS func.sdc at SS: every port within 1.0 ps of the reference
   PASS shift.sdc at FF: every port within 1.0 ps of the reference
   PASS 2480 pins equal to the reference in name, direction, use, layer and shape, obstructions added on SLVTN SLVTP
   build/niort_ecc/final/niort_ecc.def: OK
   build/niort_ecc_col/final/niort_ecc.def: OK
   build/niort_ecc_rf128/final/niort_ecc.def: OK
   own checks: 15 passed, 0 failed

The spare check counts 512 spares, none in use, each in its place: the ECO
took new cells and left release 1.3's spares for the next metal-only
change. The route check's fault (``check-eco-route-fault``: a held wire
moved by 36 nm on a copy of the routed DEF) fails the check as it must.

Continuous integration ran ``.ci/run`` on a fresh clone of commit a30c1ce
with an empty home folder and four threads beside this run: 32 steps
passed, none failed, in 13 minutes 57 seconds, against the 20 minute aim.
Release 1.6's steps took ``inject-function`` 182 s (lock, design, bench,
mutants and coverage of the patched copy), ``inject-eco-equiv`` 18 s (the
equivalence checker's proof of the ECO netlist, EQUIVALENT),
``inject-check-gating`` 5 s and ``inject-check-reset-rtl`` 1 s; the longest
others were ``rf128-function`` 226 s and ``function`` 133 s.

8 DRC windows
-------------

The new and rerouted nets' wiring crosses 177 of the die's 180 sign-off DRC
windows (an 18 x 10 grid of 9.858 x 9.072 um; ``make eco-report-layers``),
all but windows 0,7 to 0,9 at the west edge. Each sign-off DRC run checks 36
windows; besides the full sign-off run's own draw on this layout, draws with
seeds 1 to 21 ran one at a time on the working build's final DEF (SHA-256
25d4e8d2..., checked before every draw and after the last), each with its
own ``--out`` (``build/signoff/inject_drc_sN``, four threads). Every draw
passed (``PASS  drc  3 of 3``, 0 violations, 16,155 to 18,344 stock markers
in the rules that stock blocks break too), in 278 to 349 s each. The series
stopped at its two-hour limit.

==========  ======  ========  ==========  ======  ========  ==========  ======  ========
Draw        New     In all    Draw        New     In all    Draw        New     In all
==========  ======  ========  ==========  ======  ========  ==========  ======  ========
sign-off    36      36        seed 7      2       141       seed 15     0       164
seed 1      24      60        seed 8      5       146       seed 16     2       166
seed 2      23      83        seed 9      6       152       seed 17     0       166
seed 3      21      104       seed 10     1       153       seed 18     1       167
seed 4      15      119       seed 11     3       156       seed 19     0       167
seed 5      11      130       seed 12     3       159       seed 20     1       168
seed 6      9       139       seed 13     1       160       seed 21     0       168
                              seed 14     4       164
==========  ======  ========  ==========  ======  ========  ==========  ======  ========

168 of the 180 windows were drawn, 165 of the 177 that the change crosses.
The 12 that no draw reached lie over the monitor keep-out or an SRAM:

=======  ==========  ===========================
Window   Over        Share of the window covered
=======  ==========  ===========================
5, 3     keep-out    90.5%
5, 5     keep-out    100%
6, 4     keep-out    100%
6, 5     keep-out    100%
6, 6     keep-out    90.5%
13, 3    u_sram_7    84.8%
15, 2    u_sram_4    63.6%
15, 3    u_sram_4    63.6%
15, 6    u_sram_8    84.8%
15, 7    u_sram_8    84.8%
17, 2    u_sram_9    67.1%
17, 3    u_sram_9    67.1%
=======  ==========  ===========================

They were not checked on this layout. The draws favour windows of dense
wiring: windows with neither the keep-out nor an SRAM over them were drawn
about six times each, those at least half covered about 1.4 times, and the
last seven draws added five windows between them.

9 Trials
--------

The working build took five layouts of the ECO before this one, each judged
on the flow's timing and then on sign-off's slack check; review table
section 15 (Z1 to Z7) gives each finding and fix. Figures marked flow are
the flow's own, the others sign-off's.

=====  ==========================================  ===========  ==========
Trial  Change                                      Setup, SS    Hold, FF
=====  ==========================================  ===========  ==========
1      first patch, one routing, no repair         -19.8 flow   -36.2 flow
2      repair with both corners in one session     +13.3 ps     -16.8 ps
3      one corner a session, clock nets held,      +15.6 ps     +0.1 ps
       clock gates moved with their flops
4      register clock from the sample registers'   -57.6 flow   --
       leaf
5      clock gate at its clock buffer, tap         +29.2 ps     +5.1 ps
       buffers, cross-die buffers, obstructions
       at the trunks' rule spacing
6      bracket names escaped (parasitics of the    +28.4 ps     +3.4 ps
       new flops' pins found at sign-off)
=====  ==========================================  ===========  ==========

Trial 5's hold figure was sign-off's with the new flops' pins unannotated;
with their parasitics found (trial 6, this run's layout), the worst hold at
FF is the register reset's input path at +3.4 ps.

10 Release run (run 28)
-----------------------

A fresh clone of commit d3a1343, beside the locked limits, with an empty
build folder and an empty home folder, ran ``make signoff VARIANT=inject
THREADS=8 SIGNOFF_ARGS=--release`` (36 minutes) and then ``make handoff
VARIANT=inject THREADS=8`` (4 minutes). The commit adds run 27's figures to
``runs/signoff.csv``, the ECO's picture and documents; the ECO's stages and
configuration are run 27's. The ECO's final DEF equals run 27's (SHA-256
25d4e8d2...), and the three released layouts rebuilt in this clone equal
their released final DEFs.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  frozen       5 of 5 items passed, 133 s
   PASS  rtl          7 of 7 items passed, 298 s
   PASS  drc          3 of 3 items passed, 463 s
   PASS  mutants      2 of 2 items passed, 477 s
   PASS  gatesim      24 of 24 items passed, 555 s
   PASS  sdc          21 of 21 items passed, 897 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS niort_ecc_inject: 30 passed; not applicable: antenna, rebuilt, levels, faults
   build/niort_ecc/final/niort_ecc.def: OK
   build/niort_ecc_col/final/niort_ecc.def: OK
   build/niort_ecc_rf128/final/niort_ecc.def: OK
   own checks: 15 passed, 0 failed

The other checks passed as in run 27 (placement, grid, macros, size,
structure, crossings, design, electrical, parasitics, coverage, slack,
corners, lvs, routing, power, ir, exceptions, clocks, constrained).
``make handoff`` built release 1.6's set in ``build/niort_ecc_inject/handoff/``:
16 files and a manifest that names layout ``niort_ecc_inject``, commit
d3a1343 and a clean checkout. The LEF has release 1.3's 2,480 pins with the
same shapes and obstructions (own check); the netlist, Liberty at SS and FF,
SPEF, standalone constraints, clock insertion delays and the three power
reports with their activity are new. The full-load report reads 41.05 mW of
standard cells at TT, as the own check.
