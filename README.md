# Niort-ECC

Niort-ECC is the chipkill ECC codec of a DDR5 memory controller for one
lockstep pair of channels. It decodes each 128-byte line as eight interleaved
Reed-Solomon (20,16) codewords over GF(2^8), corrects any one failed x4
device, returns any two-device error with poison, and encodes the write path
at one line every two cycles in each direction. It is hardened as one flat
ASAP7 block, `niort_ecc`, at 1.2 GHz (releases 1.3 to 1.6; releases 1.0 to
1.2 ran at 1.125 GHz), in three layouts: release 1.3's for the first die's
slot with ten 64x64 two-port SRAMs as the alignment buffer, the column
derivative of release 1.4 for the next die's slot, and the register-file
derivative of release 1.5, release 1.3's slot with the buffer in five
128-word register files on an outline 11% smaller. Release 1.6 is release
1.3's layout with write-path error injection, carried as an all-layer ECO
on its routed database. Release 1.7 is a 1.3 GHz grade of release 1.6's
function, a full-layer layout in release 1.3's slot, and release 1.8 is
that grade with its power recovered, which replaces release 1.7's layout.
Releases 1.3.1, 1.4.1, 1.5.1, 1.6.1 and 1.8.1 are these five layouts built
again with the replay send rule of the interface document, section 4.4,
and with the SRAM pins' setup and hold checks derated, and replace releases
1.3, 1.4, 1.5, 1.6 and 1.8.

## Releases 1.3.1 to 1.8.1: replay responses below full load

A replay response used to wait for a cycle in which no decoded beat
entered the return path in that cycle or the next. While lines arrive
every two or three cycles no such cycle comes, so a tag that overflowed or
lost its read port got its replay response (and the controller its tag
back) only when the stream ended. The return unit now sends a replay
response in any cycle in which the queue is empty, the port is free and no
decoded beat enters (interface document, section 4.4, which also gives the
bound). Admission, the stall allowance and the read latency are unchanged;
a replay response delays decoded beats only while the host stalls it. The
same change is in every layout's RTL, and the ID register is unchanged.

Three checks were weaker than stated and are restored with it: the SRAM
pins' setup and hold checks now take the 10% derate that their typical-only
view calls for (55 ps in place of 50 ps each), coverage counts the field
package's functions that run on live data, and CI runs early sign-off and
the equivalence proof on every layout's placed netlist.

Every layout was built again from synthesis and signed off (run 36,
[runs/036_return_mend.rst](runs/036_return_mend.rst)), the figures below.
The release run, run 37 in a clean clone (section 5 of the same record),
gave SIGNOFF PASS with `--release` on all five layouts (record 25 of 25
each) with the same five final DEFs, and the own checks of the part (17 of
17, with the other four layouts and release 1.7 rebuilt), release 1.3.1,
1.4.1 and 1.5.1 (13 of 13 each); release 1.6.1's own checks in that clone
were still running when this commit was made, and passed 15 of 15 on the
same DEF in run 36. The hand-off sets of release 1.3.1 and the part were
built there; the other three were not. CI's new steps passed one by one
in the working build; the whole of `make ci` was not run in a clean clone
before this commit.

| Figure | Target | 1.3.1 | 1.4.1 | 1.5.1 | 1.6.1 | 1.8.1 (the part) |
|---|---|---|---|---|---|---|
| Sign-off, run 36 | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS |
| Period, func | 833 ps; part 769 ps | 833 | 833 | 833 | 833 | 769 |
| Setup at SS | +20 ps | +23.7 | +45.0 | +39.2 | +22.0 | +21.2 |
| Hold at FF | +2.7 ps | +3.7 | +4.6 | +4.1 | +3.7 | +4.7 |
| SRAM ports: setup at SS, hold at FF (estimate) | +20, +2.7 ps | +84.4, +4.8 | +55.5, +10.6 | +57.6, +7.5 | +82.4, +4.8 | +88.0, +13.9 |
| Standard cells at full load, TT | 42.4 mW; part 42.5 mW | 39.82 | 41.69 | 37.78 | 40.80 | 40.19 |
| Quarter and idle of full load | 40%, 15% | 31.1, 5.4% | 31.5, 6.2% | 31.1, 5.2% | 31.0, 5.4% | 32.0, 6.6% |
| Static drop VDD, VSS (estimate) | 2.12%, 1.79% | 1.68, 1.52% | 1.17, 1.27% | 1.06, 1.00% | 1.70, 1.55% | 1.89, 1.40% |
| Lines, branches covered | 90% | 98.7, 98.2% | 98.7, 98.2% | 98.7, 98.2% | 98.8, 98.3% | 98.8, 98.4% |
| Final DEF (SHA-256) | -- | 27d5fa21... | f270d943... | 9b9bc961... | a3507472... | 1035179a... |

Release 1.6.1's ECO on release 1.3.1 also drives one spare flop's clock
through a new buffer, because the ECO's wires took that flop's clock slew
over 60 ps (run 36's record, section 3).

For the integrator: slot, outline, pins, supply pins, grid, abstract and
port budgets are those of each layout's earlier release. The host read
port sends replay responses earlier below full load; a controller that
matches responses by tag, as section 4.4 requires, needs no change. Timing
views, netlists, SPEF, constraints, insertion delays and power reports
are new in each hand-off set (`make handoff VARIANT=...`).

Open or weak in releases 1.3.1 to 1.8.1:

- DRC: each layout's sign-off drew its 36 windows once; the seed draws
  that reached most of each die's windows on the earlier layouts were not
  run on these.
- Hold at FF is +3.7 to +4.7 ps against +2.7 ps; the part's setup is
  +21.2 ps against +20 ps.
- Coverage: three one-return arms of the field package's position
  functions are reached by the bench but not recorded by the simulator's
  coverage counter, so they count as missed.
- The SRAM and drop figures rest on the typical-only SRAM view and are
  estimates.
- Unit proofs: as for release 1.8 (`niort_return` has none; the compare
  bench with the replay change patched into release 1.7's RTL stands for
  it, with `scan_en` at 0).
- Releases 1.3 to 1.8 are rebuilt only from their own commits, and their
  figures below were measured with the SRAM checks at their typical values
  and with the field package out of coverage.

| Release 1.8.1, the part (cells colored by unit) |
|---|
| ![Release 1.8.1's final layout, cells colored by unit](doc/niort_ecc_g1300_release_1.8.1.png) |

The picture is `flow/final_picture.tcl`'s drawing of run 36's final DEF of
the part (1035179a...).

## Release 1.8: power recovery on the 1.3 GHz grade

Release 1.8 takes power back from the 1.3 GHz grade. It replaces release
1.7's layout under the same level, variant and configuration
(`niort_ecc_g1300`, `VARIANT=g1300`): the same clocks (769 / 1,538 ps),
function cycle for cycle, slot, pins and grid, and every target of release
1.7, with standard cells at full load brought from 45.28 to 39.73 mW (61.1
pJ a line, limit 42.5 mW). The RTL change is the correction unit's delay
line, now four slots written in turn and read four cycles later through a
4:1 select, so each data bit is written once on its way instead of four
times (specification, section 19.3). The layout flow builds the grade's
clock tree balanced, times the output budgets as sign-off does, and keeps
the post-route delay cells off setup paths (section 19.4). Release 1.8 is
signed off and was the part until release 1.8.1: run 34 at commit d9525b2 with `--record` gave
SIGNOFF PASS (28 checks, goals 14 of 14) and the own checks 17 of 17; the
release run, run 35 at commit ee5ec03 with `--release`, gave SIGNOFF PASS
(29 checks, record 25 of 25) with the same final DEF (8d67bfb9...), the own
checks 17 of 17 with releases 1.3 to 1.6 rebuilt from this checkout and
release 1.7 in a fresh clone of its release commit, each to its released
final DEF, and the hand-off set. CI ran its 46 steps in a clean clone in 12
minutes 39 seconds at four threads.
The figures below are run 34's (commit d9525b2; runs/034_power_signoff.rst),
and the breakdown that chose the changes is run 33's
(runs/033_power_breakdown.rst).

| Figure | Target | Release 1.7 (run 31) | Release 1.8 (run 34) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS | PASS (run 34: 28 checks, goals 14 of 14; run 35: 29 checks, record 25 of 25) |
| Standard cells at full load, TT | 42.5 mW (65.4 pJ a line) | 45.28 mW (69.6 pJ) | 39.73 mW (61.1 pJ) |
| Quarter load / idle | 14.44 / 2.94 mW, 40% / 15% of full | 14.46 / 2.95 mW, 31.9% / 6.5% | 12.69 / 2.63 mW, 31.9% / 6.6% |
| Leakage at full load (LVT / SLVT) | -- | 0.094 mW (0.056 / 0.038) | 0.077 mW (0.058 / 0.019) |
| Sign-off power, cells and macros | reported, no goal | 81.14 mW | 75.71 mW |
| Setup at SS, func | +20 ps | +21.2 ps | +28.7 ps |
| Hold at FF / SS, both modes | +2.7 ps | +6.0 / +18.5 ps | +3.9 / +17.2 ps |
| Port registers against the skew window | 38.5 ps | 14.1 ps | 18.6 ps |
| Each SRAM port: setup at SS / hold at FF | +20 / +2.7 ps | +99.5 / +18.2 ps | +86.6 / +18.7 ps (gate enables +74.6) |
| Read latency, codewords a cycle | 7 cycles, 4 | 7, 4 | 7, 4 |
| Placed cells, cell area | -- | 44,016, 7,120.8 um2 | 43,006, 7,132.1 um2 |
| Flops behind clock gates | 90% | 97.3% of 9,319 | 97.3% of 9,363 |
| SLVT share | 35% | 5.4% (2,381 cells) | 3.2% (1,362 cells) |
| Static drop VDD / VSS, SRAMs at 3.67 mW (a bound) | 2.12% / 1.79% | 1.74% / 1.46% | 1.85% / 1.19% |
| Routed wire | -- | 362,675 um | 371,936 um |
| Scan chains (clk, reg_clk) | within one flop | 587, 514 | 589-590, 514 |
| Spares | 512, every point within 20 um | 512, 17.0 um | 512, 16.9 um |
| Abstract pins, die area | release 1.3's | equal (2,480), 16,098 um2 | equal (2,480), 16,098 um2 |
| DRC, LVS, routing | no violation | 0, clean, 0 | 0, clean, 0; 170 of the 180 windows drawn by 33 passing draws, 10 not reached (keep-out 4, SRAMs 6) |

The saving of 5.55 mW is 4.87 mW from the delay line, 0.69 mW from the
balanced clock tree and 0.39 mW from timing the output budgets as sign-off
does (fewer SLVT and repair cells), against 0.40 mW that the pointer gate's
layout drew with the timing-driven tree (run 34's record, sections 1 and
4). By class: flops -3.75, clock tree -1.81, delay cells -0.26, other
buffers -0.47 and logic +0.73 mW.

For the integrator: nothing changes at the block's edge. Slot, outline,
pins, keep-out, supply pins, power grid and abstract pins are release 1.3's,
the port budgets are unchanged, and the function and register map (ID
0x4E450003) are release 1.7's cycle for cycle. The timing views, netlist,
SPEF, standalone constraints, clock insertion delays and power reports are
new (`make handoff VARIANT=g1300`): the insertion delay of `clk` is about
30 ps shorter at SS (mean 238.7 ps) and 17 ps at FF (139.6 ps), so a top
balanced to release 1.7's must take the new figures. The block draws 5.55
mW less at full load, and the drop stays within the chip's shares
(integration notes, section 17).

Open or weak in release 1.8:

- Hold at FF is +3.9 ps against +2.7 ps (host write data into the
  encoder's input register).
- DRC: 33 passing draws (sign-off's own and seeds 1 to 32, run 34's
  record, section 9) reached 170 of the die's 180 windows; the 10 not
  reached lie over the monitor keep-out (4) or an SRAM (6) and were not
  checked on this layout.
- The flow still reads host input paths about 5 ps away from sign-off
  (setup above, hold below); output paths now match within 1 to 6 ps.
- Unit proofs: `niort_align` and `niort_encode` are proved (the encoder
  with `core_reset` held at 0, its reset left to the bench's reset tests);
  `niort_correct`, `niort_return` and `niort_ingress` changed their
  registers and have none. The compare bench against release 1.7 stands
  for them, with `scan_en` at 0 only.
- The drop figures take each SRAM at 3.67 mW, a bound for the 2.31 mW
  target; the SRAM lead window was not timed at shifted leads.

| Release 1.8, the 1.3 GHz grade with its power recovered (cells colored by unit) |
|---|
| ![Release 1.8's final layout, cells colored by unit](doc/niort_ecc_g1300_release_1.8.png) |

## Release 1.7: the 1.3 GHz grade

Release 1.7 (`niort_ecc_g1300`, built with `VARIANT=g1300`, sign-off
configuration `signoff/niort_ecc_g1300.toml`) runs release 1.6's function
(ID 0x4E450003) cycle for cycle at 769 ps (core clock, 1.3 GHz) and 1,538
ps (register clock), for lockstep pairs at DDR5-10400 (650 million lines a
second each way). It is a full-layer implementation in release 1.3's slot:
outline, pins, keep-out, supply pins and power grid are release 1.3's. Its
RTL is release 1.6's with five timing changes in `rtl/g1300` (specification,
section 18.4). Release 1.7 is signed off: run 31 at commit 8aef224 with
`--record` gave SIGNOFF PASS (28 checks, goals 14 of 14); the release run,
run 32 at commit 8069173 with `--release`, gave SIGNOFF PASS (29 checks,
record 25 of 25) with the same final DEF (510706cb...), own checks 15 of 15
with releases 1.3 to 1.6 rebuilt to their released final DEFs, and the
hand-off set. The figures below are run 31's (runs/031_grade_signoff.rst;
specification, section 18). CI, with the grade's function checks, compare
bench, SRAM port activity test and placement added, ran its 42 steps in a
clean clone in 12 minutes 49 seconds at four threads (run 31's record,
section 4).

| Figure | Target | Release 1.6 (run 27, 833 ps) | Release 1.7 (run 31, 769 ps) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS | PASS (run 31: 28 checks, goals 14 of 14; run 32: 29 checks, record 25 of 25) |
| Periods, func | 769 / 1,538 ps | 833 / 1,666 ps | 769 / 1,538 ps |
| Setup at SS, func | +20 ps | +28.4 ps | +21.2 ps |
| Hold at FF / SS, both modes | +2.7 ps | +3.4 / +16.4 ps | +6.0 / +18.5 ps |
| Port registers against the skew window | 38.5 ps (5%) | 37.8 of 41.7 ps | 14.1 ps |
| Each SRAM port: setup at SS / hold at FF | +20 / +2.7 ps | -- | +99.5 / +18.2 ps at the least (specification, section 18.5) |
| Read latency, codewords a cycle | 7 cycles, 4 | 7, 4 | 7, 4 |
| Placed cells, cell area | -- | 43,696, 7,029.3 um2 | 44,016, 7,120.8 um2 |
| Flops behind clock gates | 90% | 97.7% of 9,151 | 97.3% of 9,319 |
| SLVT share | 35% | 0.6% | 5.4% (2,381 cells: return queue 2,089, locator 273) |
| Standard cells at full load, TT | 47.0 mW (72.3 pJ a line) | 41.05 mW (68.4 pJ) | 45.28 mW (69.6 pJ) |
| Quarter load / idle, share of full | 40% / 15% | 30.9% / 5.2% | 31.9% / 6.5% |
| Leakage at full load, TT | -- | -- | 0.094 mW (LVT 0.056, SLVT 0.038) |
| Sign-off power, cells and macros | -- | 74.27 mW | 81.14 mW |
| Static drop VDD / VSS | 2.12% / 1.79%, SRAMs at 2.31 mW | 1.61% / 1.51% | 1.74% / 1.46%, SRAMs at 3.67 mW (a bound) |
| Routed wire | -- | 375,015 um | 362,675 um |
| Scan chains (clk, reg_clk) | within one flop | 575-576, 514 | 587, 514 |
| Abstract pins | release 1.3's | equal | equal (2,480 pins) |
| Die area | release 1.3's | 16,098 um2 | 16,098 um2 |
| DRC, LVS, routing | no violation | 0, clean, 0 | 0, clean, 0; 168 of the 180 windows drawn by 27 passing draws, 12 not reached (keep-out 6, SRAMs 6) |

The increase of 4.23 mW over release 1.6 is +3.42 mW from the faster clock
at release 1.6's energy a cycle, +0.33 mW from SLVT (measured by taking the
2,381 cells back to LVT), +0.93 mW from the clock tree beyond the rate, and
-0.45 mW from sizing, hold cells and the RTL changes (specification,
section 18.8).

For the integrator: the slot, outline, pins (edges, order, layers,
positions), keep-out, supply pins, power grid and abstract pins are release
1.3's, so the part drops into the same place; the neighbours' port budgets
are unchanged in picoseconds (PHY 400 ps, host 490 ps, AXI4-Lite 890 ps),
which leaves the block 342, 252 and 621 ps inside; the timing views,
netlist, SPEF, standalone constraints, clock insertion delays and power
reports are new (`make handoff VARIANT=g1300`); the chip's supply shares
stand, since the drop stays within 2.12% and 1.79% with each SRAM taken at
3.67 mW, above the 2.31 mW of the target (integration notes, section 16).

Sign-off of releases 1.3, 1.4 and 1.5 from their own commits now fails the
lock item beside the grown lock, as it does for releases 1.0 to 1.2: the
lock gained release 1.6's bench patch and the replay bench. `signoff lock`
in fresh clones of 2d3f99f (1.3), 00593ab (1.4) and c3050b9 (1.5) gave LOCK
FAIL on 2, 2 and 1 of 17 files (`eco/tb.patch`, and the replay bench's
package for the first two). Those layouts still rebuild from this checkout
to their released final DEFs, which the grade's release run checks.

Open or weak in release 1.7:

- Setup at SS is +21.2 ps against the grade's +20 ps: `host_wr_valid` into
  the encoder's input gate enables and `host_rd_ready` into the select
  copies, some of them through hold cells that the input's hold at FF
  needs. Hold at FF is +6.0 ps.
- Unit proofs by the equivalence checker: `niort_align` is proved equal to
  release 1.6's; `niort_encode` gets no answer (its input register loads
  during a core reset, where release 1.6's did not), so `make unit-equiv`
  fails and is not in CI; `niort_return` and `niort_ingress` changed their
  registers and have no unit proof. The compare bench stands for them; it
  does not cover scan mode.
- DRC: 27 passing draws (sign-off's own and seeds 1 to 26, run 31's
  record, section 5) reached 168 of the die's 180 windows, every window
  without the keep-out or an SRAM over it; the 12 not reached lie 90 to
  100% over the monitor keep-out (6) or 67 to 85% over an SRAM (6) and were
  not checked on this layout.
- The drop figures take each SRAM at its full-load Liberty power, 3.67 mW,
  not at the target's 2.31 mW; they bound the drop at 2.31 mW from above.
- The SRAM lead window (about 25 to 66 ps) takes each port's slack as
  moving ps for ps with its lead; it was not timed at shifted leads.
- Whether the strap move of the buffer beside SRAM 9 would stand without
  holding it through legalization was not tried.
- Run 31's own checks failed the four release DEF rebuilds (the grade's
  settings reached them through the environment); the fix is in 6f8e0af and
  run 32 passed them.
- Mutant draw with seed 2 on release 1.6's build: its survivor (`niort_sram.sv`
  line 35) is caught by `make sram-reads`, not by the locked bench; the draw
  and the design stay as they are. Release 1.6's own open items (hold at FF
  +3.4 ps, 12 DRC windows not drawn) stay listed under release 1.6.

| Release 1.7, the 1.3 GHz grade (cells colored by unit) |
|---|
| ![Release 1.7's final layout, cells colored by unit](doc/niort_ecc_g1300.png) |

| Release 1.6 (release 1.3 with error injection, its cells in green) |
|---|
| ![Release 1.6's final layout, the ECO's cells marked in green](doc/niort_ecc_inject.png) |


| Release 1.3 (2:1, PHY south, host north) | Register-file derivative (2:1, five register files) |
|---|---|
| ![Release 1.3's final layout, cells colored by unit](doc/niort_ecc.png) | ![The register-file derivative's final layout, cells colored by unit](doc/niort_ecc_rf128.png) |

| Column derivative (1:2, PHY west, host east) |
|---|
| ![The column derivative's final layout, cells colored by unit](doc/niort_ecc_col.png) |

Each picture shows a final layout with each placed cell colored by its unit
(written by `flow/unit_picture.py`) and the spare cells in magenta, drawn
from the final DEF of the working build: release 1.3's equals run 19's,
the column derivative's run 22's, the register-file derivative's run 25's,
release 1.6's run 27's, with the ECO's 1,133 cells drawn enlarged in
green (`make eco-picture VARIANT=inject`), release 1.7's run 31's and release 1.8's run 34's. In the register-file derivative, read data enters from the PHY pins on
the south edge, passes the ingress registers, the align register, the
syndrome and locator logic in the band south of the register file row, the
correction logic between the register files, and leaves through the return
queue at the host pins on the north edge; the write path runs from the host
pins through the encoder, fenced into the strip west of the monitor
keep-out, to the PHY pins.

## Release 1.6

Release 1.6 adds write-path error injection, so that firmware can exercise
the read path's correction, poison, counters, STATUS and log on working
devices (interface, section 5.4; specification, section 17). Four
registers at 0x020 to 0x02C (INJECT_CONTROL with ARM, INJECT_DEVICE_A,
INJECT_DEVICE_B, INJECT_PATTERN) arm one injection, which XORs an 8-bit
pattern into one or two devices' symbols of all eight codewords of the next
line sent to the PHY, in both groups. ID reads 0x4E450003.

For the driver: a driver tells release 1.6 from releases 1.4 and 1.5
(0x4E450002) by ID; the four addresses answer SLVERR on those. The arm is
taken by the next line written on the pair whatever its address, because the
host write port carries no address or tag: firmware must stop every other
writer to the pair, drain the controller's write queue, program the
registers, arm, write and flush the test line, poll until ARM reads 0 and
resume (integration notes, section 15.3). This is a limitation of the
release. For the integrator: ports, pins, outline, keep-out, supplies,
power grid and abstract are release 1.3's; the timing views, netlist,
SPEF, standalone constraints and power reports are new (`make handoff
VARIANT=inject`).

The change is an ECO on release 1.3's routed database (`make
VARIANT=inject`, `eco.mk`): release 1.3 is rebuilt from its frozen RTL and
scripts (final DEF 353b3051...), the RTL and bench patches in `eco/` are
applied to a copy, the netlist patch written by `eco/netlist_patch.py`
(1,089 cells, 650 pins moved) is applied to release 1.3's synthesized
netlist, which sign-off takes as its synthesized netlist, and to the routed
database, where every cell of release 1.3 keeps its place. Release 1.6 is
signed off: run 27 at commit a30c1ce with `--record` gave SIGNOFF PASS (29
checks, goals 14 of 14) and its own checks 15 of 15; the release run, run 28
at commit d3a1343 with `--release`, gave SIGNOFF PASS (30 checks, record 25
of 25) with the same final DEF (25d4e8d2...), own checks 15 of 15 with the
three released layouts rebuilt to their released final DEFs, and the
hand-off set. runs/027 has the change list, the before-and-after table, the
paths through the new logic and what moved. CI ran 32 steps in 14 minutes
at four threads.

| Figure | Target | Release 1.3 (run 18) | Release 1.6 (run 27) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS | PASS (run 27: 29 checks; run 28: 30, record 25 of 25) |
| Cells added / removed / moved / resized | moved 0 | -- | 1,133 / 0 / 0 / 0 (fill 6,349 out, 5,680 in) |
| Nets routed again, of release 1.3's | as few as the change needs | -- | 1,765 of 44,008 (1,133 new nets) |
| Setup at SS, func / shift | +20 ps | +27.3 / +2,195 ps | +28.4 / +2,184.9 ps |
| Hold at FF / SS, both modes | +2.7 ps | +5.8 / +19.3 ps | +3.4 / +16.4 ps |
| Port registers against the skew window | 41.7 ps | 37.1 ps | 37.8 ps |
| Placed cells, cell area | -- | 42,563, 6,867.0 um2 | 43,696, 7,029.3 um2 |
| Flops behind clock gates | 90% | 97.6% of 9,100 | 97.7% of 9,151 |
| SLVT share | 35% | 0.6% | 0.6% |
| Standard cells at full load, TT | 42.4 mW | 40.07 mW | 41.05 mW (68.4 pJ a line) |
| Quarter load / idle, share of full | 40% / 15% | 30.9% / 5.2% | 30.9% / 5.2% |
| Sign-off power, cells and macros | -- | 73.34 mW | 74.27 mW |
| Static drop VDD / VSS | 2.12% / 1.79% | 1.61% / 1.47% | 1.61% / 1.51% |
| Routed wire | -- | 347,775 um | 375,015 um |
| Scan chains (clk, reg_clk) | within one flop | 573-574, 493 | 575-576, 514 |
| Abstract pins | release 1.3's | -- | equal |
| DRC, LVS, routing | no violation; every window the change crosses drawn | 0, clean, 0 | 0, clean, 0; 165 of the 177 windows drawn by 22 passing draws, 12 not reached (keep-out 5, SRAMs 7) |

Open or weak in release 1.6:

- DRC: the change's wiring crosses 177 of the die's 180 sign-off windows.
  22 passing draws (sign-off's own and seeds 1 to 21, run 27's record,
  section 8) reached 168 windows, 165 of the 177; the 12 not reached lie
  over the monitor keep-out (5) or an SRAM (7) and were not checked on this
  layout.
- Hold at FF is +3.4 ps against the 2.7 ps target, on the register reset
  input into `port_reg_reset`: the register clock's leaf that the four new
  register-clock gates joined arrives about 7 ps later at its flops, and
  took that from release 1.3's margin on the AXI and reset input paths.
- About 1,020 of the 1,765 rerouted nets of release 1.3 were routed again
  only because they ran over a new cell's pins or across a new flop; new
  wiring keeps the clock trunks' rule spacing through obstructions in the
  routing session, whose 1,309 markers against held wires are not counted
  (sign-off routing and DRC pass).
- Sign-off's rtl check leaves 244 of 30,051 compare points to random runs
  (the check-symbol bits of the PHY output register and syndrome registers),
  as release 1.2's ECO did; no difference was found.
- The arm cannot select a line (above). A mutant draw with seed 2 left one
  survivor on an old line (`niort_sram.sv` line 35); the default draw
  catches every mutant.

## Release 1.5

Release 1.5 adds the register-file derivative (layout `rf128`, built with
`VARIANT=rf128`): release 1.3's function for legal traffic, register map (ID
0x4E450002), 1.2 GHz grade and locked bench, with the alignment buffer in
five `fakeregfile_128x64` (macro j holds bits [64j+63:64j] of both groups,
group g of tag t at entry {t, g}) on a 2:1 outline at 52% (specification,
section 16). Its pins keep release 1.3's edges and order, and the monitor's
keep-out is release 1.3's box. Releases 1.3 and 1.4 stay in the tree and
build exactly as released: the derivative's RTL lives in `rtl/rf128` and is
named only by `design_rf128.json`, its settings live in `flow/rf128`, and the
release run builds both other layouts and compares their final DEFs with the
released ones.

The derivative is signed off: run 25 at commit c8ce9a0 with `--record`
gave SIGNOFF PASS (28 checks, goals 12 of 12, among them the die area of
14,291 um2); of its own checks, 12 of 13 passed there, and the abstract
check, which could not build the abstract, passes since commit 7120461. The
release run, run 26 at commit c3050b9 with `--release`, gave SIGNOFF PASS
(29 checks, record 25 of 25) with the same final DEF, the derivative's own
checks 13 of 13, release 1.3's and the column derivative's layouts rebuilt
to their released final DEFs with their own checks 13 of 13 each, and the
three hand-off sets. The derivative meets every target of the requirements,
the grade and its own (specification, section 16.1). The figures below are
run 25's.

| Figure | Release 1.3 (run 18) | Column derivative (run 21) | Register-file derivative (run 25) |
|---|---|---|---|
| Alignment buffer | 10 `fakeregfile_64x64` | 10 `fakeregfile_64x64` | 5 `fakeregfile_128x64` |
| Outline, core | 2:1, 173.124 x 86.400 um | 1:2, 83.484 x 166.860 um | 2:1, 162.648 x 81.270 um |
| Die area | 16,097.7 um2 | 15,030.3 um2 (-6.6%) | 14,290.8 um2 (-11.2%) |
| Utilization at the floorplan / after routing | 52.2% / 62.2% | 56.1% / 66.8% | 52.0% (51.6% on its own cells) / 62.4% |
| Setup at SS, func / shift | +27.3 / +2,195 ps | +31.2 / +2,202 ps | +20.4 / +2,195 ps |
| Hold at FF / SS | +5.8 / +19.3 ps | +2.4 / +16.0 ps | +7.8 / +20.1 ps |
| Port registers against the skew window | 37.1 of 41.7 ps | 14.1 of 41.7 ps | 26.6 of 41.7 ps |
| Placed cells (logic), cell area | 42,563 (35,686), 6,867.0 um2 | 42,069 (35,686), 6,856.0 um2 | 41,570 (35,453), 6,770.1 um2 |
| SLVT share | 0.6% (254 cells, return queue) | 0% | 0% |
| Hold-repair cells | 1,160 | 809 | 1,162 |
| Standard cells at full load, TT | 40.07 mW, 66.8 pJ a line | 42.07 mW, 70.1 pJ a line | 39.09 mW, 65.1 pJ a line |
| Sign-off power, cells and macros | 73.34 mW | 75.20 mW | 71.63 mW |
| Static drop VDD / VSS | 1.61% / 1.47% | 1.36% / 1.34% | 1.16% / 1.28% |
| Routed wire, sign-off figure | 347,775 um | 356,199 um | 324,283 um |

Hold-repair cells by class (release 1.3, then the register-file
derivative): input ports 1,004 and 794, scan links 88 and 139, SRAM pins 14
and 0, other D pins 30 and 192, across the clocks 24 and 37. The
derivative's post-route floor is 9 ps against release 1.3's 7 ps, from its
own gap between the flow's extraction and sign-off (runs 23 and 25).

For the driver, the derivative answers exactly as release 1.3 under the
interface's rule that both channels return their halves in the same tag
order; the collision bench's random in-order traffic shows no difference.
With halves out of that order, or lost, its register files' single ports
give other outcomes in these cases (interface document, section 3.6; run
24 lists every line):

- A first-arriving half that starts one cycle after a first-arriving half
  of another tag on the other channel is not written and its tag gets a
  replay response (ORDER if both halves are good); release 1.3 stores it.
- A later half that starts one cycle after a later half of the other channel
  whose second cycle breaks gets a replay response (ORDER if good); release
  1.3 decodes it. A third such line one cycle later is decoded, where release
  1.3 replays it.
- Lines that complete in the same cycle as such a line, or one cycle after
  it, can then differ as well (section 3.3), and in the first case ORDER
  can be counted where both designs replay the line for another reason.

For the integrator, the derivative has its own hand-off set
(`build/niort_ecc_rf128/handoff/`), and the integration notes, section 14,
give its macros, pin map by edge, keep-out box, supply pins, drop and the
chip's shares.

## Targets and results: the register-file derivative

Each figure comes from run 25 at commit c8ce9a0
([runs/025_register_file_signoff.rst](runs/025_register_file_signoff.rst)),
a fresh clone beside the locked limits with an empty build folder and an
empty home folder, which ran `make signoff VARIANT=rf128 THREADS=8
SIGNOFF_ARGS=--record`: the sign-off command's report, or the own check
named in the last column. The macros and outline are the project's own
targets (specification, section 16.1); every other target is the
requirements' and the grade's, as for release 1.3. Figures that include the
register files rest on the kit's typical-only view and are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | grade: 833 ps | setup slack +20.4 ps | sign-off slack, goals |
| Register clock | grade: 1,666 ps | met | sign-off slack, goals |
| Hold at FF (and SS), both modes | 0 ps | +7.8 ps (+20.1 ps) | sign-off slack |
| Scan shift mode at 200 MHz | 5 ns | setup +2,194.5 ps, hold +7.8 ps | sign-off slack |
| Port registers within the skew window | 41.7 ps | 26.6 ps | sign-off clocks |
| Read latency, throughput | grade: 7 cycles, 2 cycles a line, 4 codewords | 7 cycles, 2 cycles a line each way, 4 codewords | bench workload, goals |
| Die area (frozen outline) | 14,291 um2 | 14,290.8 um2, die 166.968 x 85.590 um | sign-off size, goals |
| Outline and starting utilization | 2:1 at 52% of release 1.3's cells | core 162.648 x 81.270 um, 52.0% (51.6% on its own cells) | floorplan stage, `scripts/check_floorplan.py` |
| Alignment buffer | five `fakeregfile_128x64`, one row east of the box, unmirrored, a pin channel of 6 um each | five in one row in bit order, channels of 7.27 um | `scripts/check_floorplan.py` |
| Pin edges | release 1.3's: PHY south at 89.6 nm or more, host north, the rest east | 2,478 pins on their edges and stretches, PHY write pitch 89.6 nm | `scripts/check_floorplan.py`, `scripts/lef_digest.py` |
| Keep-out: release 1.3's box, a third in and halfway up; no cells, no signal wire below M6 | 641 sites by 128 rows, 1 um | 641 by 128, centre 0.14 um off; 0 cells, 0 segments | `scripts/check_floorplan.py` |
| Static IR drop per rail, full load | 2.12% VDD, 1.79% VSS | 1.16% VDD, 1.28% VSS, estimate | sign-off ir, `scripts/ir_rails.py` |
| SLVT share of cells | 35% | 0% | `scripts/vt_mix.py` |
| Flops behind clock gates | 90% | 97.6% of 9,105 | `scripts/clock_gating.py` |
| Full-load power, standard cells | grade: 42.4 mW at TT | 39.09 mW, 65.1 pJ a line | `scripts/power_windows.sh` |
| Idle and 25% load, standard cells | 15% and 40% of full load | 6.2% and 31.9% | `scripts/power_windows.sh` |
| Spare cells | about 1%, every point within 20 um | 543 in 34 sets (1.32%), every point within 19.5 um | `scripts/check_spares.py` |
| host_rd_ready on no clock gate enable | 0 | 0 | `scripts/ready_endpoints.tcl` |
| Abstract | pins on their edges, keep-out open on every implant, release 1.3's obstruction layers | 2,478 pins on their edges and layers; keep-out open on LVTN, LVTP, SLVTN, SLVTP and M1 to M5 (since commit 7120461) | `scripts/lef_digest.py` |
| Releases 1.3 and 1.4 unmoved | final DEFs 353b3051... and 6ee80cd1... | equal, both built from commit c8ce9a0 in run 25's clone | `make check-release-1.3-def`, `check-release-1.4-def` |
| Responses against release 1.3 | every difference a rule of interface section 3.6 | 92 lines in 5 tests, each explained; random in-order traffic none | `make collision` (run 24) |
| Lines and branches covered, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100% without the field package; 30 of 30, 20 of 20 | sign-off coverage, mutants |
| DRC, LVS, routing | no violation; every window drawn | 0, clean, 0; 145 of 153 windows drawn by 61 passing draws, 8 not reached (keep-out 3, register files 2, encoder strip 3) | sign-off drc, lvs, routing |
| Scan chains, reset | 16 chains; no control output unknown | 16 chains shift; 0 | `scripts/scan_shift.sh`, `scripts/reset_check.sh` |

## Release 1.4

Release 1.4 adds the column derivative (layout `col`, built with
`VARIANT=col`): release 1.3's RTL, function, register map (ID 0x4E450002),
1.2 GHz grade and locked bench on the next die's slot, where six codec blocks
stand in a column between the PHY strip and the mesh. Its outline is 1:2 at
56%, with the PHY pins on the west edge, the host pins on the east edge, the
AXI4-Lite port, clocks, resets, interrupt and scan on the north edge, and the
first die's monitor box a quarter of the way up (specification, section 15).
Release 1.3's layout stays in the tree and builds exactly as released: the
derivative's settings live in `flow/col`, and the release run builds the
default layout and compares its final DEF with release 1.3's.

The derivative is signed off: run 21 at commit 665ad4e with `--record`
gave SIGNOFF PASS (28 checks, goals 12 of 12); of its own checks, 11 of 12
passed there, and the abstract check, which failed on the obstruction
layers, passes since commit 7f91226. The release run, run 22 at commit
00593ab with `--release`, gave SIGNOFF PASS (29 checks, record 25 of 25)
with the same final DEF, the derivative's own checks 12 of 12, and release
1.3's layout rebuilt to its final DEF with its own checks 12 of 12. The
derivative meets every target of the requirements and of its slot. The
figures below are run 21's.

For the driver nothing changes. For the integrator, the derivative has its
own hand-off set (`build/niort_ecc_col/handoff/`), and the integration notes,
section 13, give its pin map by edge, keep-out box, supply pins and drop.

| Figure | Release 1.3 (run 18) | Column derivative (run 21) |
|---|---|---|
| Outline, core | 2:1, 173.124 x 86.400 um | 1:2, 83.484 x 166.860 um |
| Die area | 16,097.7 um2 | 15,030.3 um2 (-6.6%) |
| Utilization at the floorplan / after routing | 52.2% / 62.2% | 56.1% / 66.8% |
| Setup at SS, func / shift | +27.3 / +2,195 ps | +31.2 / +2,202 ps |
| Hold at FF / SS | +5.8 / +19.3 ps | +2.4 / +16.0 ps |
| Port registers against the skew window | 37.1 of 41.7 ps | 14.1 of 41.7 ps |
| Placed cells (logic), cell area | 42,563 (35,686), 6,867.0 um2 | 42,069 (35,686), 6,856.0 um2 |
| SLVT share | 0.6% (254 cells, return queue) | 0% |
| Hold-repair cells | 1,160 | 809 |
| Standard cells at full load, TT | 40.07 mW, 66.8 pJ a line | 42.07 mW, 70.1 pJ a line |
| Sign-off power, cells and SRAMs | 73.34 mW | 75.20 mW |
| Static drop VDD / VSS | 1.61% / 1.47% | 1.36% / 1.34% |
| Routed signal wire | 347,775 um | 356,199 um |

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

## Targets and results: the column derivative

Each figure comes from run 21 at commit 665ad4e
([runs/021_column_signoff.rst](runs/021_column_signoff.rst)), a fresh clone
beside the locked limits with an empty build folder and an empty home
folder, which ran `make signoff VARIANT=col THREADS=8 SIGNOFF_ARGS=--record`:
the sign-off command's report, or the own check named in the last column.
The slot's targets are the project's own (specification, section 15.1);
every other target is the requirements' and the grade's, as for release 1.3.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | grade: 833 ps | setup slack +31.2 ps | sign-off slack, goals |
| Register clock | grade: 1,666 ps | met | sign-off slack, goals |
| Hold at FF (and SS), both modes | 0 ps | +2.4 ps (+16.0 ps) | sign-off slack |
| Scan shift mode at 200 MHz | 5 ns | setup +2,202 ps, hold +2.4 ps | sign-off slack |
| Port registers within the skew window | 41.7 ps | 14.1 ps | sign-off clocks |
| Read latency, throughput | grade: 7 cycles, 2 cycles a line, 4 codewords | 7 cycles, 2 cycles a line each way, 4 codewords | bench workload, goals |
| Die area (frozen outline) | 15,031 um2 | 15,030.3 um2, die 87.804 x 171.180 um | sign-off size, goals |
| Outline and starting utilization | 1:2 at 56% | core 83.484 x 166.860 um, 56.1% | `scripts/check_floorplan.py` |
| Pin edges | PHY west, host east, the rest north, none south; M4 on the long edges | 2,478 pins on their edges and stretches | `scripts/check_floorplan.py`, `scripts/lef_digest.py` |
| Keep-out: release 1.3's box at half width, quarter height; no cells, no signal wire below M6 | 1 um | box 34.614 x 34.560 um, centre 0.14 um off; 0 cells, 0 segments | `scripts/check_floorplan.py` |
| Static IR drop per rail, full load | 2.12% VDD, 1.79% VSS | 1.36% VDD, 1.34% VSS, estimate | sign-off ir, `scripts/ir_rails.py` |
| SLVT share of cells | 35% | 0% | `scripts/vt_mix.py` |
| Flops behind clock gates | 90% | 97.6% of 9,100 | `scripts/clock_gating.py` |
| Full-load power, standard cells | grade: 42.4 mW at TT | 42.07 mW, 70.1 pJ a line | `scripts/power_windows.sh` |
| Idle and 25% load, standard cells | 15% and 40% of full load | 7.0% and 32.2% | `scripts/power_windows.sh` |
| Spare cells | about 1%, every point within 20 um | 512 in 32 sets (1.23%), every point within 17.9 um | `scripts/check_spares.py` |
| host_rd_ready on no clock gate enable | 0 | 0 | `scripts/ready_endpoints.tcl` |
| Abstract | pins on their edges, keep-out open on every implant, release 1.3's obstruction layers | 2,478 pins on their edges and layers; keep-out open on LVTN, LVTP, SLVTN, SLVTP and M1 to M5; release 1.3's obstruction layers (since commit 7f91226) | `scripts/lef_digest.py` |
| Release 1.3's layout unmoved | final DEF SHA-256 353b3051... | equal, built from commit 665ad4e in run 21's clone | `make check-release-1.3-def` |
| Lines and branches covered, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100% without the field package; 30 of 30, 20 of 20 (19 of 20 by the locked bench alone) | sign-off coverage, mutants |
| DRC, LVS, routing | no violation; every window drawn | 0, clean, 0; 149 of 162 windows drawn by 28 passing draws, 13 not reached (keep-out, SRAMs) | sign-off drc, lvs, routing |
| Scan chains, reset | 16 chains; no control output unknown | 16 chains shift; 0 | `scripts/scan_shift.sh`, `scripts/reset_check.sh` |

## Targets and results: release 1.3's layout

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
| Lines and branches covered | 90% | 100% and 100% without the field package | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (20 of 20 with the replay bench) | sign-off mutants |
| DRC, LVS, routing | no violation; grade: all 180 windows drawn | 0, clean, 0; 168 of 180 windows drawn by 29 passing draws, 12 not reached | sign-off drc, lvs, routing |
| No control output unknown after reset | 0 | 0 | `scripts/reset_check.sh` |
| Scan chains | 16, full scan | 16 chains of 493 to 574 flops shift, spares included | `scripts/scan_shift.sh` |
| Hand-off constraints time as the project's | 1 ps | 0.001 ps at most, every port | `scripts/handoff_sdc_check.sh` |

## Releases

Releases 1.3.1, 1.4.1, 1.5.1, 1.6.1 and 1.8.1 are built from this
checkout; their record run is run 36 and their release run is run 37
(section 5 of run 36's record), and they are tagged `v1.3.1`, `v1.4.1`,
`v1.5.1`, `v1.6.1` and `v1.8.1`. To rebuild them from a fresh clone beside
the locked limits:

    make signoff VARIANT=g1300 THREADS=8 SIGNOFF_ARGS=--release
    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make signoff VARIANT=col THREADS=8 SIGNOFF_ARGS=--release
    make signoff VARIANT=rf128 THREADS=8 SIGNOFF_ARGS=--release
    make signoff VARIANT=inject THREADS=8 SIGNOFF_ARGS=--release
    make handoff VARIANT=g1300 THREADS=8

and `make handoff` with the other variants for their hand-off sets. The
first command builds the part to GDS, signs it off and runs its own checks,
among them `check-release-1.3.1-def` to `check-release-1.6.1-def`, which
build the other four layouts from this checkout and compare their final
DEFs with the released ones, and `check-release-1.7-def`, which builds
release 1.7 in a fresh clone of its release commit. The others sign off
each layout with its own checks.

Release 1.8 was built from this checkout's history with `VARIANT=g1300`; its record
run is run 34 at commit d9525b2 and its release run is run 35 at commit
ee5ec03 (section 8 of run 34's record); it is tagged `v1.8`, and the commits
after ee5ec03 up to that tag change only documents, run records and the
tools' notes. To rebuild it, check out ee5ec03 in a fresh clone beside the
locked limits:

    make signoff VARIANT=g1300 THREADS=8 SIGNOFF_ARGS=--release
    make handoff VARIANT=g1300 THREADS=8

The first command builds the grade from synthesis to GDS, runs the whole
sign-off of `signoff/niort_ecc_g1300.toml` and the grade's own checks,
among them `check-release-1.3-def` to `check-release-1.6-def`, which build
releases 1.3 to 1.6 from this checkout and compare their final DEFs with
the released ones, and `check-release-1.7-def`, which builds release 1.7
in a fresh clone of its release commit 8069173 in the build folder and
compares its final DEF with 510706cb.... The hand-off set lands in
`build/niort_ecc_g1300/handoff/`.

Release 1.7 was built from this checkout with `VARIANT=g1300`; its record
run is run 31 at commit 8aef224 and its release run is run 32 at commit
8069173 (section 6 of run 31's record); it is tagged `v1.7`, and the commits
after 8069173 up to that tag change only documents, run records, the tools'
notes and the DRC window report (`scripts/drc_windows.py`). To
rebuild it, check out its release commit 8069173 in a fresh clone beside the locked limits:

    make signoff VARIANT=g1300 THREADS=8 SIGNOFF_ARGS=--release
    make handoff VARIANT=g1300 THREADS=8

The first command builds the grade from synthesis to GDS, runs the whole
sign-off of `signoff/niort_ecc_g1300.toml` and the grade's own checks,
among them `check-release-1.3-def` to `check-release-1.6-def`, which build
releases 1.3 to 1.6 from this checkout and compare their final DEFs with
the released ones (353b3051..., 6ee80cd1..., 7d1f8935..., 25d4e8d2...). The
hand-off set lands in `build/niort_ecc_g1300/handoff/`.

Release 1.6 is built from this checkout with `VARIANT=inject`; its record
run is run 27 at commit a30c1ce and its release run is run 28 at commit
d3a1343 (section 10 of run 27's record); it is tagged `v1.6`, and the commits
after d3a1343 change only documents and run records. To rebuild it from a fresh clone beside
the locked limits:

    make signoff VARIANT=inject THREADS=8 SIGNOFF_ARGS=--release
    make handoff VARIANT=inject THREADS=8

The first command rebuilds release 1.3 to its final DEF (SHA-256
353b3051..., checked), applies the patches and the netlist patch, runs the
ECO stages, the final stage and the GDS merge, the whole sign-off of
`signoff/niort_ecc_inject.toml` and the ECO's own checks, among them
`check-release-1.3-def`, `check-release-1.4-def` and `check-release-1.5-def`,
which build the three released layouts from this checkout and compare their
final DEFs with the released ones (353b3051..., 6ee80cd1..., 7d1f8935...).
The hand-off set lands in `build/niort_ecc_inject/handoff/`.

Release 1.5 is built from this checkout: its release run is run 26 at
commit c3050b9 (section 7 of run 25's record); it is tagged `v1.5`, and
should the tag not come through, the commit names it; the commits after it
change only documents and run records. To rebuild it from a fresh clone
beside the locked limits, with the three hand-off sets:

    make signoff VARIANT=rf128 THREADS=8 SIGNOFF_ARGS=--release
    make default-layout-checks THREADS=8
    make column-layout-checks THREADS=8
    make handoff VARIANT=rf128 THREADS=8
    make handoff VARIANT=col THREADS=8
    make handoff THREADS=8

The first command builds the register-file derivative to GDS, runs the whole
sign-off and the derivative's own checks, among them
`check-release-1.3-def` and `check-release-1.4-def`, which build release
1.3's and the column derivative's layouts from this checkout and compare
their final DEFs with the released ones (SHA-256 353b3051... and
6ee80cd1...). The next two run sign-off's power and drop on those layouts
and every own check on each. The hand-off sets land in
`build/niort_ecc_rf128/handoff/`, `build/niort_ecc_col/handoff/` and
`build/niort_ecc/handoff/`: merged GDS, abstract LEF, Liberty at SS and FF,
the final netlist, SPEF at SS and FF, standalone constraints of both modes,
the clock insertion delays, the idle, 25% and full-load power reports at
1.2 GHz with the VCD of each window, and a manifest naming the layout, each
file's hash and the commit. [doc/integration.rst](doc/integration.rst) is
the integration team's guide to all three (section 13 for the column
derivative, 14 for the register-file derivative).

Release 1.4 is rebuilt from its own commit, 00593ab (tag `v1.4`, release run
22), by `make signoff VARIANT=col THREADS=8 SIGNOFF_ARGS=--release`, `make
default-layout-checks THREADS=8`, `make handoff VARIANT=col THREADS=8` and
`make handoff THREADS=8`; this checkout builds the same layout (the DEF
comparison above).

Release 1.3 is rebuilt from its own commit, 2d3f99f (tag `v1.3`, release run
19), by `make signoff THREADS=8 SIGNOFF_ARGS=--release` and `make handoff
THREADS=8`; this checkout builds the same layout (the DEF comparison above).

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
(its arcs and, from release 1.3.1 on, its setup and hold checks derated by
10%), SRAM power or the SRAM currents of the IR drop is
an estimate, and the SRAMs are empty cells in the GDS.

Open or weak, and listed here rather than in `signoff/pending` because
nothing fails. The register-file derivative:

- Its responses differ from release 1.3's in the cases listed above, all
  outside the interface's tag order; the collision bench shows each one and
  none in random in-order traffic. The case in which only ORDER differs
  (row 1 with U's later half broken) is described in the interface document
  but not in the bench, which holds each case to equal counts where the
  responses are equal. The bench's random traffic keeps the tag order; its
  out-of-order cases are directed.
- DRC: the deck checks 36 of the derivative's 153 windows a draw. 61
  passing draws (the default one and seeds 1 to 60) reached 145 windows;
  seeds 41 to 60 added five and none of the three encoder-strip windows. The
  8 windows not reached lie over the monitor keep-out (3), a register file
  (2), or in the encoder strip at the west edge (3, mostly fill and the
  power grid); they are listed in run 25's record, section 5, and were not
  checked on this layout.
- CI proves the placed netlists only. The scan reorder fault of the clock
  tree stage (review X3) passed CI and was caught by sign-off's
  equivalence, rtl and gate-level checks; CI does not run the later stages.
- The syndrome trees and the locator sit in the band south of the register
  file row, beside the align register that feeds them, not north of the row
  as the data flow's order past the macros would put them; a fence that put
  them there lost 13.7 ps at placement (run 23). Each placement trial ran
  with one seed. The 5.4 um bands that the encoder's fence leaves at the
  south and north edges of the west strip, for the write ports' buffers,
  hold the last stages of the log tables of codewords 1 (south, 26 registers
  and a clock gate, 1,308 locator cells) and 0 (north, 25 registers, 1,264
  cells), whose syndrome registers sit at the strip's east edge; their
  worst setup is +27.9 and +40.3 ps, against +20.4 ps for codeword 2 east of
  the strip, and their function nets carry 401 and 391 um of wire (run 25's
  record, section 5.1, from `scripts/band_cells.tcl`).
- The two spare grid points in the middle of the keep-out get no set; the
  worst core point is 19.5 um from a set, against 20 um.
- The register file is the kit's `fakeregfile_128x64`, with an abstract LEF,
  a typical-only Liberty and no layout, and its M4 supply stripes stand
  24 nm from its pins; the cut blockages over its pin column keep the
  router's vias off them. Figures that include its timing, power or
  currents are estimates.
- Sign-off's bench and gate-level checks run the locked bench alone; the
  collision and replay benches count in the mutation and coverage checks
  and in CI.

The column derivative:

- Hold at FF is +2.4 ps on the derivative (release 1.3: +5.8 ps). The 7 ps
  post-route floor assumes the flow's extraction reads at most 3.3 ps above
  sign-off near zero; on this layout it read up to 5.6 ps above, so
  sign-off keeps less than the 2.7 ps the floor was built to leave. The
  floor was not raised, since more delay cells would spend the power margin
  below (run 21's record, section 4).
- Standard-cell power at full load is 42.07 mW against the grade's 42.4 mW:
  0.33 mW to spare, mostly lost to the longer clock trunks of the tall
  outline (8.13 against 6.65 mW in the clock network).
- DRC: the deck checks 36 of the derivative's 162 windows a draw. 28
  passing draws (run 21's and seeds 1 to 27) reached 149 windows, and the
  last five added none. The 13 windows not reached lie over the monitor
  keep-out (6), an SRAM (6), or both (1); they are listed in run 21's
  record, section 5, and were not checked on this layout.
- The locator tables are left where the placer puts them, in clusters beside
  the correction logic east of the keep-out, beside the east SRAM pairs and
  west of SRAM 2; the three fences tried between the SRAM columns cost slack
  and wire and brought them no nearer (run 20). Each placement trial ran
  with one seed.
- The derivative's spare cells are held in place from the placement stage
  on, because the clock tree stage's repair placed every cell again on this
  outline; release 1.3's layout does not hold them.
- CI proves equivalence on release 1.3's placed netlist only; the
  derivative's netlist is proved by sign-off's equivalence check (run 21).

Release 1.3's layout, and both where not said otherwise:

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
| `rtl/rf128/` | the register-file derivative's alignment buffer and register file wrapper, named only by `design_rf128.json` |
| `design.json`, `design_rf128.json` | design descriptions: RTL and bench files, clocks, macros of release 1.3's design and of the register-file derivative |
| `tb/` | self-checking testbench of release 1.2 (locked), SRAM model, check benches |
| `tests/macros/` | the project's own model of the 128-word register file |
| `model/` | Python reference model and vector generator |
| `tests/cases/` | generated test vectors |
| `tests/faults/` | deliberate faults that the own checks must catch |
| `tests/bench/` | further benches of the block: replay responses under stalls and resets, and the collision bench of the register-file derivative's port rules |
| `tests/reference/` | digest of release 1.2's abstract LEF, against which the hand-off LEF is checked |
| `tests/targets/` | each layout's own-check targets: outline, settings, keep-out in sites and rows, pin edges, macros, spare grid, abstract |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, hold repair, view and picture scripts; release 1.3's layout settings (`flow/config.mk`) |
| `flow/col/`, `flow/rf128/` | each derivative's settings, floorplan and placement region, read only with `VARIANT=col` or `VARIANT=rf128` |
| `eco/`, `eco.mk`, `flow/inject/` | release 1.6: RTL and bench patches, the netlist patch and its generator and applier, the ECO's make stages and its selector (`VARIANT=inject`) |
| `rtl/g1300/`, `design_g1300.json`, `constraints/g1300/`, `flow/g1300/` | release 1.7, the 1.3 GHz grade: the changed RTL units, design description, constraints at 769 and 1,538 ps, settings and rules (`VARIANT=g1300`) |
| `tests/compare/`, `tests/sram_reads/`, `tests/equiv/` | the compare bench of release 1.7 and the grade, the SRAM port activity test, the unit proof wrapper of the grade's alignment unit |
| `tools/` | tool names, options and the synthesis and equivalence scripts ([tools/README.rst](tools/README.rst)) |
| `scripts/` | own checks, reports and hand-off scripts |
| `signoff/` | sign-off configurations of the three layouts, of release 1.6 and of the 1.3 GHz grade, their shared parts (the 1.2 GHz modes and goals in `niort_ecc.g1200.toml`) and the locked limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and records |

## Building and testing

The project needs the machine's `signoff` command, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures, reports and the GDS merge, and Python 3.
Outputs go to `build/`: release 1.3's layout to `build/niort_ecc/`, the
derivatives' to `build/niort_ecc_col/` and `build/niort_ecc_rf128/`, and
release 1.6's ECO to `build/niort_ecc_inject/`. Every
layout command below builds release 1.3's layout; with `VARIANT=col` or
`VARIANT=rf128` it builds that derivative.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, bench and mutants of both designs and of release 1.6's patched copy, the collision bench, the read-priority fault, all four full layouts through placement with their floorplan and spare checks, early sign-off and the equivalence proof of each placed netlist, scan checks, equivalence of release 1.6.1's ECO netlist against its patched RTL, and the 1.3 GHz grade's bench, mutants and coverage, compare bench against release 1.7 with the replay send rule patched in, SRAM port activity test, scan shift of its placed netlist and the grade's unit proofs (each with its seen failure); it prints each step's time |
| `make signoff VARIANT=g1300` | release 1.8.1: the grade built to GDS, sign-off, its own checks, releases 1.3.1 to 1.6.1 rebuilt from this checkout and release 1.7 in a fresh clone of its release commit, each against its released DEF |
| `make grade-compare grade-compare-fault` | release 1.7 (from its release commit's file hashes, with the replay send rule of interface section 4.4 patched in) and the grade side by side, every output every cycle with `scan_en` at 0, and the compare's seen failure |
| `make sram-reads sram-reads-fault` | each SRAM port's reads and writes against those the specification calls for, and the seen failure |
| `make unit-equiv unit-equiv-fault` | unit proofs of the grade's alignment and encoder units against release 1.6 (the encoder's with `core_reset` held at 0), and their seen failures |
| `make report-power-breakdown VARIANT=g1300` | after `check-final-power`: power by unit, class, tree level, register group, clock gate and ungated sink in the three windows |
| `make report-delay-cells report-slvt-slack VARIANT=g1300` | delay cells by class with the hold each keeps without them, and SLVT cells with their setup slack at LVT |
| `make check-scan-fault` | the scan shift check on a copy with one slot gate's test enable tied low, which must fail |
| `make report-power-slvt VARIANT=g1300` | the power check's windows with every SLVT cell taken back to LVT |
| `make signoff VARIANT=inject` | release 1.6.1: release 1.3.1 rebuilt and checked, the ECO stages, sign-off and the ECO's own checks |
| `make eco-report-layers eco-report-paths eco-report-hold-moved eco-report-gds VARIANT=inject` | the ECO's wiring by layer and DRC windows, paths through the new cells, hold of every endpoint against release 1.3, and the merged GDS layer by layer |
| `make synth floorplan place cts route eco final gds` | the layout stages, each restarted only when its inputs change (`eco` is the post-route hold stage) |
| `make signoff` | builds the layout to GDS, runs the whole sign-off and the own checks |
| `make default-layout-checks column-layout-checks` | in a derivative's release: release 1.3's or the column derivative's layout, sign-off's power and drop on it, and its own checks |
| `make check-release-1.3.1-def check-release-1.4.1-def check-release-1.3.1-def-fault` | release 1.3.1's and the column derivative's (release 1.4.1) layouts built from this checkout against their released final DEFs, and the comparison's seen failure |
| `make collision` | the collision bench on the register-file derivative and release 1.3's RTL, every differing response held to interface section 3.6 |
| `make fault-read-priority` | the derivative's benches on a copy with its read priority swapped, which must fail |
| `make handoff` | the hand-off set in the layout's `handoff/` folder |
| `make report-hold report-paths` | hold buffers by endpoint class and the worst SRAM paths |
| `make report-ready check-final-ready-fault` | every endpoint that the late host inputs reach, failing on a clock gate enable other than the encoder's input gates for `host_wr_valid` and `host_wr_last`, and its seen failure |
| `make check-handoff-lef check-handoff-lef-fault` | the hand-off LEF against release 1.2's (release 1.3's layout) or against the layout's pin edges, keep-out and obstruction layers (the derivative), and its seen failure |
| `make report-figures report-hold-gap` | cells, area, wire length and delay cells by class; hold slack at each repair stage against sign-off |
| `make check-spares check-spares-fault` | the spare cell check on the placed layout, and its seen failures |
