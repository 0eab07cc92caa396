.. ----------------------------------------------------------------------------
.. design_review.rst: review findings against the plan and their tests
.. ----------------------------------------------------------------------------

=======================
Niort-ECC design review
=======================

-----------
1 Findings
-----------

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. The findings
are listed below, each with its failing case, its severity, the change made to the
plan and the check that covers it. Testbench runs are named by their plusargs,
and layout runs by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A rule that asked all eight codewords to agree poisoned the most common
       correctable errors. A single-bit error leaves seven codewords with zero
       syndromes, a stuck DQ lane shows in all eight codewords only about 10% of
       the time, and an on-die miscorrection touches one to three codewords.
     - high
     - Clean codewords are neutral. All other codewords must be single-symbol
       errors that name the same position. The reference model
       defines the rule first.
     - +test=errors, +test=random +seed=1 and +seed=2, +test=counters
   * - R2
     - At full load lines arrive at the port rate of one beat a cycle, so a stall
       of four cycles filled the two-line queue for good, and the next line came
       back poisoned although the memory was good.
     - high
     - Stall allowance of 3 beats derived from the queue design as an integration
       rule. A line that still overflows gets a replay response with zero data,
       never poison. The counters count what was decoded, so its verdict is still
       counted. Latency is stated with ready high.
     - +test=stalls
   * - R3
     - With ``phy_*_rd_valid`` continuously high at full load, a core reset that
       ended in the middle of a half, or one lost valid cycle, shifted the framing
       of all later halves.
     - high
     - A ``first`` bit marks group 0 on the PHY read and write ports, and ingress
       starts a half only at a first cycle. The controller holds ``rst_n`` longer
       than its longest read round trip, and ingress ignores the PHY during it.
     - +test=resets, +test=protocol, +test=random
   * - R4
     - 8,200 um2 of cells and 2,340 um2 of SRAM filled the read region to 64%,
       and up to 78% after cell growth, against 38% in the write strip.
     - high
     - The register file moves into the west strip. Densities become about 60%
       (read) and 49% (west), to be checked at the first placement.
     - ``runs/002_first_placement.rst``
   * - R5
     - The kit's SRAM Liberty charges 1.345 pJ per edge on each port clock, and a
       macro power in the limits would be added on top, counting about 8 mW per
       SRAM instead of 2 mW.
     - high
     - No macro power in the limits, because the Liberty figure already exceeds
       2 mW. Port clocks are gated by their enables, and the straps over the SRAM
       row are sized for the Liberty figure.
     - Sign-off IR and power checks, ``runs/006_second_signoff.rst``
   * - R6
     - The synchronous SRAM read returns the stored group 0 one cycle after the
       arriving group 0 has left the single ingress register, so the pipeline lost
       it.
     - medium
     - A holding register per channel behind ingress. The latency stays at 7
       cycles.
     - +test=random, +test=errors, +test=stalls
   * - R7
     - A legal gap between host write beats, or a core reset between them, split
       the PHY write burst into cycles that were not adjacent.
     - medium
     - The two groups always leave on consecutive cycles, marked by
       ``phy_*_wr_first``. Group 0 waits for beat 1, and a core reset discards a
       partly accepted line.
     - +test=write
   * - R8
     - The kit's SRAM model is single-port and ORs each write into the old data,
       so a tag reused with complementary data read back all ones.
     - medium
     - The project's own two-port model with the LEF's pins, an overwriting masked
       write and an assertion on a read and write of one entry at one edge.
     - +test=random, +test=protocol, with the SRAM model's assertion armed in
       every run
   * - R9
     - A ready made combinationally from ``rst_n`` had 889 - 444.5 - 490 - 27 =
       -72.5 ps, and a ready registered without care accepted a beat at the edge
       at which reset acts.
     - medium
     - Each reset port is registered. The internal reset comes from that
       register and the readies from a second copy of it, and a ready is low
       from the reset edge until the release edge.
     - +test=resets, +test=axi
   * - R10
     - ``host_rd_tag``, ``last`` and ``poison`` came from gated data registers and
       stayed unknown after reset until the first line, which fails the
       four-state reset check.
     - medium
     - The side-band bits of the read-return port are 0 while ``host_rd_valid`` is
       low.
     - Every run, and the four-state reset check (``scripts/reset_check.sh``)
   * - R11
     - The port registers (about 1,680 flops, 17.7%) had no earlier valid for a
       registered enable, which alone broke the 90% gating target, and the gating
       cells were undercounted.
     - medium
     - Port registers are gated by the port's own valid, queue entries by their
       write enable and counters by their increment, with 150 to 300 gating cells.
     - Clock-gating check (``scripts/clock_gating.py``), 98.6% of flops gated on
       the final netlist
   * - R12
     - Five facing SRAM pairs leave channels of about 5.9 um, while each SRAM input
       needs 50 ps of hold repair (about five buffers an input), up to 780 buffers
       beside 414 pin wires.
     - medium
     - SRAM clock pins are hung on a branch about 40 ps ahead of the registers that
       drive them. Channels are at least 6 um, or the SRAMs go into two rows if
       placement shows the channels too narrow.
     - ``runs/003_port_buffers_and_clock_tree.rst`` and
       ``runs/006_second_signoff.rst`` (hold met at FF, buffers in the SRAM
       channels)

The bit mapping, the write-to-read round trip, the codec, the SRAM port use at
every skew, the tag table at 64 outstanding tags, the event transfer to the
register domain, the latency of 7 cycles, the core area and the pin counts were
checked by the same cases and held.

---------------------------------
2 Cases from a second reading
---------------------------------

A second reading of the plan found the three cases listed below. The plan was
changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A core reset could send half a write burst to the PHY. Group 0 was launched
       at the edge that first samples ``rst_n`` low, and group 1 was then cleared
       by the registered reset.
     - high
     - Group 0 is never launched while the internal reset is active, and group 1
       follows a launched group 0 even in reset.
     - +test=write (a core reset at every cycle position around a line)
   * - C2
     - Only the first cycle of a read half carried the tag, so losing that cycle
       left the tag without a response.
     - high
     - The tag is carried on both cycles. The half is marked broken, and the tag
       gets one replay response once its partner half is present.
     - +test=protocol (lost first cycle, lost second cycle, tag mismatch)
   * - C3
     - The skew between the ``clk`` and ``reg_clk`` ports was unbounded, so
       cross-domain hold could fail in the chip after a clean block sign-off.
     - medium
     - A maximum arrival difference of 20 ps at the ports, added to the setup and
       hold uncertainty of every cross-clock path in the constraints and stated as
       an integration requirement.
     - Cross-clock uncertainty in the constraints (27 + 20 ps setup, 8 + 20 ps
       hold) and the sign-off slack check, ``runs/006_second_signoff.rst``

--------------------------------
3 Findings of the layout closure
--------------------------------

Reading the signed-off layout and its hand-off views against the
specification found the cases listed below. Each changed the specification, the sign-off configuration or
the hand-off views, not the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The specification planned each SRAM clock 40 ps ahead of its driving
       registers, while the built tree gives 30.6 to 60.8 ps, so the document
       and the layout disagreed.
     - low
     - A tolerance of 25 to 65 ps, derived from the SRAM path slacks (41.5 ps
       of setup at SS into the write port of SRAM 2, 16.0 ps of hold at FF into
       SRAM 5), stated in section 12.4 of the specification.
     - Final clock report and ``make report-paths``, ``runs/009_outline_closure.rst``
   * - L2
     - The static IR drop was judged at the average power of the whole workload
       run, idle and quarter load included, where an SRAM draws 1.35 mW. The
       limit takes each SRAM at 2 mW at full rate, so the 0.68% figure
       understated the drop.
     - medium
     - Power and IR drop are judged in the workload's full-load window (68.8 mW
       at TT, 3.19 mW an SRAM as estimated from its typical view). The drop is
       1.64% on VSS and 1.49% on VDD, under the 3% limit.
     - Sign-off power and ir checks, ``runs/010_release.rst``
   * - L3
     - The abstract LEF obstructed every layer over the whole outline, so a top
       could not place the monitor in the keep-out that the block leaves free.
     - medium
     - The hand-off abstract opens M1 to M5 and the implant layers over the
       keep-out, taken from the final DEF's blockages.
     - ``make handoff``, ``runs/010_release.rst``
