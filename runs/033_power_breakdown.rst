.. ----------------------------------------------------------------------------
.. 033_power_breakdown.rst: where release 1.7's power goes
.. ----------------------------------------------------------------------------

=================================================
Run 33: where release 1.7's power goes, full load
=================================================

1 Run
-----

Release 1.7's final layout (``niort_ecc_g1300``, final DEF 510706cb...,
run 31) was taken from the working build, and rebuilt once more in a fresh
clone of its release commit 8069173 to the same DEF (3 minutes at four
threads). The power check's three windows of the workload (TT, the locked
bench's ``test=workload`` on the final netlist and the flow's extraction)
were read by ``make report-power-breakdown VARIANT=g1300`` with the same
libraries, constraints and extraction; the instance powers add up to the
check's totals (45.285, 14.456 and 2.949 mW) within 0.01 mW. The delay
cells and SLVT cells were timed on sign-off's own extraction of that layout
(``make report-delay-cells report-slvt-slack`` with ``REPORT_FINAL`` and
``REPORT_PARASITICS`` naming the saved layout and a sign-off run of it with
``--only slack,clocks``, which gave setup +21.2 ps and hold +6.0 ps as run
31 did).

2 Power by unit and class
-------------------------

The full-load window splits by unit (the unit picture's labels) and class
as follows, in mW. The clock tree row holds the tree buffers that no unit
owns; gates and the buffers below them count with their unit.

===========  ======  ==========  ===========  =============  ======  ======
Unit         Flops   Clock tree  Delay cells  Other buffers  Logic   Total
===========  ======  ==========  ===========  =============  ======  ======
Encoder      3.98    0.22        0.60         1.01           4.14    9.96
Correction   5.91    0.36        0.02         0.06           1.00    7.34
Clock tree   --      6.73        --           --             --      6.73
Return       2.76    0.14        0.00         1.69           1.90    6.50
Alignment    2.77    0.41        0.06         0.43           1.92    5.59
Ingress      3.86    0.23        0.51         0.12           0.86    5.59
Syndrome     0.29    0.03        --           0.01           2.65    2.97
Locator      0.24    0.08        0.00         0.00           0.09    0.42
Registers    0.10    0.03        0.00         0.00           0.01    0.14
Spares       0.05    --          --           0.00           0.00    0.05
Total        19.97   8.24        1.20         3.31           12.57   45.29
===========  ======  ==========  ===========  =============  ======  ======

At quarter load the total is 14.46 mW (flops 5.66, tree 3.90, delay cells
0.31, other buffers 1.09, logic 3.51) and at idle 2.95 mW, of which the
tree takes 2.32 mW and the 256 flops behind no gate 0.50 mW.

3 Clock tree by level
---------------------

Levels count from the clock port (level 1 is the root buffer). Gates sit at
levels 6 to 9, and level 8 holds the leaf buffers below them:

=====  =======  =====  ==============  ============  ==============
Level  Buffers  Gates  Full load (mW)  Idle (mW)     Of which gates
=====  =======  =====  ==============  ============  ==============
1-4    12       0      0.14            0.14          --
5      14       0      0.32            0.32          --
6      51       19     1.20            0.99          0.22 / 0.01
7      44       133    1.50            0.43          1.12 / 0.10
8      512      17     4.78            0.40          0.13 / 0.03
9      32       29     0.29            0.04          0.03 / 0.01
=====  =======  =====  ==============  ============  ==============

Each gate has 2.5 tree buffers below it on average (39 gates have five or
more) and its flops lie 9.0 um from it on average, 96.4 um at the most
(the S0 stages of the delay line, 55 um on average).

4 Flop loads per line
---------------------

At full load one line passes every two cycles. The register groups with the
most power, with the clock edges that each flop takes per line and the
share of those edges that change its output:

==================================================  ======  =====  ========  ============
Register group                                      Flops   mW     Edges a   Changes an
                                                                   line      edge
==================================================  ======  =====  ========  ============
``u_correct.g_stage[].g_slice[].data_q``            2,048   5.73   2.0       0.50
``u_align.g_align_channel[].g_slice[].data_q``      640     2.33   2.0       0.50
``u_return.g_entry[].g_slice[].data_q``             2,560   2.19   0.4       0.50
``u_encode.g_input[].slice_q``                      512     2.02   2.0       0.50
``u_encode.g_output[].slice_q``                     640     1.94   2.0       0.50
``u_ingress...g_ingress_slice[].data_q``            640     1.79   2.0       0.50
``u_ingress...g_holding_slice[].data_q``            640     1.78   2.0       0.50
``u_return.g_output_slice[].head_select_copy``      80      0.44   2.0       0.40
``u_syndrome.g_codeword[].value_q``                 128     0.27   2.0       0.014
``u_ingress.g_channel[].ingress_tag_hot_q``         128     0.22   2.0       0.016
``u_locate.g_codeword[].step_reg``                  96      0.17   2.0       0.004
``u_correct.g_s0_stage[].s0_q``                     96      0.16   2.0       0.013
``u_align`` tag table (pending, owner, failed)      192     0.32   2.0       0 to 0.016
==================================================  ======  =====  ========  ============

Over all flops a line takes 13,218 clock edges, 12.9 for each of its 1,024
data bits. The correction unit takes 4.19 of them (the delay line writes
every bit four times on its way), ingress 2.81, the encoder 2.26, alignment
1.72 and the return queue 1.23 (each beat written once, into one of five
entries).

5 Gated groups and ungated sinks
--------------------------------

Of the 198 clock gates, 100 have their enable high in every cycle of the
full-load window, so finer gating finds nothing there: the datapath
pipelines carry new data every cycle, with half their bits changing. Four
gate groups open every cycle for data that almost never changes: the tag
table (3 gates, 192 flops, up to 1.6% changes), the syndrome value
registers (3, 96 flops, 1.4%), the locator's step registers (3, 78 flops,
0.4%) and the delay line's S0 stages (3, 96 flops, 1.3%), 0.55 mW of tree
and 0.9 mW of flops in all.

256 flops sit behind no gate: 106 of them take a host port into their next
state (the 85 select copies, the return queue's pointers, count,
``admitted``, ``output_valid`` and ``replay_held``, and the encoder's
``follow_inject_q``, ``follow_q``, ``output_valid_q``, ``output_first_q``
and ``framing_q``) and stay ungated. The rest are resets, valids, state and
event registers of the units, the register block's status and sample
registers, and the 32 spare flops.

6 Delay cells and SLVT cells
----------------------------

The 2,456 delay cells cost 1.20 mW at full load. Taken out one at a time
(report-delay-cells at FF, sign-off's extraction), 573 would leave their
paths at or above the +2.7 ps hold target; every class but the SRAM pins
fails with all its cells out:

=================  =====  ============  =====================  ===============
Class              Cells  Worst built   Worst, each out alone  Kept alone (FF)
=================  =====  ============  =====================  ===============
Input port buffer  1,072  +8.1          -18.2                  288
Input hold cell    1,099  +9.1          -31.3                  132
Cross-clock        52     +6.3          -28.6                  21
Internal           83     +9.9          -1.6                   25
Scan chain         89     +10.1         -7.2                   47
SRAM pin           61     +27.1         +2.2                   60
=================  =====  ============  =====================  ===============

The 2,381 SLVT cells (return queue 2,089, locator 273) cost 0.33 mW.
Taken back to LVT together, 2,104 of them keep at least 25 ps of setup at
SS and 2,149 at least 20 ps; the return queue's output paths then miss by
11.1 ps. Moving only the 2,104 back leaves the block's worst path at +21.2
ps.

7 Ranked candidates
-------------------

Each candidate with its full-load estimate from the tables above, and
whether it acts at full load or only at idle and quarter load:

==  =============================================  ============  ====================
#   Candidate                                      Full load     Acts at
==  =============================================  ============  ====================
1   Delay line as four slots written in turn,      -4.5 mW       full and quarter
    read through a 4:1 select (flops 5.9 to 1.5,
    their trees 1.9 to 0.5, select and fan-out
    +0.9)
2   Clock tree without timing-driven skew buffers  -0.5 mW       every window
3   SLVT back to LVT where paths keep 25 ps        -0.3 mW       full and quarter
4   Tag table gated by tag group                   -0.4 mW       full and quarter
5   Delay cells that each endpoint keeps without   -0.2 mW       full and quarter
    (input hold by earlier capture excluded, B3)
6   Data-change enables for the syndrome, step     -0.5 mW       full and quarter
    and hot-tag registers (late D on the enable)
==  =============================================  ============  ====================

The first alone clears the 2.78 mW with margin; the sum is about 6.4 mW.
Gating host-fed registers or moving the encoder's input gates is left out
(review finding B3). Candidate 6 puts each register's late D on a gate
enable and was not taken further.
