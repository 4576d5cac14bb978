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
that faces the spine. `runs/cooper_meq_final.png` shows the routed top of run
16, whose M8 and M9 supply mesh covers most of the die, and
`runs/cooper_meq_groute_congestion.png` the top's floorplan and routing
usage after global route (run 5): the 6 x 2 array of tiles, the spine between
the rows and the snapshot SRAMs at its ends.

## Status

The design is **not signed off**. The lane tile is signed off: its whole
`signoff` run ends **SIGNOFF PASS** on the layout of runs 32 and 34, built
by `make` in an empty build folder at commits 6d0309c and 8aa636b with
NUM_CORES=10 (27 checks, setup +7.5 ps at SS, hold +11.5 ps at FF, the layout of runs 22 and 29), and
its own checks pass on it (floorplan, SLVT share, gated flops, scan shift,
four-state simulation, clock gating, power shares), each with its
damaged-input twin. The top's last whole `signoff` run is run 18 (commit
55e6753), which ends **SIGNOFF FAIL** on slack with equiv, rtl, clocks and
electrical open.

Power is taken over the bench runs' vector lines alone (commit 3bd02fb):
the tile reads 12.197 mW at full load, idle 1.7% and half load 38.9% of
it, and its drop at that power is 0.354% (limit 0.7%). Measured on run
32's routed top before its ECO with sign-off's power and ir checks (own
configuration, `runs/top_route.rst` section 19), the top draws 194.8 mW at
full load, of which the top's own cells are 39.09 mW: idle 11.4% (pass),
half load **58.1%** (limit 55%), and the whole block with the tiles at
their own shares about 3.8% and 42.9%. The top's drop at that power was
**2.62%** on VDD (limit 2.3%) with the M8/M9 mesh at 10.8 um, and 1.84%
with the mesh at 5.4 um, which commit 8aa636b now draws.

Run 32's top (`make` at 6d0309c) routed clean but its extracted wires read
-113.0 ps at SS where global route read -3.4 ps; its long clock nets took
1.5 to 2 times their estimated wire delay, and the register file's capture
and read groups came out 149 ps apart (section 18). Its ECO route stopped
on a pin without access point (DRT-1231) in three attempts, the last of
which was stopped to free memory for run 34; it has no final layout. On
its route before the ECO, sign-off's equiv and rtl checks pass (the scan
chains through the tiles first), port skew is 40.0 ps at SS (limit 44.4),
and clock slew misses 60 ps at TT on 56 of 3,432 clock pins (123.4 ps).
Commit 8aa636b builds the register tree as an H-tree to eight taps along
the spine (section 19; hand-run trial run 33: port registers -14.7 to
+20.0 ps of a 647.0 ps mean at SS). Run 34 is `make` at 8aa636b in an
empty build folder (tile NUM_CORES=10, top NUM_CORES=12): its tile is
bit-identical to run 32's and its whole sign-off run again ends
**SIGNOFF PASS** with the same figures; its top reads -24.4 ps at global
route (TNS -122.4 ps, hold +4.3 ps, no overflow). Its detailed route,
bounded at ten passes (commit 345df96), ends with two markers at a supply
via column, which the ECO stage now routes again (commit f7816df). Its
extracted wires read **-104.6 ps** at SS (TNS -18,374 ps): the H-tree's
west half routes 61 ps slower than estimated and its east half 8 ps, so
the registers on the west taps launch late (`runs/top_route.rst` section
20). Its ECO swaps 3,085 cells to SLVT (-99.9 ps) and inserts 1,601 hold
buffers; its route stopped once on a pin without access point (DRT-1231),
and the stage's retry stalled at about 1,500 markers and was stopped, so
run 34 has no final layout and no whole sign-off run. The RTL is frozen at commit dcd4ea2. The table
below gives the targets of the specification against what has been
measured, with the run that measured each figure (`runs/index.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, functional | 1.125 GHz | tile: setup +7.5 ps at SS, hold +11.5 ps at FF (sign-off, runs 8 and 22); top, run 16: setup +0.4 ps at SS (+113.4 TT, +161.8 FF), hold +0.7 ps at FF (+12.0 SS, +9.4 TT), TNS 0; top, frozen RTL (run 18): **setup -38.0 ps at SS** (TNS -135.7 ps, +66.2 TT, +123.1 FF), **hold -3.3 ps at FF** (sign-off) | runs 8, 16, 18 and 22 |
| Core clock, scan shift | 100 MHz | tile setup +9.12 ns at SS; top setup +581 ps at SS, hold as func (sign-off) | runs 8 and 16 |
| Sample input delay | 355 ps | constrained from the mean clock arrival, met at sign-off | run 16 |
| Symbol output delay | 445 ps | constrained from the mean clock arrival, met at sign-off (output setup +142.6 ps at SS) | run 16 |
| Register port delay | 2.25 ns | constrained, met at sign-off | run 16 |
| Tile utilization | 58% | 58.4% after placement (82.134 x 73.440 um); 61.5% with hold buffers after routing | runs 2 and 8 |
| Die outline | 2.5 : 1 | 522.774 x 208.980 um (2.50 : 1), 109,249 um2 | runs 5 and 16 |
| Channels between tiles | at most 12 um | 5.13 um | run 5 |
| SLVT share | at most 32% of cells | tile 0.6%; top 10.2% (run 16) and 4.2% (run 18, 2,269 of 54,124 cells), after their threshold-voltage ECOs, `make check-cells-tile check-cells-top` | runs 8, 16 and 18 |
| Flops behind clock gates | at least 92% | tile 99.8%; top 96.1% (run 16) and 96.3% (run 18, 3,305 of 3,432) | runs 8, 16 and 18 |
| Static IR drop | 3% per rail (0.7% tile, 2.3% top) | tile 0.354% VSS (2.48 mV), 0.321% VDD at 12.197 mW (run 32); top at full load (194.8 mW), run 32's route: **2.62% VDD** (limit 2.3%), 2.04% VSS with the M8/M9 mesh at 10.8 um; 1.84% VDD, 1.36% VSS with the mesh redrawn at 5.4 um as commit 8aa636b builds it (own power and ir runs of `signoff`, not yet on a final top of that grid) | runs 32 and 34 |
| Idle power | at most 15% of full load | tile 1.7% (0.213 of 12.197 mW at TT over the vector lines, `make power-share-tile`); top's own cells 11.4% (4.44 of 39.09 mW, run 32's route before the ECO, sign-off's power check); whole block 3.8% (estimate, tiles at their own shares) | run 32 |
| Half-load power | at most 55% of full load | tile 38.9% (4.740 mW); top's own cells **58.1%** (22.69 of 39.09 mW, run 32's route before the ECO); whole block 42.9% (estimate, tiles at their own shares) | run 32 |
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
2.1), global and detailed routing, one ECO script for both levels on the
routed database, fill and GDS. The stage scripts share one file of kit
paths, Liberty lists and stage settings (`flow/scripts/kit.tcl`).

The project's own checks, each seen to fail on an injected fault:

| Check | Command | Result |
|---|---|---|
| Floorplan, pins, scan chains, utilization, channels | `make check-floorplan-tile check-floorplan-top` (fault: `check-floorplan-bad`, `check-floorplan-bad-top`) | pass on the placed levels |
| SLVT share and flops behind clock gates | `make check-cells-tile check-cells-top` (fault: `check-cells-bad`) | pass at both levels (runs 8 and 16) |
| Idle and half-load power shares | `make power-share-tile power-share-top` (fault: `power-share-bad`) | tile pass (run 32: idle 1.7%, half load 38.9%); top not yet run by this target on a final layout (the same sign-off power check on run 32's route: idle 11.4%, half load 58.1%, fail) |
| Scan shift through every chain | `make scan-sim-tile scan-sim-top` (fault: `scan-sim-bad`) | pass on both routed levels; top: 17 chains, core chains of 1,462 to 1,463 flops, 2,942 shift cycles (run 16) |
| Tile clock gates, every gated clock pulse against the bank enables (Verilator) | `make gating-sim` (fault: `gating-sim-bad`) | pass on the frozen RTL, 2,146 edges |
| Four-state reset simulation (Icarus) | `make xsim-tile xsim-top` (fault: `xsim-bad`) | pass, top on the synthesized netlist of the frozen RTL (run 18, 288 samples) |
| Flat timing across the hierarchy | `make flat-timing` (fault: `flat-timing-bad`) | run 18 misses in func at SS and FF, passes in shift; port budgets now from the top's registers alone, as sign-off takes them (not yet run on a layout) |
| Top pin file against the interface order | `make handoff RUN=18` (fault: `handoff-pins-bad`) | pass on run 18's top, 1,085 pins |
| Top abstract against the layout | `make handoff RUN=18` (fault: `handoff-lef-bad`) | pass on run 18's top |

Open (each stands in `signoff/pending`):

| Item | Figure | Cause and next step |
|---|---|---|
| slack | run 18: setup -38.0 ps at SS, hold -3.3 ps at FF (last whole run); run 32 (make at 6d0309c): -3.4 ps at global route, -113.0 ps extracted, -65.3 ps after the ECO's SLVT swaps; run 34 (make at 8aa636b): -24.4 ps at global route, -104.6 ps extracted, -99.9 ps after the ECO's SLVT swaps | Run 32's estimate was 77.6 ps optimistic on the worst 100 endpoints (`make rc-correlation-top`), its long clock nets 1.5 to 2 times slower routed than estimated. Run 34's register H-tree did not remove the error (93.7 ps on the worst 100 endpoints, 88.3 ps of it in the launching clock): its west half routes 61 ps slower than estimated. Next: route the H-tree's nets first, on a non-default rule and the upper layers, and balance the tree on its routed wires. |
| equiv, rtl | runs 16 and 18: 16 tile scan inputs differ | Chains run through the tiles first, as the RTL links them; equiv and rtl pass on run 32's route before its ECO (sign-off, own configuration); not yet judged on a final top. |
| clocks | run 18: port skew 92.8 ps, clock slew 167 ps at TT; run 32's route: port skew 40.0 ps (pass), clock slew 123.4 ps at TT on 56 of 3,432 pins | Runs 33 and 34 replace run 32's register tree by an H-tree and hold the port registers at -14.7 to +20.0 ps (SS) and -9.3 to +11.7 ps (FF) of the mean at the clock stage; not yet measured routed. |
| electrical | run 18: slew over 0.32 ns on 42 pins at SS; run 32's route before its ECO: 4 pins, worst 0.340 ns | The routed ECO repairs slew; not yet run to a final top of this flow. |
| flat timing | run 18: func setup -40.6 ps at SS, hold -3.8 ps at FF | The check takes port budgets from the top's registers alone (commit d6c9b3f); not yet run on a layout of that commit. |
| ir | run 32's route: 2.62% VDD at full load (limit 2.3%) | The M8/M9 mesh is drawn at 5.4 um since 8aa636b (1.84% on run 32's layout redrawn); not yet judged on a final top of that grid. |
| power shares | top's own cells on run 32's route: idle 11.4%, half load 58.1% (limit 55%) | Spine repeaters and clock tree run at about 0.6 of full load at half load, and 2.2 mW of sample repeaters toggle on the random data of invalid beats in every run; the whole block reads 42.9% at half load with the tiles at their own shares (an estimate). The top's own share needs less power in its logic and tree at half load; the RTL is unchanged. Of the 2.2 mW that toggles in every run, 1.21 mW is 2,633 hold buffers on the sample inputs. In the tap bank the per-index update enables gate the step into the adders and toggle every cycle at half load; static selects (an RTL trial, not committed) scale to 0.6 to 0.9 mW saved, not the 1.2 mW needed, and their zeroing condition starts 150 to 280 ps later on the adders' path (`runs/top_route.rst` section 20). |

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
