.. ----------------------------------------------------------------------------
.. interface.rst: Niort-ECC ports, protocols and registers
.. ----------------------------------------------------------------------------

=========================
Niort-ECC interface
=========================

-------
1 Ports
-------

The ports of ``niort_ecc`` are listed below in the order of the module header.
The bit layout of the data buses is given in the specification, section 2.2. A
transfer on a valid/ready pair takes place at a rising edge at which both are
high, and a valid output holds its data until the transfer.

=====================  ===  =====  =======  ==================================================
Port                   Dir  Width  Clock    Description
=====================  ===  =====  =======  ==================================================
clk                    in       1           core clock, 889 ps
reg_clk                in       1           register clock, 1,778 ps, rising edges on every
                                            other ``clk`` rising edge
rst_n                  in       1  clk      core reset, active low, synchronous
reg_rst_n              in       1  reg_clk  register reset, active low, synchronous
scan_en                in       1           test enable of every clock gate, 0 in functional
                                            mode
scan_in                in      16           scan chain inputs, stitched in layout
scan_out               out     16           scan chain outputs, stitched in layout (0 in the
                                            RTL)
phy_a_rd_valid         in       1  clk      channel A read cycle valid
phy_a_rd_first         in       1  clk      marks group 0, the first cycle of a half
phy_a_rd_tag           in       6  clk      read tag, on both cycles of a half
phy_a_rd_data          in     320  clk      eight channel beats
phy_b_rd_valid         in       1  clk      channel B read cycle valid
phy_b_rd_first         in       1  clk      as channel A
phy_b_rd_tag           in       6  clk      as channel A
phy_b_rd_data          in     320  clk      as channel A
phy_a_wr_valid         out      1  clk      channel A write cycle valid
phy_a_wr_first         out      1  clk      marks group 0 of a line
phy_a_wr_data          out    320  clk      eight channel beats
phy_b_wr_valid         out      1  clk      channel B write cycle valid
phy_b_wr_first         out      1  clk      as channel A
phy_b_wr_data          out    320  clk      as channel A
host_rd_valid          out      1  clk      read-return beat valid
host_rd_ready          in       1  clk      read-return beat accepted
host_rd_data           out    512  clk      corrected data, one host beat
host_rd_tag            out      6  clk      tag of the beat
host_rd_last           out      1  clk      last beat of a response
host_rd_poison         out      1  clk      line uncorrectable
host_rd_replay         out      1  clk      replay response
host_wr_valid          in       1  clk      write beat valid
host_wr_ready          out      1  clk      write beat accepted, low only in core reset
host_wr_data           in     512  clk      write data, one host beat
host_wr_last           in       1  clk      marks beat 1 of a line
axi_awvalid            in       1  reg_clk  write address valid
axi_awready            out      1  reg_clk  write address ready
axi_awaddr             in      12  reg_clk  write byte address
axi_wvalid             in       1  reg_clk  write data valid (no strobes, full words only)
axi_wready             out      1  reg_clk  write data ready
axi_wdata              in      32  reg_clk  write data
axi_bvalid             out      1  reg_clk  write response valid
axi_bready             in       1  reg_clk  write response ready
axi_bresp              out      2  reg_clk  OKAY (0) or SLVERR (2)
axi_arvalid            in       1  reg_clk  read address valid
axi_arready            out      1  reg_clk  read address ready
axi_araddr             in      12  reg_clk  read byte address
axi_rvalid             out      1  reg_clk  read data valid
axi_rready             in       1  reg_clk  read data ready
axi_rdata              out     32  reg_clk  read data
axi_rresp              out      2  reg_clk  OKAY (0) or SLVERR (2)
reg_irq                out      1  reg_clk  interrupt, active high, level
=====================  ===  =====  =======  ==================================================

The AXI4-Lite port has no ``awprot``, ``arprot`` or ``wstrb``.

``phy_*_wr_first`` and ``phy_*_wr_data`` are meaningful only while
``phy_*_wr_valid`` is high, and the data outputs can change while it is low. In
the same way ``host_rd_data`` is meaningful only while ``host_rd_valid`` is high,
and ``axi_bresp`` and ``axi_rresp`` only while ``axi_bvalid`` and ``axi_rvalid``
are high. ``host_rd_tag``, ``host_rd_last``, ``host_rd_poison`` and
``host_rd_replay`` are 0 while ``host_rd_valid`` is low, and ``axi_rdata`` is 0
while ``axi_rvalid`` is low.

---------------------
2 PHY read ports
---------------------

2.1 Halves
~~~~~~~~~~

A half is two consecutive valid cycles on one channel. The first cycle has
``first`` = 1 and carries group 0, the second has ``first`` = 0 and carries group
1, and both carry the same tag. The two halves of a line arrive one on each
channel, at any skew, and the two channels return their halves in the same tag
order. Up to 64 tags can be outstanding. A tag must not be issued again before
its response (decoded or replay) has been accepted on ``host_rd_*``.

2.2 Framing
~~~~~~~~~~~

The framing check of each channel gives the half events listed below, in the
cycle named "this cycle". A first cycle is a valid cycle with ``first`` = 1 that
is taken outside reset. A channel makes at most one half event per cycle.

==================  ================================  ================================================
Previous cycle      This cycle                        Half event
==================  ================================  ================================================
first cycle, tag T  valid, first = 0, tag T           good half of T
first cycle, tag T  not valid                         broken half of T
first cycle, tag T  valid, first = 1, tag U           broken half of T, and a half of U starts
first cycle, tag T  valid, first = 0, tag U, U != T   broken half of T, and this cycle makes no event
any other cycle     valid, first = 0, tag U           broken half of U (its first cycle was lost)
==================  ================================  ================================================

Each broken half counts one protocol error and sets STATUS bit FRAMING. Because
the tag is carried on both cycles, a half whose first cycle was lost still names
its tag, and the tag gets a replay response once its partner half is present.

------------
3 Alignment
------------

3.1 Classification
~~~~~~~~~~~~~~~~~~

Each half is classified against the tag table entry of its tag, which holds a
pending bit, the owner channel and a failed bit. A half that has a first cycle is
classified in that first cycle. If it later proves broken, the break is applied
in the cycle it is detected: a first-arriving half gets its failed bit set, and a
later half sends its tag to the replay list. A broken half whose first cycle was
lost is classified in the cycle in which it is detected, and counts as a half that
starts in that cycle. With a half of its tag that starts on the other channel in
that cycle it takes the bypass. It uses neither SRAM port, so it takes no port
from a half of the other channel (last row of the table in section 3.2, and
section 3.3).

3.2 Outcomes
~~~~~~~~~~~~

The outcomes for a half of tag T on channel c are listed below. Every tag gets
one response, either a decoded line or a replay response, with the exceptions of
section 3.5.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Outcome
     - Protocol error
   * - T not pending, half good
     - First-arriving. Written to entry T (group 0 into SRAMs 0 to 4 while it is
       in the ingress register, group 1 into SRAMs 5 to 9 a cycle later). T
       becomes pending with owner c and failed = 0.
     - none
   * - T not pending, half broken
     - First-arriving, not written. T becomes pending with owner c and failed = 1.
     - FRAMING
   * - T pending, owner not c, both halves good
     - Later half. The line completes in this half's last cycle and is decoded,
       unless it collides (section 3.3). Pending is cleared.
     - none
   * - T pending, owner not c, either half broken
     - Later half. The tag goes into the replay list. Pending is cleared.
     - FRAMING, counted for the broken half
   * - T pending, owner c (duplicate half)
     - Discarded. No SRAM write, and the tag table is unchanged. The pending half
       still pairs with the other channel's half.
     - DUPLICATE, and FRAMING as well if the duplicate is broken
   * - T not pending, both channels start a half of T in the same cycle
       (skew 0)
     - Bypass. The SRAMs are not used, and both halves are decoded from the
       ingress path. If either half is broken, the tag goes into the replay list.
     - FRAMING for each broken half
   * - Both channels present the first cycles of first-arriving halves of
       different tags in the same cycle (T on A, U on B)
     - T is handled as above. U is not written, because the SRAMs have one write
       port. U becomes pending with owner B and failed = 1, even if either half
       then breaks, and gets a replay response when its partner arrives.
     - ORDER if the halves of T and U that started in that cycle both prove
       good, otherwise FRAMING for each broken half

3.3 Overlapping completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Decoded lines must complete at least two cycles apart, where a line completes in
the last cycle of its later half. The SRAM read port serves one line a cycle.

When the later halves of two lines start in the same cycle, one on each channel,
the read port goes to the line whose later half is on channel A, unless that
line's stored half was marked failed before this cycle. In that case it goes to
the line on channel B. The line that does not get the port goes into the replay
list, and ORDER is counted for it if it is good. A line is good here if both its
halves are good and its stored half is not marked failed (U of the last row of
the table in section 3.2 is not). A stored half that breaks in the very cycle in
which its partner starts does not give up the port, and its own line is then
replayed as well.

A good line that completes one cycle after a decoded line is not decoded. Its tag
goes into the replay list and ORDER is counted. A line that went to the replay
list does not count as decoded for this rule. Lines replayed by the alignment
buffer never enter the codec and are not counted as corrected or poisoned.

3.4 SRAM entries
~~~~~~~~~~~~~~~~

An SRAM entry cannot be read and written at the same edge under these rules. A
write of entry T in SRAMs 0 to 4 comes from a first-arriving half of T classified
in that cycle, and a read of the same entry comes from a later half of T
classified in that cycle. SRAMs 5 to 9 see the same pair of accesses one cycle
later. T is either pending or not in a given cycle, so both cannot happen unless
both channels start a half of T together, which is the bypass and uses no SRAM. A
second half of T from the owner channel is a duplicate and writes nothing. A
first-arriving write of entry T in cycle t is read at the earliest in cycle t+1,
which the SRAM supports. The SRAM model asserts the rule in all simulations.

3.5 Limits of the framing check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A half of which both cycles are lost makes no event, and neither does a
``first`` = 0 cycle that directly follows a first cycle of another tag (fourth
row of section 2.2). In both cases the partner half stays pending and its tag
gets no response before the next core reset.

A duplicate half that arrives after its partner is taken as the first-arriving
half of the tag's next line and counts no DUPLICATE. While the other channel
leads, each later line of the tag then pairs with the previous line's half from
this channel until a core reset, and such a line is normally poisoned. If this
channel leads again, its half counts DUPLICATE and is discarded, that line still
pairs with the previous line's half, and the tag is back in step from its next
line.
Once a line's response has been taken, a duplicate of one of its halves cannot
be told from the first half of a new read.

3.6 Register-file derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register-file derivative (specification, section 16) stores the alignment
buffer in five 128-word register files instead of ten 64-word SRAMs. Register
file j holds bits [64j+63:64j] of both groups, and group g of tag T is entry
{T, g}. Each register file has one write port and one read port, so group 0 of
one half and group 1 of another can no longer be written, or read, in the same
cycle. Everything else in this document holds for the derivative unchanged.

With halves returned in the same tag order on both channels (section 2.1),
one half is written and one line read per cycle, and every response is the
one that the ten-SRAM design gives. Order violations and lost halves can make
two requests meet at one port, and the two rules below settle them. Both are
decided from the state at the start of the cycle, so a half that breaks in
that cycle does not change the outcome.

Write port. Group 1 of a stored half is written in the half's second cycle
unless its channel starts a new half in that cycle, which ends the stored half
as broken. A first-arriving half of the other channel that starts in that
cycle is not written. Its tag becomes pending with that half's channel as
owner and failed = 1, as in the last row of the table in section 3.2, and gets
a replay response when its partner arrives. ORDER is counted in the new half's
last cycle if both the new half and the stored half are good. A new half on
the stored half's own channel is written as in the ten-SRAM design.

Read port. The later half of a line reads group 0 in its first cycle and group
1 in the next cycle. The group 1 read is left out if the line is already known
to be replayed: its stored half was marked failed by the start of that cycle,
its channel starts a new half in that cycle (which breaks its later half), or
it completes one cycle after a decoded line (section 3.3). Otherwise group 1 is read, even if the later half breaks in
that cycle, and a later half that starts on the other channel in that cycle
reads nothing. That line goes into the replay list, and ORDER is counted for
it if it is good as defined in section 3.3, so a line whose first-arriving
half was not written (failed = 1) counts no second ORDER. A line that goes to
the replay list this way issues no group 1 read, so the read port is free for
the next line. Section 3.3 applies to the lines that do read. A line is never decoded from another
line's data.

The cases in which the derivative's responses differ from the ten-SRAM
design's are listed below. They need halves of the two channels in different
tag order, or a half that breaks.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - Ten SRAMs
     - Register-file derivative
   * - Channel c starts a first-arriving half of T in cycle L and no half in
       L+1, and the other channel starts a first-arriving half of U in L+1
     - U is written, and its line is handled by sections 3.2 and 3.3
     - U is not written (failed = 1): replay response for U, ORDER if the
       halves of T and U that started in L and L+1 are good
   * - The later half of T starts on channel c in cycle L and breaks in L+1
       with no new half on c, T's stored half is not failed, no line was
       decoded in L, and the other channel starts the later half of U in L+1
     - T is replayed, U is decoded (if good)
     - T is replayed, U is replayed (ORDER if good)
   * - As the row above, and a third later half of V starts in cycle L+2
       (on T's channel)
     - V is replayed, since it completes right after U (ORDER if good)
     - V is decoded (if good)

A line that completes in the same cycle as a line of these rows, or one
cycle after it, can differ as well, because section 3.3 then sees another
decoded neighbour, and the outcomes can alternate down a chain of lines that
complete a cycle apart. A fourth later half after row 3's V is replayed on
the derivative and decoded on the ten SRAMs. A later half that starts one
cycle after row 1's U is decoded on the derivative and replayed with ORDER
on the ten SRAMs. When row 1's channel c is A and the later halves of T and
U start in one cycle, the derivative gives the read port to T, since U's
stored half is failed, and decodes T, while the ten SRAMs decode U and replay
T with ORDER (with c = B, both give the port to T on channel A). No other
response differs.

ORDER, and with it PROTOCOL_COUNT and STATUS bit ORDER, follows the rules
above. It can differ where the responses do not: in row 1's case with both
first-arriving halves good and U's later half broken, both designs replay U,
but the derivative has counted the write port conflict.

An assertion in the alignment buffer fires in simulation if a register-file
port receives two requests in one cycle.

------------------
4 Read-return port
------------------

4.1 Responses
~~~~~~~~~~~~~

The responses on ``host_rd_*`` are listed below. ``host_rd_tag`` is the tag of the
response on every beat.

================  =====  ============  ==============  ==============  ====================
Response          Beats  host_rd_last  host_rd_poison  host_rd_replay  host_rd_data
================  =====  ============  ==============  ==============  ====================
Clean, corrected  2      0, then 1     0               0               corrected line
Poisoned          2      0, then 1     1 on both       0               line as received
Replay            1      1             0               1               all zero
================  =====  ============  ==============  ==============  ====================

The two beats of a line are adjacent in the response stream, and no other response
comes between them. The read latency is 7 cycles, as defined in the specification,
section 5.2.

4.2 Return queue
~~~~~~~~~~~~~~~~

The return path holds five entries of one beat each. The oldest one is offered
on ``host_rd_*`` and the others wait behind it, so the port sees an offered
beat and a backlog of up to four beats. A corrected beat is written into the
next free entry in the cycle it arrives and is offered in the next cycle when
nothing is offered ahead of it. A line is admitted at its beat 0 (cycle 6) if
the backlog at the start of the cycle, less one if the offered beat is
accepted in that cycle, is at most 2. A replay response that is offered does
not count in the backlog. An admitted line therefore always finds room for
both beats, even if ``host_rd_ready`` stays low.

A line that is not admitted gets a replay response instead of its two beats,
and is never returned with poison. Its tag goes into the replay list, one
protocol error is counted and STATUS bit OVERFLOW is set. The line has been
decoded, and its verdict still reaches the register file. A poisoned line that
overflows therefore counts in UNCORRECTABLE_COUNT (with POISONED and
LAST_POISONED), and a corrected one in the DEVICE_COUNT of its device (with
CORRECTED and LAST_CORRECTED), although the host receives a replay response for
either.

4.3 Stall allowance
~~~~~~~~~~~~~~~~~~~

A stall cycle is a cycle in which ``host_rd_valid`` is high and ``host_rd_ready``
is low. At full load one beat arrives every cycle, so each stall cycle adds one
beat to the queue, and the backlog then stays until the load falls below full
rate. With a backlog of b beats at the start of the cycle of a beat 0, the line is
admitted if b - 1 <= 2 when the offered beat is accepted in that cycle, and if
b <= 2 when that cycle is itself a stall. Since b is the number of earlier stall
cycles, both conditions allow 3 stall cycles in all. The allowance is the
backlog's depth (4), less the two beats of one line, plus the beat that leaves
in the cycle of admission.

At full load, stalls that add up to at most 3 cycles, counted from the last time
the queue was empty, lose nothing. A fourth stall cycle before the queue empties
makes exactly one line overflow, and that line gets a replay response.

4.4 Replay responses and order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The replay list has one bit per tag. Alignment can set up to two bits in a cycle
and an overflow one more in the same cycle. A bit can be sent from the third
cycle after its line completes or its later half shows a break (section 2.2),
from the fourth when that half's first cycle was lost, and from cycle 8 of a
line that overflows. Two replay causes on one tag, for example a failed half
that also loses the read port, set the same bit and give one replay response.

A replay response is sent, lowest tag first, in every cycle in which a bit is
set, nothing is offered or the offered response is accepted, no beat waits in
the return queue, and no decoded beat enters the return path. It is offered
from the next cycle on, and its bit clears when it is sent. At full load a
replay response waits until the load falls below full rate. A replay response
delays decoded beats only while the host stalls it, and those stall cycles
count in the allowance of section 4.3.

While ``host_rd_ready`` stays high, a queue in which no beat waits stays that
way, and a replay response then waits only for a cycle in which no decoded
beat enters. With decoded lines completing at least three cycles apart, beats
enter in at most two cycles of any three. The lowest set bit is then sent
within three cycles of the first cycle in which it can be sent, and is offered
in the cycle after. A line replayed by the alignment buffer therefore has its
replay response on ``host_rd_*`` at most six cycles after it completes or its
later half shows a break (seven when that half's first cycle was lost), and
each bit of a lower tag that is sent ahead of it adds at most three cycles.

Decoded lines are returned in the order in which they complete. The order of a
replay response against the decoded lines is free, so the controller matches
responses by tag.

-------------
5 Write ports
-------------

5.1 Host write port
~~~~~~~~~~~~~~~~~~~

``host_wr_ready`` is high whenever the core is not in reset. A beat with
``host_wr_last`` = 0 is beat 0 of a line, and a beat with ``host_wr_last`` = 1 is
beat 1. The framing errors are listed below. Each counts one protocol error and
sets STATUS bit WRITE_FRAMING.

=====================================  =============================================
Case                                   Outcome
=====================================  =============================================
beat 0 while a beat 0 is held          the new beat 0 replaces the held one, whose
                                       line is dropped
beat 1 with no beat 0 held             beat 1 is dropped
=====================================  =============================================

5.2 PHY write ports and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat accepted at an edge is encoded in the following cycle. Group 0 of a line is
launched into the PHY output registers at the edge at which its beat 1 is
accepted, and is on the PHY ports in the next cycle with ``phy_*_wr_first`` = 1.
Group 1 follows in the cycle after, with ``phy_*_wr_first`` = 0. Channels A and B
carry their groups in the same cycles. The two examples below count cycles from
the one at whose end beat 0 is accepted.

=======  ==========================  ==========================
Cycle    Without a gap               With a gap of two cycles
=======  ==========================  ==========================
0        beat 0 accepted             beat 0 accepted
1        beat 1 accepted             no beat
2        group 0 on the PHY ports    no beat
3        group 1 on the PHY ports    beat 1 accepted
4                                    group 0 on the PHY ports
5                                    group 1 on the PHY ports
=======  ==========================  ==========================

Without gaps the write path takes one line every two cycles, with each beat on the
PHY ports two cycles after it was accepted.

5.3 Core reset and the write burst
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset never sends half a burst to the PHY. Group 0 is not launched at an
edge at which the internal core reset is active. The reset edge itself is not such
an edge, so a line whose beat 1 is accepted at the reset edge is still sent in
full. Once group 0 has been launched, group 1 follows in the next cycle even if
the core reset is active. A beat 0 held at a reset is discarded without an error.

The flop that makes group 1 follow group 0 has no reset. At power-up, with the
reset edge at edge E0, ``phy_a_wr_valid`` and ``phy_b_wr_valid`` are therefore
defined from the second edge after the reset edge (E0 + 2) and are 0 in the cycle
after it. The valid and ready outputs of section 6 are defined from the reset
edge itself.

5.4 Error injection
~~~~~~~~~~~~~~~~~~~

Release 1.6 can inject an error into one line on its way to the PHY, so that
firmware can exercise the read path's correction, poison, counters, STATUS and
log on working devices. The pattern and devices are set in the registers
INJECT_DEVICE_A, INJECT_DEVICE_B and INJECT_PATTERN (section 7), and a write of
1 to ARM (INJECT_CONTROL bit 0) arms one injection. Releases 1.4 and 1.5 have no
injection and read ID 0x4E450002.

A device is selected by INJECT_DEVICE_A or INJECT_DEVICE_B when the register's
bit 7 is 1 and its bits 4:0 hold the device number d (0 to 19, numbered as
DEVICE_COUNT[d] and the specification, section 2.1). Indices 20 to 31 select no
device, and both registers on one index select that one device. The mask of a
line has INJECT_PATTERN in the symbol of each selected device in each of the
eight codewords, with pattern bit i on symbol bit i (bits 3:0 in the low
nibble, bits 7:4 in the high nibble of the specification, section 2.2), and 0
elsewhere. The injected line's groups are the encoded groups XORed with the
mask, data and check symbols alike, so the line carries the error on its
way to the DRAM and its check symbols are those of the line as written.

The arm is taken by the first line whose group 0 is launched into the PHY output
registers (section 5.2) at a ``clk`` edge one core cycle or more after the
arm write's effect edge (section 8.1). Group 0 is XORed with the mask formed
from the three registers as they stand in the cycle that ends at that launch
edge, and group 1, in the next cycle, with the same mask, whatever is written
to the registers in between. The line that takes the arm is injected in both
groups and no other line is changed. A line launched at the effect edge itself
does not take the arm. ARM reads 1 while the arm is pending and 0 once a line
has taken it. A read whose data edge is two core cycles or more after that
launch edge reads 0, and one whose data edge is the launch edge or the next
``clk`` edge still reads 1.

The arm is taken only at a launch edge at which ``reg_reset`` was inactive in
the cycle that ends there (section 6.3). A line with no selected device, or
with INJECT_PATTERN at 0, still takes the arm and leaves unchanged. A beat 0
that is dropped by a framing error (section 5.1) is never launched, so it
never takes the arm. Without an arm every line leaves exactly as it would
without injection, and injection adds no cycle to the write path.

The host write port carries no address or tag, so the arm is taken by the next
line written on the pair, whatever its address. The sequence that firmware
must follow is given in the integration notes, section 15.

The scheme behind this is a toggle pair. A write of 1 to ARM while no arm is
pending inverts the ``reg_clk`` flop ARM_TOGGLE, and a line that takes the arm
inverts the ``clk`` flop TAKEN_TOGGLE at the ``clk`` edge after its launch edge.
An arm is pending while the two differ. No line is launched at that edge,
because lines are launched at least two cycles apart. The core reads
ARM_TOGGLE, the register reset and the three registers directly, as
synchronous paths, and the register file reads TAKEN_TOGGLE in the same way. Both toggles are cleared by the register reset
alone, TAKEN_TOGGLE one core cycle before ARM_TOGGLE, which is why the core
also checks the register reset before it takes an arm. The selected devices
and the pattern are held in ``clk`` flops at the launch edge for group 1.

--------
6 Resets
--------

6.1 Definitions
~~~~~~~~~~~~~~~

Each reset port is registered on its own clock, which gives the internal resets
``core_reset`` and ``reg_reset`` (active high). The reset edge is the first edge
that samples the reset port low, and the release edge is the first edge that
samples it high again. The internal reset is active in the cycles between the two,
up to and including the cycle that ends at the release edge. A transfer at a port
is taken at edge E only if the internal reset is inactive in the cycle that ends
at E. A transfer presented in the cycle that ends at the reset edge is therefore
taken, and one presented in the first cycle after the release edge is taken at the
end of that cycle.

At power-up both resets are asserted together, and they can be released in
either order.

6.2 Core reset alone
~~~~~~~~~~~~~~~~~~~~

The behaviour of each port around a core reset is listed below. The register
file, its counters, status, log and enables, and the AXI4-Lite port are not
affected.

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Port
     - Cycle ending at the reset edge
     - Internal reset active
     - First cycle after the release edge
   * - ``phy_*_rd``
     - taken
     - ignored
     - taken, and a half can start
   * - ``host_wr``
     - taken. A beat 1 completes its line, a beat 0 is held and then discarded.
     - ``host_wr_ready`` low
     - ``host_wr_ready`` high, beat taken
   * - ``host_rd``
     - a beat can be accepted normally
     - ``host_rd_valid`` and the side-band bits 0
     - 0 until a line completes after the reset
   * - ``phy_*_wr``
     - group 0 launched if beat 1 is accepted here, and it can take a pending
       arm (release 1.6)
     - ``phy_*_wr_valid`` 0, except group 1 of a launched group 0, which
       carries the mask of its group 0
     - 0 until a line is accepted after the reset, and that line takes an arm
       still pending

A core reset clears the read path, the write path, the tag table, the return
queue, the replay list and the clk-side event registers. Halves and lines in
flight are discarded without a response. A line can be cut after its beat 0 on
``host_rd_*``. A verdict or protocol error of traffic taken up to the reset
edge is counted exactly when its counter change (section 9) falls at or before
the third ``clk`` edge after the reset edge, and is dropped otherwise. No event
is counted twice.

A core reset alone leaves the injection registers as they are (release 1.6). A
pending arm stays pending and is taken by the first line launched after the
release edge, and a taken arm stays taken.

6.3 Register reset alone
~~~~~~~~~~~~~~~~~~~~~~~~

A register reset clears the register file (counters, status, log, enables and the
AXI4-Lite state). The read and write paths keep running. While ``reg_reset`` is
active, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low.
``axi_bvalid``, ``axi_rvalid`` and ``reg_irq`` are 0 from the first cycle after
the reset edge. A transfer taken at the reset edge gets no response,
because the reset clears the AXI4-Lite state at the next edge. Verdicts and
protocol errors produced while the register file is in reset are not counted,
with the boundary given in section 9. In the first cycle after the release edge
the readies are high and an access is taken.

In release 1.6 the register reset also cancels error injection (section 5.4).
With the reset edge at R, the release edge at E and the ``clk`` edges between
them counted from R, the injection behaves as listed below. The four injection
registers and ARM_TOGGLE are cleared at the ``reg_clk`` edge after R, and
TAKEN_TOGGLE at the ``clk`` edge after R.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Line launched at R with an arm pending
     - Takes the arm. Both groups carry the mask, group 1 at R + 1 (one core
       cycle after R). The reset clears TAKEN_TOGGLE at R + 1 all the same, and
       ARM reads 0 after the reset.
   * - Line launched at any ``clk`` edge after R up to and including E
     - Takes no arm and leaves unchanged, whatever the arm and toggles show
       in those cycles.
   * - Arm pending at R and not taken at R
     - Cancelled. ARM reads 0 after the reset.
   * - Finished injection before R (both toggles at 1)
     - No line is injected. TAKEN_TOGGLE is cleared one core cycle before
       ARM_TOGGLE, but the core takes no arm while ``reg_reset`` is active.
   * - Arm write whose effect edge is R
     - ARM_TOGGLE is inverted at R and cleared at the next ``reg_clk`` edge.
       No line takes it.
   * - First line launched after E
     - Leaves unchanged until ARM is written again.

---------------
7 Register map
---------------

The registers are listed below. They are 32 bits wide at byte addresses, and
``axi_*addr[1:0]`` must be 0. Unused bits read as 0, and all registers reset to
0 except ID.

=========================  ====================  =================  ===============================
Address                    Name                  Access             Content
=========================  ====================  =================  ===============================
0x000                      ID                    RO                 0x4E450003: bits 31:16 0x4E45,
                                                                    bits 15:0 revision 3
0x004                      STATUS                W1C                sticky bits 7:0, listed below
0x008                      IRQ_ENABLE            RW                 bits 7:0 enable the STATUS
                                                                    bits of the same number
0x00C                      UNCORRECTABLE_COUNT   RO, write clears   bits 15:0, poisoned lines,
                                                                    saturating
0x010                      PROTOCOL_COUNT        RO, write clears   bits 15:0, protocol errors,
                                                                    saturating
0x014                      LAST_CORRECTED        RO                 bit 31 valid, bits 12:8 device,
                                                                    bits 5:0 tag of the last
                                                                    corrected line
0x018                      LAST_POISONED         RO                 bit 31 valid, bits 5:0 tag of
                                                                    the last poisoned line
0x020                      INJECT_CONTROL        RW                 bit 0 ARM, one injection
                                                                    (release 1.6, section 5.4)
0x024                      INJECT_DEVICE_A       RW                 bit 7 enable, bits 4:0 device
                                                                    (release 1.6)
0x028                      INJECT_DEVICE_B       RW                 bit 7 enable, bits 4:0 device
                                                                    (release 1.6)
0x02C                      INJECT_PATTERN        RW                 bits 7:0, error value
                                                                    (release 1.6)
0x040 + 4d, d = 0 to 19    DEVICE_COUNT[d]       RO, write clears   bits 15:0, corrected lines of
                                                                    device d, saturating
=========================  ====================  =================  ===============================

The DEVICE_COUNT registers lie at 0x040 to 0x08C. A write to a counter clears it
whatever the data. Write data above bit 7 is ignored, and IRQ_ENABLE reads back
bits 7:0 as written. The revision in ID is 2 for release 1.2, which adds STATUS
bit 7 and IRQ_ENABLE bit 7. Releases 1.0 and 1.1 read 0x4E450001 and have
neither bit (both read 0 there). Release 1.6 reads 0x4E450003 and adds the
four injection registers at 0x020 to 0x02C. Releases 1.2 to 1.5 read
0x4E450002, and there these four addresses are unmapped (SLVERR).

The injection registers are reset by the register reset alone and keep their
values through a core reset. INJECT_DEVICE_A and INJECT_DEVICE_B hold bits 7
and 4:0 and read bits 6:5 as 0. INJECT_PATTERN holds bits 7:0. A write of 1 to
ARM arms one injection when none is pending. A write of 0 does nothing, and a
write of 1 while an arm is pending leaves that one arm pending. Bits 31:1 of
INJECT_CONTROL read 0 and ignore writes.

The STATUS bits are listed below. Bits 2 to 6 are protocol errors, and each such
error also adds one to PROTOCOL_COUNT.

===  =============  ====================================================================
Bit  Name           Set by
===  =============  ====================================================================
0    CORRECTED      a corrected line
1    POISONED       a poisoned line
2    FRAMING        a broken read half
3    DUPLICATE      a duplicate read half
4    ORDER          first-arriving halves of different tags started in one cycle, or a
                    line that completes too close to a decoded line, or in the
                    register-file derivative a half that loses a port
                    (section 3.6)
5    OVERFLOW       a line not admitted to the return queue
6    WRITE_FRAMING  a host write beat out of frame
7    SATURATED      a counter step that would carry one of the 22 counters past 0xFFFF
===  =============  ====================================================================

The 22 counters are DEVICE_COUNT[0] to DEVICE_COUNT[19], UNCORRECTABLE_COUNT
and PROTOCOL_COUNT. SATURATED is set at the ``reg_clk`` edge at which one of them
takes a step that would carry it past 0xFFFF, so its count is a lower bound from
then on. The step is the number of events counted at that edge: one line for a
device or the uncorrectable counter, and 1 to 16 protocol errors for
PROTOCOL_COUNT. A step that ends exactly at 0xFFFF does not set the bit. The next
step into a counter at 0xFFFF does. A counter cleared by a write at the edge of
its step starts from 0, so the step cannot carry it past 0xFFFF and the bit is
not set by it. SATURATED is sticky and cleared by writing 1, like bits 0 to 6.

``reg_irq`` is the registered OR of (STATUS and IRQ_ENABLE) over bits 7:0, so it
follows a change of either register by one ``reg_clk`` cycle.

A driver written for release 1.1 that writes ones into the upper bits of
IRQ_ENABLE (0xFFFFFFFF, say) enables SATURATED too. If it clears STATUS with
0x7F, ``reg_irq`` stays high once a counter has saturated, because bit 7 is never
cleared. Such a driver must write IRQ_ENABLE with bit 7 at 0, or clear STATUS
with 0xFF.

-------------------------
8 AXI4-Lite behaviour
-------------------------

8.1 Handshakes
~~~~~~~~~~~~~~

``axi_awready`` and ``axi_wready`` are independent. Each is high when its holding
register is empty, no write response is pending and the register reset is
inactive. AW and W can arrive in either order or together. The write takes effect
at the edge after both are held, and ``axi_bvalid`` rises at that same edge, one
cycle after the later of AW and W is accepted. A ready stays low from the
acceptance of its half of a write until the B transfer of that write, so one
write is outstanding at a time.

``axi_arready`` is high when no read is held or pending and the register reset is
inactive. ``axi_rvalid`` rises one cycle after AR is accepted, and the read data
is taken at that edge from the register contents before the edge. One read is
outstanding at a time. Reads and writes are otherwise independent.

8.2 Collisions and special addresses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes where accesses and events meet on one register, and for special
addresses, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Read and write of one register, with the write's effect edge equal to the
       read's data edge (AR accepted at the edge at which the later of AW and W is
       accepted)
     - The read returns the old value. A read whose data edge is later returns
       the new value.
   * - Counter cleared by a write at the edge at which events are counted
     - The clear applies first, then the events count, so a counter that counts
       one line ends at 1.
   * - Counter at 0xFFFF, or events that would take it past 0xFFFF
     - The counter stays at 0xFFFF until it is cleared.
   * - Read of a counter or STATUS at the edge at which an event arrives
     - The read returns the value before the event.
   * - STATUS write-1-to-clear of a bit at the edge at which the same bit is set
     - The bit stays set. For SATURATED: a write of 1 to bit 7 at the edge of a
       step that carries a counter past 0xFFFF leaves bit 7 set.
   * - Counter at 0xFFFF cleared by a write at the edge at which it takes a step
     - The counter ends at the step, and SATURATED is not set by it.
   * - Register reset (``reg_rst_n``) with SATURATED or IRQ_ENABLE bit 7 set
     - Both bits are cleared, with the rest of STATUS and IRQ_ENABLE.
   * - Core reset (``rst_n``) alone with SATURATED or IRQ_ENABLE bit 7 set
     - Both bits keep their values.
   * - Write of 1 to ARM whose effect edge is a launch edge, with no arm
       pending (release 1.6)
     - The line launched at that edge leaves unchanged. The arm is taken by the
       next line, launched one core cycle or more later.
   * - Write of 1 to ARM whose effect edge is the launch edge of the line that
       takes the pending arm, or the ``clk`` edge after it
     - The write finds the arm pending and is ignored. That line is injected,
       and no arm is pending afterwards, so ARM reads 0.
   * - Write of 1 to ARM while an arm is pending
     - Ignored. One arm stays pending.
   * - Write to INJECT_DEVICE_A, INJECT_DEVICE_B or INJECT_PATTERN whose effect
       edge is a launch edge
     - The line launched at that edge uses the values before the write.
   * - Write to those registers between the launch edges of group 0 and group 1
     - Group 1 keeps the mask of group 0. The new values apply from the next
       line that takes an arm.
   * - Read of INJECT_CONTROL whose data edge is the launch edge of the line
       that takes the arm, or the ``clk`` edge after it
     - ARM reads 1. A read whose data edge is two core cycles or more after
       the launch edge reads 0.
   * - Write to ID, LAST_CORRECTED or LAST_POISONED
     - Ignored, response OKAY.
   * - Unmapped address, or ``addr[1:0]`` not 0
     - A read returns 0 with SLVERR, and a write is ignored with SLVERR.
   * - Mapped address
     - Response OKAY.

---------------------------------
9 Core-to-register event transfer
---------------------------------

Line verdicts and protocol errors arise in the ``clk`` domain. They are collected
in ``clk``-domain window registers over windows of two core cycles, set by a
free-running toggle, and each window's result is held for the next two core
cycles. A window holds at most one line verdict (corrected or poisoned, device
and tag), because decoded lines complete at least two cycles apart. It also
holds the number of protocol errors in it, 0 to 16 (5 bits), and the OR of their
STATUS bits.

Every ``reg_clk`` edge falls on a ``clk`` edge and ``reg_clk`` has twice the
period, so exactly one ``reg_clk`` edge falls in the two cycles for which a
window's result is held. At that edge the register file copies the window into
its sample registers, whatever the phase of the toggle against ``reg_clk``, and
the copied value has been stable for at least one core period. The counters,
STATUS and the log registers take the sample one ``reg_clk`` cycle later.

The ``clk`` edge at which the counter and STATUS change is listed below for each
kind of event, counted from the start of the cycle named, so that the end of
that cycle is the first edge. Within each range the edge depends on where that
cycle falls against the toggle and ``reg_clk``.

=============================  =============================================  =========
Event                          Counted from                                   Edge
=============================  =============================================  =========
Verdict of a line whose        its first PHY cycle                            11 to 13
halves start in one cycle
FRAMING, DUPLICATE             the PHY cycle that shows the error             6 to 8
                               (section 2.2, or the first cycle of the
                               duplicate)
ORDER                          the last PHY cycle of the latest half          6 to 8
                               concerned
WRITE_FRAMING                  the cycle at whose end the beat is accepted    5 to 7
OVERFLOW                       cycle 6 of the line (its beat 0)               5 to 7
=============================  =============================================  =========

The sample taken at the first ``reg_clk`` edge after the release edge of
``reg_rst_n`` is dropped, because its window can hold events from the reset.
Verdicts and protocol errors that reach the window registers in core cycles
ending at or before the release edge are therefore not counted. Those in the
first core cycle after the release edge are counted or not depending on the
phase of the toggle, and all later ones are counted.

Since release 1.6 the register file also drives the core, for error injection
(section 5.4). The core reads ARM_TOGGLE, INJECT_DEVICE_A, INJECT_DEVICE_B,
INJECT_PATTERN and ``reg_reset`` at its own edges, and the register file reads
TAKEN_TOGGLE at ``reg_clk`` edges. Both clocks come from one source, so these
are timed as synchronous paths of one ``clk`` period, like the window
registers above.
