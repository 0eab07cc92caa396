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
(written by `flow/unit_picture.py`). Read data enters from the PHY pins on the
south edge, passes the ingress registers, the two rows of SRAM pairs and the
syndrome, locator and correction logic, and leaves through the return queue
at the host pins on the north edge. The write path and encoder take the west
strip, beside the monitor keep-out.

## Targets and results

Each figure comes from the release run, run 10 at commit 8e5a19e
([runs/010_release.rst](runs/010_release.rst)): the sign-off command's report,
or the own check named in the last column. Figures that include the SRAMs
rest on the kit's typical-only SRAM view and are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 889 ps | setup slack +22.0 ps | sign-off slack |
| Hold at FF (and SS) | 0 ps | +2.7 ps (+15.6 ps) | sign-off slack |
| Register clock | 1,778 ps | met, as above | sign-off slack |
| Scan shift mode at 200 MHz | 5 ns | setup +2,123 ps, hold +2.7 ps | sign-off slack |
| Read throughput | 8 / codewords per cycle | 2 cycles a line at 4 codewords | bench workload |
| Write throughput | 2 cycles a line | 2 cycles a line | bench workload |
| Read latency | 10 cycles | 7 cycles | bench workload |
| Codewords per cycle | 2 to 4 | 4 | bench workload |
| Placed cells | about 50,000 (estimate) | 45,809 (36,183 logic cells) | sign-off placement |
| Die area (frozen outline) | 16,098 um2 | 16,098 um2, die 177.444 x 90.720 um | sign-off goals |
| Starting utilization | 52% | 52.6% (62.6% after routing) | `scripts/check_floorplan.py` |
| Outline | 2:1 | core 173.124 x 86.400 um | `scripts/check_floorplan.py` |
| Keep-out: no cells, no signal wire below M6 | 0 | 0 cells, 0 wire segments | `scripts/check_floorplan.py` |
| Signal layers | M1 to M7 | M2 to M7 used | sign-off routing |
| Static IR drop per rail, full load, SRAM at 2 mW or more | 3% | 1.64% (VSS), 1.49% (VDD), estimate | sign-off ir |
| SLVT share of cells | 35% | 0% | `scripts/vt_mix.py` |
| Flops behind clock gates | 90% | 98.6% | `scripts/clock_gating.py` |
| Idle power, standard cells | 15% of full load | 5.5% (2.07 of 37.6 mW, TT) | `scripts/power_windows.sh` |
| 25% load power, standard cells | 40% of full load | 30.9% (11.6 of 37.6 mW, TT) | `scripts/power_windows.sh` |
| Full-load power, cells and SRAMs | none | 68.8 mW at TT, SRAMs 31.9 mW (estimate) | sign-off power |
| Lines and branches covered | 90% | 100% and 100% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off mutants |
| DRC, LVS, routing | no violation | 0, clean, 0 | sign-off drc, lvs, routing |
| No control output unknown after reset | 0 | 0 | `scripts/reset_check.sh` |
| Scan chains | 16, full scan | 16 chains of 486 to 569 flops shift | `scripts/scan_shift.sh` |
| Hand-off constraints time as the project's | 1 ps | 0.001 ps at most, every port | `scripts/handoff_sdc_check.sh` |

## Release 1.0

Release 1.0 is tagged `v1.0`. It was signed off at commit 8e5a19e, and the
commits after it add only the record of that run, this README, the run table
and the review table. It contains the frozen RTL
(last RTL change 6c494cb), its testbench, reference model and vectors, the
constraints of both modes, the synthesis, scan, floorplan, power grid,
placement, clock tree, routing and view scripts, the sign-off configuration
with the locked limits, and the documents in `doc/`. A clean checkout of that
commit ran `make signoff` with eight threads: SIGNOFF PASS under `--release`
with every check passed, and all seven own checks passed. `make handoff` then
built the hand-off set from the same checkout.

To rebuild the release and its hand-off set from a clean checkout:

    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make handoff THREADS=8

The hand-off set lands in `build/niort_ecc/handoff/`: merged GDS, abstract
LEF, Liberty at SS and FF, the final netlist, SPEF at SS and FF, standalone
constraints of both modes, the clock insertion delays, the idle, 25% and
full-load power reports with the VCD of each window, and a manifest with each
file's hash and the commit. [doc/integration.rst](doc/integration.rst) is the
integration team's guide to it.

Estimates: the SRAM is the kit's `fakeregfile_64x64`, with an abstract LEF, a
typical-only Liberty and no layout. Every figure that includes SRAM timing
(timed with a 10% derate), SRAM power or the SRAM currents of the IR drop is
an estimate, and the SRAMs are empty cells in the GDS.

Open or weak, and listed here rather than in `signoff/pending` because
nothing fails:

- The sign-off DRC deck checks 36 of the die's 180 windows per draw. Fifteen
  draws on the final layout passed and reached 164 windows; the 16 that no
  draw reached lie mostly over the keep-out and the SRAMs
  ([run 9](runs/009_outline_closure.rst), section 4).
- Hold margin at FF is thin (+2.7 ps, on scan-chain links), while the
  4,313 hold buffers serve paths with a median hold slack of 12 to 38 ps per
  class: the flow over-repairs hold (run 9, section 3).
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
