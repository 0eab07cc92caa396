.. ----------------------------------------------------------------------------
.. 013_saturation_eco.rst: release 1.2, saturation flag as a metal-only ECO
.. ----------------------------------------------------------------------------

=============================================
Run 13: release 1.2, saturation flag in metal
=============================================

1 Run
-----

A fresh clone of commit 7a086db, beside the locked limits, with an empty
build folder and an empty home folder, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``. It rebuilt release 1.1 from its frozen RTL and
scripts (final DEF SHA-256 9ec08377..., as runs 11 and 12), applied the RTL
and bench patches of ``eco/`` to a copy, synthesized the patched RTL, found
the taps, rewired the spares, proved the rewired netlist, routed the patch
nets alone, and ran the ECO's sign-off configuration
(``signoff/niort_ecc_eco.toml``) and the own checks on the ECO's layout. It
took 78 minutes with eight threads, while DRC draws of section 7 ran beside it.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 238 s
   PASS  equiv        6 of 6 items passed, 387 s
   PASS  slack        36 of 36 items passed, 398 s
   PASS  frozen       7 of 7 items passed, 406 s
   PASS  lvs          7 of 7 items passed, 543 s
   PASS  routing      6 of 6 items passed, 742 s
   PASS  rtl          7 of 7 items passed, 1008 s
   PASS  drc          3 of 3 items passed, 1032 s
   PASS  power        4 of 4 items passed, 1039 s
   PASS  gatesim      22 of 22 items passed, 1040 s
   PASS  mutants      2 of 2 items passed, 1048 s
   PASS  ir           2 of 2 items passed, 1138 s
   PASS  sdc          21 of 21 items passed, 2052 s
   PASS  goals        12 of 12 items passed, 0 s
           note: nets_rerouted = 87, with no bound
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS niort_ecc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS die outline is the frozen 0.000 0.000 177.444 90.720 um
   PASS clk chains balanced (570 to 570)
   PASS every core point within 20.0 um of a spare set (0 farther, worst 16.9 um at (125.7, 24.7))
   PASS gated flip-flops 98.2% of 9040
   PASS SLVT cells 0.0% of 43114
   PASS no control output unknown after reset
   PASS 16 chains shift through their netlist length
   PASS quarter load 30.6%, idle 5.1% of full (TT corner)
   PASS full load 36.78 mW, +0.01% from 36.78 mW, within 1.0%
   PASS func.sdc at SS: every port within 1.0 ps of the reference
   PASS shift.sdc at FF: every port within 1.0 ps of the reference
   own checks: 8 passed, 0 failed

The record check has no row for the ECO until this run's figures are
committed, which is why this run passes with ``--record`` only; the release
run (run 14) applies the record.

2 Change list
-------------

The patch takes 39 spare gates and 3 spare flops from sets 13, 20 and 27 to 31
(specification, section 13.3, and integration notes, section 12.1). The
equivalence of the rewired netlist was proved before routing by ``make
eco-equiv``, the sign-off command's equiv and rtl checks on the patched DEF:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 97 s
   PASS  rtl          7 of 7 items passed, 340 s
           note: not a full proof: 247 of 29717 compare points rest on 20000 random cycles (u_encode...)

The points left to random cycles are the encoder's, as in release 1.1; none
lies in the register file. The equivalence tool gave no answer on the same
netlist within its budget (tools/README.rst).

87 nets were routed again, and every other net keeps its wiring text of
release 1.1 (``scripts/eco_route_check.py``: 44,535 nets held, 87 rerouted).
They are 39 new nets, 41 nets of release 1.1 that gain or lose a pin (the
taps, the spare flops' outputs and the four nets whose loads moved to the
patch) and the 7 tie nets of the sets used. The router reported no violation
and no antenna. Their wiring by layer, from ``scripts/eco_layers.py``, is
listed below in segments (metal) and cuts (vias).

===========  ========  ================  ========  ===========  ========
Layer        New nets  Existing, before  after     Tie, before  after
===========  ========  ================  ========  ===========  ========
M1                  0                 0         0            0         0
V1                 84               635       679          190        97
M2                 97               862       944          210       109
V2                 90               587       723           99        81
M3                 68               562       636           75        62
V3                 46               211       212            0         2
M4                 31               142       136            0         1
V4                 12                21        32            0         0
M5                  9                21        19            0         0
V5                  2                 7         2            0         0
M6                  1                 7         1            0         0
V6                  0                 2         0            0         0
M7                  0                 1         0            0         0
===========  ========  ================  ========  ===========  ========

The merged GDS files of release 1.1 and 1.2 are compared layer by layer below
(``scripts/gds_layer_diff.py``, XOR of the flat shapes of each layer; the
library cells of the top are the same cells in the same places, and the
layers below V0 are equal too). M1 gains only shapes that coincide with
existing ones, so its XOR is empty.

=====  ===========  ===========  ==============
Layer  Shapes, 1.1  Shapes, 1.2  XOR area (um2)
=====  ===========  ===========  ==============
V0       2,156,635    2,156,635          0.0000
M1         748,003      748,038          0.0000
M2         565,770      566,091          2.6689
V1       1,385,126    1,385,161          0.1118
V2         198,137      198,345          0.2462
M3         410,679      411,065          7.3640
V3          82,761       82,810          0.1637
M4         176,128      176,226          6.9180
V4          48,681       48,704          0.0363
M5          96,542       96,569          3.4958
V5          20,065       20,062          0.0084
M6          37,912       37,902          0.2806
V6          11,699       11,697          0.0020
M7          13,313       13,310          0.1635
V7           3,738        3,738          0.0000
M8             895          895          0.0000
V8          50,176       50,176          0.0000
M9             288          288          0.0000
=====  ===========  ===========  ==============

A re-spin therefore needs 12 masks: M2 to M7 and V1 to V6. The fix itself
needs M2 to M6 and V1 to V5, where the new nets run. M7 and V6 change only
because one tap net of release 1.1, the carry of DEVICE_COUNT[16], had one M7
segment and two V6 cuts that its new route does not need: the tap nets are
routed again in whole. No neighbouring net was moved, since all other
wiring was held.

3 Release 1.1 against 1.2
-------------------------

The figures of both layouts are listed below. The 1.1 column is run 11,
section 4; the 1.2 column is this run.

================================================  ======================  ======================
Figure                                            Release 1.1 (run 11)    Release 1.2 (run 13)
================================================  ======================  ======================
Cells added / removed / moved / resized           --                      0 / 0 / 0 / 0
Nets routed again / held                          --                      87 / 44,535
Spare cells in use                                0 of 488                42 (39 gates, 3 flops)
Placed standard cells / area                      43,114 / 6,780.2 um2    43,114 / 6,780.2 um2
Hold-repair cells, delay cells, clock tree cells  1,353, 2,393, 726       1,353, 2,393, 726
Routed wire, signal and clock                     350,434 um              350,907 um
Vias                                              --                      434,558
Full load, standard cells (own check, TT)         36.78 mW                36.78 mW (+0.01%)
  flops / clock tree / delay cells                16.80 / 6.20 / 0.95     16.80 / 6.20 / 0.95
  other buffers / logic                           2.38 / 10.47            2.38 / 10.47
25% load, standard cells (share of full)          11.25 mW (30.6%)        11.25 mW (30.6%)
Idle, standard cells (share of full)              1.87 mW (5.1%)          1.87 mW (5.1%)
Sign-off power check, full load, cells + SRAMs    68.04 mW                68.04 mW
Setup at SS, ``func`` / ``shift``                 +34.2 / +2,135.2 ps     +34.2 / +2,135.2 ps
Hold at FF, ``func`` and ``shift``                +3.6 ps                 +3.5 ps
Hold at SS, ``func`` and ``shift``                +15.3 ps                +15.3 ps
Static IR drop, VDD                               2.12%                   2.12%
Port skew, worst clock                            24.7 ps (reg_clk)       24.7 ps (reg_clk)
Flops behind clock gates                          98.2% of 9,040          98.2% of 9,040
ID register                                       0x4E450001              0x4E450002
================================================  ======================  ======================

The cells, their places, sizes and clock tree are release 1.1's (sign-off
frozen check), so every cell count and area is unchanged; ``make
report-figures`` on run 14's layout gives the same counts by class (hold-repair
cells 933 input, 260 internal, 105 scan, 35 SRAM, 20 cross-clock). Worst hold at FF
is the same path as in release 1.1 (``host_wr_data[270]`` into
``u_encode.g_input[4].slice_q[14]``, on the north-west side, whose wiring is
unchanged), at +3.544 ps against +3.574 ps; the new paths keep 14.7 ps or more
(section 4).

4 Worst paths through the new logic
-----------------------------------

``make eco-report-paths`` times every spare output in use on the sign-off
extraction of this run, setup at SS and hold at FF in mode ``func``.

.. code-block:: text

   Worst setup slack through each spare output (ps), worst ten of 42
        666.4  spare_31_inv1/Y           spare_31_flop/D
        666.4  spare_31_mux2/Y           spare_31_flop/D
        669.7  spare_13_mux2/Y           spare_28_flop/D
        669.7  spare_20_mux2/Y           spare_28_flop/D
        669.7  spare_28_mux2/Y           spare_28_flop/D
        669.7  spare_28_oa21/Y           spare_28_flop/D
        669.7  spare_30_ao21/Y           spare_28_flop/D
        669.7  spare_30_mux2/Y           spare_28_flop/D
        697.5  spare_27_buf0/Y           spare_31_flop/D
        697.5  spare_31_buf0/Y           spare_31_flop/D
   
   Worst hold slack through each spare output (ps), worst ten of 42
         14.7  spare_27_buf0/Y           spare_31_flop/D
         14.7  spare_31_buf0/Y           spare_31_flop/D
         14.7  spare_31_mux2/Y           spare_31_flop/D
         20.3  spare_29_flop/QN          spare_28_flop/SI
         23.8  spare_31_inv1/Y           spare_31_flop/D
         24.6  spare_31_flop/QN          spare_29_flop/SI
         25.0  spare_28_flop/QN          spare_30_flop/SI
         33.2  spare_20_oa21/Y           u_regs.irq_q$_SDFF_PP0_/D
         42.9  spare_29_mux2/Y           spare_29_flop/D
         42.9  spare_31_inv0/Y           spare_29_flop/D

The worst new hold path is the input ``axi_wdata[7]`` into the write data
flop (spare_31_flop), through the port buffer in set 27, the buffer in set 31
and the AO22. The setup paths of the patch have over 500 ps to spare on the
1,778 ps register clock.

5 What moved
------------

``make eco-report-hold-moved`` times the hold of every endpoint on the final
layouts of release 1.1 and 1.2, both with the flow's extraction, a corner a
session.

.. code-block:: text

   hold at FF, mode func: 20238 endpoints in both layouts, 3 only in the changed one, 0 only in the base
   moved by more than 0.05 ps: 438; of the 1752 base endpoints within 15 ps of hold, 45 moved
   largest loss -8.66 ps (u_regs.irq_q$_SDFF_PP0_/D), largest gain +18.83 ps (u_regs.rdata_q[0]$_DFF_P_/D)
   worst hold: base 6.34 ps, changed 6.34 ps
   endpoints that lost the most (ps, base slack -> changed slack), 10 of 438:
       -8.66    42.92 ->   34.27  u_regs.irq_q$_SDFF_PP0_/D
       -1.24    38.55 ->   37.31  scan_out[15]
       -0.54    52.29 ->   51.75  axi_rresp[1]
       -0.53    66.79 ->   66.26  axi_rvalid
       -0.52    49.30 ->   48.78  axi_rdata[7]
       -0.51    50.65 ->   50.14  axi_arready
       -0.51    47.88 ->   47.37  axi_rdata[27]
       -0.51    46.77 ->   46.26  axi_rdata[22]
       -0.51    58.64 ->   58.13  axi_wready
       -0.51    47.44 ->   46.93  axi_rdata[16]
     new endpoint   49.25  spare_28_flop/D (internal)
     new endpoint   43.78  spare_29_flop/D (internal)
     new endpoint   15.77  spare_31_flop/D (input_port)
   hold at SS, mode func: 20238 endpoints in both layouts, 3 only in the changed one, 0 only in the base
   moved by more than 0.05 ps: 655; of the 0 base endpoints within 15 ps of hold, 0 moved
   largest loss -13.66 ps (u_regs.irq_q$_SDFF_PP0_/D), largest gain +36.47 ps (u_regs.rdata_q[0]$_DFF_P_/D)
   worst hold: base 15.79 ps, changed 15.81 ps
   endpoints that lost the most (ps, base slack -> changed slack), 10 of 655:
      -13.66    90.70 ->   77.05  u_regs.irq_q$_SDFF_PP0_/D
       -1.33    85.47 ->   84.13  scan_out[15]
       -0.87   114.13 ->  113.27  u_regs.u_protocol_counter.count[11]$_SDFF_PP0_/D
       -0.82    51.29 ->   50.47  u_regs.u_protocol_counter.count[12]$_SDFF_PP0_/SI
       -0.61   100.92 ->  100.31  u_regs.g_device[5].u_counter.count[8]$_SDFF_PP0_/D
       -0.55    33.48 ->   32.92  u_regs.read_address_q[2]$_DFF_P_/D
       -0.42    49.84 ->   49.41  spare_27_flop/SI
       -0.40   112.56 ->  112.15  u_regs.g_device[11].u_counter.count[1]$_SDFF_PP0_/D
       -0.37    30.58 ->   30.20  u_regs.g_device[0].u_counter.count[15]$_SDFF_PP0_/SI
       -0.37   104.98 ->  104.61  u_return.g_entry[1].g_slice[7].data_q[25]$_DFF_P_/D
     new endpoint  107.97  spare_28_flop/D (internal)
     new endpoint   99.43  spare_29_flop/D (internal)
     new endpoint   42.48  spare_31_flop/D (input_port)

The endpoints that moved lie on the rerouted tap nets or beside them. Of the
1,752 endpoints that release 1.1 holds within 15 ps of hold at FF, 45 moved
by more than 0.05 ps, none lost more than the 1.24 ps of ``scan_out[15]``, and
worst hold is unchanged. ``irq_q`` lost 8.7 ps at FF, because its D now
passes the spare OA21, and keeps 34 ps.

6 Function
----------

The patched bench (``eco/tb.patch``, written from the interface document by
someone other than the ECO's author) adds its checks to ``test=saturate``,
``test=axi`` and ``test=resets`` (SATURATED held at 0xFFFF, set at the
overflowing step, with the protocol counter stepping three errors from
0xFFFD, held, cleared by 1 and not by 0, set again; both collisions; both
resets; ``reg_irq`` with and without the enable and with IRQ_ENABLE written
as all ones; the new ID). The eleven runs took 14.8 s. In this run the bench
passed on the patched RTL, and gatesim on the resynthesized and on the
final netlist.

The unpatched bench of release 1.1, run once on the patched RTL in Verilator,
fails in every run, and only at checks that the new bits move: each run's
final ID read through the predictor's ID constant, the two ID reads, the
IRQ_ENABLE read-back and STATUS after the error storm in ``test=axi``, and
the STATUS reads of ``test=saturate`` once a counter has gone past 0xFFFF.

.. code-block:: text

   == workload: 1 failing checks
         1 read of 0x000 returned 0x4e450002 resp 00, expected 0x4e450001
   == random +seed=1: 1 failing checks
         1 read of 0x000 returned 0x4e450002 resp 00, expected 0x4e450001
   == random +seed=2: 1 failing checks
         1 read of 0x000 returned 0x4e450002 resp 00, expected 0x4e450001
   == errors: 1 failing checks
         1 read of 0x000 returned 0x4e450002 resp 00, expected 0x4e450001
   == protocol: 1 failing checks
         1 read of 0x000 returned 0x4e450002 resp 00, expected 0x4e450001
   == stalls: 1 failing checks
         1 read of 0x000 returned 0x4e450002 resp 00, expected 0x4e450001
   == write: 1 failing checks
         1 read of 0x000 returned 0x4e450002 resp 00, expected 0x4e450001
   == resets: 4 failing checks
         4 read of 0x000 returned 0x4e450002 resp 00, expected 0x4e450001
   == axi: 22 failing checks
        15 read of 0x000 returned 0x4e450002 resp 00, expected 0x4e450001
         2 read of 0x004 returned 0x000000cc resp 00, expected bits 1001100 set and only 1001100 possible
         1 status after the error storm: register 0x004 reads 0x000000cc, expected 0x0000004c
         1 read of 0x008 returned 0x000000ff resp 00, expected 0x0000007f
         1 IRQ_ENABLE width: register 0x008 reads 0x000000ff, expected 0x0000007f
         1 ID: register 0x000 reads 0x4e450002, expected 0x4e450001
         1 ID after write: register 0x000 reads 0x4e450002, expected 0x4e450001
   == counters: 1 failing checks
         1 read of 0x000 returned 0x4e450002 resp 00, expected 0x4e450001
   == saturate: 12 failing checks
         5 read of 0x004 returned 0x00000083 resp 00, expected bits 0000011 set and only 0000011 possible
         1 uncorrectable count cleared, status: register 0x004 reads 0x00000083, expected 0x00000003
         1 read of 0x004 returned 0x00000080 resp 00, expected bits 0000000 set and only 0000000 possible
         1 read of 0x000 returned 0x4e450002 resp 00, expected 0x4e450001
         1 device count cleared, status: register 0x004 reads 0x00000080, expected 0x00000000
         1 device count cleared, 3 lines of each kind, status: register 0x004 reads 0x00000083, expected 0x00000003
         1 both cleared, 5 more lines of each kind, status: register 0x004 reads 0x00000083, expected 0x00000003
         1 64 lines of each kind past the maximum, status: register 0x004 reads 0x00000083, expected 0x00000003

``test=saturate`` has three STATUS checks beyond the two that the plan named
(after the device count and the uncorrectable count are cleared, and after
five more lines), which read 0x83 for 0x03 because SATURATED stays set. The
bench patch leaves them as they are and clears bit 7 with a write of 1 ahead
of them.

The sign-off mutants of this run (30 of 30 caught in all logic, 20 of 20 in
control logic, with one equivalent and two set aside by rule) landed none on a line
that the RTL patch adds or changes (``niort_regs.sv`` lines 46, 47, 193, 312,
318, 347 to 351, 362, 374, 387, 477 and 478, ``niort_counter.sv`` lines 14 and
34); the one on line 330 (``irq_q`` stuck at 1) is on a line that bit 7
passes through, and was caught. Faults planted by hand on the new function
(the flag built as "count at 0xFFFF and a step", the flag not cleared by 1,
the clear winning over the set, ``reg_irq`` ignoring bit 7, bit 7 kept by a
register reset, bit 7 cleared by a core reset, ID unchanged) were each caught
by the new checks. Not tested: a protocol step of several errors that ends
exactly at 0xFFFF (the bench shows "not set at 0xFFFF" with single steps only).

7 DRC windows
-------------

The wiring of the 87 rerouted nets, old and new, crosses 14 of the die's 180
sign-off DRC windows (columns 15 to 17, rows 3 to 9 of an 18 x 10 grid,
``scripts/eco_layers.py``). Each sign-off DRC run checks 36 windows drawn by
its seed. Seeds were started and stopped once their window layouts were
written (seeds 102 to 131, not counted); those that reached patch windows were
then run in full with their own ``--out``:

.. code-block:: text

   run 13 (its own draw): 36 windows, 36 new, 36 in all
   seed 101: 36 windows, 26 new, 62 in all
   seed 106: 36 windows, 16 new, 78 in all
   seed 120: 36 windows, 16 new, 94 in all
   seed 102: 36 windows, 12 new, 106 in all
   seed 108: 36 windows, 11 new, 117 in all
   seed 113: 36 windows, 10 new, 127 in all
   wanted windows drawn: 14 of 14
     .##.#######.#..###
     ##.####.####.#####
     #..###..#...###.##
     ###...#.#######.##
     ##.##....#.###.###
     #####....#.##..###
     .####..#.##.....#.
     ###.#########..##.
     .##########.#.####
     ########.#########
     #: drawn, o: wanted and not drawn

Every draw above passed (``PASS  drc  3 of 3``). The seeds ran on the layout
of the working tree, whose DEF is byte for byte this run's and whose GDS
equals this run's apart from the dates in its headers. Together they reach
all 14 windows of the patch and 127 of the 180 windows.

8 Spares after the change
-------------------------

The spare check counts free spares only, and lists the reach of each kind of
free gate:

.. code-block:: text

   kind          free  used
   inverter        62     2
   nand2           32     0
   nor2            27     5
   and2            31     1
   or2             25     7
   xor2            25     7
   xnor2           32     0
   mux2            25     7
   ao21            26     6
   oa21            30     2
   buffer          62     2
   tie             32     0
   clock gate       8     0
   scan flop       29     3
   (42 lines naming each spare in use)
   PASS free spare gate inputs tied, used ones have a load (0 loose)
   reach of each kind over 2664 points on a 2.0 um grid:
     inverter     worst  17.0 um
     nand2        worst  17.1 um
     nor2         worst  20.5 um, lost within 20 um at 2 points in x 175 to 175, y 59 to 61 um
     and2         worst  17.0 um
     or2          worst  42.2 um, lost within 20 um at 221 points in x 155 to 175, y 33 to 87 um
     xor2         worst  41.9 um, lost within 20 um at 220 points in x 157 to 175, y 33 to 87 um
     xnor2        worst  16.7 um
     mux2         worst  42.1 um, lost within 20 um at 221 points in x 155 to 175, y 33 to 87 um
     ao21         worst  34.4 um, lost within 20 um at 89 points in x 155 to 175, y 33 to 61 um
     oa21         worst  17.4 um
     buffer       worst  16.7 um
     clock gate   worst  64.6 um
     scan flop    worst  19.4 um
   23 passed, 0 failed

Every core point is still within 20 um of a set with a free gate (worst 16.9
um). OR2, XOR2 and AO22 lost their reach over the register file's corner,
AO21 over its south half and NOR2 at two points of the east edge; the
integration notes list the spares left.

9 Trials
--------

The first layout took the same spares and taps and routed the patch nets on
M2 to M7. It passed every check of the ECO's configuration but the record
(29 passed, setup +34.2 ps, hold +3.5 ps at FF) and the own checks (8 of 8),
and its new wiring reached M7. The second took, for each function, the
matching net with the fewest loads, to route less wire again; the sign-off
equiv check then failed on STATUS bit 7, and a further draw of the tap
finder found five of those nets differing from the counter's carry in one
sample of 16,384. The finder now keeps only nets that match on four draws and
takes the most loaded, and the patch nets stay below M7 (review table, R1 and
R2).

10 Not checked
--------------

- The clock nets' double-spacing rule is held by the router only against the
  wires it routes itself, so new wires keep the default spacing to held
  clock wires; the sign-off routing check passed with the note that such
  nets were held to the LEF's spacing.
- Hand-off constraints are compared at both corners, for the ports only.

11 Release run (run 14)
-----------------------

A fresh clone of commit 703e6e7, beside the locked limits, with an empty
build folder and an empty home folder, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` (68 minutes) and then ``make handoff THREADS=8``. The commit adds
run 13's figures to ``runs/signoff.csv`` and the hand-off target's change to
the ECO's set. Both final DEFs equal those of run 13 (release 1.1 9ec08377...,
release 1.2 abb7f90f...).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 198 s
   PASS  slack        36 of 36 items passed, 372 s
   PASS  equiv        6 of 6 items passed, 457 s
   PASS  frozen       7 of 7 items passed, 471 s
   PASS  gatesim      22 of 22 items passed, 696 s
   PASS  mutants      2 of 2 items passed, 842 s
   PASS  drc          3 of 3 items passed, 949 s
   PASS  rtl          7 of 7 items passed, 966 s
   PASS  sdc          21 of 21 items passed, 1832 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS niort_ecc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS die outline is the frozen 0.000 0.000 177.444 90.720 um
   PASS clk chains balanced (570 to 570)
   PASS every core point within 20.0 um of a spare set (0 farther, worst 16.9 um at (125.7, 24.7))
   PASS gated flip-flops 98.2% of 9040
   PASS SLVT cells 0.0% of 43114
   PASS no control output unknown after reset
   PASS 16 chains shift through their netlist length
   PASS quarter load 30.6%, idle 5.1% of full (TT corner)
   PASS full load 36.78 mW, +0.01% from 36.78 mW, within 1.0%
   PASS func.sdc at SS: every port within 1.0 ps of the reference
   PASS shift.sdc at FF: every port within 1.0 ps of the reference
   own checks: 8 passed, 0 failed

``make handoff`` then built release 1.2's set in ``build/niort_ecc_eco/handoff/``
in 9 minutes: 16 files, with a manifest that names commit 703e6e7 and a clean
checkout. The LEF has the same 2,480 pins with the same shapes and the same
obstructions as release 1.1's (run 12), and differs only in the order of the
VDD and VSS pin blocks in the file, because the ECO's database is read from
its DEF. The netlist, Liberty, SPEF, constraints and power reports are new.
The full-load report reads 36.78 mW of standard cells at TT, as the own check.
