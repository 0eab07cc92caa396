# Niort-ECC

Niort-ECC is the chipkill ECC codec of a DDR5 memory controller for one
lockstep pair of channels. It decodes each 128-byte line as eight interleaved
Reed-Solomon (20,16) codewords over GF(2^8), corrects any one failed x4
device, returns any two-device error with poison, and encodes the write path
at one line every two cycles in each direction. It is hardened as one flat
ASAP7 block, `niort_ecc`, at 1.125 GHz, with ten 64x64 two-port SRAMs as the
alignment buffer.

![Layout of niort_ecc](doc/niort_ecc.png)

## Status

The design is signed off on its frozen outline. A clean checkout of commit
aa76d5e ran `make signoff` (run 9,
[runs/009_outline_closure.rst](runs/009_outline_closure.rst)): SIGNOFF PASS
with 27 checks passed, the die-area goal of 16,098 um2 judged, and all six
own checks passed. Its final DEF equals that of runs 7 and 8, so the figures
below, which come from run 7 at commit 45c3a8e, stand for it. The RTL is
frozen as of commit 45c3a8e, and the outline is a fixed setting of the
floorplan stage.

Still open or weak, and listed here rather than in `signoff/pending`
because nothing fails:

- SRAM timing, power and IR drop rest on the kit's abstract, typical-only
  SRAM view (10% derate), so those figures are estimates.
- The sign-off DRC deck runs on 36 of the die's 180 windows per draw. Draws
  with further seeds on the final layout are recorded in run 9; the windows
  that they have not reached are listed there.
- The static IR drop of run 7 (0.68%) was taken at the whole run's average
  power. Sign-off now judges power and IR drop in the full-load window, where
  a sign-off run of the power and IR checks alone gave 1.64% (limit 3%).
- Hold margin at FF is thin (+2.7 ps, on scan-chain links), while 4,313 hold
  buffers serve paths with a median of 12 to 38 ps of hold slack per class
  (run 9, section 3): the flow over-repairs hold.
- The bench drives the protocol-error counter, the uncorrectable counter and
  the corrected-error counter of device 11 to saturation and past it
  (`+test=saturate`). The other 19 device counters are instances of the same
  counter module and reach only 520 in `+test=counters`.
- The equivalence proof in CI holds `scan_en` at 0; shift mode is covered by
  the scan shift simulation and the shift-mode timing only.

## Targets and results

Each figure comes from run 7 at commit 45c3a8e: the sign-off command's
report, or the own check named in the last column.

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
| Starting utilization | 52% | 52.6% (62.6% after routing) | `scripts/check_floorplan.py` |
| Outline | 2:1 | core 173.124 x 86.400 um | `scripts/check_floorplan.py` |
| Keep-out: no cells, no signal wire below M6 | 0 | 0 cells, 0 wire segments | `scripts/check_floorplan.py` |
| Signal layers | M1 to M7 | M2 to M7 used | sign-off routing |
| Static IR drop per rail | 3% | 0.68% | sign-off ir (SRAM as estimate) |
| SLVT share of cells | 35% | 0% | `scripts/vt_mix.py` |
| Flops behind clock gates | 90% | 98.6% | `scripts/clock_gating.py` |
| Idle power, standard cells | 15% of full load | 5.5% (2.07 of 37.6 mW, TT) | `scripts/power_windows.sh` |
| 25% load power, standard cells | 40% of full load | 30.9% | `scripts/power_windows.sh` |
| Workload power, cells and SRAMs | none | 29.8 mW (SRAM part an estimate) | sign-off power |
| Lines and branches covered | 90% | 100% and 100% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off mutants |
| DRC, LVS, routing | no violation | 0, clean, 0 | sign-off drc, lvs, routing |
| No control output unknown after reset | 0 | 0 | `scripts/reset_check.sh` |
| Scan chains | 16, full scan | 16 chains of 486 to 569 flops shift | `scripts/scan_shift.sh` |

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, SRAM model, check benches |
| `model/` | Python reference model and vector generator |
| `tests/cases/` | generated test vectors |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and view scripts |
| `tools/` | tool names, options and the synthesis and equivalence scripts ([tools/README.rst](tools/README.rst)) |
| `scripts/` | own checks for targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and records |

## Building and testing

The project needs the machine's `signoff` command, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures and the GDS merge, and Python 3. Outputs go
to `build/`.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, bench and mutants, flow to placement, early sign-off, floorplan and scan checks, equivalence |
| `make synth floorplan place cts route final gds` | the layout stages, each restarted only when its inputs change |
| `make handoff` | abstract LEF, Liberty (SS, FF), netlist, SPEF and SDC in `build/niort_ecc/handoff/` |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the own checks |
