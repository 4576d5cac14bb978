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
that faces the spine. The top's final layout of run 40 is drawn by unit in
`runs/cooper_meq_run40_units.png`, and run 35's with its routing, clock
trees and worst paths in the `runs/cooper_meq_run35_*.png` pictures. `runs/cooper_meq_final.png` shows the routed top of run
16, whose M8 and M9 supply mesh covers most of the die, and
`runs/cooper_meq_groute_congestion.png` the top's floorplan and routing
usage after global route (run 5): the 6 x 2 array of tiles, the spine between
the rows and the snapshot SRAMs at its ends.

## Status

The design is **not signed off**. The lane tile is signed off: its whole
`signoff` run ends **SIGNOFF PASS** (27 checks, setup +7.5 ps at SS, hold
+11.5 ps at FF) on run 40's layout, built by `make` at commit 1a2d4fa with
NUM_CORES=10 (the database and views of run 39 and the figures of runs 22
to 39), and its own checks pass on it (floorplan, SLVT share, gated flops,
scan shift on the layout's delays, four-state simulation, clock gating,
power shares), each with its damaged-input twin.

The top's last whole `signoff` run is run 40's (`make` at commit 1a2d4fa
from run 39's route). It ends **SIGNOFF OPEN**: 26 checks pass, drc, lvs,
equiv and ir among them (drop 1.79% on VDD, 1.51% on VSS against 2.3%), and
slack, clocks and electrical stay open, each listed in `signoff/pending`. Hold misses by **-7.4 ps at SS, -5.3 ps at TT and -3.6 ps at
FF in func and in shift** (15 endpoints at FF and fewer at the others),
on scan links and one functional path into groups behind the clock
balance's delay cells, so **scan shift of the top counts as failing**.
Setup misses by **-183.9 ps at SS** on 5 sample input paths (TNS
-358.3 ps), port skew reads 53.0 ps against 44.4 ps and clock slew
75.6 ps at TT on 40 pins, and one pin's slew 327.7 ps at SS against
320 ps. Run 40's hold stage had read hold +8.0 ps on the project's
extraction, which took the vias' resistance from the top's database,
where the placement estimate had left its own correlated values (77.2 ohm
on V3 against the kit's 17.2). With the kit's values the same extraction
reads sign-off's -7.4 ps exactly; commit ef60d18 sets them for every
extraction of the flow. The tile's databases already carried the kit's
values, so its extraction and views do not change. Run 40's layout
predates that commit, and the next run starts again at the top's routed
extraction (`runs/top_route.rst` section 23).

Run 40 mends the two causes that stopped run 39. The ECO and the hold
stage hold each port net of the top untouched, so that hold delay goes
behind the port's first cell and the port nets keep their wires through
the channel between the tiles (run 39's ECO had rerouted 198 of them,
from about 10 fF to up to 53 fF), and both stages repair slew ahead of
hold, where the resizer still builds its trees from the placement. On
run 40 the sample port nets kept their wires, setup on the ECO's own
extraction rose from -463.0 ps to -253.5 ps (TNS -31,055 to -1,362 ps)
and the hold stage ran its three rounds to its end.

The RTL is frozen at commit dcd4ea2. The table below gives the targets of
the specification against what has been measured, with the run that
measured each figure (`runs/index.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, functional | 1.125 GHz | tile: setup +7.5 ps at SS, hold +11.5 ps at FF (sign-off, runs 8, 22 and 37); top, run 16: setup +0.4 ps at SS, hold +0.7 ps at FF (pre-freeze RTL); top, frozen RTL, run 40: **setup -183.9 ps at SS** (TNS -358.3 ps, met at TT), **hold -7.4 ps at SS, -5.3 ps at TT, -3.6 ps at FF** (sign-off) | runs 8, 16, 22, 37 and 40 |
| Core clock, scan shift | 100 MHz | tile setup +9.12 ns at SS (sign-off); top, run 40 (last whole run): setup +563.1 ps at SS, **hold -7.4 ps at SS, -5.3 ps at TT, -3.6 ps at FF** on scan links into groups behind the clock balance's delay cells, so the top's scan shift counts as failing (sign-off) | runs 8 and 40 |
| Sample input delay | 355 ps | constrained from the mean clock arrival, met at sign-off | run 16 |
| Symbol output delay | 445 ps | constrained from the mean clock arrival, met at sign-off (output setup +142.6 ps at SS) | run 16 |
| Register port delay | 2.25 ns | constrained, met at sign-off | run 16 |
| Tile utilization | 58% | 58.4% after placement (82.134 x 73.440 um); 61.5% with hold buffers after routing | runs 2 and 8 |
| Die outline | 2.5 : 1 | 522.774 x 208.980 um (2.50 : 1), 109,249 um2 | runs 5 and 16 |
| Channels between tiles | at most 12 um | 5.13 um | run 5 |
| SLVT share | at most 32% of cells | tile 0.6%; top 10.1% (run 40, 6,056 of 60,104 logic cells) after its threshold-voltage ECO, `make check-cells-tile check-cells-top` | runs 8 and 40 |
| Flops behind clock gates | at least 92% | tile 99.8%; top 96.3% (run 40, 3,305 of 3,432) | runs 8 and 40 |
| Static IR drop | 3% per rail (0.7% tile, 2.3% top) | tile 0.354% VSS (2.48 mV), 0.321% VDD at 12.197 mW (run 32); top at full load, run 40's final layout with the M8/M9 mesh at 5.4 um: 1.79% VDD (12.5 mV), 1.51% VSS (10.6 mV) (sign-off; run 32's route with the mesh at 10.8 um read 2.62% VDD) | runs 32 and 40 |
| Idle power | at most 15% of full load | tile 1.7% (0.213 of 12.197 mW at TT over the vector lines, `make power-share-tile`); top's own cells 12.1% (4.79 of 39.55 mW, run 40's final top, `make power-share-top`) | runs 32 and 40 |
| Half-load power | at most 55% of full load | tile 38.9% (4.740 mW); top's own cells **58.4%** (23.08 of 39.55 mW, run 40's final top) | runs 32 and 40 |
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
| Floorplan, pins, scan chains, utilization, channels | `make check-floorplan-tile check-floorplan-top` (fault: `check-floorplan-bad`, `check-floorplan-bad-top`) | pass on the placed tile and on run 40's final top (its scan links traced 40 cells deep since commit 63a6a49) |
| SLVT share and flops behind clock gates | `make check-cells-tile check-cells-top` (fault: `check-cells-bad`) | pass at both levels (runs 8 and 40) |
| Idle and half-load power shares | `make power-share-tile power-share-top` (fault: `power-share-bad`) | tile pass (run 32: idle 1.7%, half load 38.9%); top, run 40's final layout: idle 12.1% pass, half load 58.4% fail |
| Scan shift through every chain, on the layout's delays | `make scan-sim-tile scan-sim-top` (faults: `scan-sim-bad`, a flop taken out of a chain; `scan-sim-race-bad`, one flop clocked 1 ns late in the SDF) | tile passes at SS and FF on run 39's layout (run 40's is the same), and each fault fails its own chain alone. The top passes at SS and FF on run 40's final layout (17 chains, 2,980 shift cycles), where sign-off fails hold in shift by 3.6 to 7.4 ps, so the top's scan shift still counts as failing. The simulation (Icarus, SDF of one corner a run) takes the early delays of the corner for clock and data alike, without derates or the 8 ps hold uncertainty, and shows gross races only; sign-off's hold decides scan shift. With the kit's via resistance in the extraction (commit ef60d18, a trial on run 40's final databases) all 17 chains pass at SS and FF as well. It shifts only, with the scan enable network at zero delay and the logic that shift does not select removed. |
| Tile clock gates, every gated clock pulse against the bank enables (Verilator) | `make gating-sim` (fault: `gating-sim-bad`) | pass on the frozen RTL, 2,146 edges |
| Four-state reset simulation (Icarus) | `make xsim-tile xsim-top` (fault: `xsim-bad`) | pass, top on the synthesized netlist of the frozen RTL (run 18, 288 samples) |
| Flat timing across the hierarchy | `make flat-timing` (faults: `flat-timing-bad`, `flat-timing-gate-bad`) | run 40 on the project's extraction of its build: func setup -229.9 ps at SS, -23.0 ps at TT, +78.1 ps at FF, and hold +14.8 ps at SS, +11.5 ps at TT, +7.7 ps at FF (shift +7.0 ps at FF) with every scan input timed, so it read hold as passing where sign-off fails it. That extraction took the placement estimate's via resistances, which the top's database kept. With the kit's via resistance (commit ef60d18, a trial on run 40's final databases) it reads setup -184.0 ps at SS and hold -7.4 ps at SS, -5.3 ps at TT and -3.6 ps at FF in func and shift, sign-off's figures. With scan_en held in shift, only 83 scan inputs are timed and the check fails (run 39's ECO database). |
| Top pin file against the interface order | `make handoff RUN=18` (fault: `handoff-pins-bad`) | pass on run 18's top, 1,085 pins |
| Top abstract against the layout | `make handoff RUN=18` (fault: `handoff-lef-bad`) | pass on run 18's top |

Open (each stands in `signoff/pending`):

| Item | Figure | Cause and next step |
|---|---|---|
| slack | run 40 (last whole run): setup -183.9 ps at SS (5 endpoints); hold -7.4 ps at SS, -5.3 ps at TT, -3.6 ps at FF in func and shift | The hold misses are scan links into groups behind the clock balance's delay cells, which the hold stage read at +8 ps and more on an extraction with the placement estimate's via resistances; commit ef60d18 gives the project's extraction the kit's via resistance, which reproduces sign-off's figures. The setup misses are sample inputs: the port's first cell, hold buffers of the ECO and of the repair before it (about 625 ps at SS), into a register clocked 84 ps before the reference register, where the same endpoint holds by +205.8 ps at FF. |
| clocks | run 40: port skew 53.0 ps at SS (limit 44.4, 60 of 975 port registers), clock slew 75.6 ps at TT on 40 pins | Port registers behind the balance's delay cells, and delay cells behind register taps, as on run 35. |
| electrical | run 40: slew 327.7 ps at SS on one pin (limit 320 ps) | `place26703/Y`, a buffer of the placement repair driving two tile inputs 130 um apart. The hold stage's slew repair sees no violation on its wire-load estimates and otherwise stops on a stale stored guide (RSZ-0074). |
| flat timing | run 40: func setup -229.9 ps at SS, hold +7.0 ps at FF in shift | Read on an extraction with the placement estimate's via resistances; with the kit's (a trial) flat timing equals sign-off. |
| power shares | top's own cells on run 40's final layout: idle 12.1%, half load 58.4% (limit 55%) | Spine repeaters and clock tree run at about 0.6 of full load at half load, and 2.2 mW of sample repeaters toggle on the random data of invalid beats in every run; the whole block reads 42.9% at half load with the tiles at their own shares (an estimate). The top's own share needs less power in its logic and tree at half load; the RTL is unchanged. Of the 2.2 mW that toggles in every run, 1.21 mW is 2,633 hold buffers on the sample inputs. In the tap bank the per-index update enables gate the step into the adders and toggle every cycle at half load; static selects (an RTL trial, not committed) scale to 0.6 to 0.9 mW saved, not the 1.2 mW needed, and their zeroing condition starts 150 to 280 ps later on the adders' path (`runs/top_route.rst` section 20). |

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
