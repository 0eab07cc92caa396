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

--------------------------------
4 Review of the release 1.1 plan
--------------------------------

The plan for release 1.1 (hold-repair area and power taken back from the same
RTL and outline, and spare cells for metal-only changes) was reviewed against
the requirements and the measured state of release 1.0, with the same method
as section 1. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Spare flops left out of the chains fail the floorplan check's rule
       that every scan flop is on a chain and the scan shift check (9,008 of
       9,040 flops on chains), and a spare flop taken into use later would be
       an unscanned working flop.
     - high
     - Spare flops are stitched into the chains with D tied, the ``clk``
       spares in chains 0 to 14 and the ``reg_clk`` spares in chain 15, which
       keeps the chains within one flop of each other (570 and 490).
     - Scan shift and floorplan checks on the final layout, ``runs/012_release.rst``
   * - P2
     - Hold had no floor. In release 1.0 the +2.7 ps FF link had no hold
       cell and came out below the repair's 5 ps margin, so a margin set from
       the typical repair-to-sign-off gap would put such links below zero.
     - high
     - Worst hold at FF and SS in both modes stays at or above +2.7 ps. The
       post-route floor of 7 ps is set from the least gap between the routed
       extraction and sign-off over the endpoints near zero (-3.3 ps), plus
       1 ps between the stage's extraction and the final one. The SRAM lead is
       derived again without the cells on the SRAM pins (35 to 65 ps on the
       write ports).
     - Sign-off slack of the release run and the gap report,
       ``runs/011_hold_recovery.rst``, ``runs/012_release.rst``
   * - P3
     - Moving the ingress clocks earlier runs into the sign-off window for
       port registers around the mean arrival and into the SRAM write pins
       (16.0 ps of FF hold at SRAM 5).
     - high
     - Any clock move stays within that window less the present port skew,
       with no offset entry. The input class is handled on the data side. A
       trial move of the input port gates was dropped (section 5, H5).
     - Sign-off clocks check and the SRAM lead table,
       ``runs/011_hold_recovery.rst``
   * - P4
     - The power split came from the sign-off check (36.9 mW) and the target
       from the own check (37.63 mW), whose 0.73 mW difference is most of a 3%
       cut.
     - medium
     - One tool, the own power check, gives baseline, split and target, with
       the target at 2%. The sign-off figures are shown beside it.
     - Own power check of 1.0 and 1.1, ``runs/011_hold_recovery.rst``
   * - P5
     - Moving hold repair after routing leaves hold unrepaired at global
       route, where the flow stops past a 10 ps miss, so that check would
       have to be loosened.
     - medium
     - A hold repair stays ahead of detailed routing, with a margin of -5 ps,
       5 ps inside the unchanged 10 ps check. After routing only what the
       extracted parasitics show below the floor is repaired, in its own
       stage (``flow/hold_eco.tcl``).
     - Global-route report and the post-route stage,
       ``runs/011_hold_recovery.rst``

------------------------------------
5 Findings of the release 1.1 work
------------------------------------

Measuring the release 1.0 layout and the trial layouts of release 1.1 found
the cases below. Each changed the layout scripts, not the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Scan chains stitched by location before the clock tree joined flops of
       different leaves in most links, and 1,839 of those links took a hold
       cell. Links within one leaf held 11 ps or more without one.
     - medium
     - The chains are cut again from whole clock leaves once the tree is
       built, in arrival bins from the latest to the earliest.
     - Hold classes of ``runs/011_hold_recovery.rst`` (71 scan cells)
   * - H2
     - Hold repaired after the clock tree on placement parasitics and again
       at global route put a second cell on about a third of the endpoints
       near zero, which had slipped between the two stages.
     - medium
     - No hold repair after the clock tree. The input port buffers are sized
       for hold there instead.
     - ``runs/011_hold_recovery.rst``
   * - H3
     - With the delay cells open to setup repair, 644 output port buffers
       became HB1 delay cells.
     - low
     - The delay cells are opened for hold repair only.
     - Port buffer table of ``make report-figures``
   * - H4
     - The timer's own hold repair, run on the routed database with the
       extracted parasitics read, added about 950 cells for 4 endpoints below
       the floor.
     - medium
     - The post-route stage gives each endpoint below the floor one delay cell
       of the smallest size that lifts it, checked on the extraction.
     - ``flow/hold_eco.tcl`` log of ``runs/012_release.rst``
   * - H5
     - Hanging the input port registers' clock gates on earlier tree nets
       took 30 to 55% of the input hold cells away, but cost the gate enables
       about 25 ps of setup (worst 18.3 ps at SS on the flow's extraction) and
       spread the registers' arrivals at SS from 5 ps to 13 and 33 ps.
     - medium
     - Not adopted. The input class is handled by sizing the port buffers.
     - Trials v1 and v2 of ``runs/011_hold_recovery.rst``
   * - H6
     - The clock tree stage picked the port delays' reference register
       before setup repair retuned the tree, which left it about 16 ps late at
       SS, so the port sizing read input hold a few ps off.
     - low
     - The constraints are read again after setup repair, ahead of the port
       sizing.
     - ``flow/cts.tcl``
   * - H7
     - With the kit's clock gate model the timer passes no clock through a
       gate held open, so the project's own scripts time almost no register
       in mode ``shift`` (the hold gap report, and the shift half of the
       hand-off constraint check). Sign-off times them with its own copy of
       the model.
     - medium
     - The hold gap report runs in mode ``func`` only. The hand-off check's
       shift half is listed as weak in the README.
     - ``make report-hold-gap``
   * - H8
     - The 32 spare flops, left on the clock roots for the tree builder, took
       tree buffers of their own (708 against 644 without spares), and the
       standard cells drew 37.79 mW at full load, 0.4% above release 1.0.
     - medium
     - The spare flops are taken off the roots for the build and hung on
       nearby ungated tree nets afterwards. The tree builder also clusters up
       to 40 sinks within 60 um. The trees then hold 527 buffers.
     - Own power check, ``runs/011_hold_recovery.rst``
   * - H9
     - On the new trees the SRAM gate hang left leads of -6 to 47 ps, because
       a gate's own delay changes with the net it hangs on.
     - medium
     - Each gate's last net is picked among its 16 best candidates by the
       lead it actually gives, in two passes.
     - Final clock report (leads 33.1 to 51.7 ps), ``runs/011_hold_recovery.rst``

--------------------------------
6 Review of the release 1.2 plan
--------------------------------

The plan for release 1.2 (a counter saturation flag in STATUS, its interrupt
enable and a new ID revision, carried as a metal-only change on the spare
cells of release 1.1) was read against the requirements and the register
file, spare cells and figures of release 1.1. Its findings are listed below,
each with the run of release 1.2 that covers it (``runs/013_saturation_eco.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The OR of 22 counter carries takes about 21 two-input gates, while
       sets 28 to 31 hold 52 gates with four OR2. A cone copied from the
       resynthesized RTL takes in the read data of all 22 counters, and a
       carry missing from release 1.1 costs about 17 gates a counter, some
       370 against the 416 spare gates of the die.
     - high
     - The nets of release 1.1 that can be reused are found first (the
       counters' saturation selects, the write and read decodes, the reset
       and the interrupt OR), the patch is made at the D pins of the changed
       registers and read data bits, tabled by kind and set (specification,
       section 13.3), and proved before routing. It takes 39 gates and 3
       flops from 7 sets.
     - ``make eco-equiv`` (equiv and rtl on the rewired netlist), and equiv
       and rtl of the sign-off run on the final netlist, run 13
   * - Q2
     - The release 1.1 bench reads ID 0x4E450001 and IRQ_ENABLE 0x7F in
       ``test=axi``, STATUS 0x4C after the error storm, and STATUS 0x03 and
       0x00 in ``test=saturate``; each fails on the patched RTL, and "every
       1.1 bit unchanged" had no bound.
     - high
     - These are the only lines of the 1.1 bench that the bench patch may
       change, and the new checks join ``test=saturate`` and ``test=axi``.
       The predictor's ID constant, which every run reads, is the ID line.
     - The patched bench on the RTL and on the ECO's netlists (bench and
       gatesim), the unpatched bench on the patched RTL, run 13
   * - Q3
     - A reroute moves neighbouring nets and clock trunks, and 1,752
       endpoints of release 1.1 lie within 15 ps of hold at FF. With no cell
       added or resized, only spare buffers could mend an endpoint that
       slips.
     - medium
     - Only the patch's nets are routed; every other net is held as special
       wiring and keeps its wiring of release 1.1 exactly.
     - ``scripts/eco_route_check.py``, the rerouted-net figure (87), the hold
       report against release 1.1 and the changed-layer list, run 13
   * - Q4
     - A counter at 0xFFFF cleared at the edge of its step ends at the step
       and must not set the flag, and a write of 1 at an overflow edge
       leaves it set. A tap built as "count = 0xFFFF and step" gets the first
       wrong. Neither reset was tested for the new bits.
     - medium
     - Both collisions and both resets are in the interface's table of
       simultaneous events. The taps are the counters' carries after the
       clear, which give the first collision without further logic.
     - ``test=saturate`` and ``test=resets``, run 13
   * - Q5
     - A driver of release 1.1 that writes all ones to IRQ_ENABLE and clears
       STATUS with 0x7F sees ``reg_irq`` stay high once a counter saturates.
     - medium
     - The interface (section 7) and the README's driver notes state it.
     - The bench check with IRQ_ENABLE written as all ones in ``test=axi``,
       run 13

--------------------------------------
7 Findings of the release 1.2 work
--------------------------------------

The findings below changed the ECO's design while it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Taps chosen as the matching net with the fewest loads, to route less
       wire again, were partial terms of the counters' logic. The sign-off
       equiv check failed on STATUS bit 7 with them, and a further draw of
       the tap finder showed five of them differing from the carry in one
       sample of 16,384.
     - high
     - The finder keeps only nets that match on four independent draws and
       takes the most loaded, the select that the counter itself uses.
     - Sign-off equiv and rtl on the rewired and on the final netlist, run 13
   * - R2
     - The router took one new patch wire onto M7, where release 1.1 has only
       one segment of one tap net.
     - low
     - The patch nets are routed on M2 to M6.
     - Changed-layer list, run 13
   * - R3
     - The equivalence tool gave no answer on the rewired netlist within its
       1,200 s budget, pairing no register with the three spare flops.
     - medium
     - The rewired netlist is proved before routing by the sign-off
       command's equiv and rtl checks.
     - Sign-off equiv and rtl on the rewired netlist, run 13

--------------------------------
8 Review of the release 1.3 plan
--------------------------------

The plan for release 1.3 (the 1.2 GHz grade: release 1.2's function built
again on all layers at 833 and 1,666 ps, as a drop-in for release 1.2 under
the locked bench of release 1.2) was read against the requirements, the
specification, the interface, the integration notes, the locked bench and
the figures of releases 1.1 and 1.2. Its findings are listed below, each
with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The bench's predictor is cycle-exact: one added read stage fails the
       first decoded line of ``test=workload``.
     - high
     - No stage is added. Read latency stays 7 cycles and the write
       schedule 2 cycles.
     - All eleven bench runs on the RTL of runs 16 and 17, and sign-off
       bench, gatesim and the latency goal (7 cycles) in run 18
   * - S2
     - ``host_rd_ready`` reaches every return-queue entry gate and the nine
       output-register gates; D-pin enables on the entries would take
       gating to 75.2%.
     - high
     - The five-entry queue writes a beat whenever an entry is free, and
       ready moves only pointers, count and select copies.
     - ``test=stalls``, gating 98.0% (run 18), and the report of every
       endpoint ready reaches (``make report-ready``: 132, all D pins), run 16
       and run 18
   * - S3
     - Dynamic current grows by 889/833, taking the drop past release 1.2's
       2.12% (VDD) and 1.79% (VSS), on which the chip's shares rest.
     - high
     - Both rails are held to release 1.2's figures: sign-off's goal on the
       worse rail and ``scripts/ir_rails.py`` on each.
     - Sign-off ir on the 1.2 GHz workload window and ``check-final-ir``,
       run 18
   * - S4
     - The time inside the block is period minus budget minus 27 ps: 406,
       316 and 749 ps, and the register clock loses 112 ps.
     - medium
     - Budgets restated in the specification (section 12.1); the register
       clock's endpoints are in the first table.
     - Run 15 (no register clock endpoint below 500 ps), sign-off slack in
       run 18
   * - S5
     - The abstract opens the monitor keep-out on the LVT implants only, so
       an SLVT cell would close it.
     - medium
     - The keep-out is opened on every implant layer that the abstract
       obstructs, and the pins and obstructions are held to release 1.2's.
     - ``check-handoff-lef`` against the digest of release 1.2's LEF, and
       the keep-out script's layer list, run 18

--------------------------------------
9 Findings of the release 1.3 work
--------------------------------------

The findings below changed the design while release 1.3 was built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The mutant that holds ``!host_rd_valid`` at 0 in the return queue's
       replay check survived the locked bench: it loses a replay sent to an
       idle port while ready is low, which that bench never does.
     - medium
     - A second bench of the block, ``tests/bench/niort_replay_tb.sv``,
       drives replays under ready held low; it is an extra bench of the
       sign-off configuration.
     - Sign-off bench and mutants with the extra bench, run 18
   * - T2
     - SLVT swapped at the clock tree stage (356 cells) was resized back to
       LVT by the repair on global routes, which uses LVT alone.
     - low
     - The swap runs once, after that repair (specification, section 10).
     - Run 16, run 18
   * - T3
     - The tag table lookup taken a cycle early gave the SRAM inputs 88 ps
       but made the PHY tag path the block's worst, 14.8 ps below the
       design without it.
     - medium
     - Taken back; the SRAM inputs keep their lead.
     - Run 17
   * - T4
     - The pin placer put 112 of the 140 east-edge pins elsewhere on the new
       netlist, so the abstract was not release 1.2's.
     - high
     - The east-edge pins are placed from a table written from release
       1.2's abstract.
     - ``check-handoff-lef``, run 18
   * - T5
     - Both rails' worst drop sat at one BUFx12f trunk clock buffer between
       two SRAMs of the south row (VDD 2.05%, VSS 1.92%).
     - high
     - The wide clock buffers are moved onto the core grid's M5 strap pairs
       before legalization.
     - ``check-final-ir``, run 18

---------------------------------
10 Review of the release 1.4 plan
---------------------------------

The plan for release 1.4 (the column derivative: release 1.3's RTL and
1.2 GHz grade laid out on a 1:2 outline at 56%, PHY pins on the west edge,
host pins on the east edge, the rest on the north edge, beside release
1.3, which stays as released) was read against the requirements, the
specification, the integration notes, the flow, the own checks and the
figures of release 1.3. Its findings are listed below, each with the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The requirements give a 2:1 outline at 52%, PHY south, host north
       and the monitor a third in from the west; the floorplan check held
       2.0 and 52% and would fail the derivative, and changing it in place
       would relax release 1.3's targets. The monitor sized by the outline's
       shares no longer covers the 34.6 x 34.6 um monitor.
     - high
     - The requirements' slot stays release 1.3's target; the derivative's
       slot is the project's own target (specification, section 15.1).
       The keep-out is release 1.3's box, placed in um.
     - The floorplan check with each layout's targets
       (``tests/targets``), on both layouts in CI and in runs 21 and 22
   * - U2
     - The chip grid's shares in the integration notes rest on the block's
       2.12% (VDD) and 1.79% (VSS); a derivative at 2.5% would take the
       chip past its budget.
     - high
     - The derivative's drop is held to 2.12% and 1.79%: sign-off's goal on
       the worse rail and ``scripts/ir_rails.py`` on each.
     - Sign-off ir and ``check-final-ir`` on the derivative's full-load
       window, run 21
   * - U3
     - A shared setting changed for the derivative could move release
       1.3's final DEF unseen, since CI stops at placement and the release
       run would sign off only the derivative.
     - high
     - The derivative's settings live in ``flow/col``; the release run also
       builds the default layout, and ``check-release-1.3-def`` compares
       its final DEF with release 1.3's hash. Release 1.3 is rebuilt from
       commit 2d3f99f.
     - ``check-release-1.3-def`` (and its fault) in runs 21 and 22
   * - U4
     - The 7 x 4 spare grid leaves a core corner 21.7 um from a set on
       83.5 x 167 um; the abstract check compares with release 1.2's pins;
       the floorplan check fixes the die.
     - high
     - Each own check takes its targets per layout; the spare grid is a
       setting (4 x 7 on the derivative); the derivative's abstract is
       held to its pin edges, keep-out and obstruction layers.
     - ``check-final-spares`` (worst reach 17.9 um), ``check-handoff-lef``
       on both layouts, runs 21 and 22
   * - U5
     - Three stacked pair rows with release 1.3's row gap need 98 um of the
       108 um north of the box; with the box a third up only 94.6 um
       remain; a column beside the box leaves no ingress band.
     - high
     - The box moves a quarter of the way up; a floorplan trial with the
       SRAMs, the box and the pins precedes the freeze and records the
       arrangement, the bands and the gap the drop needs.
     - Run 20 (two staggered columns, bands 11.42 and 11.45 um against
       11.32 and 11.44, gap 10.8 um), goal on ``die_area_um2`` in run 21

-----------------------------------------
11 Findings of the release 1.4 work
-----------------------------------------

The findings below changed the derivative's design while it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - With release 1.3's 5.4 um between the SRAM columns, the rows
       between them drew their current through few M5 to M8 stacks: the
       placement estimate of the worst drop was 4 to 6%.
     - high
     - 10.8 um between the columns and M8 straps at 5.4 um: 2.66% (VDD) and
       2.74% (VSS) at placement.
     - Run 20; sign-off ir, run 21
   * - V2
     - The encoder's fence missed every cell with a bracket in its name:
       the unit table's names lost their escapes when read as a Tcl list,
       so its registers were placed outside the band.
     - medium
     - The table is split on spaces, keeping the database's names; the
       fence now holds all 6,112 cells of the unit.
     - Run 20 (fence counts in the placement log)
   * - V3
     - The clock tree stage's repair placed every cell again on this
       outline and moved the south band's spare sets by up to 10 um, which
       left core points 30.4 um from a set.
     - medium
     - The legalized spares are held in place from the placement stage on
       (``SPARE_HOLD``), on the derivative only.
     - ``check-final-spares`` (17.9 um), run 20 and run 21
   * - V4
     - Snapping the keep-out's two edges to the site grid one by one made
       the derivative's box one site narrower than release 1.3's.
     - low
     - The box's corner is snapped first and the width added.
     - Floorplan check (34.614 um), run 20
   * - V5
     - Fences that held the locator, alone or with the syndrome trees,
       between the SRAM columns cost 7 to 40 ps of placed slack and 8 to
       14% of wire, and left the locator farther from its neighbours.
     - medium
     - The locator is left where the placer puts it; only the encoder is
       fenced.
     - Run 20

12 Review of the release 1.5 plan
---------------------------------

The plan for release 1.5 (the register-file derivative: release 1.3's
function and 1.2 GHz grade with the alignment buffer in five 128-word
two-port register files, group g of tag t at entry {t, g}, on a 2:1 outline
at 52% of about 14,300 um2, beside releases 1.3 and 1.4, which stay as
released) was read against the requirements, the specification, the
interface document, the alignment buffer's RTL, the sign-off configuration,
the kit's views of both macros and the run records of releases 1.3 and 1.4.
Its findings are listed below, each with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Ten SRAMs take two writes in one cycle on different SRAM sets; five
       register files take one. A first-arriving half on one channel writes
       group 1 in the cycle in which the other channel's first-arriving
       half writes group 0, so one write is lost and a good line comes back
       decoded from a stale word. The locked bench never makes this overlap.
     - high
     - Legal same-order traffic never overlaps first-arriving halves. For
       order violations and lost halves, the other channel's half in its
       second cycle takes the write port, and the new half is not written,
       becomes pending with failed = 1 and is replayed (ORDER if both halves
       are good); rules per channel, a port conflict never poisons a good
       line, and an assertion fires on two requests at one port
       (interface document, section 3.6).
     - Collision bench (run 24): overlaps in both channel orders, good and
       broken, lost halves, short resets; the same stimulus on release
       1.3's RTL differs only on lines that section 3.6 explains; random
       in-order traffic shows none. Sign-off bench and gatesim (runs 25, 26)
   * - W2
     - Two later halves one cycle apart need two reads on one read port;
       with a broken line first, the next line could be handed the first
       line's group 1 and poisoned, and three completions in a row do the
       same to the third line.
     - high
     - Group 1 of the line read in the previous cycle wins, decided from
       registers; the new line reads nothing and is replayed (ORDER if
       good); a line already known to be replayed issues no group 1 read,
       so the next line gets the port.
     - Collision bench (run 24): completions and chains in both orders,
       broken lines, failed stored halves; the read-priority fault patch
       fails it
   * - W3
     - CI ran the function checks and the equivalence proof on release
       1.3's configuration only, so a landing that broke the derivative's
       read priority would pass CI.
     - medium
     - CI runs the derivative's design, bench, coverage, mutants, collision
       bench and equivalence proof, places all three layouts, and a step
       must see the benches fail with the read priority swapped; each
       step's time is printed.
     - CI on a clean clone, once with the fault patch applied (run 25)
   * - W4
     - The shared sign-off part set the design description and the macro,
       and included files cannot override each other, so a derivative
       naming its own design would not read; the Makefile read the default
       design description by name.
     - medium
     - Design description and macro entries in each layout's configuration;
       the grade goals stay shared; the Makefile takes the design
       description from the layout's settings (``DESIGN_JSON``).
     - ``signoff validate`` on all three configurations; the derivative's
       report with the period goal at 0.833 ns; releases 1.3's and 1.4's
       final DEFs unchanged (runs 25, 26)

13 Findings of the release 1.5 work
-----------------------------------

The findings below changed the derivative's design, or the flow that every
layout shares, while it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Reading group 1 only for a line decoded in that cycle would have kept
       release 1.3's outcome for every read conflict, but it put the second
       cycle's framing check ahead of the register files' read address and
       enable: -186 ps into the read address at synthesis (release 1.3's
       worst path: -38 ps).
     - high
     - Both port decisions are made from registers alone; the read rule is
       W2's, and interface section 3.6 lists the outcomes that differ.
     - Run 23 (synthesis), run 24
   * - X2
     - The register file's M4 supply stripes start 24 nm from its signal
       pins, so the router's vias onto the pins came within spacing of them:
       1,612 violations left after detailed routing, all at the pins.
     - high
     - Cuts on V3 and V4 are blocked over each macro's pin column; each pin
       is reached on its M4 track from the west.
     - Run 23 (0 violations), sign-off routing and drc
   * - X3
     - The scan reorder moved the input of a chain-end buffer that also fed
       encoder logic to the new chain end, so 14 encoder registers took
       another register's output after the clock tree stage; CI proves the
       placed netlist only and did not see it.
     - high
     - The reorder moves only the scan output's own buffers; releases 1.3's
       and 1.4's final DEFs rebuild unchanged.
     - Sign-off equiv, rtl and gatesim (run 23's second layout on), DEF
       comparisons (runs 25, 26)
   * - X4
     - Release 1.3's 7 by 4 spare grid left the pin channel between macros
       0 and 1 20.9 um from a set; 8 by 4 made the spares 1.47% of the logic
       cells.
     - medium
     - 8 by 4, the two grid points in the middle of the keep-out left out
       (``SPARE_SKIP``): 34 sets, every point within 19.4 um.
     - ``check-spares`` in CI, ``check-final-spares``
   * - X5
     - With release 1.3's grid the sign-off drop was 2.21% on VDD, at the
       PHY write output buffers of the south edge.
     - high
     - M8 straps at 5.4 um: 1.16% (VDD), 1.28% (VSS).
     - Sign-off ir and goal, ``check-final-ir``
   * - X6
     - The encoder's fence over the strip's full height pushed the PHY
       write output buffers, which join no region, up to 14 um from their
       pins: -11.5 ps at global route.
     - medium
     - The fence stops 5.4 um short of the south and north edges.
     - Run 23 (+10.0 ps at global route)
   * - X7
     - On this layout the routed extraction read hold up to 5.2 ps above
       sign-off near zero, and sign-off kept +0.6 ps at FF with the 7 ps
       floor.
     - medium
     - Post-route floor of 9 ps on the derivative (2.7 + 5.2 + 1 ps).
     - ``make report-hold-gap VARIANT=rf128``, sign-off slack (run 25)
   * - X8
     - Interface section 3.6 first said that no response other than the
       table's rows differs; lines completing next to such a line differ
       too, through section 3.3, and ORDER can differ where the responses
       do not.
     - medium
     - Section 3.6 gives the follow-on lines and the ORDER case; the bench
       accepts a follow-on only next to a line that differs itself.
     - Collision bench, test chains (run 24)
   * - X9
     - The replay bench's expected STATUS started unknown, so its six runs
       failed in four-state simulation while they passed in sign-off's
       two-state one.
     - low
     - It starts at 0.
     - Replay bench in both simulators (run 24)

14 Review of the release 1.6 plan
---------------------------------

The plan for release 1.6 (write-path error injection: four register-file
registers, an armed injection that XORs an 8-bit pattern into one or two
chosen device symbols of every codeword of one line on its way to the PHY,
carried as an all-layer ECO on release 1.3's closed database, with
releases 1.3, 1.4 and 1.5 kept as released) was read against the
requirements, the interface document, the encoder, register file and top
RTL, the functional constraints, the scan stitch script, the floorplan
check, the run records of releases 1.2 and 1.3 and the locked bench's
register tests. Its findings are listed below, each with the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - An arm toggle on ``reg_clk`` and a taken toggle on ``clk``, both
       cleared by the register reset, clear at different edges: after one
       finished injection the pair looks pending for one core cycle, so a
       line launched then is injected with registers not yet cleared, and a
       line that took an arm at the reset edge is followed by a second
       injected one.
     - high
     - The core takes an arm only where ``reg_reset`` was inactive in the
       cycle that ends at the launch edge (interface sections 5.4 and 6.3,
       specification section 17.2).
     - ``test=inject``: register resets at an injected launch edge and
       after a finished injection, both clock phases, each followed by
       lines that must leave unchanged; gate-level run on the final netlist
   * - Y2
     - The host write port has no address or tag: on a running pair another
       writer's line takes the arm and is stored with bad devices, while the
       test line reads back clean.
     - high
     - The interface and integration notes state that the next line takes
       the arm and give the firmware sequence (stop the other writers,
       drain, arm, write, poll); the README lists it as a limitation.
     - Integration notes section 15.3; ``test=inject``, lines back to back
       after one arm
   * - Y3
     - A fresh synthesis of the patched RTL rebuilds the encoder's check
       trees with the mask inside them, so equiv compares unlike structures
       and leaves points undecided; resynthesizing the cones breaks the
       kept placement.
     - medium
     - ``files.synth`` is release 1.3's synthesized netlist with the netlist
       patch; rtl compares the final netlist with the patched RTL, with its
       random points named; the equivalence checker proves the ECO netlist
       against the patched RTL in CI.
     - Sign-off equiv and rtl (run 27); CI step ``inject-eco-equiv``
   * - Y4
     - Release 1.3's 15 clk chains are equal strips; the new flops beside
       the PHY write register would make chains of 573 to 581 flops, and the
       floorplan check fails unless they differ by at most one.
     - medium
     - Each chain's cut moves along the chain order, three links a cut, so
       that every clk chain gains exactly two flops (575 and 576); the new
       register-clock flops join the register-clock chain only (514).
     - Own floorplan and scan shift checks on the ECO layout (run 27)

15 Findings of the release 1.6 work
-----------------------------------

The findings below changed the ECO's design or its stages while it was
built, in the working build before run 27.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - Toggling the taken flag at the launch edge puts ``host_wr_last`` and
       ``host_wr_valid``, which arrive 490 ps into the cycle, through the
       take gate into two clock gate enables.
     - medium
     - The taken toggle moves at the follow edge from a registered flag; the
       interface states the read and write outcomes at the launch edge and
       the edge after it. The bench's first text of three cases (ARM read
       one cycle after the launch edge, and a re-arm there) was written to
       the earlier wording and was brought to the current one.
     - ``test=inject``; sign-off setup (follow flag +29.5 ps at SS)
   * - Z2
     - With both corners in one session, the repair read the paths from the
       register file into the held flops with the slow clock latency at the
       fast corner too, and showed hold met; sign-off found -16.8 ps on
       eight of them.
     - high
     - Setup is repaired at SS and hold at FF in sessions of their own, with
       a 12 ps floor on the ECO's endpoints.
     - Sign-off slack (hold +5.1 ps at FF)
   * - Z3
     - New wires routed beside clock trunks under the non-default rule kept
       only the default spacing: the trunk nets gained up to 7 fF and hold
       into the input registers fell from +5.8 to +2.3 ps at FF.
     - high
     - In the routing session each held trunk segment gets an obstruction at
       the rule's extra spacing; the trunks' capacitance is release 1.3's
       again and those paths keep +5.1 ps.
     - Sign-off slack; ``make eco-report-hold-moved``
   * - Z4
     - Held nets over a new cell's pins left 22 pins without an access
       point, and a held wire across a new flop's own M2 shapes left two
       violations.
     - medium
     - Such nets are routed again with the ECO's nets (about 950); clock
       nets stay held, and fill under their M1 and M2 wiring stays, so that
       no new cell lands under a clock wire.
     - The routing session's violation check and the route check
   * - Z5
     - A tap of ``follow_q`` fed nine new pins, so the repair buffered that
       existing net and moved its old loads behind the buffer.
     - medium
     - Every tap that feeds several new pins gets a buffer of its own in the
       patch, so an existing net gains one load and the repair buffers new
       nets alone.
     - eco/netlist.patch (13 tap buffers); route check
   * - Z6
     - Moving each clock gate with its flops to a free window left the held
       flops' gate over 40 um from its clock buffer: the leaf net grew from
       2.9 to 15 fF.
     - medium
     - The clock gate stays beside its clock buffer; only its flops go to the
       free window.
     - Sign-off slack and clocks
   * - Z7
     - Taking the register clock from the leaf of the window sample
       registers, one buffer deeper, put 50 ps more latency on the paths
       from the register file into the mask and cost 58 ps of setup.
     - medium
     - The register clock is taken from the leaf of the write data gate,
       whose AXI input paths keep +3.1 ps or more of hold at FF.
     - Sign-off slack

16 Review of the release 1.7 plan
---------------------------------

The plan for release 1.7 (the 1.3 GHz grade for pairs at DDR5-10400: core
clock 769 ps and register clock 1,538 ps, release 1.6's function cycle for
cycle, as a full-layer implementation in release 1.3's slot with its
outline, pins, keep-out and grid, SLVT spent where paths need it) was read
against the requirements, the locked limits, the specification (sections
10, 12, 14 and 17), the interface's read-return sections, the run records
of the 1.2 GHz grade (runs 15 to 18) and of release 1.6 (run 27), the kit's
SS Liberty of LVT and SLVT cells, the constraints, the sign-off
configurations and the tags of releases 1.3 to 1.6. Not read in that
review: the RTL beyond the SRAM wrapper and parts of the alignment buffer,
the predictor, release 1.6's RTL patch, the flow scripts, the interface
outside the read-return sections, and runs 1 to 14 and 20 to 26. Its
findings are listed below, each with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The host port budgets are absolute (490 ps), so 769 - 490 - 27 =
       252 ps remain inside against 316 ps at 833 ps, and release 1.6's
       worst host paths (``host_wr_valid`` to ``follow_inject_q``,
       ``host_rd_ready`` to the replay list, the select copies to
       ``host_rd_data``) go to about -35 ps; a register on ready adds a
       cycle, ready on gate enables was -153.4 ps at 833 ps, and skewing the
       select copies' clock only trades their input path against their
       output path.
     - high
     - Feasibility before the layout: release 1.6's layout timed at the new
       clocks, a placed trial with the select copies' two sides budgeted as
       one port-to-port path, and a structural fix named for each host
       class (specification section 18.4); the 800 ps fallback only after
       three attempts.
     - Run 29 (release 1.6's layout at 769 ps, sign-off timing group and
       class table), run 30 (placed trial before and after repair, LVT and
       SLVT), ``make report-ready`` on the grade's layout; sign-off slack of
       run 31
   * - G2
     - At 769 ps the SRAM write ports of release 1.3 would keep a lead
       window of about 6 ps (29 to 35 ps) against built leads of 34.6 to
       52.9 ps that miss their aim by up to 17.9 ps when routed; taking the
       tag lookup a cycle early moves the worst path onto the PHY tag port.
     - high
     - A one-hot copy of each ingress tag for the tag table's hits
       (specification section 18.4); the window derived again from the
       grade's port table, and the clock tree stage holding every lead
       within 40 +- 10 ps once every gate is hung (section 18.5).
     - The SRAM port table of section 18.5 (sign-off's extraction, every
       port +20 ps setup and +2.7 ps hold or more); the clock tree stage's
       lead check, seen to stop the stage at a 1 ps tolerance
   * - G3
     - The common configuration part set mode ``func`` with the 833 ps
       constraints, and included parts cannot override it, so a grade
       configuration would be timed at 833 ps; editing it changes releases
       1.3 to 1.6.
     - medium
     - The modes and the 833 ps goals moved into a part for the 1.2 GHz
       layouts (``signoff/niort_ecc.g1200.toml``); the grade has its own
       constraints and configuration.
     - ``signoff validate`` on every configuration; the grade's period
       figure 0.769 ns (run 31); the release run's four DEF comparisons
       (run 32)
   * - G4
     - The lock gained release 1.6's bench patch and the replay bench, so
       sign-off of releases 1.3 to 1.5 from their own commits fails the lock
       item.
     - medium
     - The README says so, as for releases 1.0 to 1.2; those layouts
       rebuild as released.
     - ``signoff lock`` in fresh clones of 2d3f99f, 00593ab and c3050b9:
       LOCK FAIL on 2, 2 and 1 of 17 files (run 29's record); the release
       run's DEF comparisons

17 Findings of the release 1.7 work
-----------------------------------

The findings below changed the grade's design or its flow while it was
built, in the working build before run 31.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - ``follow_inject_q`` sat behind a clock gate of its own that drove it
       directly, so its clock arrived 67 ps ahead of the leaves and
       ``host_wr_valid`` to it was the block's worst path at 769 ps
       (-35.6 ps).
     - high
     - The flag is a plain flop loading ``take`` every cycle (equal, since
       the gate was closed only while the flag and its D were both 0).
     - Compare bench against release 1.6; sign-off slack
   * - X2
     - The flow's own timer reads the output-port paths about 36 ps below
       sign-off, because it picks another reference register for the port
       budgets, so its class tables overstate the output class.
     - medium
     - Output-port figures in the run records are sign-off's; the flow's
       tables are read as relative.
     - Run 29's record, section 1
   * - X3
     - The SRAM clock gates share trunk and leaf nets with the registers of
       other SRAMs, so a gate hung late moves another SRAM's lead: SRAM 0's
       read lead read 38.6 ps when settled and 60.5 ps once every gate was
       hung (61.2 ps routed).
     - medium
     - The clock tree stage measures every lead once all gates are hung and
       settles the ones that miss again, then stops if one is outside 40
       +- 10 ps.
     - The stage's lead check (all 20 at 32.9 to 49.7 ps; stops at a 1 ps
       tolerance); the SRAM port table
   * - X4
     - In the SRAM row's channels the core grid is cut by the macros: the
       trunk buffer ``clkbuf_4_8__f_clk`` between SRAMs 4 and 9 had no strap
       pair within the stage's rule, and the rest of its row segment was a
       clock gate, so the VSS drop read 1.83% against 1.79%.
     - medium
     - Straps up to 2.16 um apart count as a pair in the grade, buffers with
       no pair move to the nearest within 2.8 um, and moved buffers are
       held through legalization.
     - Own drop check per rail (VSS 1.46%)
   * - X5
     - Every one of the five worst setup paths at sign-off (+17.8 to +19.9
       ps, below the grade's +20 ps) ran from ``host_rd_ready`` through a
       hold cell of 27 to 44 ps at SS that the repair ahead of detailed
       routing had put there; the worst had +33.3 ps of hold at FF.
     - medium
     - The hold ECO's first round takes hold cells off setup paths below
       30 ps where the hold through them, less their own delay, keeps the
       ECO's floor (10 cells on the grade's layout).
     - Sign-off slack (setup and hold) of run 31

18 Review of the release 1.8 plan
---------------------------------

The plan for release 1.8 (power recovery on the 1.3 GHz grade: standard
cells at full load from 45.28 mW to at most 42.5 mW, 65.4 pJ a line, at
the same clocks, function, slot and targets, in place of release 1.7's
layout under the same level) was read against the requirements, the
specification (sections 11, 14.3 and 18), the grade's RTL, constraints and
sign-off configuration, the locked bench's workload, the run records of
releases 1.1 and 1.7 and the flow's clock tree, route and hold stages. Not
read in that review: the alignment, ingress, locator and syndrome RTL
beyond their gate enables, the clock tree, port hold and hold ECO scripts
in detail, whether the own power check counts glitches, the predictor, the
interface, the integration notes, the hand-off scripts and the tools
folder. Its findings are listed below, each with the run or test that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - SLVT (0.33 mW), every delay cell (1.20 mW) and the clock tree beyond
       the rate (0.93 mW) add to 2.46 mW, short of the 2.78 mW, and none can
       go in full. At full load every datapath gate enable is high every
       cycle with new data, so the cost is data moving every cycle, such as
       the delay line shifting 2,048 data bits every beat.
     - high
     - A breakdown by unit, class and register group first, with flop
       loads per line and a ranked list by full-load mW; structural changes
       that keep every cycle come first (the delay line as four slots read
       through a 4:1 select).
     - Run 33's record (ranked list, section 7); the own power check with
       the 42.5 mW limit and the class split of run 34
   * - B2
     - With the target as a sign-off goal on its power figure, a miss
       leaves the part unsigned, and one figure set in two tools can pass
       one and fail the other.
     - high
     - The target stays in the own power check alone, sign-off's figure is
       reported beside it; release 1.8 replaces release 1.7 only with
       SIGNOFF PASS under ``--release`` and every other target held.
     - Runs 34 and 35 in clean clones; release 1.7 rebuilt from its release
       commit to its final DEF (``check-release-1.7-def``)
   * - B3
     - Host input hold taken by an earlier capture clock, or a host-fed
       register put behind a gate, costs the block's worst paths
       (``host_wr_valid`` to the encoder input gates at +21.2 ps).
     - medium
     - Host-fed registers stay ungated and the encoder input gates keep
       their clock pins; the host-port gate check covers ``host_wr_valid``
       and ``host_wr_last`` beyond the eight encoder input gates.
     - ``check-final-ready`` and ``check-final-ready-fault`` in run 34's own
       checks; sign-off slack at SS for both host classes
   * - B4
     - The clock tree database has no SLVT cells and no post-route delay
       cells yet, and its timing read -26.4 ps on a layout that signed off
       at +20.7 ps, so it cannot judge hold and threshold ideas.
     - medium
     - The tree stage is a first filter; every idea is judged on the
       routed layout with sign-off's slack and clock groups and the own
       power check.
     - Run 34's record, per-idea table with the stage of each figure
   * - B5
     - A compare of release 1.7's and 1.8's RTL in scan mode checks
       nothing, since the chains exist only in the layout.
     - medium
     - The compare bench runs with ``scan_en`` at 0 and says so; gating in
       scan is left to the scan shift checks and a fault copy with one new
       gate's test enable tied low.
     - ``grade-compare``; ``check-scan`` and ``check-scan-fault`` (CI);
       ``check-final-scan`` in run 34's own checks

19 Findings of the release 1.8 work
-----------------------------------

The findings below changed the grade's layout flow while release 1.8 was
built, in the working build before run 34.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - With the four-slot delay line the idle window read 3.06 to 3.11 mW,
       above release 1.7's 2.94 mW: the tree builder's timing-driven skew
       hung up to 69 top-level buffers over a single clock gate each and
       built ``reg_clk`` with up to 96 buffers in eight levels (26 in five
       for release 1.7).
     - high
     - The grade's tree is built balanced, without looking at the data
       paths (599 tree buffers in place of 744 on the same placement).
     - Own power check of run 34 (idle window)
   * - Y2
     - On the balanced tree the post-route hold ECO put a delay cell ahead
       of ``u_encode.follow_inject_q``'s D pin for a hold path from the
       register clock's arm toggle, and took the block's worst setup path,
       from ``host_wr_valid``, to +15.0 ps at sign-off.
     - high
     - The grade's ECO puts each new delay cell ahead of the short path's
       input pin nearest the endpoint that keeps 25 ps of setup with the
       cell in place (+32.2 ps on the same routed layout).
     - Sign-off slack of run 34
   * - Y3
     - Finding X2's cause was wrong. The flow read host outputs 30 to 44 ps
       below sign-off mainly because its timer counts an output's setup
       from the reference register's early arrival with common-path credit,
       where sign-off takes the late arrival without it (the register's
       choice adds about 7 ps). Its repair and SLVT rule spent cells on
       paths with that much to spare.
     - medium
     - Output budgets are set again after each parasitics update against
       the clock alone, less the registers' mean arrival as sign-off takes
       it (``flow/port_reference.tcl``); inputs keep their budgets, since
       one value serves both corners of a session.
     - Run 34's record, offset table by port class
   * - Y4
     - On the new placement the strap-pair move put five wide buffers on
       tap cells and held them there, so legalization failed (DPL-0033).
     - low
     - A buffer on a fixed cell shifts along its row by up to a quarter of
       its width, else stays where it was.
     - The clock tree stage's placement check in run 34
   * - Y5
     - With the balanced tree's fewer nets, three rounds of SRAM lead
       settling left one write gate at 51.9 ps, moved there by another
       SRAM's gate that the last round took off its net.
     - low
     - Up to six rounds, with up to 64 candidate nets in the later ones.
     - The stage's lead check in run 34 (all 20 within 40 +- 10 ps)

20 Findings of releases 1.3.1 to 1.8.1
--------------------------------------

The findings below were found on the released layouts of releases 1.3 to
1.8 and are mended in releases 1.3.1, 1.4.1, 1.5.1, 1.6.1 and 1.8.1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - Forty lines at full load with ``host_rd_ready`` low for four cycles
       overflow one line; a stream of lines every three cycles follows. The
       overflowed tag got no replay response until the stream ended,
       because a replay also waited for a cycle whose next cycle took no
       beat 0, which never comes at a spacing of two or three cycles. The
       tag stayed withheld from the controller.
     - high
     - A replay response is sent in any cycle in which the queue is empty,
       the port is free and no decoded beat enters (interface document,
       section 4.4), in every layout.
     - Replay bench test ``slow_stream`` (fails on the earlier RTL); the
       predictor of the locked testbench; the compare bench with the same
       rule patched into release 1.7's RTL
   * - Z2
     - CI ran early sign-off and the equivalence proof on release 1.3's
       placed layout only, so a constraint dropped from or misnamed in the
       grade's own constraints, or a grade netlist that differs from its
       RTL, passed CI.
     - medium
     - CI runs early sign-off and the equivalence proof on the placed
       netlist of every layout.
     - ``make ci``
   * - Z3
     - Coverage left out the whole field package, although ``gf_log``,
       ``gf_log_difference`` and ``codeword_symbol`` run on live data in the
       locator, syndrome and correction units.
     - medium
     - Only the functions that run at elaboration are excluded; coverage
       is met with the run-time functions counted.
     - Sign-off coverage of every layout
   * - Z4
     - The SRAM Liberty is typical only and its paths were said to take a
       10% derate, but the constraints derated the SRAM's delay arcs alone,
       so its pins' setup and hold checks were taken at their typical 50 ps.
     - medium
     - Both checks take a factor of 1.10 (the timer derates a setup check
       by the late factor and a hold check by the early one), so each is
       taken at 55 ps.
     - Sign-off slack at SS and FF of every layout; the SRAM port table of
       run 36
   * - Z5
     - With three fewer flops in release 1.3.1's layout, the ECO of release
       1.6.1 left its last scan chain three flops short, because the
       chain balancing took release 1.3's chain lengths as written in the
       script.
     - low
     - The ECO takes each chain's length from the base layout before the
       new flops go in.
     - The ECO's own chain check; ``check-final-scan`` of release 1.6.1
   * - Z6
     - The first release 1.6.1 layout read 66.1 ps of clock slew at
       ``spare_13_flop/CLK`` (60 ps at most): release 1.3.1 clocks that
       spare flop from a leaf buffer 100 um away, and the ECO's new wires
       beside the leaf net added 2.6 fF. Moving the flop to the nearest
       leaf missed hold on its scan path by 14.1 ps, since every nearby
       leaf arrives 57 to 78 ps earlier.
     - medium
     - The ECO drives the spare flop's clock through a new buffer halfway
       along its wire, on the same leaf.
     - Sign-off clocks and slack of release 1.6.1 (run 36)
