# Niort-ECC

Niort-ECC is the chipkill ECC codec of a DDR5 memory controller for one
lockstep pair of channels. It decodes each 128-byte line as eight interleaved
Reed-Solomon (20,16) codewords over GF(2^8), corrects any one failed x4
device, returns any two-device error with poison, and encodes the write path
at one line every two cycles in each direction. It is hardened as one flat
ASAP7 block, `niort_ecc`, at 1.2 GHz (release 1.3; releases 1.0 to 1.2 ran at
1.125 GHz), with ten 64x64 two-port SRAMs as the alignment buffer.

![Final layout of niort_ecc, cells colored by unit](doc/niort_ecc.png)

The picture shows the final layout of release 1.3 (run 18) with each placed
cell colored by its unit (written by `flow/unit_picture.py`) and the spare
cells in magenta. Read data enters from the PHY pins on the south edge,
passes the ingress registers, the two rows of SRAM pairs and the syndrome,
locator and correction logic, and leaves through the return queue at the
host pins on the north edge. The write path and encoder take the west strip,
beside the monitor keep-out.

## Release 1.3

Release 1.3 is the 1.2 GHz grade: release 1.2's function (STATUS bit 7
SATURATED, IRQ_ENABLE bit 7, ID 0x4E450002) built again on all layers at a
core clock of 833 ps and a register clock of 1,666 ps, still divided by two
from the same source. It serves a lockstep pair at DDR5-9600, 600 million
lines a second, at one line every two cycles. It is a drop-in for release
1.2: the outline, the pins in their places and order, the keep-out, the SRAM
rows, the power grid, the layers, the supplies and the register map are
release 1.2's. No stage was added, so the read latency stays 7 cycles
(5.83 ns). The time came from a return queue whose clock gates no longer see
`host_rd_ready` (specification, section 14.3), SLVT on the output path of
that queue (254 cells, 0.6%), and the wide clock buffers moved onto the
supply straps, which took the static drop below release 1.2's.

Release 1.3 is signed off (run 18 at commit 5baf614 with `--record`, and the
release run, run 19, at commit 2d3f99f with `--release`: SIGNOFF PASS), and
meets every timing, power, drop and drop-in target of the grade. Of the
DRC deck's 180 windows, 29 passing draws reached 168; the 12 others, mostly
over the monitor keep-out or an SRAM, are listed in run 18's record. The
figures below are run 18's; run 19 rebuilt the same final DEF.

For the driver nothing changes: the register map, the ID value 0x4E450002,
the interrupt and every protocol rule are release 1.2's.

For the integrator:

- Timing views, netlist, SPEF, standalone constraints and the power reports
  are new, for 833 and 1,666 ps. The standalone constraints count the port
  budgets from the clock ports with the new insertion delays folded in
  (`clock_insertion.txt`); the budgets themselves are release 1.2's absolute
  delays, and the half-period budgets of the resets, interrupt and scan
  ports follow the new periods (416.5 and 833 ps).
- The abstract has release 1.2's 2,480 pins in name, layer and shape and its
  obstructions, plus obstructions on the SLVT implant layers (SLVTN, SLVTP)
  over the outline, which are left open over the monitor keep-out like the
  LVT ones (integration notes, section 3).
- Standard cells draw 40.07 mW at full load (TT), 66.8 pJ a line, against
  36.78 mW and 65.4 pJ at 1.125 GHz, and the SRAMs 33.9 mW (estimate). The
  block's own static drop is 1.61% (VDD) and 1.47% (VSS), so the chip's
  shares of the integration notes stand.

| Figure | Release 1.2 (runs 13, 14) | Release 1.3 (run 18) |
|---|---|---|
| Core / register clock period | 889 / 1,778 ps | 833 / 1,666 ps |
| Setup at SS, func / shift | +34.2 / +2,135 ps | +27.3 / +2,195 ps |
| Hold at FF / SS | +3.5 / +15.3 ps | +5.8 / +19.3 ps |
| Read latency | 7 cycles, 6.22 ns | 7 cycles, 5.83 ns |
| Placed cells, cell area | 43,114, 6,780.2 um2 | 42,563, 6,867.0 um2 |
| SLVT share | 0% | 0.6% (254 cells, all in the return queue) |
| Hold-repair cells | 1,353 (release 1.1's layout) | 1,160 |
| Standard cells at full load, TT | 36.78 mW, 65.4 pJ a line | 40.07 mW, 66.8 pJ a line |
| Sign-off power, cells and SRAMs | 68.04 mW | 73.34 mW |
| Static drop VDD / VSS | 2.12% / 1.79% | 1.61% / 1.47% |
| Routed signal wire | 350,907 um | 347,775 um |
| Flops behind clock gates | 98.2% of 9,040 | 97.6% of 9,100 |

## Targets and results

Each figure comes from run 18 at commit 5baf614
([runs/018_signoff_833.rst](runs/018_signoff_833.rst)), a fresh clone beside
the locked limits with an empty build folder and an empty home folder, which
ran `make signoff THREADS=8 SIGNOFF_ARGS=--record`: the sign-off command's
report, or the own check named in the last column. Figures that include the
SRAMs rest on the kit's typical-only SRAM view and are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 889 ps; grade: 833 ps | setup slack +27.3 ps at 833 ps | sign-off slack, goals |
| Register clock | 1,778 ps; grade: 1,666 ps | met at 1,666 ps | sign-off slack, goals |
| Hold at FF (and SS), both modes | 0 ps | +5.8 ps (+19.3 ps) | sign-off slack |
| Scan shift mode at 200 MHz | 5 ns | setup +2,195 ps, hold +5.8 ps | sign-off slack |
| Port registers within the skew window | 41.7 ps | 37.1 ps | sign-off clocks |
| Read throughput | 8 / codewords per cycle | 2 cycles a line at 4 codewords | bench workload |
| Write throughput | 2 cycles a line | 2 cycles a line | bench workload |
| Read latency | 10 cycles; grade: 7 | 7 cycles (5.83 ns) | bench workload, goals |
| Codewords per cycle | 2 to 4; grade: 4 | 4 | bench workload, goals |
| Placed cells | about 50,000 (estimate) | 42,563 (35,686 logic cells), 512 of them spares | sign-off placement |
| Die area (frozen outline) | 16,098 um2 | 16,098 um2, die 177.444 x 90.720 um | sign-off size |
| Starting utilization | 52% | 52.2% at the floorplan | floorplan stage |
| Outline | 2:1 | core 173.124 x 86.400 um | `scripts/check_floorplan.py` |
| Keep-out: no cells, no signal wire below M6 | 0 | 0 cells, 0 wire segments | `scripts/check_floorplan.py` |
| Signal layers | M1 to M7 | M2 to M7 | sign-off routing |
| Static IR drop per rail, full load, SRAM at 2 mW or more | 3%; grade: 2.12% VDD, 1.79% VSS | 1.61% VDD, 1.47% VSS, estimate | sign-off ir, `scripts/ir_rails.py` |
| SLVT share of cells | 35% | 0.6% | `scripts/vt_mix.py` |
| Flops behind clock gates | 90% | 97.6% of 9,100, spares counted | `scripts/clock_gating.py` |
| Idle power, standard cells | 15% of full load | 5.2% (2.09 of 40.07 mW, TT) | `scripts/power_windows.sh` |
| 25% load power, standard cells | 40% of full load | 30.9% (12.40 of 40.07 mW, TT) | `scripts/power_windows.sh` |
| Full-load power, standard cells | grade: 42.4 mW at TT | 40.07 mW, 66.8 pJ a line | `scripts/power_windows.sh` |
| Full-load power, cells and SRAMs | none | 73.3 mW at TT, SRAMs 33.9 mW (estimate) | sign-off power |
| host_rd_ready on no clock gate enable | 0 | 0 of 132 endpoints | `scripts/ready_endpoints.tcl` |
| Abstract against release 1.2's | pins and obstructions equal, new implants aside | 2,480 pins equal, obstructions added on SLVTN, SLVTP | `scripts/lef_digest.py` |
| Spare cells | about 1% of placed cells, every point within 20 um | 512 in 32 sets (1.22%), every point within 17.0 um | `scripts/check_spares.py` |
| Lines and branches covered | 90% | 100% and 100% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (20 of 20 with the replay bench) | sign-off mutants |
| DRC, LVS, routing | no violation; grade: all 180 windows drawn | 0, clean, 0; 168 of 180 windows drawn by 29 passing draws, 12 not reached | sign-off drc, lvs, routing |
| No control output unknown after reset | 0 | 0 | `scripts/reset_check.sh` |
| Scan chains | 16, full scan | 16 chains of 493 to 574 flops shift, spares included | `scripts/scan_shift.sh` |
| Hand-off constraints time as the project's | 1 ps | 0.001 ps at most, every port | `scripts/handoff_sdc_check.sh` |

## Releases

Release 1.3 is built from this checkout. Its release run is run 19 at
commit 2d3f99f (section 7 of run 18's record); it is tagged `v1.3`, and should the tag not come through,
the commit names it. To rebuild it and its hand-off set from a fresh clone
beside the locked limits:

    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make handoff THREADS=8

The hand-off set lands in `build/niort_ecc/handoff/`: merged GDS, abstract
LEF, Liberty at SS and FF, the final netlist, SPEF at SS and FF, standalone
constraints of both modes, the clock insertion delays, the idle, 25% and
full-load power reports at 1.2 GHz with the VCD of each window, and a
manifest with each file's hash and the commit.
[doc/integration.rst](doc/integration.rst) is the integration team's guide
to it.

The earlier releases are rebuilt from their own commits, in a fresh clone,
by the same two commands.

- Release 1.2: commit cbed79d (tag `v1.2`, signed off at 703e6e7, run 14).
  There, `make signoff` rebuilds release 1.1 from its RTL, makes the
  metal-only change on its final database and signs it off; the hand-off set
  lands in `build/niort_ecc_eco/handoff/`. `make handoff` needs the patched
  sources that `make signoff` writes first (`make eco-src` alone also makes
  them).
- Release 1.1: commit 0e891f8 (tag `v1.1`, signed off at 6d01773, run 12);
  set in `build/niort_ecc/handoff/`.
- Release 1.0: commit 65b3170 (signed off at 8e5a19e, run 10); its `v1.0` tag
  did not come through the landing of that release.

These commits hold release 1.1's testbench, which the locked copy has since
replaced with release 1.2's, so the sign-off command's lock item fails when
they are run beside the locked copy. Their layouts and hand-off sets rebuild
as before, and their run records keep the sign-off they had.

Estimates: the SRAM is the kit's `fakeregfile_64x64`, with an abstract LEF, a
typical-only Liberty and no layout. Every figure that includes SRAM timing
(timed with a 10% derate), SRAM power or the SRAM currents of the IR drop is
an estimate, and the SRAMs are empty cells in the GDS.

Open or weak, and listed here rather than in `signoff/pending` because
nothing fails:

- The hold margin rests on a measured gap: the post-route floor of 7 ps
  assumes the routed extraction reads at most a few ps above sign-off near
  zero (measured again on this layout: at most 2.9 ps over the endpoints near zero). Worst hold is +5.8 ps at
  FF.
- The port registers of the return queue's output path sit within 37.1 ps
  of the mean clock arrival, against a window of 41.7 ps at 833 ps.
- The sign-off DRC deck checks 36 of the die's 180 windows per draw. The
  release 1.3 layout was drawn 29 times by passing draws (run 18's and seeds
  1 to 28), 168 windows in all, and the last five draws added none. The 12
  windows not reached lie mostly over the monitor keep-out or an SRAM; they
  are listed in run 18's record, section 5, and were not checked on this
  layout.
- The replay bench of `tests/bench` catches the return queue's mutant that the
  locked bench misses; the sign-off command does not count an extra bench at
  a release, and its bench and gate-level checks run the locked bench alone.
- The bench does not take a protocol-counter step of several errors to
  exactly 0xFFFF; "not set at 0xFFFF" is shown with single steps. Only device
  counter 11 of 20 is saturated by the bench.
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
  must time its clock branch again.
- The static drop of each rail is judged by an own script on the sign-off
  run's pin voltages; sign-off's goal holds the worse rail only.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL with release 1.2's function, one module per file |
| `tb/` | self-checking testbench of release 1.2 (locked), SRAM model, check benches |
| `model/` | Python reference model and vector generator |
| `tests/cases/` | generated test vectors |
| `tests/faults/` | deliberate faults that the own checks must catch |
| `tests/bench/` | a second bench of the block: replay responses under stalls and resets |
| `tests/reference/` | digest of release 1.2's abstract LEF, against which the hand-off LEF is checked |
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
| `make report-ready` | every endpoint that `host_rd_ready` reaches, failing on a clock gate enable |
| `make check-handoff-lef check-handoff-lef-fault` | the hand-off LEF against release 1.2's, and its seen failure |
| `make report-figures report-hold-gap` | cells, area, wire length and delay cells by class; hold slack at each repair stage against sign-off |
| `make check-spares check-spares-fault` | the spare cell check on the placed layout, and its seen failures |
