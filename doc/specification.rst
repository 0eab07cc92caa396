.. ----------------------------------------------------------------------------
.. specification.rst: Niort-ECC block specification
.. ----------------------------------------------------------------------------

=============================
Niort-ECC block specification
=============================

--------
1 Design
--------

Niort-ECC (block ``niort_ecc``) is the chipkill ECC codec that sits between one
lockstep pair of DDR5 channels and the host side of the memory controller. The
processor runs twelve DDR5 channels as six lockstep pairs, with one instance of
the block per pair. Both channels of a pair receive the same commands and return
their data in the same tag order.

Each channel is a 10x4 sub-channel, 32 data bits and 8 check bits wide at BL16,
which carries 512 data bits and 128 check bits per burst (*Solution for Excessive
Memory Overheads: RAIDDR ECC code*, slide "Terminologies: DDR5 DIMM
Architecture"). A 128-byte line therefore arrives as two 640-bit halves, one from
each channel of the pair, and the 20 x4 devices of the pair hold one line between
them.

The line is stored as eight interleaved RS(20,16) codewords over GF(2^8). Each
codeword takes one 8-bit symbol from each of the 20 devices, and each device
takes the same position in all eight codewords. A failed device therefore shows
as an error at one position, in some or all of the codewords. The block corrects
any error confined to one device, returns any error spread over two devices with
poison, and counts corrected lines per device. The on-die ECC of a DDR5 device
corrects cell faults without reporting them (*DDR5 on-die ECC:颗粒内自纠错的透明性及其对整机
RAS 的影响*, in Chinese, "the transparency of in-die error correction and its
effect on system RAS", section 3), so these per-device counters are the
platform's view of device health.
An on-die miscorrection of a double-cell fault adds a third bad bit, but it stays
inside one device and is corrected as a device error.

The block is hardened as one flat ASAP7 block at 1.2 GHz (833 ps), closed at the
SS corner (0.63 V, 100 C) with 5% OCV and with hold also closed at FF. Releases
1.0 to 1.2 ran at 1.125 GHz (889 ps); release 1.7 is a 1.3 GHz grade (769 ps) of
release 1.6's function (section 18). It contains
about 50,000 placed cells and ten ``fakeregfile_64x64`` two-port SRAMs, which form
the alignment buffer. The read path takes 320 bits a cycle from each channel,
aligns the two halves of a line by tag, decodes the line and returns it to the
host in two 512-bit beats. The write path takes two 512-bit beats from the host
and drives 320 bits a cycle to each channel. A register file on a separate clock
holds the counters, status and interrupt and is reached over AXI4-Lite.

The ports, protocols and registers are specified in ``doc/interface.rst``.

-------------
2 Line format
-------------

The mapping in this section is bit exact. The reference model, the RTL and the
testbench all use it.

2.1 Devices and positions
~~~~~~~~~~~~~~~~~~~~~~~~~

The devices of the pair and their codeword positions are listed below. Devices
8, 9, 18 and 19 hold the check symbols.

============  ==========  ==========  ===================================
Channel       Device      Position    Content
============  ==========  ==========  ===================================
A, 0 to 7     0 to 7      4 to 11     data bytes 0 to 7 of each codeword
A, 8          8           0           check symbol c0
A, 9          9           1           check symbol c1
B, 0 to 7     10 to 17    12 to 19    data bytes 8 to 15 of each codeword
B, 8          18          2           check symbol c2
B, 9          19          3           check symbol c3
============  ==========  ==========  ===================================

The device of position p is 8, 9, 18 and 19 for p = 0 to 3, p - 4 for p = 4 to
11, and p - 2 for p = 12 to 19. Data byte i of a codeword sits at position 4 + i.

2.2 Bit mapping
~~~~~~~~~~~~~~~

The bit mapping at the PHY and host ports is given below. Here d is a device of
one channel (0 to 9), g is a group (0 or 1), k is a codeword (0 to 7) and j = k
mod 4 is its index within its group.

=================  ==================================================================
Item               Mapping
=================  ==================================================================
Channel beat       40 bits, device d on bits [4d+3:4d]
Port cycle         320 bits per channel, group g carries beats 8g to 8g+7 of the
                   half, beat b of the cycle on bits [40b+39:40b]
Codeword field     codeword k is carried in group g = k/4, on bits [80j+79:80j] of
                   each channel's 320-bit word
Symbol             the symbol of device d in codeword k is {word[80j+40+4d+3:80j+40+4d],
                   word[80j+4d+3:80j+4d]}, so beat 2k of the half gives the low
                   nibble and beat 2k+1 the high nibble
Host beat          512 bits, beat g holds codewords 4g to 4g+3, codeword j's data on
                   bits [128j+127:128j] and its data byte i on [128j+8i+7:128j+8i]
Line byte          data byte i of codeword k is line byte 16k+i
=================  ==================================================================

The PHY write ports use the same mapping, with check symbols c0 and c1 on channel
A devices 8 and 9 and c2 and c3 on channel B devices 8 and 9.

---------------------------
3 Code and decode rule
---------------------------

3.1 Code
~~~~~~~~

The field is GF(2^8) with primitive polynomial x^8+x^4+x^3+x^2+1 (0x11D) and
alpha = 0x02. A codeword c(x) = sum of c_p x^p, with c_p the symbol at position p
(0 to 19), is divisible by the generator polynomial below. ::

    g(x) = (x+1)(x+alpha)(x+alpha^2)(x+alpha^3) = x^4 + 0x0F x^3 + 0x36 x^2 + 0x78 x + 0x40

The encoder sets c0 to c3 to the remainder of (sum of c_p x^p for p = 4 to 19)
modulo g(x). The decoder computes four syndromes per codeword,
S_r = sum of c_p alpha^(r p) for r = 0 to 3.

3.2 Decode rule
~~~~~~~~~~~~~~~

Each codeword falls into one of three classes, as listed below. Logarithms are to
base alpha, and differences are taken modulo 255.

==================  ===============================================================
Class               Condition
==================  ===============================================================
Clean               S0 = S1 = S2 = S3 = 0
Single symbol at p  S0 to S3 all non-zero, and log S1 - log S0 = log S2 - log S1 =
                    log S3 - log S2 = p with p below 20. The error value is S0.
Uncorrectable       any other syndrome pattern
==================  ===============================================================

The line verdict follows from the eight classes as listed below.

==========  ==========================================  ==================================
Verdict     Condition                                    Action
==========  ==========================================  ==================================
Clean       all eight codewords clean                    data returned as received, nothing
                                                         counted
Corrected   at least one codeword not clean, and every   S0 added to the symbol at p in
            codeword that is not clean is a single       every codeword, DEVICE_COUNT of
            symbol error at the same p                   device(p) + 1 once per line,
                                                         check positions included
Poisoned    any other combination                        data returned as received, poison
                                                         on both beats,
                                                         UNCORRECTABLE_COUNT + 1
==========  ==========================================  ==================================

Clean codewords have S0 = 0, so adding S0 at position p in all eight codewords
changes only the codewords that carry the error.

3.3 Why clean codewords are neutral
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A failed device often leaves some codewords clean. A stuck DQ lane shows only in
the codewords whose data differs from the stuck value, a single-cell error touches
one codeword, and an on-die miscorrection touches one to three. A rule that asked
all eight codewords to agree would poison these common, correctable errors.
Leaving clean codewords out of the agreement cannot hide a second device. A
single device contributes one symbol per codeword, and a non-zero single-symbol
error always gives four non-zero syndromes that name its position. A non-zero
error with four zero syndromes is itself a codeword of weight 5 or more (the code
has minimum distance 5), which two devices cannot produce. A codeword hit by two
devices does not pass the single-symbol test either, because that would need a
codeword of weight 3 or less. A two-device error is therefore poisoned, either
because one codeword carries both errors or because the codewords name different
positions. A position of 20 or more lies outside the shortened code and marks a
multi-symbol error. An all-ones line as received, for example, has S0 = 0 and S1
to S3 non-zero, and is poisoned.

-------
4 Units
-------

The block contains the units listed below. Cell estimates are before clock tree
synthesis and repair buffers, and add up to about 42,500 cells, or about 50,000
placed cells with the clock tree, scan and repair. The flops number about 10,500.

==================  ===========  ==================================================  ========
Unit                Instance     Function                                            Cells
==================  ===========  ==================================================  ========
Read ingress        u_ingress    port registers for each channel's 320 bits, tag,       3,000
                                 valid and first, holding registers, framing check
Alignment buffer    u_align      tag table, SRAM wrappers u_sram_0 to u_sram_9,         3,500
                                 same-cycle bypass, align registers
Syndrome engine     u_syndrome   S0 to S3 of four codewords per cycle                   9,000
Device locator      u_locate     log tables, log differences and single-symbol          6,000
                                 test per codeword, agreement over eight codewords
Correction merge    u_correct    512-bit data delay line, symbol correction, poison     5,000
Read return         u_return     five-entry return queue driving the port,              3,000
                                 64-bit replay list, host read-return port
Write encoder       u_encode     host write port and input register, check symbols     10,500
                                 of four codewords per cycle, PHY write ports
Register file       u_regs       AXI4-Lite slave, per-device counters, status,          2,500
                                 interrupt
==================  ===========  ==================================================  ========

The parameter ``CODEWORDS_PER_CYCLE`` is 4, and the top rejects any other value
at elaboration. The requirements accept 2 to 4, but the value 2 is not built. One
line every two cycles means eight codewords in two cycles, which needs four
codewords a cycle (section 6).

The requirements name log and antilog tables for the locator. The locator
compares the syndromes in the log domain (log S1 - log S0 and the two other
differences) and uses log tables only. The antilog function serves only to build
the syndrome matrix at elaboration.

SRAMs and clock gates are instantiated through the wrappers ``niort_sram`` and
``niort_clock_gate``. The SRAM is simulated with the project's own two-port model
of ``fakeregfile_64x64`` (``tb/fakeregfile_64x64.sv``), which has the LEF's pin
names, an overwriting masked write, and an assertion that fires when one entry is
read and written at the same clock edge. The kit's model has other ports and ORs
each write into the old data, so it is not used.

-----------
5 Read path
-----------

5.1 Alignment
~~~~~~~~~~~~~

A half arrives on each channel as two consecutive valid cycles (group 0, then
group 1). The first is marked by ``phy_*_rd_first`` and both carry the tag. The
skew between the two channels is free within the 64 tags. The alignment buffer
keeps, for each tag, a pending bit, the owner channel and a failed bit.

1. The first-arriving half of a tag is written to entry [tag], group 0 into SRAMs
   0 to 4 and group 1 into SRAMs 5 to 9, with all mask bits set. Ten SRAMs of
   64 bits hold one 640-bit half, and 64 entries hold one half per tag.
2. The later half reads entry [tag] one group per cycle, clears the pending bit,
   and both halves are decoded together.
3. When both halves of one tag start in the same cycle, the SRAMs are not used
   and both halves come from the ingress registers (bypass).
4. With in-order lockstep traffic, at most one half is written and one is read
   per cycle, on the two SRAM ports, and a read never meets a write of the same
   entry at one clock edge.

Duplicate halves, broken frames, halves of different tags that start together and
lines that would complete in overlapping cycles break these rules. Each case is
detected, counted and flagged, apart from the limits of the framing check
(interface, section 3.5), which are lost halves and a duplicate half that
arrives after its partner. The outcomes are given in the interface, section 3.

5.2 Pipeline
~~~~~~~~~~~~

The stages are listed below. Cycle 0 is the cycle in which the last port cycle of
the later half (its group 1) is on its port. Each channel has a holding register
behind its ingress register, because the synchronous SRAM read delivers the stored
group 0 one cycle after the arriving group 0 has left the ingress register.

=======  ==============================================  ==============================================
Cycle    Group 0 (codewords 0 to 3)                      Group 1 (codewords 4 to 7)
=======  ==============================================  ==============================================
-1       on the port
0        ingress register, SRAM read issued              on the port
1        holding register, then with the SRAM data       ingress register, SRAM read issued
         into the align register at the end of the
         cycle
2        syndromes, registered at the end of the cycle   holding register, then with the SRAM data
                                                         into the align register
3        log differences, registered at the end of the   syndromes
         cycle
4        single-symbol test, result held                 log differences
5        held result joins the agreement over eight      single-symbol test
         codewords, line verdict registered at the end
         of the cycle
6        correction, written into the return path
7        beat 0 on ``host_rd_*``                         correction
8                                                        beat 1 on ``host_rd_*``
=======  ==============================================  ==============================================

The read latency, from cycle 0 to the cycle in which beat 0 is valid on
``host_rd_*``, is 7 cycles (6.2 ns) against the specification's limit of 10
cycles, with ``host_rd_ready`` high and the return queue empty. The three spare
cycles are kept for pipelining that placement may ask for. The data bits of both
groups travel down one 512-bit delay line to the correction stage. Only the 5-bit
position and the verdict are broadcast across the datapath. Each S0 stays in its
codeword column.

5.3 Read return
~~~~~~~~~~~~~~~

The read-return port is valid/ready, but the PHY cannot be stalled, and at full
load lines arrive at the port's rate of one beat a cycle. The return path
therefore holds five entries of one beat: the oldest is offered on the port and
up to four wait behind it. A line that finds no room is answered with a replay
response, not with poison. Its tag goes into a 64-bit replay list and is
answered later with one beat, so each tag gets one response. The admission
rule, the stall allowance of 3 beats that follows from it, and the replay rules
are given in the interface document, section 4.

The entries drive the port through a five-way AND-OR select, whose one-hot
select is registered in nine copies (one for each 64-bit data slice and one for
the side band), already cleared while no beat is offered. Each arriving beat is
written into the entry at the write pointer whenever an entry is free, so the
entries' clock gates see only registers and the beat. ``host_rd_ready`` reaches
only D pins: the pointers, the count, the select copies, the waiting replay,
the admission register and the replay list (section 14.3).

------------
6 Throughput
------------

The block takes one line every two cycles in each direction. At DDR5-9600 a
channel makes 9,600 transfers a microsecond, one every 104.2 ps. A BL16 burst
takes 16 x 104.2 = 1,667 ps and carries 16 x 32 = 512 data bits, half a line. The
two channels of the pair deliver their halves in parallel, so the pair moves at
most one 128-byte line every 1,667 ps, 600 million lines a second. At the core
clock of 833 ps two cycles take 1,666 ps, inside the burst time. In bandwidth
terms the pair peaks at 2 x 4 bytes x 9.6 GT/s = 76.8 GB/s, and the block
handles 128 bytes / 1.666 ns = 76.8 GB/s in each direction. Each PHY port takes
320 bits a cycle (384 Gb/s) against the 40 x 9.6 = 384 Gb/s of a channel.
Release 1.2 ran the core clock at 889 ps, which covers DDR5-8800 (1,818 ps a
burst, 70.4 GB/s).

Two cycles per line means eight codewords in two cycles, so four codewords are
decoded (16 syndromes) and four are encoded (16 check symbols) per cycle. At two
codewords a cycle a line would take four cycles (3,332 ps), which covers
DDR5-4800 (3,333 ps per burst) but only half the rate of DDR5-9600.

------------
7 Write path
------------

The host write port accepts one 512-bit beat a cycle, beat 0 and then beat 1,
which is marked by ``host_wr_last``. Each beat is four codewords of data, so the
encoder computes 16 check symbols a cycle from 512 data bits and drives 320 bits
to each channel. A DDR5 write burst must be contiguous, so the two groups of a
line always leave on consecutive cycles, the first marked by ``phy_*_wr_first``.
There is no separate hold register for group 0. The input register keeps beat 0
through any gap, and group 0 is launched from the encoder at the edge at which
beat 1 is accepted. Without a gap the latency is two cycles for each beat. The
host write port has no back-pressure other than reset, because one beat a cycle
comes in and one group a cycle goes out. A core reset never sends half a burst to
the PHY. The timing and the reset rule are given in ``doc/interface.rst``.

---------------
8 Register file
---------------

The register file runs on ``reg_clk`` and is reached over AXI4-Lite. It holds an
identification register, sticky status bits with interrupt enables, 20 per-device
corrected-line counters, an uncorrectable-line counter, a protocol-error counter
and a log of the last corrected and last poisoned line. The counters are 16-bit,
saturating and cleared by a write. They sit in the register domain, so a core
reset alone keeps the device history. Events reach the register file through
windows of two core cycles, each sampled exactly once by ``reg_clk``. The map and
the transfer are given in ``doc/interface.rst``.

----------------------------
9 Clocks, resets and modes
----------------------------

The clocks, resets and modes are listed below. The names are fixed, because the
sign-off limits use them.

===========  ==========  ======================================================
Name         Kind        Value
===========  ==========  ======================================================
clk          clock port  833 ps (1.2 GHz), core
reg_clk      clock port  1,666 ps (600 MHz), divided by two outside the block
                         from the same source, rising edges on every other
                         ``clk`` rising edge
rst_n        reset port  active low, synchronous to ``clk``
reg_rst_n    reset port  active low, synchronous to ``reg_clk``
func         mode        both clocks at speed, ``scan_en`` held at 0
shift        mode        both clocks at 5 ns (200 MHz), ``scan_en`` held at 1
===========  ==========  ======================================================

The two clocks are timed together as synchronous clocks, and the ``reg_clk`` tree
is balanced to the ``clk`` tree to keep hold repair down. The tree builder
clusters up to 40 sinks within 60 um, so that the 32 to 64 flops behind a
clock gate take one or two leaf buffers, which keeps the clock tree's power
down. Each reset port is
registered at the boundary into two flops. The first copy (``core_reset``,
``reg_reset``) is the internal active-high reset and reaches control state only
(valids, the tag table, queues, counters and state machines), not the datapath
registers. The second copy (``port_reset``, ``port_reg_reset``) masks the output
ports only, which keeps the large fan-out tree of the first copy off the port
paths. Resets are synchronous because no ASAP7 scan flop has an asynchronous
reset. The ready outputs come from the second copy and registered state, so no
path runs from a reset port to an output port.

Full scan uses 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, with
``scan_en`` on the test enable of every clock gate. Chains 0 to 14 hold the
``clk`` flops (570 each, the spare flops of section 11.7 included) and chain 15
holds the ``reg_clk`` flops (490), so no chain crosses a domain. The chains are
stitched in layout after the first global placement, and cut again once the
clock trees are built. Each chain then takes whole clock leaves from one strip
of the core, west to east, and within a chain the leaves run in 10 ps bins of
their FF arrival, from the latest bin to the earliest. A link within a leaf
has no skew, and a link between leaves captures at most one bin later than it
launches, so few scan links need a hold cell. No chain ends on a synchronizer,
since the block has none. In the RTL ``scan_in`` is unread and ``scan_out`` is 0.

-----------------------------------------
10 Clock gating, threshold voltage, power
-----------------------------------------

Each pipeline register group of 32 to 64 flops is clock gated by the valid that
travels with its data, through a registered enable. The port registers have no
earlier valid, so the ingress and write input registers are gated by the port's
own valid, the return queue entries by their write enable and the counters by
their increment. Each SRAM port clock is gated by its enable inside
``niort_sram``. The target is at least 90% of flops behind clock gates, which is
about 9,450 of the 10,500 flops and 150 to 300 gating cells at 64 to 32 flops a
gate. A held register does not toggle the XOR trees behind it, so no operand
isolation is used.

LVT is the default. SLVT is used only where a path needs it, and is limited to 35%
of cells. RVT may be used off the critical paths to cut leakage. Synthesis and
timing repair choose LVT cells alone. After the repair on global routes, the
flow takes the worst path to every setup endpoint still below 5 ps at SS and
swaps its LVT logic cells for their SLVT twins, which have the same footprint
and pins. Clock gates, delay cells and cells held as spares stay LVT. The swap
runs once, there: made at the clock tree stage, it was undone by the repair
on global routes, which resizes with LVT cells alone.

The power targets are taken from testbench activity of the workload run, for
standard cells only. Idle power (clocks running, no traffic) must be at most 15%
of full-load power, and power at 25% load (one line per eight cycles in each
direction) at most 40%. Gating keeps idle power close to the clock root, so SLVT
is spent only on paths that need it.

------------
11 Floorplan
------------

11.1 Outline
~~~~~~~~~~~~

The outline is a 2:1 rectangle (width W, height H = W/2) at 52% utilization,
counted as cells and macros over the whole core. The plan's first estimate was
8,200 um2 of standard cells and 2,340 um2 of SRAM (ten macros of 8.36 x 28 um),
which gives 10,540 / 0.52 = 20,270 um2, or a core of about 200 x 100 um. That
estimate served the planning only. The outline was then sized from the
synthesized cell area and the SRAMs at 52%, on the site and row grid, and frozen
with the RTL. The frozen core is 173.124 x 86.400 um (14,958 um2), and the die,
with a margin of 2.16 um on each side, is 177.444 x 90.720 um. At 52% the core
holds 7,780 um2, of which 5,440 um2 are standard cells.

From the freeze on, these numbers are fixed settings of the floorplan stage
(CORE_WIDTH, CORE_HEIGHT and CORE_MARGIN), and the floorplan no longer moves
with synthesis. A later netlist changes the utilization instead, which the
floorplan stage prints. The floorplan check holds every placed and routed
layout to this die and core to the nanometre, and the sign-off limits bound the
die area at 16,098 um2.

11.2 Keep-out
~~~~~~~~~~~~~

The process and thermal monitor keep-out is 0.2 W by 0.4 H (34.6 x 34.6 um, 8% of
the core), centered at W/3 from the west edge of the core and at H/2. On the site
and row grid it spans x = 40.39 to 75.01 um and y = 25.92 to 60.48 um from the
core origin. It gets a placement blockage and routing blockages on M1 to M5.

11.3 Regions
~~~~~~~~~~~~

The write path and the register file take the strip west of the keep-out, and the
read path takes everything east of it and the bands above and below it. Both
paths run straight from the south edge to the north edge, and neither crosses the
keep-out. The densities below split the cell area as the plan did, 28% (write
path and register file) in the west and 72% in the read region.

==========  ==========  =============================  =========
Region      Area (um2)  Contents (um2)                 Density
==========  ==========  =============================  =========
West        3,490       1,530 of cells                 44%
Read        10,270      3,910 of cells, 2,340 of SRAM  61%
Keep-out    1,200       none
==========  ==========  =============================  =========

A split by cell count (13,000 of 42,500 cells in the west) would give the west
1,660 um2 (48%). Cell area grows by 8 to 24% from the scan netlist to routing on
this kit, which takes the read region to 64 to 70% and the west to 47 to 54%, so
both densities are checked again at the first placement.

The placement of the units within the regions is listed below.

====================  ================================================================
Region                Contents
====================  ================================================================
East, south band      ingress and holding registers beside the PHY read pins
East, middle          the two SRAM rows (section 11.4), align registers and syndrome
                      trees, one column per codeword, with the locator beside them
East, north band      correction, return queue and output registers beside the host
                      read-return pins
West                  write input registers (north), encoder, write output registers
                      (south), and the register file in the middle, wired to the
                      AXI4-Lite pins on M6 and M7
====================  ================================================================

The placer works without fences, so the units settle along their nets rather
than in these regions. The README picture of the final layout (run 9) colors
each cell by unit. It shows the read path running from the south edge through
the SRAM rows to the north edge as planned, but the register file lies in the
north-east beside its AXI4-Lite pins on the east edge, and the syndrome trees
and locators of codewords 0 and 1 lie west of the keep-out (about 900 syndrome
and 3,000 locator cells). Timing closed with this placement, so no fence was
added.

11.4 SRAM rows
~~~~~~~~~~~~~~

The ten SRAMs form five facing pairs east of the keep-out, in bit order near the
read pins that carry their bits. Pair j holds SRAM j (mirrored, on the west) and
SRAM j+5 (unmirrored, on the east), which store bits [64j+63:64j] of group 0 and
group 1. The macro's 208 signal pins lie on M4 along one 28 um side, so mirroring
one macro of each pair turns both pin sides toward a shared channel.

East of the keep-out the core is 173.1 - 75.0 = 98.1 um wide. Ten macros take
83.6 um of it, which would leave less than 3 um for each of five channels in one
row, against the 6 um that hold buffers need. The pairs therefore sit in two rows
across the middle of the core, pairs 0, 2 and 4 below and pairs 1 and 3 above,
with 6.0 um pin channels and 5.4 um between the two rows.

The RTL instantiates the wrapper's clock gate for each SRAM port clock, and layout
swaps these 20 gates for a larger clock-gate cell to drive the SRAM clock pins.
The SRAM clocks are hung on the register tree ahead of the registers that drive
them, at the lead that section 12.4 specifies. A gate's own delay changes with
the net it hangs on, so each gate's last net is picked among its best
candidates by the lead that it gives.

11.5 Pins
~~~~~~~~~

The pins per edge are derived from the port list below. Within each bus the pins
are ordered by bit, with channels A and B interleaved in 80-bit codeword fields,
so that codeword k occupies the same stretch of the edge from the PHY pins to the
host pins.

======================  =================================  =====  =========  ==========
Edge                    Ports                              Pins   Span (um)  Pitch (nm)
======================  =================================  =====  =========  ==========
South, west third       phy_a_wr, phy_b_wr (2 x 322)         644       57.7          90
South, east two thirds  phy_a_rd, phy_b_rd (2 x 328)         656      115.4         176
North, west third       host_wr                              515       57.7         112
North, east two thirds  host_rd                              523      115.4         221
East                    clocks, resets, scan, AXI4-Lite,     140       86.4         617
                        reg_irq
======================  =================================  =====  =========  ==========

The south edge carries 1,300 pins and the north edge 1,038, 2,478 in all. The
east edge holds 4 clock and reset pins, 33 scan pins, 102 AXI4-Lite pins and the
interrupt. Pins are placed on M5 on the north and south edges and on M4 on the
east edge. The west third of the south edge is the densest, at a pin every 90 nm,
just under two M5 tracks of 48 nm.

11.6 Layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry power. The grid uses M1 and M2 rails, M5
and M6 straps, and M8 and M9 straps, with the supply pins on M9. The SRAM supply
pins are M4 stripes across the macro, which the M5 straps reach over the row.
Strap pitches are set from the static IR analysis, whose limit is 3% per rail.

The requirements take each SRAM as 2 mW at full rate. The IR analysis takes the
SRAM power from the kit's Liberty, which charges 1.345 pJ on each edge of each
port clock. A port clock running every cycle therefore draws 2 x 1.345 pJ x
1.2 GHz = 3.23 mW, and a macro with both port clocks running draws 6.46 mW. At
full load each port clock is enabled in every other cycle (one half written and
one read every two cycles), which gives 3.23 mW a macro (3.03 mW at the 1.125
GHz of release 1.2). Either figure exceeds 2
mW, so the analysis covers the requirement with margin, and the straps over the
SRAM row are sized for the Liberty figure. No separate macro power is added in the
sign-off limits, because it would count the SRAM power twice. The SRAM model is
abstract and typical-only, so all SRAM-based power figures are estimates.

11.7 Spare cells
~~~~~~~~~~~~~~~~

Spare cells in the base layers let a later fix be made in metal only. They are
about 1% of the placed cells, in 32 sets. Each set holds the cells listed
below on its own tie-low cell, which ties every spare input of the set. Outputs
are left open. The kit has no 2:1 multiplexer, so an AO22 with one of the set's
inverters on the select serves as one.

======================  ==================  ====================
Kind                    Cell                Per set
======================  ==================  ====================
Inverter                INVx2               2
NAND2, NOR2             NAND2x1, NOR2x1     1 each
AND2, OR2               AND2x2, OR2x2       1 each
XOR2, XNOR2             XOR2x1, XNOR2x1     1 each
2:1 multiplexer         AO22x1              1
AO21, OA21              AO21x1, OA21x2      1 each
Buffer                  BUFx2               2
Tie-low                 TIELOx1             1
Clock gate              ICGx2               1 in every fourth set
Scan flop               SDFHx1              1
======================  ==================  ====================

28 sets lie on an even grid of 7 columns and 4 bands over the core, on rows of
10 um or more, so that none sits in an SRAM pin channel. Two more sets lie
at the medians of the register file's cells and two at those of its
counters, where fixes to the register map are most likely (in release 1.3
three of them lie beside the register file in the east and one in the west,
where part of its event sampling is placed). These four sets hold two more OR2, XOR2 and
AO22 cells each, because the saturation flag of release 1.2 used up those
kinds there. The 32 sets hold 512 cells, 1.2% of the logic cells. Every point
of the core outside the keep-out and the SRAMs lies within 20 um of a set.

The spare flops of the grid sets are clocked by ``clk`` and those beside the
register file by ``reg_clk``. They are kept out of the tree build, because
the tree builder gave the scattered spares buffers of their own, and are then
hung on the nearby ungated net of their clock whose arrival is closest to the
registers' mean. They are stitched into the scan chains with D tied low, which
keeps full scan and means that a flop taken into use later is scanned already.
The 28 ``clk`` spares are counted in the ``clk`` chains of 573 and 574 flops
(release 1.3). The spare
gates and tie cells are excluded from resizing and removal. The spare clock
gates have their clock input tied, so a fix that uses one must time its clock
branch again.

-------------------------------
12 Timing budgets and margins
-------------------------------

12.1 Port budgets
~~~~~~~~~~~~~~~~~

Port budgets are external delays, counted from the mean clock arrival at the
registers. The time left inside the block is the period minus the budget minus
the setup uncertainty of 27 ps. The neighbours' delays are absolute and do not
shrink with this block's clock, so at 833 ps the time inside falls by the whole
56 ps (112 ps on the register clock). The data and valid bits of the PHY ports,
and those of the host write port, are registered at the port, so those paths
are a wire and its buffers. ``host_rd_ready`` steers the return queue's
pointers, count and select copies within its 316 ps, and the host read-return
outputs leave the queue's entries through the five-way select (section 5.3).

========================  ===========  ===========  ===========  ===================
Ports                     Period (ps)  Budget (ps)  Inside (ps)  Release 1.2 (ps)
========================  ===========  ===========  ===========  ===================
phy_*_rd in, wr out               833          400          406                  462
host_* in and out                 833          490          316                  372
axi_* in and out                1,666          890          749                  861
rst_n (50%)                       833        416.5        389.5                417.5
reg_rst_n, reg_irq (50%)        1,666          833          806                  862
all ports, shift                5,000        2,500        2,473                2,473
========================  ===========  ===========  ===========  ===================

The 833 - 400 = 433 ps left by the PHY read budget covers the ingress path from
the south pins to the ingress register, 406 ps after uncertainty.

12.2 Readies and resets
~~~~~~~~~~~~~~~~~~~~~~~

A ready output made combinationally from ``rst_n`` would have 833 - 416.5 - 490 -
27 = -100.5 ps. The readies are therefore driven from the registered reset and
registered state, and no path runs from an input port to an output port.

12.3 Cross-clock paths
~~~~~~~~~~~~~~~~~~~~~~

Every ``reg_clk`` edge falls on a ``clk`` edge, so a path between the domains gets
one core period (833 ps) for setup. The arrival of the ``clk`` and ``reg_clk``
ports at the block may differ by up to 20 ps (an integration requirement). The
constraints add this skew to the uncertainty of every cross-clock path, which
becomes 27 + 20 = 47 ps for setup and 8 + 20 = 28 ps for hold.

12.4 SRAM paths
~~~~~~~~~~~~~~~

Each SRAM input needs 50 ps of hold, which on this kit costs about five hold
buffers an input, in channels of about 6 um. The SRAM clock pins are therefore
placed ahead of the registers that drive them, on the ``clk`` tree. The clock
tree script aims at a lead of 40 ps over the mean late arrival at SS of the
driving registers. The lead covers most of the hold requirement,
costs the paths into the SRAM the same time of setup, and gives it to the paths
out of the SRAM. The syndrome trees are about seven XOR levels, estimated at
about 550 ps at SS, and fit one stage.

The tolerance was derived again on the final layout of release 1.3 (run 18)
at 833 ps, from the SRAM path slacks with sign-off's extraction and the leads
of the final clock report, listed below. The least setup slack into any SRAM
is 76.3 ps at SS, on the write port of SRAM 4 whose clock leads by 52.9 ps;
over every write port, setup slack plus lead is 119.1 ps or more (SRAM 3), so
every port would still meet setup at a lead of about 115 ps. The least hold
slack at an SRAM input is 14.7 ps at FF, on the write port of SRAM 5 whose
clock leads by 41.3 ps, so the write ports hold down to a lead of about 27 ps.
The inputs of the read ports hold 166 ps or more and set no lower bound, and
the paths out of the SRAMs have 404 ps or more of setup slack at SS. Every
write port clock must therefore lead by 30 to 65 ps, and every read port
clock by 25 to 65 ps; the built leads lie within both.

=====================  ===============  ==============  ==============  ==================  ==============
SRAM ports             Write lead (ps)  Read lead (ps)  Setup into      Setup out of        Hold into SRAM
                                                        SRAM, SS (ps)   SRAM, SS (ps)       at FF (ps)
=====================  ===============  ==============  ==============  ==================  ==============
0 to 4 (group 0)       34.6 to 52.9     29.7 to 57.9    76.3 to 99.6    404.4 to 475.7      17.6 to 29.9
5 to 9 (group 1)       35.6 to 44.5     27.0 to 56.8    141.4 to 200.8  404.5 to 473.3      14.7 to 27.9
=====================  ===============  ==============  ==============  ==================  ==============

The plan expected about 9 ps of setup on the write port of SRAM 1 at 833 ps
and release 1.1's leads. On this layout it has 91.3 ps at sign-off, while the
clock tree stage of run 15, on placement parasitics, read -23.9 ps into SRAM
2's write data. The clock tree script settles each SRAM clock gate on the tree net
that gives the lead closest to 40 ps; the routed leads differ from that aim
by up to 17.9 ps (the read clock of SRAM 0).

12.5 Hold repair
~~~~~~~~~~~~~~~~

Hold at FF is met with delay cells (HB1 to HB4, about 12, 18, 25 and 32 ps at
FF on a light load). Three classes of endpoint need them.

- Input port registers. A port's minimum delay is 0 ps from the mean clock
  arrival, and the register sees its own clock late by the 5% derate and by
  its place in the tree, so its path needs 20 to 40 ps of delay at FF. Each
  input port buffer is therefore a delay cell, the smallest that meets hold
  after the clock tree, and hold repair adds cells only where even the
  slowest one falls short. A buffer that would leave less than 60 ps of setup
  slack keeps its size.
- Scan links between clock leaves. The chain order of section 9 keeps most
  links within one leaf.
- Register-to-register paths across clock gates, and the SRAM inputs (section
  12.4).

Hold is repaired twice. At global route the margin is -5 ps, only what the
check before detailed routing needs (no endpoint below -10 ps), with 5 ps to
spare. On the routed layout the flow extracts the parasitics again, gives
each endpoint below the floor one delay cell of the smallest size that lifts
it, and trims every delay cell to the smallest that keeps 8 ps above that
floor.
The floor is 7 ps. Over the endpoints within -5 to 15 ps of zero, the routed
extraction read hold at most 2.7 ps above sign-off on release 1.0 and at most
3.3 ps above it on the first layout of release 1.1, and the stage's own
extraction read at most 0.8 ps above the final one, so an endpoint at 7 ps
comes out at 2.7 + 1 ps or more at sign-off. With a trim guard of 3 ps,
rerouting the trimmed cells' nets left endpoints below the floor, and with 8
ps none. On the layout of release 1.3 (run 18) the flow's extraction read at
most 2.9 ps above sign-off over the endpoints near zero, and 1,160 hold-repair
cells remain (1,004 on input ports, 88 on scan links, 14 on SRAM pins, 30 on
other D pins and 24 across the clocks, against release 1.1's 1,353).

------------------------------------------------
13 Release 1.2: saturation flag in metal only
------------------------------------------------

This section records how release 1.2 was built from release 1.1 at its own
commit. From release 1.3 on, the same function is part of the RTL, with the
counters' ``carry`` outputs and the OR of the 22 carries as described below,
and the whole layout is built from it (section 14).

13.1 Function
~~~~~~~~~~~~~

Release 1.2 adds STATUS bit 7 (SATURATED), IRQ_ENABLE bit 7 and ID revision 2,
as the interface specifies in its sections 7 and 8.2. It is carried as a change
in metal only on the layout of release 1.1. The RTL and scripts of release 1.1
stay as they are and rebuild that layout; the RTL change is a patch that is
applied to a copy. The patched RTL gives each counter a ``carry`` output, the
carry out of bit 15 of the sum that the counter already forms (``sum[16]``),
and STATUS bit 7 takes the OR of the 22 carries. A counter that a write clears
at the edge of its step adds the step to 0, so its carry is 0, which gives the
specified outcome of that collision without further logic.

13.2 Why it is built this way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change is built from the spare cells of section 11.7 by rewiring alone,
so every signal that release 1.1 already computes is reused rather than
rebuilt. The reused nets (taps) are found in the release 1.1 netlist by
their function: every register output is set from biased random values, the
netlist is evaluated, and a net is taken only where it matches the wanted
function on every sample of four draws of 16,384. Where several nets match,
the one with the most loads is taken, which is the select or decode that the
logic of release 1.1 itself uses. The smaller nets that match are partial
terms, and some of them differed from the function in one sample of 10,000
of a further draw. The equivalence check of the patched netlist then proves
the choice. The taps are listed below.

=============================  ==========================================================
Tap                            Function in release 1.1
=============================  ==========================================================
22 counter carries             the select that holds each counter at 0xFFFF, which is
                               the carry out of bit 15 after the clear
``reg_reset``, its inverse     registered register reset
STATUS write strobe (inverse)  write of STATUS taking effect at this edge
IRQ_ENABLE write strobe        write of IRQ_ENABLE taking effect, and its inverse
``w_accept``                   W channel transfer, the enable of the write data gate
read address decode            address bits 11:6 zero, bits 1:0 zero, and the inverted
                               decodes of bits 5:2 for words 1 and 2
ID read select                 read address equal to 0x000
OR of (STATUS and IRQ_ENABLE)  inverted, ahead of the ``reg_irq`` register
=============================  ==========================================================

The design choices follow from the spares and the taps.

- The carries. Each counter's saturation select exists in release 1.1, so
  the flag costs one two-input gate a counter for the OR. Recomputing a carry
  from the count would cost about 17 gates a counter. No device counter steps
  together with another, because a window holds one verdict for one device,
  so XOR gates serve as ORs between device carries.
- The write-data bit. Release 1.1 keeps seven bits of write data behind a
  clock gate enabled by ``w_accept``. Bit 7 takes a spare scan flop on an
  ungated ``reg_clk`` leaf, with an AO22 that recirculates its value when no
  W transfer takes place, so the clock tree and the chains keep their cells
  and sinks. ``axi_wdata[7]``, which release 1.1 leaves unread, gets a spare
  buffer as its port buffer.
- The revision. ID bit 0 is cleared and bit 1 set when ID is read, with one
  OR gate each on the ID read select, ahead of the read data registers. Bit
  0's register is fed by an inverter, so the OR goes ahead of that inverter.
- The read data. STATUS and IRQ_ENABLE bit 7 join read data bit 7 at the D
  pin of its register, through the decode of words 1 and 2 built from the
  address taps. Nothing inside the read multiplexer of release 1.1 changes.
- The interrupt. The register ahead of ``reg_irq`` takes the NOR of
  ``reg_reset`` and the inverted OR of the enabled STATUS bits. An OA21 adds
  bit 7 to that inverted OR.

13.3 Cells
~~~~~~~~~~

The patch takes 39 spare gates and 3 spare flops from 7 sets, listed below by
kind. Sets 28 to 31 lie beside the register file and sets 13, 20 and 27 on the
grid beside them. The integration notes list each cell with its function.

========  ====  ====  ====  ====  ====  ====  ====  =====
Kind      13    20    27    28    29    30    31    Total
========  ====  ====  ====  ====  ====  ====  ====  =====
XOR2      1     1     1     1     1     1     1     7
OR2       1     1     1     1     1     1     1     7
AO21      1     1           1     1     1     1     6
AO22      1     1     1     1     1     1     1     7
NOR2            1           1     1     1     1     5
OA21            1           1                       2
AND2                              1                 1
INV                                           2     2
BUF                   1                       1     2
SDFH                        1     1           1     3
========  ====  ====  ====  ====  ====  ====  ====  =====

The OR of the carries takes 21 gates, the write-data bit 4 and its port 1
buffer more, IRQ_ENABLE bit 7 two, STATUS bit 7 three, the interrupt one,
read data bit 7 five and the revision two.

13.4 Routing
~~~~~~~~~~~~

Only the 87 nets whose pins change are routed: the 39 new nets, the 41 nets of
release 1.1 that gain or lose a pin, and the 7 tie nets of the sets used. Every
other net keeps its wiring of release 1.1 exactly, because a normal
incremental route also moves neighbouring nets and clock trunks, and 1,752
endpoints of release 1.1 lie within 15 ps of hold at FF. In the routing
session the held nets are turned into special wiring with their shapes and
vias as they are, so that the router treats them as fixed. The new wiring is
then put into the patched layout, and a check compares every other net's
wiring with release 1.1.

The patch nets are routed on M2 to M6, so that no new wiring reaches M7.
One tap net of release 1.1 (the carry of DEVICE_COUNT[16]) had a segment on
M7 and two V6 cuts, which its new route no longer needs, so M7 and V6 still
differ from release 1.1 by that removal.

13.5 Hold of the new paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

No cell may be added, so hold on the new paths is met by the spares and their
places alone. The input path from ``axi_wdata[7]`` runs through two spare
buffers, in set 27 next to the pin and in set 31 next to the register, and an
AO22, which gives it about 40 ps at FF against the 20 to 40 ps that an input
port register needs (section 12.5). The register paths of the patch pass two
to four gates between registers on ungated ``reg_clk`` leaves.

----------------------------------------
14 Release 1.3: the 1.2 GHz grade
----------------------------------------

14.1 Grade
~~~~~~~~~~

Release 1.3 runs release 1.2's function at a core period of 833 ps and a
register clock of 1,666 ps, still divided by two from the same source, so
that one lockstep pair at DDR5-9600 (600 million lines a second) is served at
one line every two cycles (section 6). It is a drop-in for release 1.2: the
outline, the pins in their places and order, the keep-out, the SRAM rows, the
power grid, the layers, the supplies and the register map are release 1.2's.
The locked bench is cycle-exact, so no stage is added and no cycle at a port
moves: read latency stays 7 cycles (5.83 ns), and the write path keeps its
two cycles. The port budgets stay the neighbours' absolute delays (section
12.1). The locked limits keep 889 ps as the longest period, so the grade's
own targets are goals of the sign-off configuration and own checks of the
project, listed below.

==========================================  =======================================
Target                                      Value
==========================================  =======================================
Periods, ``func``                           833 ps (``clk``), 1,666 ps (``reg_clk``)
Setup at SS, hold at FF and SS, both modes  met at sign-off
Read latency                                7 cycles of 833 ps
Throughput                                  one line every two cycles, 4 codewords
SLVT share of cells                         at most 35%
Flops behind clock gates                    at least 90%
Static drop, full load                      VDD 2.12%, VSS 1.79% at most
Standard-cell power at TT, full load        42.4 mW (65.4 pJ a line plus 8%)
Idle and 25% load                           15% and 40% of full load at most
Abstract                                    release 1.2's pins and obstructions
==========================================  =======================================

The drop limits are release 1.2's figures, on which the chip's shares in the
integration notes rest. At 1.2 GHz the current alone would have taken them to
about 2.26% and 1.91%.

14.2 Timing plan
~~~~~~~~~~~~~~~~

Release 1.2's RTL was first placed and given its trees at 833 ps, and its
failing endpoints at SS were counted by clock, unit and class at the clock
tree stage, before and after repair (run 15). The ready paths into the
return queue's clock gates were the worst (-153.4 ps before repair, -35.5 ps
after it), followed by the SRAM inputs and SRAM clock gate enables of the
tag table lookup (-23.9 and -14.5 ps after repair) and the syndrome to
locator paths (+0.7 ps). No register clock path failed: they kept more than
500 ps after losing 112 ps. Each class was taken at its cause, in the RTL
first, then in the layout, then with SLVT. The ready class needed the RTL
change of section 14.3. The SRAM and locator classes closed in the layout
(their worst routed setup slacks at SS are in section 12.4 and the run
records), and an RTL change for the SRAM class was tried and taken back
(section 14.4).

14.3 Return queue
~~~~~~~~~~~~~~~~~

The path report that asked for the change ran from ``host_rd_ready``
through ``output_free``, ``beat_direct`` and ``enqueue`` to the enable of
``u_return.g_entry[2].g_slice[0].u_clock_gate``: -153.4 ps before repair and
-35.5 ps after it at the clock tree stage, and -23.2 ps on release 1.2's
final layout timed at 833 ps, with 41 gate enables in the port's fan-out.
Precomputing the admission alone would have left the entry and output
gates on the path, and enables on the D pins of the 2,080 entry flops would
have taken gating to 75%. The queue of section 5.3 writes a beat whenever
an entry is free and lets ready move only pointers, count and select
copies, through D pins. It costs 57 flops (2,684 to 2,741 in the unit,
45 of them select copies) and one clock gate fewer, and moves the block's
gating share from 98.2% of 9,040 flops to 98.0% of 9,068 at synthesis. The
locked bench passed on it unchanged. ``make report-ready`` lists every
endpoint that ready reaches on the final layout: all are D pins.

14.4 Tag table lookup
~~~~~~~~~~~~~~~~~~~~~

The SRAM input class runs from the ingress tag through the 64-way lookup of
the tag table into the SRAM write data, write enables and read address.
Taking that lookup a cycle early, from the PHY tag at the port and the
table's next state, into seven registers, gave the SRAM write ports 88 ps
more setup slack on the routed layout, but its new path from the PHY tag
became the block's worst, 14.8 ps below the design without it, since the
PHY tag has 406 ps and the registers sat 37 ps early on the tree. With the
lookup in the ingress cycle the SRAM inputs did not bind on the routed
layout, so the change was taken back (run 17).

14.5 Threshold voltage
~~~~~~~~~~~~~~~~~~~~~~

SLVT is assigned by the rule of section 10, once, after the repair on global
routes. On the final layout 254 cells are SLVT, 0.6% of the 42,563 placed
cells, all on the return queue's output path from the select copies through
the five-way select to ``host_rd_*`` (the limit is 35%). By unit, from the
unit picture's log:

==============  ======  ======  =======
Unit            Cells   SLVT    Share
==============  ======  ======  =======
return          7,000   254     3.6%
every other     35,563  0       0%
==============  ======  ======  =======

The fill beside them is SLVT fill (197 cells), so each SLVT cell's implant
stays whole. The abstract therefore obstructs SLVTN and SLVTP over the
outline, and opens them over the monitor keep-out like the LVT implants.

14.6 Clock buffers and static drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first routed layouts at 833 ps the worst static drop of both rails
sat at one BUFx12f trunk buffer of the ``clk`` tree in the channel between
SRAMs 7 and 4 of the south row (VDD 2.05%, VSS 1.92%, above release 1.2's
1.79%). The SRAM row's channels have core straps only every 5.4 um, and the
buffer's current ran along the M1 and M2 rails to vias up to 3.6 um away.
The clock tree stage now moves every BUFx16f and BUFx12f of the trees across
its row onto the nearest strap pair of the core grid before legalization,
which changes no strap. The worst drop fell to 1.61% on VDD and 1.47% on
VSS (run 18), at a hold buffer beside the south pins (174.96, 4.05) and an
input port buffer beside the north pins (42.39, 88.02), below release 1.2's
2.12% and 1.79%.

14.7 Pins and abstract
~~~~~~~~~~~~~~~~~~~~~~

The north, south and west pins are placed by rule from the bus order (section
11.5). The east-edge pins (AXI4-Lite, clocks, resets, interrupt, scan) were
placed by the pin placer, which put 112 of the 140 elsewhere on the new
netlist. They are now placed from a table written from the digest of
release 1.2's abstract, which the rebuilt LEF of release 1.2 gave. The
hand-off LEF is checked against that digest: the 2,480 pins equal release
1.2's in name, direction, layer and shape, and the obstructions equal its
own, with SLVTN and SLVTP added.

15 Release 1.4: the column derivative
---------------------------------------

15.1 Slot and targets
~~~~~~~~~~~~~~~~~~~~~

The requirements' outline (2:1 at 52%), pin sides (PHY south, host north)
and monitor position (a third in from the west, halfway up) describe the
first die's slot. They stay the targets of release 1.3's layout and are
checked on it as before (sections 11 and 14). The processor's next die
places six codec blocks in a column between the PHY strip on its west and
the mesh on its east, so each block abuts the PHY on its west edge and the
host fabric on its east edge. The column derivative (layout ``col``) is
release 1.3's RTL, function, register map (ID 0x4E450002), speed grade and
locked bench on that slot, whose outline, pin sides and monitor position
are the project's own targets, set in this section. Every other target of
the requirements and of section 14.1 holds for it unchanged.

==========================================  ============================================
Target                                      Value
==========================================  ============================================
Outline                                     1:2 (width to height), long edges west and
                                            east, 56% starting utilization as the
                                            floorplan stage counts it
Die (frozen, section 15.2)                  87.804 x 171.180 um (15,030 um2), goal on
                                            ``die_area_um2`` at most 15,031 um2
PHY ports (1,300)                           west edge
Host ports (1,038)                          east edge
AXI4-Lite, clocks, resets, interrupt,       north edge
scan (140)
South edge                                  no pin
Monitor keep-out                            release 1.3's box, 34.614 x 34.560 um,
                                            centred halfway across the core and a
                                            quarter of the way up from its south edge,
                                            given in um; no cell and no signal wire
                                            below M6 in it
Static drop, full load                      VDD 2.12%, VSS 1.79% at most, so that the
                                            chip's shares in the integration notes
                                            stand on the next die
Spare cells                                 about 1% of the cells, every point within
                                            20 um of a set with a free gate of each kind
==========================================  ============================================

Each own check holds each layout to its own targets, written once in
``tests/targets/niort_ecc.toml`` (release 1.3) and
``tests/targets/niort_ecc_col.toml`` (the derivative): the floorplan check,
the spare check, and the abstract check, which holds release 1.3's abstract
to release 1.2's as before and the derivative's to its pin edges, a
keep-out open on every implant layer and on M1 to M5, and release 1.3's
obstruction layers.

15.2 Outline and keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline was sized from the synthesized cells (5,473.3 um2) and the SRAMs
(2,340.8 um2) at 56% and 1:2 on the site and row grid: core 83.484 x
166.860 um (13,930 um2, 56.1%), die 87.804 x 171.180 um with release 1.3's
2.16 um margin, 6.6% below release 1.3's 16,098 um2. The floorplan trial
(run 20) kept release 1.3's ingress and return bands and gave the static
drop the gap between the SRAM columns that it needs at 56%, so the outline
did not grow.

The keep-out is release 1.3's box (641 sites by 128 rows), its lower left
corner put on the grid first: x 26.622 to 61.236 um and y 26.730 to
61.290 um on the die, 0.027 um east and 0.135 um north of the exact centre,
half a site and half a row. Its blockages are release 1.3's (placement, and
routing on M1 to M5). North of it 107.7 um of core remain.

15.3 SRAM columns and bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data flows west to east. Release 1.3's two SRAM rows, turned by a quarter,
stand as two columns north of the keep-out: pairs 0, 2 and 4 in the west
column and 1 and 3 in the east one, SRAM j mirrored on the west and SRAM
j+5 unmirrored on the east of a 6 um pin channel, pins on M4 facing the
channel, as in release 1.3. Pair j lies at the height of the read pins that
carry its 64 bits, and the pairs alternate between the columns, so each
column leaves rows between its pairs for the logic that crosses it.

=======================================  ===================  ======================
Band                                     Release 1.3          Derivative
=======================================  ===================  ======================
PHY ingress, pins to the SRAMs           11.32 um             11.42 um
Return queue, SRAMs to the host pins     11.44 um             11.45 um
Write path                               40.39 um strip west  24.57 um band south
                                         of the box, with     of the box, the
                                         the register file    encoder alone
Rows between SRAM rows or columns        5.4 um               10.8 um
=======================================  ===================  ======================

With 5.4 um between the columns the rows there, enclosed by SRAMs, drew
their current through few M5 to M8 stacks, and the placement estimate of
the worst drop rose to 4 to 6%; 10.8 um and the grid of section 15.4 brought
it to 2.66% (VDD) and 2.74% (VSS), below release 1.3's own estimate (4.01%
and 2.83% once the encoder's fence held all its cells). Routed sign-off
reads 1.36% and 1.34% (run 21), below the limits of section 15.1.

15.4 Power grid
~~~~~~~~~~~~~~~

Release 1.3's grid (section 11.6) with the M8 straps at half its pitch:
1.6 um wide at a 5.4 um pitch for each net, 1.1 um apart, so that a VDD and
a VSS strap cross every M5 strap pair every 5.4 um and the stacks from M5
reach them there. M9 keeps release 1.3's 10.8 um pitch (at 5.4 um it
changed nothing) and carries the supply pins. The wide clock buffers are
moved onto strap pairs as in release 1.3 (section 14.6).

15.5 Regions
~~~~~~~~~~~~

The encoder is fenced into the band south of the keep-out, across the
core's width (``flow/col/guides.tcl``): the write path runs there from the
host pins to the PHY pins, and no read path cell lies in it. The read path
holds the core north of the keep-out and the strips beside it: the ingress
at the west edge, the syndrome trees beside the pairs whose bits they take,
the correction logic east of the columns and the return queue along the
east edge. The locator is left where the placer puts it: fences that held
it, or it and the syndrome trees, between the columns cost 7 to 40 ps of
placed slack and 8 to 14% of wire and did not bring it nearer to the
syndrome and correction logic (run 20). Spare sets inside the fence join
its group.

15.6 Pins
~~~~~~~~~

Each codeword takes the same stretch of the west and east edges, as it
takes the same stretch of the south and north edges in release 1.3: write
pins fill the south third of each edge in four stretches and read pins the
north two thirds, codeword 0 southmost. Pins on the west and east edges run
on M4, those on the north edge on M5.

======================  =================================  =====  =========  ==========
Edge                    Ports                              Pins   Span (um)  Pitch (nm)
======================  =================================  =====  =========  ==========
West, south third       phy_a_wr, phy_b_wr (2 x 322)         644       55.6          86
West, north two thirds  phy_a_rd, phy_b_rd (2 x 328)         656      111.2         170
East, south third       host_wr                              515       55.6         108
East, north two thirds  host_rd                              523      111.2         213
North                   scan, AXI4-Lite, clocks, resets,     140       83.5         596
                        reg_irq
======================  =================================  =====  =========  ==========

The north edge runs from west to east: ``scan_in[7:0]`` and
``scan_out[7:0]``, the AXI4-Lite write address, write data and response
channels, ``clk`` and ``reg_clk`` side by side at the middle, ``rst_n``,
``reg_rst_n``, ``reg_irq`` and ``scan_en``, the read address and read data
channels, then ``scan_in[15:8]`` and ``scan_out[15:8]``. The densest
stretch is the west edge's write third, a pin every 86 nm, just under two
M4 tracks of 48 nm.

15.7 Spare cells
~~~~~~~~~~~~~~~~

The sets of section 11.7 on a grid derived from the outline: 4 columns by
7 bands (20.9 x 23.8 um a set; release 1.3's 7 x 4 would leave a core
corner 21.7 um from a set), and the four sets beside the register file and
its counters: 32 sets, 512 cells. The clock tree stage's repair placed all
cells again on this outline and moved the south band's sets by up to 10 um,
so the legalized spares are held in place from the placement stage on.

15.8 Release 1.3 beside it
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's settings live in ``flow/col`` (outline, keep-out, SRAM
columns, grid pitch, region, spare grid and hold), which the default build
never reads; it builds in its own folder with its own sign-off
configuration and hand-off set (``make ... VARIANT=col``). Settings that the
derivative needed in shared scripts (grid pitches, spare grid, spare hold,
placement regions) take release 1.3's values by default. The default layout
is built in each release run of the derivative and its final DEF compared
with release 1.3's (``make check-release-1.3-def``), so a shared setting
changed for the derivative cannot move release 1.3 unseen. No RTL changed:
a change that a path report of one layout asks for is a new release of both.

------------------------------------------------------
16 Release 1.5: the register-file derivative
------------------------------------------------------

16.1 Macros and targets
~~~~~~~~~~~~~~~~~~~~~~~

The first die's next stepping takes the alignment buffer from the kit's
128-word two-port register file, ``fakeregfile_128x64``, which stores twice
the bits of ``fakeregfile_64x64`` in 1.2 times its footprint (8.36 x 33.6 um
against 8.36 x 28 um), with the same pins and timing, 7-bit addresses and
1.345 pJ on each edge of each port clock. The register-file derivative
(layout ``rf128``) is release 1.3's function for legal traffic, register map
(ID 0x4E450002), speed grade and locked bench, with the alignment buffer in
five such macros. The requirements' ten 64x64 SRAMs, outline and monitor
position stay the targets of release 1.3's layout and are checked on it as
before. The derivative's macros and outline are the project's own targets,
set in this section, and every other target of the requirements and of
section 14.1 holds for it unchanged.

==========================================  ============================================
Target                                      Value
==========================================  ============================================
Alignment buffer                            five ``fakeregfile_128x64``, macro j holding
                                            bits [64j+63:64j] of both groups, group g of
                                            tag t at entry {t, g}; 64 halves of 640 bits
Outline                                     2:1, 52% starting utilization as release
                                            1.3's floorplan stage counts it, from
                                            release 1.3's synthesized cells
Die (frozen, section 16.3)                  166.968 x 85.590 um (14,291 um2), goal on
                                            ``die_area_um2`` at most 14,291 um2
PHY ports (1,300)                           south edge, write pins at release 1.3's
                                            pitch of 89.6 nm or more
Host ports (1,038)                          north edge
AXI4-Lite, clocks, resets, interrupt,       east edge, release 1.3's order
scan (140)
Monitor keep-out                            release 1.3's box, 641 sites by 128 rows
                                            (34.614 x 34.560 um), centred a third of
                                            the way in from the west edge and halfway
                                            up, given in um; no cell and no signal wire
                                            below M6 in it, open on every implant layer
                                            in the abstract
Static drop, full load                      VDD 2.12%, VSS 1.79% at most, with the
                                            macros at their Liberty power
Spare cells                                 about 1% of the cells, every point within
                                            20 um of a set with a free gate of each kind
==========================================  ============================================

Each own check holds each of the three layouts to the targets written once
in its file under ``tests/targets``: outline, settings, keep-out in sites
and rows, pin edges, macro arrangement, spare grid and reach, and the
abstract's reference.

16.2 Buffer and port rules
~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the alignment buffer changes. Its derivative version
(``rtl/rf128/niort_align.sv`` with the wrapper ``rtl/rf128/niort_sram.sv``)
is named only by the derivative's design description
(``design_rf128.json``), so the default one elaborates exactly release 1.3's
netlist. The macro is simulated with the project's own model
(``tests/macros/fakeregfile_128x64.sv``), written as the 64-word one: the
LEF's pin names, an overwriting masked write, and the assertion on an entry
read and written at one edge.

Ten SRAMs gave group 0 and group 1 a port each. Five register files give
both groups one write and one read port, so the group 0 access of one half
and the group 1 access of another can meet. Under the interface's same
tag order they never do, since one half is written and one line read per
cycle. Otherwise group 1 of the other channel's stored half, and of the
line read in the previous cycle, takes the port, and the new half is left
failed or the new line replayed (interface, section 3.6). Both decisions are
made from registers alone: the write address and data selects fan out to
every macro pin, and a decision that waited for the second cycle's framing
check put that check ahead of the selects (the first synthesis with the
group 1 read gated by the line's decode read -186 ps into the read
address, against -38 ps for release 1.3's worst path). A line that the
buffer already knows to be replayed issues no group 1 read, so the port is
free for the next line. An assertion in the buffer fires if a port receives
two requests in one cycle.

16.3 Outline and keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline was sized from release 1.3's synthesized cells (5,473.3 um2) and
the five macros (1,404.5 um2 by LEF) at 52% and 2:1 on the site and row
grid: core 162.648 x 81.270 um (3,012 sites by 301 rows, 13,218 um2), die
166.968 x 85.590 um with release 1.3's 2.16 um margin, 14,291 um2, 11.2%
below release 1.3's 16,098 um2. The floorplan stage counts 51.6% on the
derivative's own synthesized cells (5,416.2 um2).

The keep-out is release 1.3's box, its lower left corner put on the grid
first: x 39.096 to 73.710 um and y 25.380 to 59.940 um on the die, 9.0% of
the core. Its blockages are release 1.3's (placement, and routing on M1 to
M5). East of it 91.1 um of core remain.

16.4 Register file row and bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The five macros stand in one row east of the keep-out, within its height
(y 25.920 to 59.520 um), in bit order from west to east, so that macro j
lies near the read pins that carry its bits. Each is unmirrored with its
pins on M4 facing west into a channel of its own, 17.788 um of row a macro,
7.27 um between the halos. The register file's M4 supply stripes start
24 nm from its signal pins, so a via onto a pin put its M4 enclosure within
spacing of them: the first routing left 1,612 violations, all on M4 at the
pins. Cuts on V3 and V4 are blocked over the pin column, and each pin is
reached by an M4 wire on its track from the west; routing then closed with
none.

=======================================  ======================  ======================
Band                                     Release 1.3             Derivative
=======================================  ======================  ======================
PHY ingress, pins to the SRAMs           11.32 um                23.22 um
Return queue, SRAMs to the host pins     11.44 um                23.37 um
Write path                               40.39 um strip west     36.94 um strip west
                                         of the box, with the    of the box, the
                                         register file           encoder alone
Pin channel of each SRAM pair or macro   6.0 um                  7.27 um
=======================================  ======================  ======================

16.5 Power grid
~~~~~~~~~~~~~~~

Each macro draws twice release 1.3's SRAM current in 1.2 times its area, so
the straps over the macros were judged by the drop analysis at placement
rather than taken from release 1.3's pitches. With release 1.3's grid
(section 11.6: M5 straps over each macro at 2.16 um, stacked to M8), the
estimate at SS put the worst drop at 3.27% (VDD) and 2.49% (VSS), in the
ingress band south of the keep-out's east corner and under the keep-out,
while the macros' own pins read 1.17% and the worst point in the macro row
1.28% (release 1.3's own estimate: 3.11% and 2.78%). A denser grid over the
macros would not move the worst point, so the derivative keeps release
1.3's grid.

16.6 Regions
~~~~~~~~~~~~

The encoder is fenced into the strip west of the keep-out, over the core's
height (``flow/rf128/guides.tcl``): the write path runs there from the host
write pins to the PHY write pins, and no read path cell lies in it. Without
the fence the placer spread the encoder into the north band and the locator
into the strip, and the drop estimate read 3.39% and 3.02%.

The read path runs from the PHY read pins north. The holding registers hand
the arriving half straight to the align register, and the macros' read pins
face west at mid-height, so the placer puts the align register, the
syndrome trees and the locator in the band south of the row and in the
channels' south ends, the correction logic in the rows between the macros,
and the return queue in the north band at the host read pins: each unit
beside the units that feed it and that it feeds. A fence that held the
syndrome trees and the locator north of the row, as the data flow's order
past the macros would have it, read -13.7 ps at placement (without it no
register path below zero) and a drop estimate of 4.89% and 4.63%, since the
align register's 640 bits then cross the row through the pin channels.

16.7 Pins
~~~~~~~~~

The pins keep release 1.3's edges and order. On the south and north edges
the write pins keep release 1.3's stretch of 57.708 um from the west end,
so that the 644 PHY write pins keep its pitch of 89.6 nm, and the read pins
share the rest, each codeword in a quarter of its stretch. The east edge
holds release 1.3's pins in its order (``flow/east_pins.txt``). Each run of
pins there keeps its pitch of 96 nm and moves as a whole to the height that
keeps its share of the edge, by up to 5.0 um on the shorter die.

======================  =================================  =====  =========  ==========
Edge                    Ports                              Pins   Span (um)  Pitch (nm)
======================  =================================  =====  =========  ==========
South, west stretch     phy_a_wr, phy_b_wr (2 x 322)         644       57.7          90
South, the rest         phy_a_rd, phy_b_rd (2 x 328)         656      104.9         160
North, west stretch     host_wr                              515       57.7         112
North, the rest         host_rd                              523      104.9         201
East                    scan, AXI4-Lite, clocks, resets,     140       85.6          96
                        reg_irq
======================  =================================  =====  =========  ==========

16.8 Spare cells
~~~~~~~~~~~~~~~~

The sets of section 11.7 on a grid derived from the outline: 8 columns by
4 bands (20.3 x 20.3 um a set), whose columns fall on the macros' pin
channels, where no set may go. With release 1.3's 7 by 4 the channel
between macros 0 and 1 lay 20.9 um from the nearest set. The two grid points
of the column through the middle of the keep-out get no set, since the sets
around the box reach their cells; with them the spares were 1.47% of the
logic cells. With the four sets beside the register file and its counters:
34 sets, 543 cells.

16.9 SRAM clock leads and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The leads were derived again from this layout's register file path slacks
(sign-off's extraction, ``make report-paths VARIANT=rf128``) and the leads
of the final clock report, as in section 12.4. The least setup slack into a
write port is 57.5 ps at SS (macro 4, lead 38.4 ps), and setup slack plus
lead is 95.9 ps or more over every write port, so every write port would
meet setup up to a lead of about 95 ps. The least hold slack at a write port
input is 10.7 ps at FF (macro 2, lead 34.7 ps), so the write ports hold
down to a lead of about 24 ps. The read ports' inputs hold 154.9 ps or more
and have 487.6 ps or more of setup slack, and set no bound. Every write port
clock must therefore lead by 24 to 95 ps; the built leads are 34.7 to
43.4 ps (write) and 36.1 to 45.4 ps (read), so the aim of 40 ps stands.

=====================  ===============  ==============  ==============  ==================
Register files         Write lead (ps)  Read lead (ps)  Setup into      Hold into write
                                                        write port, SS  port at FF (ps)
                                                        (ps)
=====================  ===============  ==============  ==============  ==================
0 to 4                 34.7 to 43.4     36.1 to 45.4    57.5 to 107.4   10.7 to 26.2
=====================  ===============  ==============  ==============  ==================

Hold is repaired as in section 12.5, with a post-route floor of 9 ps. On
this layout the routed extraction read hold up to 5.2 ps above sign-off over
the endpoints near zero (release 1.3: 2.9 ps, its floor assumes 3.3 ps), and
sign-off kept +0.6 ps at FF with the 7 ps floor, so the floor is
2.7 + 5.2 + 1 ps. On the final layout the gap is 4.7 ps at most and
sign-off holds +7.8 ps. The 1,162 hold-repair cells lie on input ports
(794), scan links (139), other D pins (192) and across the clocks (37);
none serves a register file pin, whose leads cover their hold (release 1.3:
1,160 cells, 14 on SRAM pins).

16.10 Releases 1.3 and 1.4 beside it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's settings live in ``flow/rf128`` (design description,
macro and its model, outline, keep-out, register file row, pin stretch, M8
pitch, spare grid, regions and hold floor), which the other builds never
read. Shared scripts that the derivative needed to change take release
1.3's behaviour by default: the macro name and count, the skipped spare
points (none), and the scan reorder, which now keeps a chain-end buffer that
also feeds logic on its flop (the other layouts have none). Each release run
builds both other layouts from its commit and compares their final DEFs
with the released ones (``check-release-1.3-def``,
``check-release-1.4-def``), so a shared change cannot move them unseen.

17 Release 1.6: error injection as an ECO
------------------------------------------

Release 1.6 is release 1.3's part with write-path error injection, which
lets firmware exercise the read path's correction, poison, counters, STATUS
and log on working devices (interface, section 5.4). It was asked for after
release 1.3's layout was closed, so it is carried as a change in all layers
on release 1.3's routed database. Release 1.3's RTL and scripts stay as they
are and rebuild that database; the RTL and bench changes are the patches in
``eco/``, and ``make VARIANT=inject`` applies them to a copy, patches the
netlist and the layout and signs the result off with its own configuration.
Releases 1.4 and 1.5 have no injection.

17.1 Function
~~~~~~~~~~~~~

The register file holds INJECT_DEVICE_A, INJECT_DEVICE_B and INJECT_PATTERN
(21 bits in all) and the arm toggle, all on ``reg_clk`` and cleared by the
register reset alone. The write path holds the taken toggle, a flag that the
line launched at the last edge took the arm, and the selected devices and
pattern of that line (30 flops on ``clk``). An arm is pending while the two
toggles differ. The core reads the register file's flops and ``reg_reset``
directly and the register file reads the taken toggle directly: the clocks
have one source, so these are synchronous paths of one core period, with no
exception in the constraints.

The write path forms a 640-bit mask in front of the PHY output register:
each bit is the select of its device (section 2.2) and the pattern bit of
its symbol bit. While an arm is ready (pending, and ``reg_reset`` inactive
in the cycle that ends at the edge), the mask comes from the registers, and
every edge that loads group 0 loads it XORed with that mask, so a line
launched at that edge leaves injected. The launch edge also loads the
selects and pattern into the held flops, whose clock gate is open at every
edge but the follow one while an arm is ready. In the follow cycle the mask
comes from the held flops and the flag, so group 1 carries the same mask
whatever the register file does in between. The flag and the held flops
have no core reset, like ``follow_q``, so group 1 keeps its mask through a
core reset. The taken toggle moves at the follow edge from the flag, so that
no port input reaches a clock gate enable or a toggle; no line can be
launched at that edge, because lines are launched at least two cycles apart.

Without an arm the mask is 0 and every line leaves as in release 1.3. The
XOR stands in front of each PHY output register's D pin, whose paths kept
163 ps of setup slack or more in release 1.3, so no cycle is added.

17.2 Register reset against a finished injection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both toggles are cleared by the register reset, but at different edges.
With the reset edge at R (a ``reg_clk`` edge, and so a ``clk`` edge), the
taken toggle, a ``clk`` flop, is cleared at R + 1 (one core cycle later),
and the arm toggle, a ``reg_clk`` flop, at R + 2. After one finished
injection both toggles are 1. In the cycle from R + 1 to R + 2 the arm
toggle still reads 1 and the taken toggle 0, so the pair looks pending. A
line launched at R + 2 would take that phantom arm, with device and pattern
registers that are cleared only at that same edge, and a line that took an
arm at R would be followed by a second injected line. The core therefore
takes an arm only where ``reg_reset`` was inactive in the cycle that ends at
the launch edge. ``reg_reset`` rises after R, so a line launched at R still
takes a pending arm, and from R + 1 up to and including the release edge no
line takes one. After the release edge both toggles and the registers read
0. A line that takes the arm at R, or one core cycle before R, would move
the taken toggle at its follow edge. The reset clears the toggle at R + 1
in either case, ahead of the flag where both fall on R + 1, so the pair
reads 0 after the release and no arm is left over.

17.3 Netlist patch
~~~~~~~~~~~~~~~~~~

The change is a netlist patch, written once by ``eco/netlist_patch.py`` into
``eco/netlist.patch``: cells to add, their pins, and existing pins to move,
each named by instance and pin. ``eco/apply_netlist.py`` applies it to
release 1.3's synthesized netlist, which gives the ECO netlist that sign-off
takes as ``files.synth``, and the layout stage applies the same file to
release 1.3's routed database. No unit is synthesized again.

Existing logic is patched in place. Each of ``rdata_q[7:0]`` gets an OR in
front of its D pin with the new registers' read values, and bit 0 with the
ID read select too, which gives revision 3. ``rresp_q[1]`` and
``bresp_q[1]`` get an AND that clears SLVERR for the four new words. Each
of the 640 PHY output register bits gets an XOR2x2 in front of its D pin,
fed by one of 160 mask ANDs (device select and pattern bit). Everything
else is new logic fed from existing register outputs: the write and read
address, write data, AXI handshake and register reset flops, and the
``follow_q`` flop and its D input (``launch``). A tap that feeds several
new pins gets a buffer of its own, so an existing net gains one load. The
selects and pattern cross about 100 um from the register file to the write
path, each through a buffer of its own.

=========================================  =====  ============================
Cells                                      Count  Kind
=========================================  =====  ============================
XOR in front of the PHY output register      640  XOR2x2
Mask                                         160  AND2x2
Mask sources (selects, pattern, group)        48  AO22x2
New registers                                 51  scan flop: 21 on ``reg_clk``,
                                                  30 on ``clk``
Clock gates                                    7  ICGx2, one ICGx3
Decode, read data, responses, toggles        155  simple gates
Buffers: taps 13, cross-die 28, repair 14     55  BUF
Hold delay cells                              17  HB1, HB2
Total                                      1,133  (run 27)
=========================================  =====  ============================

17.4 Layout
~~~~~~~~~~~

Every cell of release 1.3 keeps its place, size and orientation (sign-off
frozen check: 0 moved, 0 removed, 0 resized), and so do the ports, pins and
outline. The stages are ``eco.mk``'s:

1. The patch is applied to the routed database. Each new cell goes to the
   weighted mean of the pins it connects to, settled over all new cells;
   a clock gate stays beside the buffer that drives its clock, and its
   flops go to the nearest free window of 16 rows. Fill is taken out around
   each target (3 by 0.6 um, then 8 by 2 um for a cell that landed further
   than 8 um away) and the new cells are legalized with every other cell
   locked; fill under clock wiring stays, so that no new cell lands under a
   clock wire. New fill goes into the gaps.
2. The 51 new flops are scan flops. Each joins the chain of its nearest
   flop of its own clock as a short run; then the cut between clk chains i
   and i+1 moves along the chain order, three links a cut, so that every clk
   chain holds its old length plus two (575 or 576) and the register-clock
   chain grows by 21 to 514.
3. The new and changed nets are routed in a session in which every other
   net is held as special wiring, and only their wiring is spliced into
   the layout. Held nets over a new cell's pins, or across a new flop or
   clock gate, are routed again with them, clock nets aside. Trunks under
   the clock tree's non-default rule get obstructions at the rule's extra
   spacing for the session. A check then holds every other net's wiring to
   release 1.3's text.
4. Setup is repaired at SS, then hold at FF with a 12 ps floor, each on the
   flow's extraction in a session of one corner, with every cell and
   untouched net of release 1.3 dont_touch. The cells that the repair adds
   or sizes are placed and their nets routed as in steps 1 and 3.

The clocks of the new gates come from two existing leaf nets, the one that
serves the PHY output register's gates and the one of the write data gate;
those two nets are routed again. The run record of run 27 gives the figures
and what moved.

18 Release 1.7: the 1.3 GHz grade
---------------------------------

18.1 Grade
~~~~~~~~~~

Release 1.7 (``niort_ecc_g1300``, built with ``VARIANT=g1300``) serves one
lockstep pair at DDR5-10400: 2 channels x 4 bytes x 10.4 GT/s = 83.2 GB/s,
650 million lines a second in each direction, which at one line every two
cycles asks for a core clock of 1.3 GHz. It runs release 1.6's function
(release 1.3 with write-path error injection, ID 0x4E450003) cycle for cycle
at a core period of 769 ps and a register clock of 1,538 ps, still divided by
two from the same source. It is a full-layer implementation in release 1.3's
slot: the outline (2:1, 16,098 um2), the pins in their edges, order, layers
and positions, the monitor keep-out, the supply pins and the power grid are
release 1.3's, so the abstract's pins equal release 1.3's. The RTL is in a
tree of its own, ``rtl/g1300``, named only by the grade's design description
(``design_g1300.json``); its constraints are ``constraints/g1300/func.sdc``
(the shift mode keeps ``constraints/shift.sdc``) and its flow settings
``flow/g1300/config.mk``.

Every requirement of the earlier releases stands (section 12): SS 0.63 V
100 C with 5% OCV, hold at FF as well, 27 ps setup and 8 ps hold
uncertainty, shift at 200 MHz, the port budgets in absolute time. The
grade's own targets are goals of its sign-off configuration and own checks:

==========================================  =============================================
Target                                      Value
==========================================  =============================================
Periods, ``func``                           769 ps (``clk``), 1,538 ps (``reg_clk``)
Setup at SS, ``func``                       at least +20 ps
Hold at FF and SS, both modes               at least +2.7 ps
Read latency, throughput                    7 cycles of 769 ps; 4 codewords a cycle
Registers on port paths                     within 38.5 ps (5% of the period)
Each SRAM port                              setup at SS +20 ps, hold at FF +2.7 ps
SLVT share of cells                         at most 35%
Flops behind clock gates                    at least 90%
Standard cells at TT, full load             47.0 mW (72.3 pJ a line)
Idle and quarter load                       15% and 40% of full load at most
Static drop, full load                      VDD 2.12%, VSS 1.79%, each SRAM at 2.31 mW
Die area, abstract                          release 1.3's
==========================================  =============================================

Each SRAM is taken at 2.31 mW in the drop analysis: 2 mW at 1.125 GHz
scaled to 1.3 GHz.

18.2 Port budgets at 769 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The neighbours' delays stay as locked in picoseconds, so the time inside
falls by the whole 64 ps against release 1.3 (128 ps on the register clock):

========================  ===========  ===========  ===========  ==================
Ports                     Period (ps)  Budget (ps)  Inside (ps)  Release 1.3 (ps)
========================  ===========  ===========  ===========  ==================
phy_*_rd in, wr out               769          400          342                406
host_* in and out                 769          490          252                316
axi_* in and out                1,538          890          621                749
rst_n (50%)                       769        384.5        357.5              389.5
reg_rst_n, reg_irq (50%)        1,538          769          742                806
all ports, shift                5,000        2,500        2,473              2,473
========================  ===========  ===========  ===========  ==================

The return queue's select copies take ``host_rd_ready`` in and drive
``host_rd_data`` out, so their two sides are one port-to-port budget of
2 x 252 ps less the copy's clock-to-output and setup, about 420 ps.

18.3 Feasibility
~~~~~~~~~~~~~~~~

Release 1.6's routed layout timed at 769 and 1,538 ps by sign-off's timing
group missed setup at SS by 35.6 ps (``host_wr_valid`` to
``u_encode.follow_inject_q``, 174 endpoints) and output setup by 17.2 ps
(a select copy to ``host_rd_data[33]``, 57 endpoints); hold at FF (+3.4 ps)
and the shift mode do not depend on the core period. Its RTL placed on
release 1.3's floorplan at 769 ps had 356 endpoints below 0 ps at global
route before repair; the repair with LVT alone gained nothing, and the SLVT
swap left the write-valid input gates at -11.1 ps. The run records of runs
29 and 30 give the class tables. No class needed the 800 ps fallback: the
grade is 769 ps.

18.4 RTL changes
~~~~~~~~~~~~~~~~

The grade's RTL is release 1.3's with release 1.6's RTL patch merged, then
the changes below. None adds a cycle at a port or inside: each moves logic
across existing registers, duplicates registers or re-encodes state. The
path report that asked for each is named with it (section 1 of run 29's
record for release 1.6's layout at 769 ps, section 2 for the placed trial).

``host_wr_valid`` to ``u_encode.follow_inject_q``
   -35.6 ps at sign-off on release 1.6's layout, the block's worst path.
   The flag sat behind a clock gate of its own, which drove it directly, so
   its clock arrived 67 ps ahead of the leaves, and the path ran through
   ``accept``, which also drives the eight input register gates. The flag is
   now a plain flop that loads ``take`` every cycle (equal, since the gate
   was closed only while the flag and its D were both 0), and the launch and
   take terms of registers (``launch_ready``, ``take_ready``) are gathered
   ahead of ``host_wr_valid`` and ``host_wr_last``.

``host_wr_valid`` to the encoder's input register gates
   -30.5 ps on release 1.6's layout, -24.8 ps at global route in the trial
   (-11.1 ps after the SLVT swap). The gates' enable was ``accept``
   (valid and not in core reset) behind two buffers, ahead of an ICG whose
   enable setup is 60 to 85 ps at SS. The gates now open on
   ``host_wr_valid`` alone. A beat taken in during a core reset is never
   used: ``beat_held_q`` is clear after the reset, and the output register
   loads only behind a held beat 0 or in a follow cycle. The input register
   therefore differs from release 1.6's during a core reset, which is why
   the equivalence checker finds no answer for this unit (section 18.9).

``host_rd_ready`` to the replay list and the held tag
   -25.7 ps on release 1.6's layout (ready to a select copy, 71 endpoints),
   -25.3 ps at global route in the trial. The list's clear came from
   ``replay_send``, which takes ready through ``output_free``, so ready
   crossed four gates and a fanout of 64. The list's and the held tag's
   next states are now formed for both values of ready, the core reset
   folded in, and ready picks one in front of the flops.

Select copies to ``host_rd_data``
   -17.2 ps at sign-off on release 1.6's layout (output setup, 57
   endpoints), -20.9 ps at global route in the trial. Each of the eight
   data copies drove 64 mux bits through a buffer ahead of the two-level AND-OR and the
   port buffer. There is now one copy for each 32 data bits (16 copies, 
   ``COPY_BITS``), so that a copy drives its mux bits without a buffer, and
   the reset is taken ahead of ready in the copies' next state.

Ingress tag to the SRAM write and gate enables (review finding G2)
   -22.5 ps on release 1.6's layout (ingress tag to SRAM 4's read gate),
   -11.7 ps at global route in the trial. Each ingress register keeps a
   one-hot copy of its tag (``ingress_tag_hot``, 64 flops a channel),
   loaded from the port's decoder in the same cycle as the binary tag, and
   the tag table's hits, ``hit_a``, ``hit_b`` and ``read_a`` are AND-OR
   terms of it in place of a 64-to-1 select of the binary tag. Taking the
   lookup a cycle early from the PHY tag was not repeated: at 769 ps it put
   ``phy_a_rd_tag[3]`` to ``write_select_b`` at -34.6 ps.

The locator class (syndrome to the locator's step register, -38.5 ps on
release 1.6's layout, -21.1 ps at global route) closed in the layout with
the SLVT rule, without an RTL change.

18.5 SRAM ports at 769 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM clocks lead the registers that drive them, as in section 12.4, by
an aim of 40 ps over the mean late arrival at SS of the driving registers.
At 833 ps the write ports left a window of about 30 to 65 ps; at 769 ps,
with release 1.3's write path, +20 ps of setup and +2.7 ps of hold would
have left about 29 to 35 ps. The one-hot tag of section 18.4 takes the
64-to-1 select of the tag table's hits off the write path: on the grade's
layout the least setup into a write port is 103.3 ps at SS (SRAM 4), where
release 1.3 had 76.3 ps at 833 ps, with 64 ps less period.

Every port on the final layout of run 31, with sign-off's extraction of
that run (``scripts/worst_paths.tcl``, as ``make report-paths`` runs it):
the lead at SS and at FF, the worst setup at SS of the paths into the port
and, for a read port, out of its data, the worst hold at FF of the same
paths, and the setup at SS of the port's clock gate enable.

=====  =====  ========  ========  =========  ========  ==============
SRAM   Port   Lead SS   Lead FF   Setup SS   Hold FF   Gate setup SS
=====  =====  ========  ========  =========  ========  ==============
0      write  48.8      28.2      121.9      40.0      97.9
0      read   36.1      18.6      139.1      38.4      161.9
1      write  39.1      24.5      116.5      25.9      78.5
1      read   45.3      24.9      117.0      63.6      80.9
2      write  38.6      24.0      120.2      25.6      78.5
2      read   33.8      22.2      116.8      60.6      85.9
3      write  40.0      23.2      109.5      22.9      76.3
3      read   41.5      20.8      103.0      70.6      77.0
4      write  45.7      30.4      103.3      34.0      71.0
4      read   43.2      29.7      99.5       74.8      74.4
5      write  40.7      22.8      202.3      18.2      138.1
5      read   40.1      25.0      259.0      28.9      434.3
6      write  42.8      26.0      141.2      26.0      120.3
6      read   41.2      26.2      251.9      35.0      358.2
7      write  42.4      18.1      155.8      18.9      72.9
7      read   42.6      26.4      243.1      42.4      335.0
8      write  40.4      17.9      143.3      24.0      59.7
8      read   32.2      16.1      254.1      30.0      359.2
9      write  52.9      30.0      141.5      26.8      59.8
9      read   34.8      20.2      245.0      42.1      330.3
=====  =====  ========  ========  =========  ========  ==============

All times in ps. Every port keeps at least +99.5 ps of setup, +59.7 ps of
gate enable setup and +18.2 ps of hold, against +20 and +2.7 ps. Taking
each port's slack as moving ps for ps with its lead, the write ports hold
with their leads 15.5 ps lower (SRAM 5) and meet setup and gate setup with
them 39.7 ps higher (SRAM 8's gate); the read ports' data hold falls as the
lead grows and allows 26.2 ps more (SRAM 5), and their setup allows 79.5 ps
less. About the aim of 40 ps the window is therefore about 25 to 66 ps.
The clock tree stage holds every lead within 40 +- 10 ps of its own
estimate once every gate is hung: it measures all 20 leads, settles the
gates that miss again (up to three rounds) and stops if one still misses
(``SRAM_CLOCK_LEAD_TOLERANCE``). The gates share trunk and leaf nets with
the registers of other SRAMs, so a gate hung late moves another SRAM's
lead: without the rounds, SRAM 0's read lead read 38.6 ps when its gate was
settled and 60.5 ps once every gate was hung (61.2 ps at SS routed). On the
final layout the stage's leads are 32.9 to 49.7 ps and the routed leads at
SS 32.2 to 52.9 ps. Run with a tolerance of 1 ps, the stage stops.

18.6 Layout
~~~~~~~~~~~

The floorplan is release 1.3's: macro positions, fences, guides, pin bands,
the return queue and the select copies under the host pins, spare cells and
scan chains are placed by the same scripts and settings; no path report
asked for a floorplan change. The 512 spare cells stand in their 32 sets
on release 1.3's grid, every core point within 16.9 um of a set (limit 20
um); the 15 ``clk`` scan chains hold 587 flops each and the ``reg_clk``
chain the 514 register-clock flops; 97.3% of the 9,319 flops are behind
clock gates. Repair keeps 15 ps of setup in hand (``SETUP_SLACK_MARGIN``). The hold ECO keeps release 1.3's floor of 7 ps on
the flow's extraction; sign-off's hold at FF on the final layout is +6.0
ps, so the flow-to-sign-off gap at this clock is about 1 ps, as before.

SLVT follows the rule of section 10 with a threshold of 25 ps: after the
repair on global routes, the cells on the worst path to each setup endpoint
below 25 ps become SLVT; clock gates, delay cells and spare cells stay LVT.
On the final layout 2,381 cells are SLVT, 5.4% of the 44,016 cells that
the Vt check counts (limit 35%). By unit, from the unit picture's
log:

==============  ======  ======  =======
Unit            Cells   SLVT    Share
==============  ======  ======  =======
return          7,194   2,089   29.0%
locator         6,498   273     4.2%
syndrome        3,550   9       0.3%
encoder         8,443   9       0.1%
correction      4,571   1       0.0%
every other     13,760  0       0%
==============  ======  ======  =======

The return queue's SLVT cells are on the select copies' paths to
``host_rd_*`` and the ready paths into the copies, the replay list and the
entry count; the locator's on the syndrome to locator step paths. SLVT fill
stands beside them, so each implant stays whole, and the abstract obstructs
SLVTN and SLVTP as in release 1.3.

The five worst setup paths of the first complete layout at sign-off (+17.8
to +19.9 ps, ``host_rd_ready`` to the select copies and the entry count)
each ran through a hold cell of 27 to 44 ps at SS that the repair ahead of
detailed routing had put there for the input's hold at FF, where the worst
of them had +33.3 ps. The grade's hold ECO first takes hold cells off setup
paths below 30 ps where the hold through them, less their own least delay,
keeps the floor (``HOLD_SETUP_RELEASE``); it took off 10, and sign-off's
setup at SS rose to +21.2 ps with hold at FF +6.0 ps.

18.7 Clock buffers and static drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the grade's first layout the worst VSS drop, 1.83% (limit 1.79%), sat at
the trunk buffer ``clkbuf_4_8__f_clk`` in the channel between SRAMs 4 and
9. There the core grid is cut by the macros: the buffer's nearest straps
were a lone VDD strap at SRAM 9's edge and a VSS strap 1.82 um from it,
which the clock tree stage did not take for a pair (section 14.6); the
rest of the buffer's row segment is SRAM 9's read clock gate. The grade's
clock tree stage counts
two straps up to 2.16 um apart as a pair, moves a buffer with no pair to the
nearest pair within 2.8 um, and holds the moved buffers in place through
legalization, so that the cells in their way move instead
(``CLOCK_BUFFER_PAIR_REACH``; releases 1.3 to 1.6 leave it unset; whether
the move would stand without the hold was not tried): 188
buffers moved, 8 stayed (their pair's place ran past a row end or onto
another moved buffer). The worst drop is now 1.74% on VDD, at a fill cell
beside the south pins (175.07, 3.51), and 1.46% on VSS, at a fill cell
beside the north pins (42.80, 88.02), against the limits of 2.12% and
1.79%. Sign-off's drop analysis takes each SRAM at its Liberty power in the
full-load window, 3.67 mW, above the 2.31 mW of the target; since the
grid is resistive and every load draws current, more current at a load
lowers no node, so the figures bound the drop at 2.31 mW from above.

18.8 Power
~~~~~~~~~~

Standard cells at full load, TT, from the workload's activity (own check,
``make check-final-power VARIANT=g1300``): 45.28 mW, 69.6 pJ a line (limit
47.0 mW, 72.3 pJ); quarter load 31.9% and idle 6.5% of it (limits 40% and
15%). By cell class, against release 1.6 (41.05 mW at 833 ps, run 27),
release 1.6's figures at 769 ps with the same energy a cycle, and the
grade's layout with every SLVT cell taken back to LVT
(``make report-power-slvt``):

==============  ===========  ============  =========  ================
mW              Release 1.6  1.6 scaled    Grade      Grade, SLVT as
                (833 ps)     to 769 ps                LVT
==============  ===========  ============  =========  ================
Flops           18.11        19.62         19.97      19.89
Clock tree      6.74         7.30          8.24       8.23
Delay cells     0.95         1.03          1.20       1.20
Other buffers   3.13         3.39          3.31       3.22
Logic           12.12        13.13         12.57      12.40
Total           41.05        44.47         45.28      44.95
==============  ===========  ============  =========  ================

The increase of 4.23 mW, by cause:

====================================================  ========
Cause                                                 mW
====================================================  ========
Clock: 833 to 769 ps at release 1.6's energy a cycle  +3.42
SLVT: 2,381 cells, the swap above                     +0.33
Clock tree beyond the rate                            +0.93
Sizing, hold cells and the RTL changes (the rest)     -0.45
Total                                                 +4.23
====================================================  ========

The clock tree's share beyond the rate goes with more flops on the tree
(9,319 against 9,151) and more ungated sinks (256, the 16 select copies
among them); it is not split further. The rest is the logic and the buffers
at LVT, 0.90 mW below release 1.6 scaled, against the added flops and
delay cells; the one-hot hits of the tag table replace the 64-to-1 selects
of the binary tag.

Leakage at full load, TT, is 0.094 mW: LVT 0.056 mW and SLVT 0.038 mW (the
SLVT cells leak 0.034 mW more than their LVT twins). By unit (the unit
picture's assignment): return 0.043, locator 0.012, encoder 0.009,
correction 0.007, alignment 0.006, ingress 0.005, registers 0.005,
syndrome 0.004, clock tree 0.002 and spare cells 0.001 mW.

18.9 Function checks
~~~~~~~~~~~~~~~~~~~~

The bench of record is the locked bench with the locked bench patch
applied, ``test=inject`` included, unchanged; sign-off runs it on the RTL
and, at gate level, on the final netlist (run 31). Sign-off's mutants on
the grade's RTL were all caught (30 of 30 on the whole logic, 20 of 20 on
the control logic, one control mutant proven equivalent and two set aside
by rule) and its coverage is 100% of lines and branches by the design's own
bench.

A compare bench outside the locked files (``tests/compare``,
``make grade-compare``) runs release 1.6's patched RTL and the grade's RTL
side by side on the same stimulus and compares every output port 1 ps
before every rising edge of ``clk``: random reads on both channels with
skew, lost halves, framing errors and order violations, writes with host
stalls, host read stalls, AXI4-Lite traffic with injection arms, core and
register resets at random phases and both clock phases, over 15 tests and
4.4 million cycles. The grade passes it. A copy of the grade's RTL with the
return queue's admission limit raised from two entries to three
(``make grade-compare-fault``) fails 13 of the 15 tests. Scan mode is not
compared (``scan_en`` is 0); sign-off's scan shift check and the own scan
check cover the chains.

The equivalence checker proves ``niort_align`` equal to release 1.6's, with
the one-hot tag constrained to the decoded binary tag
(``make unit-equiv-align``). ``niort_encode`` is left without an answer
(``make unit-equiv-encode`` exits 2): its input register loads
``host_wr_data`` during a core reset, where release 1.6's did not, so the
register states differ although no output does; ``make unit-equiv``
therefore fails and is not in CI, and the compare bench stands for that
unit. ``niort_return`` and ``niort_ingress`` changed their registers (select
copies, one-hot tag) and have no unit proof; the compare bench covers them.
A copy of ``niort_align`` with one changed lookup fails the proof
(``make unit-equiv-fault``).

A mutant draw with seed 2 on release 1.6's build left a survivor, the read
enable pin of ``u_align.u_sram_7`` stuck at 1, which no output shows with
``scan_en`` at 0. A test of each SRAM port's activity (``make sram-reads``,
``tests/sram_reads``) counts reads, read edges and writes of every SRAM in
each phase of a short workload against the reads that section 5 calls for,
since a needless read costs the macro's read power. It passes on the design
and fails with the survivor's change: 64 reads of SRAM 7 in the shift phase
where none are called for (``make sram-reads-fault``). The sign-off draw
and the design are left as they are.

18.10 Pins and abstract
~~~~~~~~~~~~~~~~~~~~~~~

The pins are release 1.3's table. The hand-off LEF of the grade is checked
against release 1.3's digest: the 2,480 pins equal release 1.3's in name,
direction, use, layer and shape, and the obstructions are release 1.3's
with SLVTN and SLVTP added. The integration notes, section 16, list what
changes for the chip.

18.11 Open and weak
~~~~~~~~~~~~~~~~~~~

- The setup margin is thin: +21.2 ps at SS against the grade's +20 ps,
  on ``host_wr_valid`` into the encoder's input gate enables and on
  ``host_rd_ready`` into the select copies, some of them through hold cells
  that the input's hold at FF needs.
- The equivalence checker proves one of the four changed units
  (``niort_align``); ``niort_encode`` has no answer and ``niort_return``
  and ``niort_ingress`` no proof; the compare bench stands for them
  (section 18.9).
- Hold at FF is +6.0 ps (target +2.7 ps).
- Whether the strap move of section 18.7 would stand without holding the
  buffer through legalization was not tried.
- 27 passing DRC draws reached 168 of the 180 sign-off windows, every
  window without the keep-out or an SRAM over it; the 12 not reached lie
  over the monitor keep-out (6) or an SRAM (6) and were not checked (run
  31's record, section 5).

---------------------------------------------------
19 Release 1.8: power recovery on the 1.3 GHz grade
---------------------------------------------------

Release 1.8 is the 1.3 GHz grade of section 18 with its power taken back:
the same clocks, function (cycle for cycle), slot, pins, grid and targets,
under the same level, variant and configuration (``niort_ecc_g1300``,
``VARIANT=g1300``), with one RTL change and five changes in the grade's
layout flow. The figures are those of run 34 (commit d9525b2).

19.1 Targets
~~~~~~~~~~~~

Standard cells at full load, TT, from the workload's activity, are held by
the own power check alone (``make check-final-power VARIANT=g1300``), with
sign-off's power figure reported beside it and no goal on it:

=======================================  ===================================
Figure                                   Target
=======================================  ===================================
Full load                                42.5 mW (65.4 pJ a line)
Quarter load                             14.44 mW and 40% of full load
Idle                                     2.94 mW and 15% of full load
=======================================  ===================================

Every other target of section 18 stands.

19.2 Where the power went
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 33's record breaks release 1.7's 45.28 mW down by unit, class, tree
level and register group. The datapath pipelines carry new data in every
cycle at full load and half their bits change, so their gate enables are
high in every cycle and finer gating finds almost nothing there. The cost is
data moving: a line takes 12.9 clock edges for each of its data bits, 4.19
of them in the correction unit, whose delay line shifted 2,048 data bits
and 96 S0 bits through four stages every beat (5.9 mW of flops and 1.9 mW
of their gates' trees). The record ranks six candidates by full-load mW;
the delay line alone clears the 2.78 mW.

19.3 Delay line as four slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delay line holds each group for the four cycles between the align
register (cycle 2 or 3) and the correction (cycle 6 or 7). It is now four
slots of eight 64-bit slices, written in turn: a group goes into the slot
that ``write_slot`` (one-hot) names when ``align_valid`` is high, its S0
goes into the same slot one cycle later (``s0_write_slot``, on
``stage_valid[1]``), and the correction reads the slot that ``read_slot``
names through a one-hot 4:1 select. ``read_slot`` moves at the end of the
cycle in which the group's third valid bit is set, so a group written in
cycle c is read from cycle c+4, as the fourth stage gave it. At most three
later groups are written before it is read, so no slot is overwritten
early, and between groups the read slot stays put, so the select holds the
last group delivered, as the fourth stage held it. The pointers and the
valid bits sit behind one gate that opens on a core reset, ``align_valid``
or any valid bit. Each slice and each S0 slot keeps its own gate
(``u_correct.g_slot[k].g_slice[s].u_clock_gate``,
``u_correct.g_slot[k].u_s0_clock_gate``); the gates open one cycle in four
at full load.

Power: each data bit is written once in the unit instead of four times
(correction unit 4.19 to 1.09 clock edges for each data bit of a line), and
the unit's power at full load fell from 7.34 to 3.17 mW. Timing: the select
lies between the slots and the return queue's entries, where release 1.7's
fourth stage had +540 ps of setup at SS; the gate enables take one AND of
``align_valid`` and a one-hot pointer bit. No cycle is added at a port or
inside.

19.4 Layout changes
~~~~~~~~~~~~~~~~~~~

Each change is a setting of the grade (``flow/g1300/config.mk``) that is
empty for the released layouts, or a stage change that only such a setting
reaches, so releases 1.3 to 1.7 rebuild to their released DEFs.

Balanced clock tree (``CTS_TREE_OPTIONS``)
   With the new delay line the tree builder's timing-driven skew hung up
   to 69 top-level buffers over a single clock gate each and built
   ``reg_clk`` with up to 96 buffers in eight levels (26 in five for
   release 1.7); idle read 3.06 to 3.11 mW. Built balanced, without
   looking at the data paths, the same placement took 599 tree buffers in
   place of 744.

SRAM clock lead rounds
   With fewer tree nets, three rounds left one write gate at 51.9 ps. The
   stage now settles up to six times, with up to 64 candidate nets.

Strap-pair buffers off tap cells
   On the new placement the strap move put five wide buffers on tap cells
   and legalization failed. A buffer on a fixed cell now shifts along its
   row by up to a quarter of its width, else stays.

Output budgets as sign-off times them (``PORT_BUDGETS_AS_SIGNOFF``)
   The flow read host outputs 30 to 44 ps below sign-off, because its
   timer counts an output's setup from the reference register's early
   arrival with common-path credit, where sign-off takes the late arrival
   without it (section 19.6). Each output budget is now set again after
   every parasitics update against its clock alone, less the registers'
   mean arrival as sign-off takes it. The repair and the SLVT rule no
   longer spend cells on the output paths' false shortfall.

Delay cells off setup paths (``HOLD_ECO_SETUP_FLOOR``)
   On the balanced tree the post-route ECO put a delay cell ahead of
   ``u_encode.follow_inject_q``'s D pin for a hold path from the register
   clock's arm toggle, and took the block's worst setup path, from
   ``host_wr_valid``, to +15.0 ps at sign-off. Each new ECO cell now goes
   ahead of the short path's input pin nearest the endpoint that keeps 25
   ps of setup with the cell in place.

The encoder's input gates keep their clock pins and no host-fed register is
gated (review finding B3).

19.5 Power
~~~~~~~~~~

Standard cells at full load, TT, from the workload's activity (own check):
39.73 mW, 61.1 pJ a line, against the limit of 42.5 mW and release 1.7's
45.28 mW; quarter load 12.69 mW (31.9% of full) and idle 2.63 mW (6.6%),
both below release 1.7's 14.46 and 2.95 mW. Sign-off's power figure,
cells and macros, is 75.71 mW (release 1.7: 81.14 mW); it carries no goal.
By class, against release 1.7 (run 31):

==============  ===========  ===========  ======
mW              Release 1.7  Release 1.8  Change
==============  ===========  ===========  ======
Flops           19.97        16.22        -3.75
Clock tree      8.24         6.43         -1.81
Delay cells     1.20         0.94         -0.26
Other buffers   3.31         2.85         -0.47
Logic           12.57        13.30        +0.73
Total           45.29        39.73        -5.55
==============  ===========  ===========  ======

The saving by cause, from the layouts of run 34's record, section 1:

=====================================================  ======
Cause                                                  mW
=====================================================  ======
Delay line as four slots                               -4.87
Pointer gate, with the timing-driven tree's variation  +0.40
Balanced clock tree                                    -0.69
Output budgets as sign-off (SLVT and repair)           -0.39
Total                                                  -5.55
=====================================================  ======

Leakage at full load is 0.077 mW: LVT 0.058 and SLVT 0.019 mW (release
1.7: 0.056 and 0.038 mW). SLVT cells are 1,362 (3.2%), of which 1,072 in
the return queue and 270 in the locator; with all of them at LVT the
block's worst setup path would keep +16.9 ps.

19.6 Timing
~~~~~~~~~~~

Sign-off at SS in ``func``: setup +28.7 ps (a select copy to
``host_rd_data[253]``); hold at FF +3.9 ps (``host_wr_data[423]`` into the
encoder's input register) and at SS +17.2 ps; the port registers lie 18.6
ps apart against the 38.5 ps window. The SRAM ports keep at least +86.6 ps
of setup, +74.6 ps of gate enable setup and +18.7 ps of hold at FF, with
leads of 34.2 to 44.7 ps at SS.

The flow reads host outputs as sign-off does to within 1 to 6 ps. On
release 1.7's layout it read them 30 to 44 ps below sign-off (review
finding Y3; offsets by port class in run 34's record, section 5). Inputs
keep their budgets, and the flow still reads input setup about 5 ps above
sign-off and input hold 3 to 5 ps below it.

19.7 Function checks
~~~~~~~~~~~~~~~~~~~~

The bench of record, sign-off's mutants and coverage and the gate-level
simulation of the final netlist pass as in section 18.9. The compare bench
(``make grade-compare``) now runs release 1.7's RTL, assembled from the
checkout by the file hashes of its release commit
(``tests/compare/release_1_7_rtl.sha256``), against the grade's RTL, with
``scan_en`` at 0 only, since the scan chains exist in the layout alone: 15
tests, 4.4 million cycles, every output equal at every edge; its fault
entry fails 13 of 15 tests. Gating in scan is covered by the scan shift
checks on the placed and final netlists, and by a copy with one slot
gate's test enable tied low, which fails (``make check-scan-fault``).

The equivalence checker proves ``niort_align`` and ``niort_encode`` equal
to release 1.6's. ``niort_encode``'s proof holds ``core_reset`` at 0 in
every cycle: its only next-state differences are the reset term taken off
the input gates and a gate that was closed only when the flag and its D
were both 0, so with the reset inactive the registers must agree; its
reset behaviour is left to the bench's reset tests. Each proof fails on a
fault copy (``make unit-equiv-fault``), and both run in CI. The correction
unit changed its registers and has no unit proof; ``niort_return`` and
``niort_ingress`` (release 1.7) have none either. The compare bench
covers them.

The host-port gate check (``make check-final-ready``) fails if
``host_rd_ready`` reaches any clock gate enable, or ``host_wr_valid`` or
``host_wr_last`` reaches one other than the encoder's eight input gates;
a copy of the final DEF with a correction gate's enable on
``host_wr_valid`` fails it (``make check-final-ready-fault``).

19.8 Open and weak
~~~~~~~~~~~~~~~~~~

- Hold at FF is +3.9 ps against +2.7 ps (host write data into the
  encoder's input register).
- 33 passing DRC draws reached 170 of the 180 sign-off windows; the 10
  not reached lie over the monitor keep-out (4) or an SRAM (6) and were
  not checked (run 34's record, section 9).
- The flow reads host inputs about 5 ps away from sign-off; outputs match.
- Unit proofs: none for ``niort_correct``, ``niort_return`` and
  ``niort_ingress``; the compare bench stands for them, with ``scan_en``
  at 0 only.
- The drop figures take each SRAM at 3.67 mW, a bound for the 2.31 mW
  case; the SRAM lead window was not timed at shifted leads.

20 Releases 1.3.1 to 1.8.1: replay send rule and SRAM check derates
-------------------------------------------------------------------

Releases 1.3.1, 1.4.1, 1.5.1, 1.6.1 and 1.8.1 are the layouts of releases
1.3, 1.4, 1.5, 1.6 and 1.8 built again from their RTL with one change of
function and one of constraints. Clocks, slots, pins, grids, register map
and ID are unchanged, and so is every target. The figures are those of run
36.

20.1 Replay send rule
~~~~~~~~~~~~~~~~~~~~~

The return unit sends a replay response in any cycle in which a replay bit
is set, no beat waits in the queue, the port is free and no decoded beat
enters the return path (interface document, section 4.4). The unit no
longer looks one cycle ahead for a beat 0, so the three look-ahead flops
and the alignment inputs of ``niort_return`` are gone, in ``rtl/`` and in
``rtl/g1300/`` alike. A beat that enters in the cycle after a send is
offered one cycle later, when the replay response has left or, if the host
stalls, behind it; those stall cycles count in the allowance of section
4.3 of the interface document as any other.

The replay bench's ``slow_stream`` test holds an overflowed tag's replay
response to the first free cycle of a stream of lines every three cycles,
plus two cycles, and the locked testbench's predictor takes the same rule.
The compare bench patches the change into its copy of release 1.7's RTL
(``tests/compare/return_mend.patch``).

20.2 SRAM checks and coverage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM and register file Liberty views are typical only, so their arcs
take 0.90 early and 1.10 late and their setup and hold checks a factor of
1.10 each, in every mode and layout (55 ps in place of the kit's 50 ps).
The timer applies a check derate by the path's own side, so the hold
check's factor is given as an early derate. Coverage counts the field
package's run-time functions (``gf_log``, ``gf_log_difference``,
``codeword_symbol`` and the position functions it calls) and leaves out
only the functions that run at elaboration.

20.3 Results
~~~~~~~~~~~~

The table below gives sign-off's figures of run 36 and the own checks'
power and drop.

======================  ==========  ==========  ==========  ==========  ==========
Figure                  1.3.1       1.4.1       1.5.1       1.6.1       1.8.1
======================  ==========  ==========  ==========  ==========  ==========
Setup at SS, func (ps)  +23.7       +45.0       +39.2       +22.0       +21.2
Hold at FF (ps)         +3.7        +4.6        +4.1        +3.7        +4.7
SRAM setup at SS (ps)   +84.4       +55.5       +57.6       +82.4       +88.0
SRAM hold at FF (ps)    +4.8        +10.6       +7.5        +4.8        +13.9
Full load, TT (mW)      39.82       41.69       37.78       40.80       40.19
Drop VDD, VSS (%)       1.68, 1.52  1.17, 1.27  1.06, 1.00  1.70, 1.55  1.89, 1.40
======================  ==========  ==========  ==========  ==========  ==========

Release 1.6.1's ECO adds one buffer to those of release 1.6: it drives
``spare_13_flop``'s clock from halfway along its 100 um leaf wire, since
the ECO's new wires took that pin's slew past 60 ps (run 36's record,
section 3).

20.4 Open and weak
~~~~~~~~~~~~~~~~~~

- Each layout's DRC was drawn once by sign-off (36 windows); no seed draws
  were run on these layouts.
- Hold at FF is +3.7 to +4.7 ps, and the part's setup +21.2 ps.
- Three one-return arms of the position functions count as missed
  coverage, although the bench reaches them.
