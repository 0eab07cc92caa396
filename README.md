# Niort-ECC

Niort-ECC is the chipkill ECC codec of a DDR5 memory controller for one
lockstep pair of channels. It decodes each 128-byte line as eight interleaved
Reed-Solomon (20,16) codewords over GF(2^8), corrects any one failed x4
device, returns any two-device error with poison, and encodes the write path
at one line every two cycles in each direction. It is hardened as one flat
ASAP7 block, `niort_ecc`, at 1.125 GHz, with ten 64x64 two-port SRAMs as the
alignment buffer.

![Final layout of niort_ecc, cells colored by unit](doc/niort_ecc.png)

The picture shows the final layout with each placed cell colored by its unit
(written by `flow/unit_picture.py`), and the spare cells in magenta. Read data
enters from the PHY pins on the south edge, passes the ingress registers, the
two rows of SRAM pairs and the syndrome, locator and correction logic, and
leaves through the return queue at the host pins on the north edge. The write
path and encoder take the west strip, beside the monitor keep-out.

## Targets and results

Each figure comes from run 11 at commit 03eded3
([runs/011_hold_recovery.rst](runs/011_hold_recovery.rst)), a fresh clone
that ran `make signoff` with `--record`: the sign-off command's report, or
the own check named in the last column. The release run, run 12 at commit
6d01773 ([runs/012_release.rst](runs/012_release.rst)), rebuilt the same
final DEF and passed under `--release`. Figures that include the SRAMs rest
on the kit's typical-only SRAM view and are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 889 ps | setup slack +34.2 ps | sign-off slack |
| Hold at FF (and SS), both modes | 0 ps, and not below release 1.0's +2.7 ps | +3.6 ps (+15.3 ps) | sign-off slack |
| Register clock | 1,778 ps | met, as above | sign-off slack |
| Scan shift mode at 200 MHz | 5 ns | setup +2,135 ps, hold +3.6 ps | sign-off slack |
| Read throughput | 8 / codewords per cycle | 2 cycles a line at 4 codewords | bench workload |
| Write throughput | 2 cycles a line | 2 cycles a line | bench workload |
| Read latency | 10 cycles | 7 cycles | bench workload |
| Codewords per cycle | 2 to 4 | 4 | bench workload |
| Placed cells | about 50,000 (estimate) | 43,114 (36,183 logic cells), 488 of them spares | sign-off placement |
| Die area (frozen outline) | 16,098 um2 | 16,098 um2, die 177.444 x 90.720 um | sign-off goals |
| Starting utilization | 52% | 52.6% at the floorplan | `scripts/check_floorplan.py` |
| Outline | 2:1 | core 173.124 x 86.400 um | `scripts/check_floorplan.py` |
| Keep-out: no cells, no signal wire below M6 | 0 | 0 cells, 0 wire segments | `scripts/check_floorplan.py` |
| Signal layers | M1 to M7 | M2 to M7 used | sign-off routing |
| Static IR drop per rail, full load, SRAM at 2 mW or more | 3% | 2.12% (VDD), 1.79% (VSS), estimate | sign-off ir |
| SLVT share of cells | 35% | 0% | `scripts/vt_mix.py` |
| Flops behind clock gates | 90% | 98.2% of 9,040, spares counted | `scripts/clock_gating.py` |
| Idle power, standard cells | 15% of full load | 5.1% (1.87 of 36.78 mW, TT) | `scripts/power_windows.sh` |
| 25% load power, standard cells | 40% of full load | 30.6% (11.25 of 36.78 mW, TT) | `scripts/power_windows.sh` |
| Full-load power, standard cells | 2% below release 1.0's 37.63 mW | 36.78 mW, 2.2% below | `scripts/power_windows.sh` |
| Full-load power, cells and SRAMs | none | 68.0 mW at TT, SRAMs 31.9 mW (estimate) | sign-off power |
| Hold-repair cells | half of release 1.0's 4,313 | 1,353 | `make report-figures` |
| Delay cells, all | half of release 1.0's 409.9 um2 | 2,393 cells, 181.8 um2 (44% of 1.0) | `make report-figures` |
| Standard-cell area, spares in | below release 1.0's 6,923.7 um2 | 6,780.2 um2 | sign-off size |
| Spare cells | about 1% of placed cells, every point within reach | 488 in 32 sets, every point within 16.9 um (limit 20 um) | `scripts/check_spares.py` |
| Lines and branches covered | 90% | 100% and 100% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off mutants |
| DRC, LVS, routing | no violation | 0, clean, 0 | sign-off drc, lvs, routing |
| No control output unknown after reset | 0 | 0 | `scripts/reset_check.sh` |
| Scan chains | 16, full scan | 16 chains of 490 to 570 flops shift, spares included | `scripts/scan_shift.sh` |
| Hand-off constraints time as the project's | 1 ps | 0.000 ps at most, every port | `scripts/handoff_sdc_check.sh` |

## Release 1.1

Release 1.1 takes the area and power of the hold repair back from the same
RTL, constraints and outline as release 1.0, and adds spare cells for fixes in
metal only. The function does not change. What changed in the layout scripts:

- The scan chains are cut again once the clock trees are built, from whole
  clock leaves (`flow/scan_reorder.tcl`).
- Each input port buffer is itself the delay cell that the port's hold needs
  (`flow/port_hold.tcl`). Hold is repaired at global route only as far as the
  10 ps check before detailed routing needs, and a new stage after routing
  (`flow/hold_eco.tcl`) repairs what the extracted layout still shows below a
  7 ps floor measured against sign-off, and trims every delay cell to the
  smallest that holds.
- 488 spare cells in 32 sets (`flow/spare_cells.tcl`), their flops in the scan
  chains and hung on existing clock nets, with their own check
  (`scripts/check_spares.py`).
- The clock tree clusters up to 40 sinks within 60 um, and the SRAM clock
  gates are settled on the net that gives the lead they need.

The figures of release 1.0 and 1.1 are listed below (run 11, section 4, has
the full table).

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Hold-repair cells | 4,313 | 1,353 |
| Delay cells, all | 6,321, 409.9 um2 | 2,393, 181.8 um2 |
| Placed standard cells, area | 45,809, 6,923.7 um2 | 43,114, 6,780.2 um2 (488 spares in) |
| Clock tree cells | 843, 250.9 um2 | 726, 218.4 um2 |
| Routed wire | 354,488 um | 350,434 um |
| Standard cells at full load, own check (TT) | 37.63 mW | 36.78 mW |
| of which clock tree, delay cells | 6.84, 2.24 mW | 6.20, 0.95 mW |
| Sign-off power, full load, cells and SRAMs | 68.8 mW | 68.0 mW |
| Setup at SS, hold at FF | +22.0, +2.7 ps | +34.2, +3.6 ps |
| Static IR drop, worst rail | 1.64% | 2.12% |

Release 1.1 was signed off at commit 6d01773 (run 12), and the commits after
it change only the documents and the run records. It is tagged `v1.1`; should
the tag not come through, the commit names it. Release 1.0 is commit
65b3170 (signed off at 8e5a19e, run 10). To rebuild it
and its hand-off set, check out that commit into a fresh clone and run the
same commands as below. The `v1.0` tag did not come through the landing of
that release, so the commit is named here.

To rebuild release 1.1 and its hand-off set from a clean checkout:

    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make handoff THREADS=8

The hand-off set lands in `build/niort_ecc/handoff/`: merged GDS, abstract
LEF, Liberty at SS and FF, the final netlist, SPEF at SS and FF, standalone
constraints of both modes, the clock insertion delays, the idle, 25% and
full-load power reports with the VCD of each window, and a manifest with each
file's hash and the commit. [doc/integration.rst](doc/integration.rst) is the
integration team's guide to it, and lists the spare cells.

Estimates: the SRAM is the kit's `fakeregfile_64x64`, with an abstract LEF, a
typical-only Liberty and no layout. Every figure that includes SRAM timing
(timed with a 10% derate), SRAM power or the SRAM currents of the IR drop is
an estimate, and the SRAMs are empty cells in the GDS.

Open or weak, and listed here rather than in `signoff/pending` because
nothing fails:

- The hold margin rests on a measured gap: the post-route floor of 7 ps
  assumes the routed extraction reads at most about 4 ps above sign-off near
  zero. On the final layout the least gap was -3.8 ps and the worst hold
  +3.6 ps; a later layout must check its gap report (`make report-hold-gap`).
- The sign-off DRC deck checks 36 of the die's 180 windows per draw. On
  release 1.0 fifteen draws reached 164 windows; the 16 that no draw reached
  lie mostly over the keep-out and the SRAMs ([run 9](runs/009_outline_closure.rst),
  section 4). The 1.1 layout was drawn once, by its own sign-off run.
- The own scripts time almost nothing in mode `shift`, because the timer
  passes no clock through a clock gate held open with the kit's model. The
  shift half of the hand-off constraint check therefore compares few paths,
  and the hold gap report covers mode `func` only. Sign-off times shift mode
  in full.
- The bench drives the protocol-error counter, the uncorrectable counter and
  the corrected-error counter of device 11 to saturation and past it
  (`+test=saturate`). The other 19 device counters are instances of the same
  counter module and reach only 520 in `+test=counters`.
- The equivalence proof in CI holds `scan_en` at 0; shift mode is covered by
  the scan shift simulation and the shift-mode timing only.
- The hand-off constraints match the project's setup at SS and hold at FF;
  hold at SS and setup at FF differ by the corners' insertion delays.
- No STATUS bit flags a saturated counter; software sees 0xFFFF.
- The placement stage stops on an unconstrained endpoint, an unclocked
  register or a loop, but an SDC name that matches nothing fails CI only in
  its early sign-off step, not in the flow itself.
- The spare clock gates have their clock input tied, so a fix that uses one
  must time its clock branch again.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, SRAM model, check benches |
| `model/` | Python reference model and vector generator |
| `tests/cases/` | generated test vectors |
| `tests/faults/` | deliberate faults that the own checks must catch |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, view and picture scripts |
| `tools/` | tool names, options and the synthesis and equivalence scripts ([tools/README.rst](tools/README.rst)) |
| `scripts/` | own checks, reports and hand-off scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and records |

## Building and testing

The project needs the machine's `signoff` command, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures, reports and the GDS merge, and Python 3.
Outputs go to `build/`.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, bench and mutants, flow to placement, early sign-off, floorplan and scan checks, equivalence |
| `make synth floorplan place cts route final gds` | the layout stages, each restarted only when its inputs change |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the own checks |
| `make handoff` | the hand-off set in `build/niort_ecc/handoff/` |
| `make report-hold report-paths` | hold buffers by endpoint class and the worst SRAM paths |
| `make report-figures report-hold-gap` | cells, area, wire length and delay cells by class; hold slack at each repair stage against sign-off |
| `make check-spares check-spares-fault` | the spare cell check on the placed layout, and its seen failure |
