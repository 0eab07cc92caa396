# Niort-ECC

Niort-ECC is the chipkill ECC codec of a DDR5 memory controller for one
lockstep pair of channels. It decodes each 128-byte line as eight interleaved
Reed-Solomon (20,16) codewords over GF(2^8), corrects any one failed x4
device, returns any two-device error with poison, and encodes the write path
at one line every two cycles in each direction. It is hardened as one flat
ASAP7 block, `niort_ecc`, at 1.125 GHz, with ten 64x64 two-port SRAMs as the
alignment buffer.

![Final layout of niort_ecc, cells colored by unit](doc/niort_ecc.png)

The picture shows the final layout of release 1.2 with each placed cell
colored by its unit (written by `flow/unit_picture.py`), the spare cells in
magenta and the 42 spares that release 1.2 took into use in green, beside the
register file. Read data enters from the PHY pins on the south edge, passes
the ingress registers, the two rows of SRAM pairs and the syndrome, locator
and correction logic, and leaves through the return queue at the host pins on
the north edge. The write path and encoder take the west strip, beside the
monitor keep-out.

## State of this tree

The RTL and testbench in `rtl/` and `tb/` now hold release 1.2's function:
STATUS bit 7 (SATURATED) is set when one of the 22 counters takes a step that
would carry it past 0xFFFF, IRQ_ENABLE bit 7 enables it into `reg_irq`, and
ID reads 0x4E450002. Release 1.2 made that change in metal only on release
1.1's layout; this tree builds the whole layout again from that RTL, and is
the work towards release 1.3, the 1.2 GHz speed grade, which is not signed
off yet. The figures below are those of release 1.2, built from its own
commit (see Releases).

For the driver of release 1.2:

- STATUS bit 7 is sticky and cleared by writing 1, like bits 0 to 6. Once it
  is set, every count that it covers is a lower bound.
- IRQ_ENABLE bit 7 enables it into `reg_irq`, and both bits read back.
- A driver of release 1.1 that writes ones into the upper bits of IRQ_ENABLE
  (0xFFFFFFFF, say) and clears STATUS with 0x7F will see `reg_irq` stay high
  once a counter saturates. It must clear STATUS with 0xFF, or keep IRQ_ENABLE
  bit 7 at 0. A driver can tell the parts apart by the revision in ID (1 or 2).

## Targets and results

Each figure comes from run 13 at commit 7a086db
([runs/013_saturation_eco.rst](runs/013_saturation_eco.rst)), a fresh clone
that rebuilt release 1.1, made the ECO on it and ran `make signoff` with
`--record`: the sign-off command's report for the ECO's configuration, or the
own check named in the last column. The release run, run 14 at commit
703e6e7, rebuilt the same final DEF and passed under `--release`. Figures
that include the SRAMs rest on the kit's typical-only SRAM view and are
estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Metal-only change: cells added, removed, moved, resized | 0 | 0, 0, 0, 0; 87 nets rerouted | sign-off frozen |
| Core clock at SS, 5% OCV, 27 ps uncertainty | 889 ps; ECO: setup +20 ps | setup slack +34.2 ps | sign-off slack |
| Hold at FF (and SS), both modes | 0 ps; ECO: +2.7 ps | +3.5 ps (+15.3 ps) | sign-off slack |
| Register clock | 1,778 ps | met, as above | sign-off slack |
| Scan shift mode at 200 MHz | 5 ns | setup +2,135 ps, hold +3.5 ps | sign-off slack |
| Read throughput | 8 / codewords per cycle | 2 cycles a line at 4 codewords | bench workload |
| Write throughput | 2 cycles a line | 2 cycles a line | bench workload |
| Read latency | 10 cycles | 7 cycles | bench workload |
| Codewords per cycle | 2 to 4 | 4 | bench workload |
| Placed cells | about 50,000 (estimate) | 43,114 (36,156 logic cells), 488 of them spares, 42 in use | sign-off placement |
| Die area (frozen outline) | 16,098 um2 | 16,098 um2, die 177.444 x 90.720 um | sign-off size |
| Starting utilization | 52% | 52.6% at the floorplan | `scripts/check_floorplan.py` |
| Outline | 2:1 | core 173.124 x 86.400 um | `scripts/check_floorplan.py` |
| Keep-out: no cells, no signal wire below M6 | 0 | 0 cells, 0 wire segments | `scripts/check_floorplan.py` |
| Signal layers | M1 to M7 | M2 to M7 used; the patch on M2 to M6 | sign-off routing |
| Static IR drop per rail, full load, SRAM at 2 mW or more | 3% | 2.12% (VDD), estimate | sign-off ir |
| SLVT share of cells | 35% | 0% | `scripts/vt_mix.py` |
| Flops behind clock gates | 90% | 98.2% of 9,040, spares counted | `scripts/clock_gating.py` |
| Idle power, standard cells | 15% of full load | 5.1% (1.87 of 36.78 mW, TT) | `scripts/power_windows.sh` |
| 25% load power, standard cells | 40% of full load | 30.6% (11.25 of 36.78 mW, TT) | `scripts/power_windows.sh` |
| Full-load power, standard cells | ECO: within 1% of release 1.1's 36.78 mW | 36.78 mW, +0.01% | `scripts/power_windows.sh` |
| Full-load power, cells and SRAMs | none | 68.0 mW at TT, SRAMs 31.9 mW (estimate) | sign-off power |
| Spare cells | about 1% of placed cells, every point within reach | 446 free in 32 sets, every point within 16.9 um of a set with a free gate | `scripts/check_spares.py` |
| Lines and branches covered | 90% | 100% and 100% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off mutants |
| DRC, LVS, routing | no violation | 0, clean, 0; the 14 windows that the patch crosses drawn | sign-off drc, lvs, routing |
| No control output unknown after reset | 0 | 0 | `scripts/reset_check.sh` |
| Scan chains | 16, full scan | 16 chains of 490 to 570 flops shift, spares included | `scripts/scan_shift.sh` |
| Hand-off constraints time as the project's | 1 ps | 0.000 ps at most, every port | `scripts/handoff_sdc_check.sh` |

## Releases

The figures of release 1.1 and 1.2 (each from its own commit) are listed below (run 13, section 3, has
the full table). Release 1.1's column is run 11.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Cells added, removed, moved, resized | - | 0, 0, 0, 0 |
| Nets routed again | - | 87 (44,535 held as they were) |
| Spare cells in use | 0 of 488 | 42 (39 gates, 3 flops) in sets 13, 20, 27 to 31 |
| Masks that differ | - | M2 to M7, V1 to V6 (M7 and V6 by one removed tap segment) |
| Setup at SS, hold at FF, hold at SS | +34.2, +3.6, +15.3 ps | +34.2, +3.5, +15.3 ps |
| Standard cells at full load, own check (TT) | 36.78 mW | 36.78 mW (+0.01%) |
| Sign-off power, full load, cells and SRAMs | 68.04 mW | 68.04 mW |
| Routed wire | 350,434 um | 350,907 um |
| Static IR drop, worst rail | 2.12% | 2.12% |
| ID register | 0x4E450001 | 0x4E450002 |

Each release is rebuilt from its own commit, in a fresh clone, by

    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make handoff THREADS=8

- Release 1.2: commit cbed79d (tag `v1.2`, signed off at 703e6e7, run 14).
  There, `make signoff` rebuilds release 1.1 from its RTL, makes the
  metal-only change on its final database and signs it off; the hand-off set
  lands in `build/niort_ecc_eco/handoff/`.
- Release 1.1: commit 0e891f8 (tag `v1.1`, signed off at 6d01773, run 12);
  set in `build/niort_ecc/handoff/`.
- Release 1.0: commit 65b3170 (signed off at 8e5a19e, run 10); its `v1.0` tag
  did not come through the landing of that release.

These commits hold release 1.1's testbench, which the locked copy has since
replaced with release 1.2's, so the sign-off command's lock item fails when
they are run beside the locked copy. Their layouts and hand-off sets rebuild
as before, and their run records keep the sign-off they had.

[doc/integration.rst](doc/integration.rst) is the integration team's guide to
the hand-off set.

Estimates: the SRAM is the kit's `fakeregfile_64x64`, with an abstract LEF, a
typical-only Liberty and no layout. Every figure that includes SRAM timing
(timed with a 10% derate), SRAM power or the SRAM currents of the IR drop is
an estimate, and the SRAMs are empty cells in the GDS.

Open or weak, and listed here rather than in `signoff/pending` because
nothing fails:

- The hold margin rests on a measured gap: the post-route floor of 7 ps of
  release 1.1 assumes the routed extraction reads at most about 4 ps above
  sign-off near zero. Worst hold is +3.5 ps at FF.
- The sign-off DRC deck checks 36 of the die's 180 windows per draw. The
  release 1.2 layout was drawn seven times (127 windows), all 14 windows that
  the patch wiring crosses among them; the other 53 were not drawn on it.
- The ECO's tap nets were routed again in whole, not only the branch to the
  new load, so 41 nets of release 1.1 changed wiring and M7 and V6 differ by
  one removed segment.
- New patch wires keep the default spacing to held clock wires, whose
  non-default rule asks for double spacing; the router holds that rule only
  between wires it routes itself, and sign-off's routing check holds such
  nets to the LEF's spacing.
- The bench does not take a protocol-counter step of several errors to
  exactly 0xFFFF; "not set at 0xFFFF" is shown with single steps. Only device
  counter 11 of 20 is saturated by the bench.
- The sign-off mutants landed none on the lines that the RTL patch adds; the
  new checks were seen failing on hand-planted faults of the new function
  instead.
- The equivalence tool gave no answer on the rewired netlist
  (tools/README.rst), so its proof before routing rests on the sign-off
  command's equiv and rtl checks.
- The own scripts time almost nothing in mode `shift`, because the timer
  passes no clock through a clock gate held open with the kit's model, so the
  shift half of the hand-off constraint check compares few paths, and the
  hold reports cover mode `func` only. Sign-off times shift mode in full.
- The equivalence proof in CI holds `scan_en` at 0; shift mode is covered by
  the scan shift simulation and the shift-mode timing only.
- The placement stage stops on an unconstrained endpoint, an unclocked
  register or a loop, but an SDC name that matches nothing fails CI only in
  its early sign-off step, not in the flow itself.
- The spare clock gates have their clock input tied, so a fix that uses one
  must time its clock branch again. OR2, XOR2 and AO22 spares are used up
  within 20 um of the register file.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL with release 1.2's function, one module per file |
| `tb/` | self-checking testbench of release 1.2 (locked), SRAM model, check benches |
| `model/` | Python reference model and vector generator |
| `tests/cases/` | generated test vectors |
| `tests/faults/` | deliberate faults that the own checks must catch |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, hold repair, view and picture scripts |
| `tools/` | tool names, options and the synthesis and equivalence scripts ([tools/README.rst](tools/README.rst)) |
| `scripts/` | own checks, reports and hand-off scripts |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and records |

## Building and testing

The project needs the machine's `signoff` command, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures, reports and the GDS merge, and Python 3.
Outputs go to `build/`.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, bench and mutants, flow to placement, early sign-off, floorplan and scan checks, and equivalence |
| `make synth floorplan place cts route eco final gds` | the layout stages, each restarted only when its inputs change (`eco` is the post-route hold stage) |
| `make signoff` | builds the layout to GDS, runs the whole sign-off and the own checks |
| `make handoff` | the hand-off set in `build/niort_ecc/handoff/` |
| `make report-hold report-paths` | hold buffers by endpoint class and the worst SRAM paths |
| `make report-figures report-hold-gap` | cells, area, wire length and delay cells by class; hold slack at each repair stage against sign-off |
| `make check-spares check-spares-fault` | the spare cell check on the placed layout, and its seen failures |
