.. ----------------------------------------------------------------------------
.. 009_outline_closure.rst: sign-off on the fixed outline, paths and hold
.. ----------------------------------------------------------------------------

=============================================
Run 9: sign-off on the fixed outline
=============================================

1 Run
-----

The die-area goal of the frozen outline joined the limits, and the floorplan
stage now reads the die and core as fixed settings instead of sizing them from
the synthesized area. A fresh clone of commit aa76d5e, with an empty build
folder and an empty home folder, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``: synthesis to GDS, the whole sign-off command and the
own checks, in 50 minutes while other jobs shared the machine. The final DEF
is byte for byte the one of runs 7 and 8 (SHA-256 2cceeac2...), and the
recorded figures did not move, so ``runs/signoff.csv`` is unchanged.

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
         die_area_um2 | 16098 (at most 16098)
   PASS  slack        36 of 36 items passed, 541 s
   PASS  ir           2 of 2 items passed, 1428 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS niort_ecc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   57 passed, 0 failed                         (floorplan check, routed DEF)
   PASS gated flip-flops 98.6% of 9008
   PASS quarter load 30.9%, idle 5.5% of full (TT corner)
   own checks: 6 passed, 0 failed

The lock check is not applicable in a clone with no locked copy beside it.
Run in the working checkout beside the locked limits, ``signoff run --only
lock`` passed on the same commit. The floorplan check now holds the DEF's die
and core rows to the frozen 177.444 x 90.720 um and 2.16 to 175.284 by 2.16
to 88.560 um, and was seen to fail on a copy of the placed DEF with the die one
site wider (``make check-floorplan-fault``).

2 Worst paths
-------------

The three worst setup paths at SS in ``func``, and indeed all ten that the
sign-off report lists, start at ``host_rd_ready`` and end at the enables of
the return queue's clock gates. The input budget is 490 ps from the mean clock
arrival (278.8 ps at this reference register), the path from the port to the
gate takes 169 ps, and the ICGx8DC gate asks 83 ps of setup.

.. code-block:: text

   slack (ps)  startpoint       endpoint
   +22.0       host_rd_ready    u_return.g_output_slice[5].u_clock_gate.u_icg/ENA
   +29.5       host_rd_ready    u_return.g_output_slice[4].u_clock_gate.u_icg/ENA
   +32.4       host_rd_ready    u_return.g_entry[1].g_slice[1].u_clock_gate.u_icg/ENA

     490.0    768.8 ^ input external delay
       4.5    773.3 ^ host_rd_ready (in)
      20.6    793.9 ^ input1609/Y (BUFx12f_ASAP7_75t_L)
     ... six gates and three rebuffers
       1.2    942.3 ^ u_return.g_output_slice[5].u_clock_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_L)
     -27.0   1047.4   clock uncertainty
     -83.0    964.3   library setup time
              22.0    slack (MET)

The three worst hold paths at FF are scan-chain links, a flop's QN straight
into the next flop's SI pin on another leaf of the tree. Their SI hold check is
timed in ``func`` too, so the same paths head both modes.

.. code-block:: text

   slack (ps)  startpoint (QN)                                  endpoint (SI)
   +2.7        u_ingress.g_channel[0].g_ingress_slice[0].data_q[39]   u_ingress.g_channel[1].g_ingress_slice[0].data_q[0]
   +4.5        u_correct.g_stage[4].g_slice[6].data_q[1]              u_return.g_entry[2].g_slice[5].data_q[60]
   +5.0        u_return.g_output_slice[5].data_q[24]                  u_return.g_output_slice[4].data_q[7]

In ``shift`` (200 MHz) the worst setup path is the same ``host_rd_ready``
path with 2,123.0 ps of slack, and the worst hold path the same +2.7 ps scan
link as above.

The SRAM paths come from ``make report-paths`` on the sign-off extraction.
The worst path into an SRAM (write side) runs from an ingress tag register
through the alignment's select logic and a 101 ps HB3 hold buffer to
``wdata_in[31]`` of SRAM 2, with 41.5 ps of setup slack at SS. The worst path
out of an SRAM (read side) leaves SRAM 6 with 434.1 ps of slack.

.. code-block:: text

     291.7 ^ u_ingress.g_channel[0].ingress_tag_q[3]$_DFF_P_/CLK
     371.3 v u_ingress.g_channel[0].ingress_tag_q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ... twelve gates and rebuffers
     996.9 ^ hold5941/Y (HB3xp67_ASAP7_75t_L)
     997.6 ^ u_align.u_sram_2.u_macro/wdata_in[31] (fakeregfile_64x64)
    1105.8 ^ u_align.u_sram_2.u_macro/wclk
    1039.1   data required time (27.0 uncertainty, 50.0 setup)
      41.5   slack (MET)

The clock is limited by the host read-ready input, a port budget rather than
an internal path: no register-to-register path is within 41 ps of the
period. To go faster, the first step would take ``host_rd_ready`` into a
register ahead of the return queue's gate enables, with a two-entry skid at
the output so that throughput holds, which leaves the input path a single
flop. The next would be the write data select into the SRAMs, where a hold
buffer now sits on the setup path.

3 Hold buffers by class
-----------------------

``make report-hold`` finds the worst hold path at FF through each of the
4,313 hold buffers and counts the buffers by the endpoint of that path. The
last column is the mean of the endpoints' clock arrival less the mean arrival
of all registers of their clock (153.6 ps for ``clk``, 165.5 ps for
``reg_clk``).

==============  ========  ==========  ===========================  ============
Class           Buffers   Endpoints   Hold slack now, min / median  Clock - mean
==============  ========  ==========  ===========================  ============
Input ports     2,112     1,151       6.6 / 20.6 ps                +1.2 ps
Scan chain SI   1,899     1,839       7.1 / 17.1 ps                -0.3 ps
SRAM pins       126       150         31.8 / 37.9 ps               -9.3 ps
Other D pins    147       231         13.7 / 22.0 ps               +4.5 ps
clk to reg_clk  29        20          9.1 / 12.3 ps                -0.5 ps
Total           4,313
==============  ========  ==========  ===========================  ============

The causes read from the paths are as follows.

* Input ports (``phy_a_rd_data``, ``phy_b_rd_data`` and ``host_wr_data``
  nearly all). The minimum input delay of 0 counts from the early arrival of
  the reference register, while the capturing ingress register takes its
  late arrival. An input path gets no reconvergence credit, so OCV counts on
  the whole insertion delay, and the ingress registers sit behind their own
  clock gates and leaf buffers. On ``phy_a_rd_data[72]`` the capture clock
  arrives 37 ps after the launch, and with
  8 ps of uncertainty and 5.9 ps of hold time the path needs 51 ps. Its port
  buffer gives 15 ps and three hold buffers 56 ps.
* Scan chain. The chains are stitched by location, so a link often joins two
  registers on different clock gates, and a QN to SI link has no logic. Its
  hold check is timed in both modes.
* SRAM pins. Only ``wdata_in`` pins of SRAMs 0, 2, 4, 5 and 9, fed straight
  from the ingress registers, where the 50 ps SRAM hold exceeds the clock
  lead.
* Other registers and the crossings between ``clk`` and ``reg_clk`` are
  small classes. The crossings are the register file's sample registers,
  whose hold uncertainty carries the 20 ps port skew (28 ps in all).

No class is a fault, and nothing was changed. Every class now has far more
hold slack than the block's worst, +2.7 ps: the medians lie at 12 to 38 ps,
about one HB1 cell more than the paths need. The flow repairs hold after the
tree on placement parasitics with a 5 ps margin, and the routed, extracted
paths come out faster. That over-repair, and the scan stitching order, are
where a reduction would start.

4 DRC windows
-------------

The sign-off DRC deck checks 36 of the die's 180 windows per draw. Its report
gives only that count ("the deck ran on 36 of the die's 180 windows"), not
which windows. The windows of each draw were therefore read from the clipped
window layouts that the run leaves in its ``drc`` folder. Each clip holds the
shapes around one cell of an 18 x 10 grid of 9.858 x 9.072 um over the die, and
the grid cell that the most via shapes of the clip touch was taken as the
window. Every draw gave 36 distinct cells, which fits that grid.

Fifteen draws ran to the end on this final layout (the seeds on a GDS
streamed from the same final DEF as run 9's, differing only in the stream's
time stamps), each with its own ``--out`` folder, and every one passed with no marker in a judged rule. They
are listed below with the windows that each added.

===========================  ========  ===========  =====
Draw                         Windows   New windows  Union
===========================  ========  ===========  =====
run 8 and run 9 (own seed)   36        36           36
seed 3                       36        26           62
seed 4                       36        23           85
seed 5                       36        14           99
seed 6                       36        18           117
seed 7                       36        6            123
seed 8                       36        10           133
seed 9                       36        7            140
seed 10                      36        3            143
seed 14                      36        5            148
seed 16                      36        5            153
seed 27                      36        4            157
seed 37                      36        4            161
seed 43                      36        3            164
===========================  ========  ===========  =====

Seeds 11 to 13, 15, 17 to 26, 28 to 36, 38 to 42 and 44 to 55 were started and
stopped once their window layouts were written and before their deck finished,
because they added fewer new windows than a full draw was worth at that point.
They checked nothing and are not counted.

The union covers 164 of the 180 windows. The 16 windows that no draw reached
are listed below, with the share of each that the keep-out or the SRAMs take.
Nearly all of them lie over the keep-out, which holds only M6 and higher
wires, or over the SRAMs, which are empty cells in the GDS. With these 16
left, seeds 44 to 55 added at most one new window each, where a uniform draw
of 36 windows would add about three, so no further seeds were run.

=========  ========================  ================  ============  ========
Window     x (um)                    y (um)            Keep-out      SRAMs
=========  ========================  ================  ============  ========
5, 5       49.3 to 59.1              45.4 to 54.4      100%          0%
5, 6       49.3 to 59.1              54.4 to 63.5      90%           0%
6, 4       59.1 to 69.0              36.3 to 45.4      100%          0%
6, 5       59.1 to 69.0              45.4 to 54.4      100%          0%
6, 6       59.1 to 69.0              54.4 to 63.5      90%           0%
7, 3       69.0 to 78.9              27.2 to 36.3      75%           7%
8, 1       78.9 to 88.7              9.1 to 18.1       0%            36%
9, 7       88.7 to 98.6              63.5 to 72.6      0%            29%
13, 2      128.2 to 138.0            18.1 to 27.2      0%            85%
13, 3      128.2 to 138.0            27.2 to 36.3      0%            85%
15, 2      147.9 to 157.7            18.1 to 27.2      0%            64%
15, 3      147.9 to 157.7            27.2 to 36.3      0%            64%
15, 6      147.9 to 157.7            54.4 to 63.5      0%            85%
16, 9      157.7 to 167.6            81.6 to 90.7      0%            0%
17, 2      167.6 to 177.4            18.1 to 27.2      0%            67%
17, 3      167.6 to 177.4            27.2 to 36.3      0%            67%
=========  ========================  ================  ============  ========

Windows are given as column and row from the south-west corner. No marker
was found, so nothing was fixed. These 16 windows stay unchecked by the
sign-off deck, and the project writes no DRC check of its own.

5 Not checked
-------------

The hold classes were counted on the final layout of runs 7 to 9; no layout
was changed to test a cause.
