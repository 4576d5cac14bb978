<!-- ======================================================================= -->
<!-- README.md  cooper-meq polarization equalizer block                        -->
<!-- ======================================================================= -->

# cooper-meq

cooper-meq is the 2x2 MMSE polarization equalizer of one digital subcarrier,
hardened on ASAP7 at 1.125 GHz. Each cycle it takes 24 T/2-spaced samples of
both polarizations and returns 12 dual-polarization symbols (13.5 Gbaud). The
taps adapt by a radius-directed error with a per-polarization noise-power
estimate, and two snapshot SRAMs hold 32 copies of the taps for warm restart.
The block is built as twelve lane tiles (`meq_tile`) and a top level
(`cooper_meq`) with the SRAMs, the adaptation core and the register port.

![Routed lane tile](runs/meq_tile_final.png)

The picture shows the routed lane tile of run 8 in `runs/index.rst`, its
routing metals M2 (green) to M6 (purple), with the pins on the north edge
that faces the spine. The top's final layout of run 35 is drawn by unit in
`runs/cooper_meq_run35_units.png`, with its routing, clock trees and
worst paths beside it. `runs/cooper_meq_final.png` shows the routed top of run
16, whose M8 and M9 supply mesh covers most of the die, and
`runs/cooper_meq_groute_congestion.png` the top's floorplan and routing
usage after global route (run 5): the 6 x 2 array of tiles, the spine between
the rows and the snapshot SRAMs at its ends.

## Status

The design is **not signed off**. The lane tile is signed off: its whole
`signoff` run ends **SIGNOFF PASS** (27 checks, setup +7.5 ps at SS, hold
+11.5 ps at FF) on run 39's layout, built by `make` at commit ae1a93a with
NUM_CORES=10 (the figures of runs 22 to 37), and its own checks pass on it
(floorplan, SLVT share, gated flops, scan shift on the layout's delays,
four-state simulation, clock gating, power shares), each with its
damaged-input twin.

The top's last whole `signoff` run is run 35's (`make` at commit 6af3cf6
from run 34's route). It ends **SIGNOFF FAIL**. Twenty-two checks pass,
drc among them, and equiv, rtl and ir pass too (drop 1.67% on VDD, 1.46%
on VSS against 2.3%), failing only on stale pending rows that are now
removed. Levels failed because that run's tile GDS had no whole run of its
own, and record compares with run 18's figures. Open are slack (**setup
-235.6 ps at SS** from the sample inputs; **hold -40.8 ps at SS, -32.0 ps
at TT and -24.5 ps at FF in both modes**), clocks (port skew 57.1 ps
against 44.4 ps, clock slew 76.0 ps at TT on 38 pins) and electrical
(slew on 147 pins at SS). The hold misses are scan links into tap bank
groups whose clock the ECO's balance delayed, judged there without wires,
so **the top's scan chains would not shift**. Scan shift of the top counts
as failing until a final layout passes sign-off's hold in shift and the
scan shift simulation on its delays. Run 35's own scan shift simulation
passed only with 10 ps on every flop output, which hides such a race, and
the project's flat timing read shift as passing only because the registers
behind the clock gates went untimed; both checks are mended
(`runs/top_route.rst` section 22).

The ECO now ends after its route, bounded at sixteen passes, and a hold
stage follows it (`flow/scripts/eco_hold.tcl`): it times the ECO's routed
database on its own extraction at SS and FF with the scan links timed
beside the functional paths, repairs hold to 8 ps, routes the changed nets
again and extracts again, for at most three rounds. Run 39 is `make` at
commit ae1a93a in an empty build folder (tile NUM_CORES=10, top 12). Its
top's ECO routed clean and read -32.0 ps (TNS -189 ps) and +8.0 ps of hold
on its own estimates. On the ECO's own extraction the hold stage read hold
-17.3 ps, again on the scan links into the tap bank, and setup -463.0 ps
from the sample inputs: the ECO's hold buffers stand between each port
and its input buffer, so the port drives the whole net (52.3 fF, slew
425 ps). The stage put 217 hold buffers in and then stopped in its slew
repair with RSZ-0074 on a net whose stored guides reach 1 of its 16
pins, so run 39 has no final top. The next run needs the ports' hold
buffers behind their input buffers and fresh guides for the nets that the
hold stage's slew repair may meet (`runs/top_route.rst` section 22).

The RTL is frozen at commit dcd4ea2. The table below gives the targets of
the specification against what has been measured, with the run that
measured each figure (`runs/index.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, functional | 1.125 GHz | tile: setup +7.5 ps at SS, hold +11.5 ps at FF (sign-off, runs 8, 22 and 37); top, run 16: setup +0.4 ps at SS, hold +0.7 ps at FF (pre-freeze RTL); top, frozen RTL, run 35: **setup -235.6 ps at SS** (TNS -11.48 ns, -41.1 ps at TT), **hold -40.8 ps at SS**, -24.5 ps at FF (sign-off) | runs 8, 16, 22, 35 and 37 |
| Core clock, scan shift | 100 MHz | tile setup +9.12 ns at SS (sign-off); top, run 35 (last whole run): setup +8,875.5 ps at SS, **hold -40.8 ps at SS, -32.0 ps at TT, -24.5 ps at FF** on scan links into the tap bank's accumulators, so the top's chains would not shift (sign-off) | runs 8 and 35 |
| Sample input delay | 355 ps | constrained from the mean clock arrival, met at sign-off | run 16 |
| Symbol output delay | 445 ps | constrained from the mean clock arrival, met at sign-off (output setup +142.6 ps at SS) | run 16 |
| Register port delay | 2.25 ns | constrained, met at sign-off | run 16 |
| Tile utilization | 58% | 58.4% after placement (82.134 x 73.440 um); 61.5% with hold buffers after routing | runs 2 and 8 |
| Die outline | 2.5 : 1 | 522.774 x 208.980 um (2.50 : 1), 109,249 um2 | runs 5 and 16 |
| Channels between tiles | at most 12 um | 5.13 um | run 5 |
| SLVT share | at most 32% of cells | tile 0.6%; top 10.1% (run 35, 6,042 of 59,818 logic cells) after its threshold-voltage ECO, `make check-cells-tile check-cells-top` | runs 8 and 35 |
| Flops behind clock gates | at least 92% | tile 99.8%; top 96.3% (run 35, 3,305 of 3,432) | runs 8 and 35 |
| Static IR drop | 3% per rail (0.7% tile, 2.3% top) | tile 0.354% VSS (2.48 mV), 0.321% VDD at 12.197 mW (run 32); top at full load, run 35's final layout with the M8/M9 mesh at 5.4 um: 1.67% VDD, 1.46% VSS (sign-off; run 32's route with the mesh at 10.8 um read 2.62% VDD) | runs 32 and 35 |
| Idle power | at most 15% of full load | tile 1.7% (0.213 of 12.197 mW at TT over the vector lines, `make power-share-tile`); top's own cells 12.1% (4.80 of 39.52 mW, run 35's final top, `make power-share-top`) | runs 32 and 35 |
| Half-load power | at most 55% of full load | tile 38.9% (4.740 mW); top's own cells **58.4%** (23.07 of 39.52 mW, run 35's final top) | runs 32 and 35 |
| Samples in to symbols out | at most 10 cycles | 6 cycles | bench, run workload |
| Error to changed tap | at most 8 cycles | 7 cycles | bench, run update_delay |
| Throughput | 12 symbols per cycle | 12 | bench, run workload |

The top's full-load power is 36.04 mW at TT (run 16), of which 29.78 mW is
in the tiles and SRAMs. The bench figures come from `signoff run
signoff/cooper_meq.toml --only lock,design,bench,coverage,mutants` on the
frozen RTL (commit 60c32d9: all twelve runs, coverage 100% of lines and
branches, mutants caught 30 of 30 in the draw, no survivor). Run 16's whole
run gives the same bench figures, 100% coverage and 100% of mutants caught
on the RTL of bb4aa4f. CI runs coverage and mutants at the top on every
commit.

**RTL freeze.** The RTL is frozen at commit dcd4ea2 (the bench last changed
in 60c32d9). After freeze an RTL change needs a reason from a report, a
review or a failing test. The top's remaining items below are flow and
layout work.

Closed: specification and interface, reference model and vectors, RTL of both
levels (frozen), testbench (thirteen runs), constraints of both levels, the
tile from synthesis to GDS with its hand-off views and its whole sign-off run
(PASS), and the top from synthesis to GDS: floorplan, pins, power grid with
the bump feed points of the drop analysis, scan stitching, placement, the
designed top clock tree (`flow/scripts/cts_top.tcl`, specification section
2.1), global and detailed routing, the ECO and the hold stage after it for both
levels on the routed database, fill and GDS. The stage scripts share one file of kit
paths, Liberty lists and stage settings (`flow/scripts/kit.tcl`).

The project's own checks, each seen to fail on an injected fault:

| Check | Command | Result |
|---|---|---|
| Floorplan, pins, scan chains, utilization, channels | `make check-floorplan-tile check-floorplan-top` (fault: `check-floorplan-bad`, `check-floorplan-bad-top`) | pass on the placed tile and on run 35's final top (its scan links traced 40 cells deep since commit 63a6a49) |
| SLVT share and flops behind clock gates | `make check-cells-tile check-cells-top` (fault: `check-cells-bad`) | pass at both levels (runs 8 and 35) |
| Idle and half-load power shares | `make power-share-tile power-share-top` (fault: `power-share-bad`) | tile pass (run 32: idle 1.7%, half load 38.9%); top, run 35's final layout: idle 12.1% pass, half load 58.4% fail |
| Scan shift through every chain, on the layout's delays | `make scan-sim-tile scan-sim-top` (faults: `scan-sim-bad`, a flop taken out of a chain; `scan-sim-race-bad`, one flop clocked 1 ns late in the SDF) | tile passes at SS and FF on run 39, and each fault fails its own chain alone. The top has not yet run on a final layout of this flow, so its scan shift counts as failing: run 35's top failed chains 11, 12 and 14 at zero delay and passed only with 10 ps on every flop output, which hides any race. The simulation (Icarus, SDF of one corner a run) takes the early delays of the corner for clock and data alike, without derates or the 8 ps hold uncertainty, so sign-off's hold stays the stricter check: on run 39's ECO database (a trial, not a final layout) all 17 chains shift at SS and FF where timing reads hold of -14.6 ps at SS. It shifts only, with the scan enable network at zero delay and the logic that shift does not select removed. |
| Tile clock gates, every gated clock pulse against the bank enables (Verilator) | `make gating-sim` (fault: `gating-sim-bad`) | pass on the frozen RTL, 2,146 edges |
| Four-state reset simulation (Icarus) | `make xsim-tile xsim-top` (fault: `xsim-bad`) | pass, top on the synthesized netlist of the frozen RTL (run 18, 288 samples) |
| Flat timing across the hierarchy | `make flat-timing` (faults: `flat-timing-bad`, `flat-timing-gate-bad`) | run 35 misses in func (setup -313.7 ps at SS, -121.4 at TT, -13.6 at FF; hold -27.5 ps at SS). Its pass in shift was false: with scan_en held at 1, OpenSTA passes no clock edge through the clock gates, and the registers behind them went untimed (on the tile 1,695 of 1,696 scan inputs). Shift now holds the scan flops' SE pins in place of the port, and a shift session that leaves any scan input untimed fails. On run 39's ECO database (a trial, not a final layout) it times all 23,784 scan inputs and reads hold in shift of -14.6 ps at SS and -17.3 ps at FF, and with scan_en held only 83 are timed and it fails. |
| Top pin file against the interface order | `make handoff RUN=18` (fault: `handoff-pins-bad`) | pass on run 18's top, 1,085 pins |
| Top abstract against the layout | `make handoff RUN=18` (fault: `handoff-lef-bad`) | pass on run 18's top |

Open (each stands in `signoff/pending`):

| Item | Figure | Cause and next step |
|---|---|---|
| slack | run 35 (last whole run): setup -235.6 ps at SS, hold -40.8 ps at SS, -24.5 ps at FF | The worst paths enter on the sample inputs: a 49 fF port net to the first of nine hold buffers, into a sample register clocked 99 ps before the budget's reference register. The hold misses are scan links into tap bank groups that the ECO's balance delayed, judged there without wires. Commit f7b3c47 corrects the ECO's delay cells; run 37 carries it, not yet routed to the end. The sample input paths need their hold buffers at the ports' end of the net, or less hold to repair. |
| clocks | run 35: port skew 57.1 ps (limit 44.4), clock slew 76.0 ps at TT on 38 pins | A port register's group delayed by the ECO's balance, and delay cells behind the register taps; commit f7b3c47 delays the taps ahead of their buffers and holds port groups within 25 ps of the mean. |
| electrical | run 35: slew over 0.32 ns on 147 pins at SS | At the ECO's hold buffers, whose nets the ECO judged without wires; the ECO repairs slew again after them since f7b3c47. |
| flat timing | run 35: func setup -313.7 ps at SS, hold -27.5 ps at SS | The same sample input paths as sign-off. Run 35's shift figures left the registers behind the clock gates untimed and are void. |
| power shares | top's own cells on run 35's final layout: idle 12.1%, half load 58.4% (limit 55%) | Spine repeaters and clock tree run at about 0.6 of full load at half load, and 2.2 mW of sample repeaters toggle on the random data of invalid beats in every run; the whole block reads 42.9% at half load with the tiles at their own shares (an estimate). The top's own share needs less power in its logic and tree at half load; the RTL is unchanged. Of the 2.2 mW that toggles in every run, 1.21 mW is 2,633 hold buffers on the sample inputs. In the tap bank the per-index update enables gate the step into the adders and toggle every cycle at half load; static selects (an RTL trial, not committed) scale to 0.6 to 0.9 mW saved, not the 1.2 mW needed, and their zeroing condition starts 150 to 280 ps later on the adders' path (`runs/top_route.rst` section 20). |

The locked cell figures are ceilings at twice the planned sizes; the measured sizes by unit are in the specification (section 7.3).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking testbench and the SRAM simulation model |
| `model/` | Bit-exact Python model and the vector generator |
| `tests/cases/` | Generated vectors (`python3 model/gen_cases.py`) |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Synthesis settings and the OpenROAD stage scripts |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, integration notes and review table |
| `runs/` | Run table, run records and the layout picture |

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys
with its built-in `read_slang`, OpenSTA (`sta`, for flat timing), Verilator,
Icarus Verilog (scan shift and four-state simulations), KLayout and Python 3.
Nothing is fetched from a registry.

## Commands

The test command is

    make ci

which regenerates the vectors and compares them with the committed ones, runs
the model's self-checks, runs `signoff` on lock, design, bench, coverage and
mutants, takes the tile through placement, synthesizes the top with early
views of the placed tile and runs `signoff --early` on both levels. `.ci/run`
calls it. `make bench` runs the thirteen bench runs (or those named in
`BENCH_RUNS`) on the RTL folder given as `RTL_DIR`, by default `rtl/`, outside
`signoff`. Sign-off's bench takes at most twelve runs, so the thirteenth,
`restore_live` (a RESTORE raised beside full-load adaptation, with the
adaptation's steps still in flight), runs in CI through `make bench` alone,
and sign-off's coverage and mutants checks do not count it. The tile's clock gate bench (`make gating-sim`) watches gated
clocks inside the tile, which the sign-off bench may not reach, so the mutants
check does not count it. `make tile` and `make top` build the levels into
`build/`, and `signoff run signoff/meq_tile.toml` signs the tile off. `make
handoff RUN=N` writes the hand-off views of both levels and their manifest
into `build/handoff/` from the final layouts as they stand.

`make signoff RUN=N` builds both levels (nothing that is up to date) and
then runs `signoff` on the tile and the top and every own check below with
its damaged-input twin, one verdict a line in `build/release/verdicts.txt`,
and fails if any item fails; `make release-bad` shows that it fails, with
stand-ins for `signoff` and `make` that judge nothing. It has not yet been
run on a routed top, so its running time is not known.

`make pictures-top RUN=19` draws the top's databases as they stand, without
building anything, into `build/cooper_meq/reports/`. The pictures are
the placement by unit, the signal routing without the supply grid, the clock
trees after the clock stage, and the ten worst setup paths in func at SS over
the placement, listed by `make worst-paths` from the final database and its
SPEF. `PATHS_FILE` names a path list of another origin instead, and
`PICTURES_DIR` another folder. `make pictures` draws both levels from their
GDS.
