.. ============================================================================
.. top_route.rst  Top clock tree, routing and first whole sign-off
.. ============================================================================

=====================================
Top clock tree, routing and sign-off
=====================================

1. Clock tree
=============

The top's tree is built with both corners loaded, and the tiles' timing
models give the builder each tile's own tree (``max_clock_tree_path``, 221.8
ps at SS). The builder puts the tiles and the clock gates on a macro tree and
leads each by its insertion delay, so the tile registers line up with the
top's. At SS the tile clock pins arrive at 323 to 350 ps, and the tiles'
registers about 224 ps later, against a mean of 586 ps at the top's
registers. The register tree is padded to that arrival by a chain of about
17 delay buffers.

The first build kept the SRAM clock pins on ``clk_core``. Their pins were
then moved by hand to the nearest ungated leaf net, which lay 350 um from the
east SRAM, and the stage failed:

.. code-block:: text

   clock pin u_snapshot/u_snap_y/u_macro/clk: slow 1054.2 ps fast 808.6 ps
   [INFO RSZ-0046] Found 3055 endpoints with hold violations.
   [ERROR RSZ-0060] Max buffer count reached.

The stage now gives each SRAM clock pin a buffer of its own beside the pin,
fed from the ungated net whose arrival, plus 1 ps/um of wire to the buffer,
lies nearest to 40 ps before the mean register arrival. The SRAMs then
arrive 58 and 84 ps before the mean at SS, which eases their 50 ps input hold
and costs their input paths setup margin. The hold buffers fell from the
9,648 of the failed build to 5,788 (margin 20 ps), and setup after the
stage's repair reached -55.4 ps, on the scan outputs, the far tiles' reset
pins and one clock gate's enable.

2. Route of the first top run
=============================

Global route (layers as in ``top_groute.rst``) had no overflow. Setup read
-95.9 ps at SS (TNS -12.6 ns) before the repair at global route and -81.4 ps
(TNS -7.1 ns) after it and the incremental reroute, with hold at -2.3 ps.
The repair's own table ended at -77.7 ps on 44 endpoints, led by the reset
pin of the far east tile:

.. code-block:: text

   g_lane[11].u_tile/rst_core_n (meq_tile) 1048.67 1074.30  -25.64 (VIOLATED)
   scan_out[13] (output)                   1045.40 1100.77  -55.37 (VIOLATED)
   u_distribute/u_input_gate/u_icg/ENA     1154.50 1174.18  -19.68 (VIOLATED)

The single tile reset register sat west of the middle and drove all twelve
tiles across the die through 340 ps of repeated wire. The RTL now has one
reset register for each tile column. The core scan outputs carry no data in
func, and those of the chains that end in the east tiles reach their
west-edge pins across the die, so they are given 200 ps outside in func
instead of 445 ps. The gating check of the sample input gate remains: the
gate's clock leads its 576 registers by their subtree, and its enable comes
from ``smp_valid`` with the full 355 ps input budget.

Detailed routing of the first top run did not converge. The router's first
passes took about 25, 14 and 10 minutes at 8 threads, later ones 4 to 10
minutes, and its violations fell by only 10 to 25% a pass after the fourth:

=======  ======  ======  ======  =====  =====  =====  =====  =====  =====
Pass     0       1       2       3      4      5      6      7      8      9
=======  ======  ======  ======  =====  =====  =====  =====  =====  =====
Markers  28,356  10,918  10,564  3,868  2,581  1,928  1,603  1,409  1,277  1,132
=======  ======  ======  ======  =====  =====  =====  =====  =====  =====

The run was stopped after the tenth pass, about two hours in. After the
third pass most markers were shorts on M3 and end-of-line keep-outs on M2
and M4:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short                0    666     14   3160     12    154      5     44      0     16
   eolKeepOut           0   2022      0    364      0    929      0    154      0     68

3. Second top run
=================

The second run (RTL with one tile reset register a column, scan outputs at
200 ps in func, commit ee1b03c) was built in a folder of its own beside the
first. Placement met setup (+1.3 ps at SS), and the tree stage ended at
-23.5 ps setup on one endpoint (TNS -23.5 ps) and +17.9 ps hold, with 4,931
hold buffers. Global routing then overflowed 167 M6 gcells, all in the
2.16 um strip between the north tiles and the die edge, where the sample
wires run from their pins to the channels:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:smp_data[256] net:smp_data[277] ...
           comment: capacity:26 usage:27 overflow:1
   M6              665735        155084           23.30%             2 /  0 / 167

A region adjustment of 0 on M6 over that strip made the router's capacity
underflow (GRT-0113, M6 derated to 57 million tracks), and the run was
stopped. The first run routed the same strip without overflow after five
extra iterations, so the strip is at its limit in both. With M6 reduced by
15% in place of 25% at the top (commit 2bbd1e3), the second run's global
route had no overflow and read -30.1 ps setup and -14.0 ps hold after its
repair. Its detailed route started like the first run's (28,535 markers
after the first pass) and was stopped for run 12.

4. Cause of the slow detailed route
====================================

The top's own cells are few for the spine (5,833 um2 placed against about
30,000 um2 of spine rows), but the placer packs them to its target density
of 0.60, and the tree stage then adds about 5,000 hold buffers beside their
sinks. Over 10 um bins of the first run's tree-stage database, the cell
density of the spine reaches 77%, and most bins around the adaptation core
(x = 140 to 250 um) lie between 60% and 77%, where pin access on M1 and M2
and the spine's many east-west wires on M2 and M4 meet. The router's shorts
on M3 and end-of-line keep-outs on M2 and M4 point at the same place. The
next placement spreads the spine's cells (a lower target density) before
the tree stage, and is judged at global route.

5. Spread spine (run 12)
========================

Run 12 places the current RTL with a target density of 0.45 in place of
0.60 (``TOP_PLACE_DENSITY``). The densest 10 um bin of the spine after the
tree stage fell from 77% to 65%, and no bin is over 70%. Timing after
placement was nearly met (-1.2 ps, TNS -1.4 ps), but the longer wires cost
the tree stage (-30.0 ps, TNS -2.3 ns, hold +18.1 ps, 5,774 hold buffers),
and global route read -94.1 ps (TNS -19.4 ns) with no overflow. The repair
that follows reached -32.2 ps on the way and ended at -61.1 ps on 155
endpoints, led by the sample input gate's enable, and the incremental
global route after it ended with congestion (GRT-0116), which stopped the
run:

.. code-block:: text

       0* |  0 |    0 |   0 |  0 |   0 | +0.0% | -94.089 | -7969.3 | -19381.6 | 978 | u_adapt/e1_magnitude\[8\]$_DFF_P_/D
    final | 26 | 2222 | 218 | 14 | 209 | +0.0% | -61.059 | -5285.3 |   -991.1 | 155 | u_distribute/u_input_gate/u_icg/ENA
   [ERROR GRT-0116] Global routing finished with congestion.

Run 12 used 14 threads from the route stage on, and 6 before it.

6. Split sample input gate (run 13)
===================================

Run 13 takes the RTL of run 12 with the sample input register clocked by six
gates, one for each 96 bits, and the same placement density. Each gated
tree is then small, and after the tree stage the gates' enables have 166 ps
or more to spare, against the -61.1 ps of run 12 after repair. The bench,
coverage and mutants pass on this RTL (``signoff --only
lock,design,bench,coverage,mutants``). The run's worst paths are now inside
the adaptation core and the register file:

=================================  ==================  ==================
Figure                             Run 12              Run 13
=================================  ==================  ==================
Setup after placement              -1.2 ps             -1.4 ps
Setup / TNS after the tree         -30.0 / -2.3 ns     -38.5 / -10.1 ns
Hold after the tree                +18.1 ps            +17.1 ps
Hold buffers at the tree stage     5,774               4,613
Global route, before repair        -94.1 / -19.4 ns    -100.4 / -38.8 ns
Global-route overflow              0                   0
Setup after repair at global       -61.1 ps            -44.3 ps
route (repair's own table)         (155 endpoints)     (797 endpoints)
=================================  ==================  ==================

Run 13 was stopped after the setup repair at global route, to keep the
machine for the landing of this work. Its worst endpoints after the tree were
``u_adapt/u_bank/accumulators`` and ``tap_data`` (-38.5 ps), and after repair
``u_regfile/read_hold`` (-44.3 ps). The spread placement lengthens the
adaptation core's paths, so the next run keeps the core compact while the
rest of the spine is spread.

7. Clock gate skew and cell padding (runs 14 and 15)
====================================================

Run 13's worst path after global routing ran from the E4 sign registers
into an accumulator, and its capture clock came 116 ps before its launch
clock. The tree builder had balanced the gated branches coarsely: at SS the
registers behind the top's clock gates arrived between 532 and 610 ps, those
behind two of the four accumulator index gates 46 ps before the E4
registers that feed them, and the sample input gates between 538 and 590 ps.

Run 14 (commit 50f4087, RTL of bb4aa4f, density 0.45) adds two things. Every
top cell keeps a free site on its right from global placement on, for pin
access where run 10's detailed route stalled. After the tree, a skew step
gives each clock gate whose registers have less setup slack at their inputs
than at their outputs up to three delay buffers (about 24 ps each at SS) on
its clock pin, and repair follows. Seven gates took buffers:

.. code-block:: text

   clock gate u_adapt/u_e3_gate/u_icg: input slack -100.7 ps, output slack 64.5 ps, 3 delay buffers
   clock gate u_adapt/u_bank/u_broadcast_gate/u_icg: input slack -95.0 ps, output slack 7.8 ps, 2 delay buffers
   clock gate u_regfile/u_read_gate/u_icg: input slack -104.0 ps, output slack 711.2 ps, 3 delay buffers

The east SRAM's own clock buffer then came 92 ps before the mean register
arrival, and its write data missed by 65.7 ps after the repair at global
route. Run 15 (commit 63707c1) puts the SRAM clock pins into the same step,
judged by the slack at their inputs and at their read data, on run 14's
placement.

====================================  ===============  ===============  ===============
Figure (SS, propagated clocks)        Run 13           Run 14           Run 15
====================================  ===============  ===============  ===============
Setup after placement                 -1.4 ps          +0.4 ps          +0.4 ps
Setup after the tree and repair       -38.5 ps         +16.1 ps         +11.2 ps
Hold after the tree (FF)              +17.1 ps         +17.9 ps         +17.5 ps
Hold buffers at the tree stage        4,613            5,531            5,404
Mean register arrival                 586 ps           620 ps           627 ps
Global route, before repair           -100.4 ps        -54.7 ps         -82.2 ps
Global route, after repair            stopped          -65.7 ps         -58.1 ps
TNS after repair at global route      stopped          -4.07 ns         -0.83 ns
====================================  ===============  ===============  ===============

The repair's own table ended at -16.1 ps (run 14) and +4.8 ps (run 15), but
the incremental route that follows it lengthened the changed nets, so the
slack read after it is the one given. Run 15's worst endpoints are the
register file's read data (-58.1 ps) and the tap broadcast register.

8. Detailed route of run 14
===========================

Run 14's detailed route converged further than run 10's, and then stalled:

=======  ======  =====  =====  =====  =====  =====  =====  =====
Pass     0       1      2      3      4      5      6      7
=======  ======  =====  =====  =====  =====  =====  =====  =====
Markers  24,590  8,503  7,957  2,205  1,156  795    598    510
=======  ======  =====  =====  =====  =====  =====  =====  =====

After the third pass, 1,281 of the 2,205 markers were signal wires against
VDD or VSS, 908 of them shorts on M3. The rails join the M7 straps by stacked
vias, and each stack was as wide as the strap (seven cuts), so its M3 to M5
pads (0.50 to 0.51 um wide) closed 15 M3 tracks under every strap at every
rail. After the seventh pass, 278 of the 510 markers were of that kind, and
all lay in one 20 x 40 um area of the adaptation core (x = 140 to 160 um,
y = 90 to 130 um), whose cells fill 42% of it. The run was stopped there.

9. Two-cut rail stacks (run 16)
===============================

Run 16 (commits 378dfa9 and 1642b77) builds the grid with rail stacks two
cuts wide, whose pads are 0.11 to 0.12 um wide, and repeats runs 14 and 15
from placement, which is unchanged. The global router's derated resources
grew from 5.93 to 6.05 million tracks. After the tree, setup is +11.2 ps and
hold +17.5 ps, as in run 15. Global route had no overflow, read -56.1 ps
(TNS -3.23 ns) before repair and -39.9 ps (TNS -1.72 ns) after it, with hold
+1.2 ps. The worst endpoints are the register file's read data:

.. code-block:: text

   u_regfile/read_hold[26]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1509.89 1549.82  -39.94 (VIOLATED)

Its detailed route, bounded at twelve passes (``DROUTE_END_ITER=12``),
converged in ten:

=======  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===
Pass     0       1      2      3    4    5    6    7    8    9
=======  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===
Markers  19,169  4,050  2,822  194  8    1    1    1    1    1
=======  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===

After the second pass only 495 of the 2,822 markers met the supply nets,
against 4,345 of run 14's 7,957. The one marker left is an M6 spacing
between ``smp_data[150]`` and the north-west tile's obstruction at
(84.317, 203.408) um. The route took 58 minutes at 10 threads.

On the extracted wires the routed top read -103.1 ps at SS (TNS -9.06 ns),
against -39.9 ps at global route. The resizer's repair on the routed
database stopped with RSZ-0074 (it builds trees from the global routes, and
a net's guides reached 2 of its 11 pins), with buffering and cloning left out
too. The ECO (then ``eco_top.tcl``, now ``eco.tcl``) therefore swaps every cell on a path that
misses setup at SS to its SLVT twin, which keeps the footprint and pins, so
no cell moves and no wire changes:

.. code-block:: text

   round 1: 2564 cells to SLVT       worst slack max -23.67
   round 2: 16 cells to SLVT         worst slack max -2.71
   round 3: 2 cells to SLVT          worst slack max 0.40

The SLVT share of the top's cells is then 10.2% (5,352 of 52,303), and 96.1%
of its flops are behind clock gates (``make check-cells-top``, pass).

First whole sign-off of the top
-------------------------------

``signoff run signoff/cooper_meq.toml --record`` on run 16's final layout
(RTL of bb4aa4f, configuration of commit 1c66f51) passed 22 checks, among
them slack, DRC, LVS, drop, power, grid, placement, crossings, structure,
bench, coverage, gate simulation and mutants. Its figures per mode and
corner are given in the following table, in ps.

=======  ======  ======  ======  ======  ======  ======
Mode     Setup                   Hold
-------  ----------------------  ----------------------
         SS      TT      FF      SS      TT      FF
=======  ======  ======  ======  ======  ======  ======
func     +0.4    +113.4  +161.8  +12.0   +9.4    +0.7
shift    +581.4  +679.0  +732.0  +12.0   +9.4    +0.7
=======  ======  ======  ======  ======  ======  ======

TNS is 0 in every mode and corner. Drop is 1.46% on VDD (10.2 mV, at the
east SRAM) and 1.06% on VSS against 2.3%. Power is 36.04 mW at TT on the
full-load run, 29.78 mW of it in the tiles and SRAMs. DRC judged no marker
(151,427 lie in 19 rules that stock blocks break too), LVS found no short
and no open of 53,274 nets, and the router left one marker. The run ended
SIGNOFF FAIL:

.. code-block:: text

   SIGNOFF FAIL cooper_meq (not signed off): 22 passed; failed: drc, levels;
   open: equiv, rtl, routing, clocks, electrical

drc failed only on its pending row, written from the first windows of an
earlier run and judged clean here, and levels because the tile's sign-off
run (run 8) predates the top's present RTL. With the row removed and the
tile's whole run repeated on the same GDS with the top's RTL of bb4aa4f
(SIGNOFF PASS, 27 checks), the second whole run ended:

.. code-block:: text

   SIGNOFF OPEN cooper_meq (not signed off): 24 passed; open: equiv, rtl,
   routing, clocks, electrical

Its figures are those above, and runs/signoff.csv holds them.

The project's own checks on the same layout:

==========================  =============================================  ========
Check                       Result                                         Verdict
==========================  =============================================  ========
SLVT share, gated flops     10.2%, 96.1%                                   pass
Scan shift, 17 chains       1,462 to 1,463 flops a core chain              pass
Flat timing, func           setup -57.2 / +149.2 / +189.8 ps at SS/TT/FF;  miss
                            hold -35.0 / -22.9 / -25.8 ps
Flat timing, shift          setup +594.0 / +686.8 / +737.8 ps;             pass
                            hold +41.6 / +22.1 / +12.2 ps
Idle power share            36.5% (2.284 of 6.262 mW, limit 15%)           fail
Half-load power share       71.4% (4.468 mW, limit 55%)                    fail
==========================  =============================================  ========

The flat setup miss runs from the distribution registers (clocked at 672 ps
behind a delayed sample input gate) into the window registers of the far
east tile, which the flat clock reaches at 524 ps. The flat hold misses are
on input and scan-input paths; the flat session reads the top's SDC, whose
port budgets then count from a mean arrival over the tiles' registers too,
which sign-off leaves out. Of the idle power, 1.80 mW is the top's clock
tree ahead of the clock gates, which is padded with BUFx12 delay chains to
the tiles' insertion delay.

10. Adaptation core RTL (runs 17 and 18)
========================================

Commit dcd4ea2 shortens the adaptation core's paths without adding a cycle,
as called for by run 13's global route (accumulators -100.4 ps, tap broadcast
-85.3 ps, register file read data -73.1 ps, E1 -55.9 ps). E4 decodes the
sample signs into one select register for each accumulator, with copies of
the update flag and the step for each tap index. Each accumulator adds its
low 13 bits, and the carry picks the high part, saturation and tap rounding
formed from the held value. Accumulator and SRAM window reads complete one
core edge later from a register beside their source. Run 17 takes that RTL
through run 16's flow and run 18 adds two flow changes: a clock gate's own
enable counts among its inputs in the skew step (run 17's tree stage ended
at -17.8 ps on a sample input gate's enable), and repair at global route
runs a second round on the rerouted nets.

====================================  ===============  ===============  ===============
Figure (SS, propagated clocks)        Run 16           Run 17           Run 18
====================================  ===============  ===============  ===============
Setup after the tree and repair       +11.2 ps         -17.8 ps         +5.2 ps
Hold buffers at the tree stage        5,404            3,298            3,891
Global route, before repair           -56.1 ps         -44.9 ps         -50.8 ps
After the first repair round          -39.9 ps         -37.0 ps         -36.6 ps
After the second repair round         not run          not run          +1.3 ps
TNS after repair                      -1.72 ns         -1.29 ns         0
Hold after repair (FF)                +1.2 ps          -3.9 ps          +14.3 ps
====================================  ===============  ===============  ===============

Run 18 is the first top run to meet setup and hold at global route.

Frozen RTL to sign-off (run 18)
-------------------------------

Run 18's detailed route converged to no marker in eight passes (20,919,
4,633, 3,674, 179, 28, 6, 6, 0; 51 minutes at 12 threads; a first attempt
was stopped by the kernel's out-of-memory killer while two sign-off runs ran
beside it). Its extracted wires read -78.9 ps at SS, and the ECO swapped 795
cells to SLVT for +0.5 ps. ``signoff run signoff/cooper_meq.toml --record``
at commit 55e6753, with the tile's whole run repeated on the frozen RTL
(SIGNOFF PASS, 27 checks), ended:

.. code-block:: text

   SIGNOFF FAIL cooper_meq (not signed off): 24 passed; failed: slack;
   open: equiv, rtl, clocks, electrical

=======  ======  ======  ======  ======  ======  ======
Mode     Setup                   Hold
-------  ----------------------  ----------------------
         SS      TT      FF      SS      TT      FF
=======  ======  ======  ======  ======  ======  ======
func     -38.0   +66.2   +123.1  +8.1    +10.0   -3.3
shift    +521.8  +647.7  +714.9  +8.1    +10.0   -3.2
=======  ======  ======  ======  ======  ======  ======

Setup misses on 9 endpoints (TNS -135.7 ps), led by the gating check of a
sample input gate, ``smp_valid`` to ``u_distribute/g_input[5].u_input_gate/u_icg/ENA``;
hold misses on one scan input at FF (``u_collect/sym_data[285]`` into a tile
reset register's scan input). Routing, DRC (0 judged, 154,031 in stock
rules), LVS, drop (1.46% VDD, 1.11% VSS), power (36.21 mW), levels and the
rest pass. The skew step delayed the sample input gates for their enables,
which put the sample input registers 93 ps after the mean arrival (596 ps at
SS): port skew reads 92.8 ps at SS against 44.4 ps, and clock slew 166.7 ps
at TT on the tile reset registers. Slew is over 0.32 ns on 42 pins at SS.
The own checks on run 18: SLVT 4.2%, gated flops 96.3% (pass); flat timing
func setup -40.6 ps at SS (TNS -644 ps), +105.5 TT, +149.6 ps FF, hold +3.4
/ +6.8 / -3.8 ps; shift passes. Power shares and scan shift were not run on
run 18.

11. Open
========

Run 16's whole sign-off leaves these items, each in ``signoff/pending``:

- equiv and rtl: the scan stitcher drives the first tile input of each core
  chain from the top's share of flops, so 16 tile inputs differ from the
  synthesized netlist and the RTL. The chains will run through the tiles
  first, as the RTL links them, and through the top's share last.
- clocks: port skew 52.4 ps at SS against 44.4 ps, because the skew step
  raised the mean register arrival to 623 ps and left the symbol output
  registers 52 ps early; clock slew 136 ps at TT against 60 ps on the tile
  reset registers, which hang on long leaves of the ungated tree.
- electrical: slew over 0.32 ns on 41 pins at SS, on long spine nets that
  the threshold-voltage ECO does not buffer.
- routing: the one marker of the bounded detailed route.
- flat timing and power shares, as in section 9.

Run 18 (frozen RTL) adds a setup miss on a sample input gate's gating check
and a 3.3 ps hold miss at FF, and its port skew grew to 92.8 ps, because the
skew step may not move port registers away from the mean; the next runs
keep port register groups within the port window, stitch the chains through
the tiles first, and lower the tree's padding power.

Run 20 is the first top built by make in an empty build folder (commit
b0cc1cd, NUM_CORES=8). Its clock stage is the designed tree of
``cts_top.tcl``: a BUFx12 trunk from ``clk_core`` to the spine's centre, an
H-tree to the twelve tile clock pins, and one register root that drives
the clock gates, the free flops and both SRAMs, with the port register
groups pulled into the port window. The stage's own report reads:

.. code-block:: text

   clk_core mean register arrival at slow: 594.0 ps, port registers -24.5 to +122.1 ps
   clk_core mean register arrival at fast: 374.8 ps, port registers -19.3 to +109.2 ps
   port window: u_reset/g_column\[5\].u_stage/reset_out_n$_DFF_P_ at 716.1 ps, 122.2 ps after the mean
   worst slack max -122.37
   tns max -1003.87

The port groups of samples and symbols came inside 26 ps of the mean, but
the tile reset registers, which drive reset ports of the tiles, stay 122 ps
late, so the window is not met yet. The mean arrival (594 ps at SS) is no
lower than the stock tree's, because the trunk is padded to the tiles'
insertion delay. Global routing read -149.5 ps (TNS -4,695.6 ps, hold
-13.5 ps) before repair, and the first incremental route of the repair
stopped with GRT-0229 (vertical edge usage 65,535 against 3,400 at gcell
(556, 219)), a counter underflow in the router, so the run ended there.
Not run yet: detailed route, ECO, extraction, sign-off, the power of the
new tree, the correlation of the corrected wire estimates, and the
picture of the tree.

Run 21 reruns the clock stage with the ungated registers padded leaf by
leaf (commit e8276d6), and global route with a repair that routes the whole
top again after each round in place of the incremental router (commit
336473e). The port registers came inside the window at every corner:

.. code-block:: text

   clk_core mean register arrival at slow: 595.4 ps, port registers -25.0 to +25.5 ps
   clk_core mean register arrival at fast: 375.5 ps, port registers -19.6 to +28.6 ps

Global routing has no overflow, and reads -153.4 ps before repair,
-162.2 ps after the first round and -151.0 ps (TNS -1,910.1 ps, hold
+2.3 ps) after the second. The worst endpoints are the tiles' scan inputs,
which the chains now reach from another tile's scan output across the
spine, and the far-east sample input gate's enable:

.. code-block:: text

   g_lane[11].u_tile/scan_in[1] (meq_tile) 1272.45 1423.44 -150.99 (VIOLATED)
   g_lane[9].u_tile/scan_in[0] (meq_tile)  1296.85 1401.59 -104.74 (VIOLATED)
   g_lane[10].u_tile/scan_in[2] (meq_tile) 1273.41 1354.66  -81.25 (VIOLATED)
   u_distribute/g_input[5].u_input_gate/u_icg/ENA (ICGx2_ASAP7_75t_L) 1200.62 1258.15 -57.52 (VIOLATED)

A tile's timing model keeps the setup arc of its scan inputs in func as
well, so the links between tiles are timed at the core period. The next
run should give those links a stitch order by distance within the chain
order that the RTL fixes, or buffer them, and put the sample input gates'
balance delay ahead of the gate so that their clock comes later for the
enable from ``smp_valid``. Run 21 was not routed in detail.

Run 22 is the next build of both levels by ``make`` in an empty build
folder (NUM_CORES=8). The tile was rebuilt through the shared ``kit.tcl``
at commit d6c9b3f and repeats run 20's figures (ECO before repair: setup
+3.80 ps, hold -0.67 ps); its whole run on that layout ends:

.. code-block:: text

   SIGNOFF PASS meq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with setup +7.5 ps at SS and hold +11.5 ps at FF. Its own checks pass on
the same layout: idle 14.4% and half load 47.4% of 1.706 mW
(``make power-share-tile``), SLVT 0.6% and 99.8% of flops behind clock
gates, scan shift through its four chains, and the four-state simulation.

At the top, the core scan inputs take 100 ps outside in func in place of
355 ps (they carry no data with ``scan_en`` low), and the sample input
gates take their balance delay ahead of the gate. The placement then
reads -10.7 ps (TNS -148.0 ps), and the first tree's setup after repair
-23.1 ps in place of run 21's -123.9 ps. That tree left the symbol output
registers at up to +72.4 ps after the mean at SS (window 44.4 ps): the
target was the latest port group less 12 ps, the output group spreads over
590 to 636 ps on its own, and two of its registers hang 150 um from the
rest of their leaf at 667 ps. Three attempts followed, each from the same
placement:

============================================  =============================  ===============
Attempt                                       Port registers at SS           Mean at SS
============================================  =============================  ===============
late registers moved up their branch          -25.1 to +234.7 ps             599.0 ps
other groups padded by the lateness (3 x)     still +55.6 ps after 2 passes  584 to 680 ps
target = latest port group, two passes,       -23.7 to +11.7 ps              640.2 ps
late registers split off by location or
past one delay cell (commit 0269caf)
============================================  =============================  ===============

The last is run 22's tree. Its repair swapped the trunk and tile tree
buffers to SLVT, which moved the mean to 599.0 ps at SS (386.5 ps at FF)
and the tile clock pins 23 ps earlier; the port registers stayed inside
the window (-25.3 to +24.1 ps at SS, -15.6 to +31.3 ps at FF). Setup after
the tree's repair is -54.4 ps (TNS -1,501 ps), hold +8.7 ps, with 5,906
hold buffers. The far-east sample input gate still misses its gating
check, by 53.8 ps at the tree: the gate's clock is now 66 ps later, but
the last delay cell ahead of it, placed at the leaf buffer, drives 19 fF of
wire, and the gate's setup time reads 78.5 ps.

Global routing has no overflow. Slack reads -72.6 ps before repair (TNS
-8,634 ps, hold -32.9 ps), -63.3 ps after the first round and -76.5 ps
(TNS -1,701.7 ps, hold -0.2 ps) after the second, led by the adaptation
core's error magnitude registers:

.. code-block:: text

   u_adapt/e1_magnitude[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1455.63 1532.16  -76.53 (VIOLATED)
   u_adapt/e1_magnitude[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1458.71 1531.68  -72.97 (VIOLATED)

The scan input links and the sample gate no longer lead. Slew still
misses on the adaptation core's Booth multipliers (limit 320 ps, worst
484 ps at a ``u_booth`` input).

A hand-run trial from run 22's placement (6 threads, not a make record)
kept the tree's buffers as built through every repair (``set_dont_touch``
on every clock net driver but the gates) and placed the delay cells ahead
of a gate or SRAM beside it. The mean then stays where the tree left it
(618.7 ps at SS, 389.7 ps at FF; port registers -24.3 to +32.8 ps and
-24.7 to +38.1 ps), the tree's repair ends at -50.0 ps (TNS -333.0 ps,
hold +15.2 ps, 5,945 hold buffers), and global route reads -69.2 ps before
repair (TNS -4,906.8 ps), -61.5 ps after the first round and -52.5 ps
(TNS -371.2 ps, hold -6.1 ps) after the second:

.. code-block:: text

   scan_out[15] (output)                                    1340.72 1393.20  -52.48 (VIOLATED)
   u_adapt/e1_magnitude[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  1472.38 1488.66  -16.27 (VIOLATED)
   u_adapt/e1_magnitude[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   1470.31 1485.89  -15.58 (VIOLATED)

The sample input gate meets its gating check there. Chain 15's end in
the top's share lies far from its west-edge pin, against the 200 ps that
func gives the scan outputs, and one tile reset register's clock pin reads
336 ps of slew against 320 ps, behind a delay cell of the port window that
stands at the leaf buffer and drives the wire to the register. The next
run should end each chain's top share at the flop nearest its scan-out
pin and put single-register delay cells beside the register.

A second hand-run trial from run 22's scan database (6 threads) also gave
the core scan outputs 100 ps outside in func, ended each chain's share of
top flops at its end nearer the west edge, and put a port register's own
delay cells beside it. Its chains are 1,481 to 1,482 flops; placement
reads -46.5 ps (TNS -723.5 ps, against run 22's -10.7 ps); the tree keeps
the port registers at -23.7 to +22.1 ps at SS and -19.3 to +23.4 ps at FF
of a mean of 608.9 ps, and ends at -48.5 ps (TNS -1,107.5 ps, hold
+13.9 ps); global route reads -65.9 ps before repair (TNS -9,075 ps),
-81.6 ps (TNS -2,848 ps) after the first round and -34.7 ps (TNS
-834.0 ps, hold -7.0 ps) after the second. ``scan_out[15]`` and the clock
slew of the tile reset register no longer miss; the worst are the
adaptation core's paths:

.. code-block:: text

   u_adapt/e1_magnitude[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   1501.99 1536.73  -34.74 (VIOLATED)
   u_adapt/e1_magnitude[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  1508.96 1538.60  -29.63 (VIOLATED)
   u_adapt/g_step_copy[2].u_step_copy/difference[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1517.50 1546.12 -28.61 (VIOLATED)

Against the first trial the worst slack is 17.8 ps better and the TNS
463 ps worse, from a placement that reads 35.8 ps worse; the changes are
on the main line from commit 817675a.

Run 22's detailed route (make, 8 threads) had 19,387 violations after its
first pass (55 minutes) and 14,767 half-way through its second (48
minutes later), much slower than run 18's (4,633 after the second pass,
51 minutes in all at 12 threads), with the two trials beside it. It was
still running when this record was written; no extraction, ECO or
sign-off of run 22's top exists.

Run 23 repeats the second trial by ``make`` at commit 66b5479 with
NUM_CORES=6, in a build folder that took run 22's tile and the top's
synthesis, floorplan, grid and scan databases unchanged. Placement (-46.5
ps, TNS -723.5 ps), the tree (port registers -23.7 to +22.1 ps at SS and
-19.3 to +23.4 ps at FF of a mean of 608.9 ps) and global route (-34.7 ps,
TNS -834.0 ps, hold -7.0 ps, no overflow) repeat the trial's figures
exactly. It was not routed in detail.

Run 22's detailed route ended its second pass with 5,965 violations (about
110 minutes in), and had 5,159 at 90% of its third when the stop came; its
first pass's 23,485 violations were mostly on M2 (end-of-line keep-out
6,807, recheck 2,244, shorts 2,170), so the next run should give M2 a
larger global-route adjustment than the 0.25 of every layer.

13. Spread placement again (run 24)
===================================

Runs 20 to 23 were the first built by ``make``, whose default top
density had stayed at 0.60 while runs 12 to 18 were placed at 0.45 from
the command line. Over 12.5 um bins of run 23's routed-estimate database,
the top's cells fill 55% to 67% of every bin of the adaptation core (x = 75
to 290 um), and the spine east of it less than 10%. Run 22's detailed route
markers after its second pass lay in the same bins: of 5,008 marker
sources, 4,913 named an adaptation-core net, and the 25 um bins at x = 100
to 175 um, y = 100 to 125 um held 2,400 of them. A global-route probe on run
23's database with M2 reduced by 50% in place of 25% needed more than 19
rounds of overflow repair and was stopped, so M2 keeps the platform's
reduction and the spine is spread instead: ``TOP_PLACE_DENSITY`` is 0.45 by
default (commit 04098ba).

Run 24 rebuilds the top by ``make`` at commit 04098ba with NUM_CORES=8 in
run 22's build folder, whose tile, synthesis, floorplan, grid and scan
stages are unchanged in content and were not rerun:

==========================================  ================  ================
Figure (SS)                                 Run 23 (0.60)     Run 24 (0.45)
==========================================  ================  ================
Setup after placement                       -46.5 ps          -9.1 ps
                                            (TNS -723.5)      (TNS -32.4)
Mean register arrival, tree stage           608.9 ps          616.0 ps
Port registers about the mean, SS / FF      -23.7..+22.1 /    -24.5..+11.3 /
                                            -19.3..+23.4 ps   -15.3..+24.4 ps
Setup / hold after the tree and repair      -48.5 / +13.9 ps  -78.7 / +17.0 ps
Global route, before repair                 -65.9 ps          -98.8 ps
                                            (TNS -9,075)      (TNS -17,441)
Global route, after two rounds              -34.7 ps          -43.6 ps
                                            (TNS -834.0,      (TNS -827.4,
                                            hold -7.0)        hold +1.8)
Global-route overflow                       0                 0
==========================================  ================  ================

After the tree the worst endpoints are the tap bank's accumulators (186
endpoints to -55.7 ps) and broadcast taps (72 to -43.7 ps), from the
register file's tap enables, whose clock comes 86 ps after the
accumulators' behind the register file's gates, and the far sample input
gate's enable (-78.5 ps). After global route they are the error magnitude
registers and that gate:

.. code-block:: text

   u_adapt/e1_magnitude[44]$_DFF_P_/D                 -43.58
   u_adapt/e1_magnitude[63]$_DFF_P_/D                 -42.78
   u_adapt/e1_magnitude[45]$_DFF_P_/D                 -40.76
   u_distribute/g_input[5].u_input_gate/u_icg/ENA     -39.75

The sample input gate's check is timed from the port budget, which counts
from a reference register's late clock (5% cell and net derate), to the
gate's early clock, with no common path given back, since the data comes
from a port. On run 24's tree at SS the far-east gate's clock pin reads
455 ps early and 522 ps late against a reference of 652 ps: the 96
registers behind it spread over 136 um and take the gate's clock through
three BUFx12 levels, and the derates on the 1.1 ns of clock path ahead of
the check add about 55 ps to the difference. Two hand-run trials from run
24's placement (6 threads, beside run 24's detailed route) test the cause:

- Trial A gives the buffers and inverters behind the six sample input gates
  (87 cells) SLVT right after the tree is built, so that the balance puts
  the time saved ahead of the gate. The gate's early clock moved from 438
  to 455 ps after the tree's balance; its check read -58.7 ps after the
  tree's repair (run 24: -75.3 ps) and -24.3 ps after global route and two
  rounds (run 24: -39.8 ps). The whole top read -24.3 ps there (TNS
  -161.7 ps, hold -9.0 ps, against -43.6 ps, TNS -827.4 ps and +1.8 ps),
  led by that gate and the east SRAM's write data (-22.3 ps).
- Trial B adds a lead of 16 ps to the sample input gates' groups, so that
  the balance puts one more delay cell ahead of each gate, inside the port
  window (port registers -24.8 to +23.9 ps at SS and -17.4 to +22.3 ps at
  FF of a mean of 618.4 ps). The far-east gate's check read -43.8 ps after
  the tree's repair, and met after global route and two rounds, where the
  top read -30.6 ps (TNS -1,407.4 ps, hold -0.6 ps), led by the tap bank's
  accumulators (-30.6 ps) from the register file's tap enables. The hold
  repair after the tree ended at -12.2 ps on register file scan inputs
  (522 hold buffers, against 5,627 in run 24), which the repairs after
  global route then closed.

Global-route slack of one placement moves by 20 ps or more from one route
to the next (run 24's database, routed again by hand: -33.7 ps against the
stage's -43.6 ps), so the trials are judged by the gate's own check, which
both improve. Both changes are in ``cts_top.tcl`` from commit 353e98b on,
for the next run; run 24 was built without them.

Run 24's detailed route (8 threads) is as slow a pass as run 22's, with a
fifth fewer markers:

=====================  ==========  ==========  ============  ======  ======  =====================
Pass                   0           1           2             3       4       5 to 8
=====================  ==========  ==========  ============  ======  ======  =====================
Markers, run 22        23,485      5,965       5,159 at 90%  -       -       -
Markers, run 24        21,191      4,749       3,775         222     18      7, 6, 6, 0
Minutes, run 24        48          79          48            32      11      25, 2, 2, 27
=====================  ==========  ==========  ============  ======  ======  =====================

The third and fourth passes, which run 22 never reached, take the markers
down as in run 18 (3,674 to 179 to 28), and the route ends clean after nine
passes, 4 hours 35 minutes in all. The last six markers were shorts on M2
and M3, four of them between signal pins of the adaptation core and the
snapshot unit (x = 134 to 167 um, y = 107 to 124 um) and the rail stacks
of VDD and VSS; the passes that had only those few to mend ran on one
thread for most of their time.

Run 24's extracted wires (the project's OpenRCX run, before the ECO) read
-140.3 ps at SS (TNS -24,162 ps), hold -19.5 ps at FF and 259 slew
violations, against -43.6 ps at global route:

.. code-block:: text

   u_distribute/g_input[5].u_input_gate/u_icg/ENA        -140.27
   u_snapshot/u_snap_y/u_macro/ce_in                     -126.10
   u_adapt/u_bank/accumulators[165]$_SDFF_PN0_/D         -111.81
   u_collect/sym_data[137]$_DFF_P_/SI (hold, FF)          -19.45

Of the 4,087 markers after its second pass, the sources name an
adaptation-core net 4,355 times (a marker can name two nets), the tap
bank 2,528 times, and the 25 um bins at x = 100 to 200 um, y = 75 to 125 um hold 2,400 of
them, where the top's cells now fill 38% to 54% of each 12.5 um bin (55%
to 67% in run 23). The spread placement thus halved the local density but
not the tap bank's markers, which come from its wiring more than from its
cell area: the accumulators and the broadcast taps of 64 bits a tap. The
next run should give the tap bank's cells more room for pin access (cell
padding of two sites, or a lower density for that module alone) and be
judged by the first two passes' markers in those bins.

Run 25 builds the flow of commit 353e98b (the sample gate changes) by
``make`` with NUM_CORES=8 in a build folder copied from run 24's through
placement, which is unchanged in content (its clock stage repeats trial
B's figures exactly). Global route reads -66.4 ps before repair (TNS
-9,879.8 ps), -135.2 ps after the first round and -22.0 ps (TNS -392.4 ps,
hold -1.3 ps, no overflow) after the second, led by the far-east sample
input gate and the step copies:

.. code-block:: text

   u_distribute/g_input[5].u_input_gate/u_icg/ENA              -21.96
   u_adapt/u_bank/accumulators[638]$_SDFF_PN0_/D               -16.68
   u_adapt/g_step_copy[1].u_step_copy/sum[11]$_DFF_P_/D        -16.31

Trial B, the same flow at 6 threads, met that gate's check at global route;
the two differ in the global router's threads only.

On run 24's extracted wires (SS, late) the clock takes 238.1 ps from
``clk_core`` to the spine's centre (31.5, 83.4 and 115.0 ps for the three
BUFx12 stages and their 125 to 130 um wires, against the 200 ps budget and
run 22's 195.6 ps estimate), and the sample gate's budget counts from
``u_adapt/e1_digits[12]``, whose late clock reads 723.1 ps. The far-east
gate's early clock reads 493.3 ps, so the check misses by 139.2 ps there:
the input reaches the gate 361.7 ps after the budget, 65.7 ps of it at the
port. The east SRAM's enable misses because the last of the three delay
cells that the skew step put ahead of its clock pin stood at the SRAM's
origin and was legalized away from it: it drives 34 fF and the SRAM's clock
pin reads 204 ps of slew. Commit 2b8bcc6 places such cells at the pin.

``flow/scripts/rc_correlation.tcl``, run by hand on run 24's global-route
database and the OpenRCX extraction of its detailed route (SS), gives the
global-route estimate against the extraction on the 100 worst extracted
endpoints:

.. code-block:: text

   Design at SS
     extracted          WNS -139.2 ps, TNS -24158.0 ps
     groute             WNS -16.7 ps, TNS -139.2 ps
     groute_corrected   WNS -43.6 ps, TNS -823.6 ps
   Worst 100 endpoints on extracted wires, estimate minus extracted (ps)
     estimate               mean       sd  max abs      WNS   launch  capture     data
     groute                126.0     31.1    202.9    -16.7    -67.9    -51.1   -161.4
     groute_corrected      109.5     32.7    177.4    -43.6    -45.4    -27.5   -132.3

The correction of ``rc_estimate.tcl``, fitted on run 18 (52.2 to 21.1 ps
there), takes only 16.5 ps off on run 24: most of the error is in the data
wires, whose corrected resistance is 0.79 of the extracted on M2, 0.70 on
nets of 50 to 150 um and 0.69 on longer ones, while the capacitance is
within 10%. The estimate needs a new fit on this layout before the repair
at global route can see what the extraction sees; ``make
rc-correlation-top`` was not used here, because at a later commit its
prerequisites rebuild the clock stage (it did, and replaced run 24's
clock-stage databases in its build folder with those of commit 353e98b; run
24's figures above come from its logs).

Run 24's ECO swapped 3,002 cells to SLVT, which left the worst endpoint
at -140.3 ps (TNS -3,619 ps), added 586 cells for slew and hold, and
routed 1,120 nets again. Its detailed route took the whole top through a
first pass again: 4,488 markers after 43 minutes. It was stopped in its
second pass at the end of the working session, so run 24 has no final
layout. The next run's ECO should keep its changes few enough for the
router to stay local, or the route before it must leave the margin.

14. Wire estimate, tile columns and sample gate copies (runs 26 and 27)
======================================================================

Run 24's extracted worst paths ran through wide and long nets: BUFx5
drivers of 30 and 50 sinks and 140 um repeater spans, whose far sinks read
260 to 400 ps of slew once routed, where the estimate read under 160 ps.
Over all 48,108 signal nets of run 24, the run 18 wire fit gave 0.905 of the
extracted resistance (0.820 on nets mostly on M4, 0.663 on M6), from jogs
and their vias where a straight wire meets the rail stacks under the M7
straps. ``rc_estimate.tcl`` was refitted (commit 66a7cce): 1.052 of the
extracted resistance over all signal nets (1.016 on M4, 0.893 on M6, 1.103
on M2) and 1.243 on clock nets (1.108 before), capacitance unchanged (1.02).
On run 24's 100 worst extracted endpoints it reads 85.3 ps optimistic (sd
43.0 ps), against 109.5 ps with the run 18 fit. The top's slew repair now
bounds fanout at 16 and wire length at 120 um, and the tap bank's cells get
a free site on both sides.

Run 26 (make, NUM_CORES=12, empty build folder) rebuilt the tile, whose
layout and sign-off figures equal run 22's, and the top to global route:

==========================================  ===============================
Figure (SS)                                 Run 26
==========================================  ===============================
Setup after placement (new estimate)        -60.2 ps (TNS -4,224.4)
Tile clock pins after the column balance    393.4 to 403.1 ps (spread 9.7)
Port registers about the mean, SS / FF      -16.8..+24.7 / -11.6..+28.4 ps
Setup / hold after the tree and repair      -98.4 / +17.2 ps (6,050 hold
                                            buffers)
Global route before repair                  -133.4 ps, hold -85.6 ps
After round 1 (repair read -68.1 ps)        -585.5 ps (TNS -12,386)
After round 2 (repair read -99.3 ps)        -183.0 ps (TNS -11,037.8,
                                            hold -37.4)
==========================================  ===============================

The new tile column balance (commit 8121466) took the tile clock pins from
351.1 to 394.1 ps to within 9.7 ps. After the tree the worst checks were
the sample input gates' (-98.4 ps at the far-east gate). At global route
the setup repair removed 166 and 104 buffers on estimates of merged nets
that had no route yet, and the reroute after each round exposed the long
nets it left: the worst path after round 2 is a tap broadcast into lane
10, whose BUFx6f drives five loads over 190 um (one 392 ps stage). The
repair keeps its buffers from commit c79ada1 and runs three rounds.

Each sample input gate drove 96 registers over 136 um through 110 to 130
ps of tree, so its check took an early gate clock. Commit e8432b2 splits
each of the six gates into three copies among their registers before the
tree is built. Run 27 repeats run 26's placement with that clock stage
(3 threads) and the global route of c79ada1 (12 threads):

==========================================  ===============================
Figure (SS)                                 Run 27
==========================================  ===============================
Setup / hold after the tree and repair      -33.2 / +16.0 ps (4,082 hold
                                            buffers); far-east gate -29.3
Global route before repair                  -105.6 ps, hold -88.3 ps
Round 1: repair, after the reroute          -42.3 ps, -111.4 ps
Round 2: repair, after the reroute          -44.7 ps, -88.3 ps
Round 3: repair, after the reroute          -86.9 ps, -175.4 ps
                                            (TNS -17,228.5, hold -28.3)
Overflow                                    0
==========================================  ===============================

After round 3 the far-east gate's check is no longer among the five
worst endpoints at SS, where it led every run since run 21. The repair loop does not converge: every round repairs on
the last route, and the whole top is then routed again, which moves the
worst slack by 50 to 130 ps (runs 26 and 27). After round 3 the worst
paths are the error magnitude registers of the adaptation core (-175.4
ps). The hold misses of -85 to -88 ps before repair come with the new fit's
clock resistance, which reads 1.24 of the extracted on run 24. Run 27's
detailed route was started with its passes bounded to measure the route's
first-pass markers and the extraction against this estimate; it had not
ended when this record was written.
