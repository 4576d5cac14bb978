.. ============================================================================
.. integration.rst  Notes for chip integration of cooper-meq
.. ============================================================================

==========================================
cooper-meq Integration Notes
==========================================

1. Placement on the die
=======================

A die carries eight cooper-meq blocks, one per subcarrier. The blocks abut
each other on their east and south edges, which carry no pins. All data pins
are on the north edge, facing the CD compensator (samples, west half) and
carrier recovery (symbols, east half). The register port, clocks, resets and
scan pins are on the west edge.

The block routes signals on M1 to M7. M8 and M9 carry its power mesh, and the
chip's bumps connect to the M9 straps. The drop budget of the block assumes
VDD and VSS bumps each on a 50 um grid, offset by half a pitch.

1.1 Supply and power
--------------------

The mesh has 1.6 um straps on M8 (horizontal) and M9 (vertical), one of each
net every 5.4 um, and M7 straps of 0.544 um every 10.8 um that join the
tiles' M6 supply pins and the rails of the spine. The static drop analysis
feeds each net at the points of the M9 straps under a 16 um bump pad, the
VDD bumps at x and y = 25 + 50k um and the VSS bumps at 50 + 50k um from the
block's origin (``signoff/cooper_meq.bumps.toml``, written by
``make bump-sources``); a pad that would cross the block's edge is left
out, so the east end of the spine, 45 um from the last VDD column, has the
largest drop. A bump map with a column nearer the east edge lowers it. The
drop is limited to 3% per rail, 0.7% inside a tile and 2.3% from the bumps
to the tile pins.

The following figures are standard-cell power at TT over the vector lines
of the bench's runs, measured by sign-off's power check on run 32's routed
top before its ECO and on run 32's tile (Runs, section 19 of the top route
record). They are not yet those of a signed-off layout.

==========================  ===========  ===========  ===========
Part                        Full load    Idle         Half load
==========================  ===========  ===========  ===========
Top's own cells             39.09 mW     4.44 mW      22.69 mW
                                         (11.4%)      (58.1%)
Each tile (twelve)          12.197 mW    0.213 mW     4.740 mW
                                         (1.7%)       (38.9%)
Whole block, estimate       185.45 mW    6.99 mW      79.57 mW
                                         (3.8%)       (42.9%)
Each SRAM, counted apart    1.5 mW       1.5 mW       1.5 mW
==========================  ===========  ===========  ===========

The whole block's idle and half-load figures add the tiles' own runs to the
top's, since sign-off counts each tile at its full-load figure in every
run. Idle is no valid data with the taps frozen, and half load valid data
on alternate cycles with 3 taps per arm enabled; the bench drives random
sample data on invalid beats, which toggles the block's 3,530 sample
repeaters (2.2 mW) in every run. Run 32's route dropped 2.62% on VDD at
full load with the mesh at 10.8 um and 1.84% with it redrawn at 5.4 um as
now built; the tile drops 0.354% at 12.197 mW.

2. Ports
========

The block registers every data and register-port pin, so each port budget is
the share of a clock period that the neighbouring block may use. The budgets
count from the mean ``clk_core`` (or ``clk_cfg``) arrival at the block's own
port registers, which chip integration balances its registers to (section
3). The following table gives the budgets of the constraints.

====================================  ========  ===========  ===========  ==========
Ports                                 Clock     Outside max  Outside min  Direction
====================================  ========  ===========  ===========  ==========
``smp_valid``, ``smp_data``           clk_core  355 ps       0            in
``sym_valid``, ``sym_data``           clk_core  445 ps       0            out
``reg_*`` inputs                      clk_cfg   2,250 ps     0            in
``reg_ack``, ``reg_rdata``            clk_cfg   2,250 ps     0            out
``scan_in[15:0]``, func / shift       clk_core  100 / 355    0            in
``scan_out[15:0]``, func / shift      clk_core  100 / 445    0            out
``scan_in[16]``, ``scan_out[16]``     clk_cfg   2,250 ps     0            in / out
====================================  ========  ===========  ===========  ==========

Each input, the clocks included, is assumed to be driven by a
BUFx2_ASAP7_75t_R of the neighbouring block, and each output to see 10 fF of
wire and receiver. A stronger driver or a smaller load leaves margin. A
larger load must be buffered outside the block. The reset pins
``rst_core_n`` and ``rst_cfg_n`` are asynchronous and are bounded only to one
``clk_core`` period from the pin to the first synchronizer stage.

3. Clocks
=========

The port budgets of the block count from the mean arrival of ``clk_core`` at
its port registers, not from the clock pin. Chip integration must balance the
clock of the neighbouring blocks' registers to that arrival. The insertion
delay from the ``clk_core`` pin to the port registers is reported for each
corner with the hand-off views.

``clk_cfg`` is asynchronous to ``clk_core``. The block synchronizes both
resets and the register handshake inside.

4. Resets and start-up
======================

Both clocks must run while a reset pin is low, for at least 3 cycles of its
clock. After the core reset, firmware programs the radii, the step, the noise
start value and the taps, commits them, and then sets ADAPT. Beats may be sent
from edge 3 after ``rst_core_n`` rises.

5. Registers in brief
=====================

Firmware reaches the block through the register port (16-bit byte address,
32-bit data, four-phase handshake on ``clk_cfg``). The map is given in full
in the cooper-meq Interface, section 3. In brief:

=================  ==========================================================
Addresses          Content
=================  ==========================================================
0x0000 to 0x0040   ID, CONTROL (ADAPT), tap enables, step and noise settings,
                   radii, COMMAND (COMMIT, SAVE, RESTORE), snapshot slot and
                   automatic save, STATUS, noise estimates, step shifts, lane
0x0100 + 4i        Tap accumulator i, 20 bits signed, i = 0 to 8N-1
0x1000 to 0x1FFC   Window onto the two snapshot SRAMs, in 32-bit halves
=================  ==========================================================

An access completes within 12 ``clk_cfg`` cycles, plus up to 20 ``clk_core``
cycles while a snapshot runs.

6. Scan
=======

The block has 16 core chains on ``clk_core`` and one chain (16) on
``clk_cfg``, shifted at 100 MHz with ``scan_en`` and ``scan_mode`` high.
Each core chain runs from its ``scan_in`` pin through three tile chains of
424 flops, in the order of the RTL, and then through its share of the top's
flops: 1,481 or 1,482 flops a chain, so a load takes 1,482 shift cycles
(14.8 us). Chain 16 holds the 85 flops of the ``clk_cfg`` domain. Scan
outputs invert with respect to the RTL's chain order wherever a flop has
only an inverted output, so the patterns must come from the final netlist. The
core chains keep the sample and symbol budgets in shift. In func the core
scan ports carry no data, and the chains that begin and end in the east
tiles reach their west-edge pins across the die, so their outputs are given
100 ps outside instead of 445 ps and their inputs 100 ps instead of 355 ps.
The chip's test logic must register the outputs within that budget or
ignore them outside test, and drive the inputs from a register, or hold
them, so that they settle within 100 ps of the mean clock arrival in func.

7. Hand-off views
=================

7.1 Files
---------

The views of both levels are written from the final layouts by ``make
handoff RUN=N``, where N names the run of those layouts. They go to
``build/handoff/meq_tile/`` and ``build/handoff/cooper_meq/``, and
``build/handoff/manifest.txt`` gives the size and SHA-256 of every file with
the commit and the run. The views of a level are listed in the following
table, with LEVEL standing for ``meq_tile`` or ``cooper_meq``.

========================  ===================================================================
File                      Content
========================  ===================================================================
LEVEL.gds.gz              Final layout with fill, compressed
LEVEL.lef                 Abstract: outline, pins on their own layers and shapes, obstructions
LEVEL_slow.lib            Timing model at SS (0.63 V, 100 C)
LEVEL_typical.lib         Timing model at TT
LEVEL_fast.lib            Timing model at FF
LEVEL_clock.txt           Clock insertion delays at each corner
LEVEL.v                   Logical netlist, without fill, decap, tap cells or supplies
LEVEL_physical.v          Netlist of every cell with its supply pins
LEVEL.spef                Extracted parasitics, for every corner
LEVEL.sdc                 Constraints of both modes
cooper_meq_pins.txt       Layer, shape and order along its edge of every top pin
========================  ===================================================================

The top's abstract closes M1 to M7 over the whole outline, except for a cut
of one spacing around each pin on M4 and M7. Its VDD and VSS pins are the M9
straps and the M8 straps below them, and M8 and M9 carry nothing else. The
tile's abstract closes M1 to M6 over its pins too, as the top was built with
it. The pin file is checked against the ports and formats of section 2 of
the cooper-meq Interface when it is written.

7.2 Modes, corners and clocks
-----------------------------

The SDC of a level is read with the environment variable ``SIGNOFF_MODE`` set
to ``func`` or ``shift`` (``func`` when it is not set). Its port delays count
from the mean clock arrival at the level's registers, which the file
``/opt/signoff/sdc.tcl`` works out in the session that reads the SDC.

Each timing model is written in a session with one corner loaded, from the
extracted parasitics and the built clock tree, and without a driving cell on
the clock ports. The scan controls are not held, so a model contains the
shift paths too, at the functional period. The kit has one set of extraction
rules, so one SPEF serves SS, TT and FF. The clock file gives the least and
greatest clock tree path of each model and the mean arrival at the level's
own registers, which the neighbouring blocks' registers are balanced to
(section 3).

7.3 Known limits of the views
-----------------------------

The views have the following known limits.

- The SRAMs (``fakeram_256x64``) have no layout, so their cells in the top's
  GDS are empty and the chip must merge the memory layout. Their timing comes
  from one typical view, derated by 10% each way at every corner.
- The SDCs need ``/opt/signoff/sdc.tcl``. Elsewhere, each ``at_mean_arrival``
  call must be replaced by ``-clock`` and a ``-reference_pin`` on a register
  at the mean arrival.
- The timing models have no power data, their area is the cell area rather
  than the outline, and VDD and VSS appear in them as plain input pins. The
  reset and crossing bounds of the SDC become plain setup and hold arcs.
- The clock tree path of the top's model ends at the clock pins of the tiles
  and SRAMs and leaves out the tiles' own trees.
- One SPEF stands for all corners, so the models differ in cell delays only.
- The top's M8 and M9 straps stop short of the die edges (the M9 straps by
  2.151 um) and do not join the neighbouring blocks by abutment. The chip
  connects every block at its own M9 straps.
- The abstracts state no symmetry, so the block is placed unrotated. They
  carry no antenna data, as the kit has no antenna rules.
- The views describe the layout of the run that the manifest names, with its
  sign-off result. Paths inside the block are not in the timing models, so a
  violation that sign-off finds inside the block does not show in them.
