.. ============================================================================
.. specification.rst  Design specification of cooper-meq
.. ============================================================================

==========================================
cooper-meq Design Specification
==========================================

1. Design
=========

cooper-meq is the 2x2 polarization equalizer of one digital subcarrier of a
coherent receiver. Each cycle of ``clk_core`` (1.125 GHz) it takes one beat of
24 T/2-spaced samples of both polarizations and returns 12 dual-polarization
symbols, so one block carries 13.5 Gbaud. A die carries eight blocks, one per
subcarrier, side by side.

The block is hardened as two levels. Twelve identical lane tiles
(``meq_tile``) each compute one symbol of the beat. The top level
(``cooper_meq``) registers every port, distributes the samples, adapts the taps
by a radius-directed error with per-polarization step normalization, broadcasts
the taps to all tiles, and holds the register port and two snapshot SRAMs.

Ports, registers, number formats and reset behaviour as seen from outside are
specified in the Interface document. This document gives the structure,
timing, clocking and physical plan. N is the number of taps per arm
(``meq_pkg::NTAPS``).

2. Levels, clocks and modes
===========================

The fixed names of the design are given in the following table.

===================  ========================  ===============================
Item                 Name                      Value
===================  ========================  ===============================
Top level            ``cooper_meq``            1 instance
Partition            ``meq_tile``              12 instances ``g_lane[j].u_tile``
Core clock           ``clk_core``              888.889 ps, 10 ns in shift
Configuration clock  ``clk_cfg``               5 ns, 10 ns in shift
Modes                ``func``, ``shift``       shift: scan_en = scan_mode = 1
SRAM                 ``fakeram_256x64``        ``u_snap_x``, ``u_snap_y``
Taps per arm         ``NTAPS``                 4
===================  ========================  ===============================

Setup uncertainty is 27 ps on ``clk_core`` and 150 ps on ``clk_cfg``, and hold
uncertainty is 8 ps on both. Timing is signed off at SS (0.63 V, 100 C) with
5% on-chip variation on cells and nets, and hold also at FF. Power is measured
at TT over the vector lines of the bench's full-load, half-load and idle runs
alone, without the reset, setup writes and read-back around them, which take
85% to 90% of each run. The static drop analysis takes the full-load figure.

2.1 Clock distribution
----------------------

``clk_core`` enters on the west edge. A trunk of three BUFx12 stages (at
the pin, halfway and at the spine's centre) runs along the spine's middle
line to its centre, where it splits in two:

- The tile tree, an H-tree on the spine's middle line: the centre drives
  the middle column buffer of each half, which drives the three column
  buffers of its half (BUFx8), each of which drives the clock pins of the
  two tiles of its column. Every tile pin is at the same depth, and each
  tile continues with its own tree (about 200 ps at SS).
- The register tree, an H-tree on the spine's middle line from the centre
  to eight taps an eighth of the spine apart: a BUFx12 repeater each way
  at a quarter of the reach, the half's buffer at half the reach, two
  quarter buffers and, from each, two tap buffers. Every net of it is
  point to point or symmetric, and every tap is at the same depth. Each of
  the top's clock gates, free flops and both SRAMs takes the tap nearest
  its clock pin, the gates after they are moved to the middle of their
  registers, and the tree builder makes a tree under each tap and one
  behind each clock gate. The single tree of the builder that this
  replaces put the gates and SRAMs on one level of leaf nets up to 189 um
  wide (run 32), whose routed wires clocked the register file's capture
  gate 80 ps after its read gate.

The two halves are balanced at their roots, so that the tiles' registers
and the top's registers have one mean arrival. Each gated group is brought
to that mean by BUFx2 delay cells behind its gate, where they stop in idle.
The sample input gates, whose enable comes from ``smp_valid`` at the port
budget, take their delay ahead of the gate instead, so that their clock
comes late enough for the gating check. Ungated registers are padded leaf by
leaf. The port register groups (samples, symbols, core scan ports) are kept
within 25 ps of the mean at SS: early registers take delay cells on their
own clock pin, and late ones skip a delay cell or take a clock buffer of
their own from the level above; a late group behind a sample input gate
loses one of the delay cells ahead of its gate. Clock wires are estimated on M5 and routed
on M4 to M7. The script is ``flow/scripts/cts_top.tcl``.

The clock budget and the figures of the final layout are given in the
following table.

==========================================  ===================  ==========================================
Item                                        Budget               Runs 33 and 34, clock stage (SS / FF)
==========================================  ===================  ==========================================
``clk_core`` pin to the spine's centre      200 ps at SS         195.6 / 125.2 ps in run 22 (three BUFx12
                                                                 stages)
Tile clock pins                             mean less the tile   432.5 to 443.1 / 277.2 to 283.9 ps
                                            tree, within 12 ps   (10.6 ps apart at SS)
Inside a tile (tile model, least to most)   at most 225 ps SS    182.7 to 221.8 / 109.4 to 134.1 ps;
                                                                 136.0 to 165.7 ps at TT
Mean arrival at the top's registers         at most 650 ps SS    647.0 / 406.7 ps
Port registers about the mean               25 ps SS, 44.4 ps    -14.7 to +20.0 / -9.3 to +11.7 ps
                                            limit
Clock slew at the leaves                    60 ps at TT          run 32's routed tree (the builder's
                                                                 single tree): 123.4 ps, 56 of 3,432
                                                                 pins over; not yet measured on the
                                                                 H-tree routed
Tree power, idle                            15% of full load     run 32's route: 1.74 mW of the top's
                                            with the rest        4.44 mW idle (11.4% of 39.09 mW)
==========================================  ===================  ==========================================

The figures are those of the clock stage of runs 33 and 34, which are
equal, on placement wire estimates (Runs, runs 33 and 34), except the
trunk's, which is run 22's; the tile is that of run 22 in all. A repair
after the tree once swapped the trunk and tile tree buffers to SLVT and
moved the mean from 640 to 599 ps; the tree's buffers are now kept as
built through every repair. The H-tree ahead of the taps puts the mean
25 ps later than run 32's single tree (622.5 ps), inside the budget.

On run 34's routed wires (the project's own extraction, before the ECO)
the H-tree is not balanced. From the spine's centre to the westmost tap
its four stages take 305.0 ps at SS against 244.6 ps estimated, while the
east half is 8 ps slower than estimated, and the tiles' registers come 42
to 115 ps before the top's. The global-route stage does not move the
H-tree's buffers, but its incremental repair routes lengthen the west
half's nets. The ECO stage therefore balances the tree again on the
extracted wires before its other repairs (``flow/scripts/clock_balance.tcl``):
BUFx2 delay cells ahead of each early register tap bring it to the latest,
and the tile columns, clock gates and SRAMs take delay cells by the setup
slack of their inputs and outputs, with every group that holds a port
register kept within 25 ps after the mean. The figures of the final
layout are in the Runs (runs 35 and 37).

3. Tile
=======

3.1 Function
------------

Tile j computes y_X[j] and y_Y[j] from the window of samples 2j-N+1 to 2j of
both polarizations (Interface, section 2.2). Port ``win_data`` carries bit
((p*N + m)*2 + c)*6 + b for window sample m, where m = 0 is sample 2j-N+1 and
tap k multiplies sample m = N-1-k. Port ``tap_data`` carries bit
((a*N + k)*2 + c)*8 + b for arm a (XX, XY, YX, YY), tap k and component c.
Port ``sym_data`` holds X I, X Q, Y I and Y Q, 8 bits each.

3.2 Pipeline
------------

The tile pipeline is given in the following table. Each edge loads one
register stage.

=====  ==========  =========================================================
Edge   Register    Content
=====  ==========  =========================================================
T0     window      ``win_data`` on ``win_valid``
T1     products    16N real products of 14 bits, from the active bank
T2     sums        four sums of 4N products, 19 bits, 6 fraction bits
T3     output      rounded and saturated symbols, ``sym_valid``
=====  ==========  =========================================================

The products use the tap as the radix-4 Booth-encoded operand, so a product
has four partial products of the 6-bit sample. A sum keeps full precision.

3.3 Tap banks
-------------

The shadow bank (64N tap bits and N enable bits) loads ``tap_data`` and
``tap_enable`` at an edge at which ``tap_load`` is high. The active bank copies
the shadow bank at an edge at which ``tap_commit`` is high, and stores zero
taps for a disabled index, so that no isolation gate sits on a multiplier
input. Where both are high at one edge, the active bank takes the old shadow
contents. The window registers of tap index k load only while index k is
enabled in either bank. Datapath registers have no reset. Valid bits and both
banks are reset to zero.

4. Top level
============

4.1 Data path
-------------

The data latency is 6 cycles against a limit of 10, as given in the
following table.

=====  =====================  ==========================================
Edge   Register               Place
=====  =====================  ==========================================
1      input register         spine, under the sample pins
2      T0 window              tile. The history register loads too.
3      T1 products            tile
4      T2 sums                tile
5      T3 output (E0)         tile
6      output register        spine, under the symbol pins
=====  =====================  ==========================================

The history register holds the last N-1 samples of both polarizations of the
previous valid beat (24(N-1) bits). It loads from the input register when that
holds a valid beat, and it is reset to zero with the valid bits. A tile window
reads negative sample indices from it. The four spare cycles of the latency
limit allow a repeater register each way for far tiles, which this release
does not need.

4.2 Adaptation loop
-------------------

The adaptation pipeline is given in the following table, counted from E0, the
edge that loads the symbol into the tile output register.

=====  ========================================================================
Edge   Registers loaded
=====  ========================================================================
E1     lane multiplexer: y_X, y_Y of lane L and the csgn bits of its window
E2     m_P = \|y_P\|^2, d_P = R_r - m_P for the nearest radius
E3     e_P = sat12(rne(y_P d_P, 8)), an 8 x 17 multiply
E4     g_P = rne(e_P, shift_P), and eI_P^2, eQ_P^2 off the update path
E5     accumulators updated and saturated, broadcast register with ``tap_load``,
       and the error power q_P
E6     tile shadow banks, ``tap_commit``, and the estimate P_P
E7     tile active banks, and the step shift shift_P
=====  ========================================================================

The update delay is 7 cycles from E0 to E7 against a limit of 8, and cannot
gain a stage. At the ports the first beat computed with the changed tap leaves
10 cycles after the beat that carries the error symbol, because a beat whose
window loads at edge E7 or later uses the new tap and leaves 4 edges after its
window. The figure ``update_latency_cycles`` is that port interval less the 3
cycles from the active bank to the output.

Lane L is beat n mod 12 for the n-th valid beat since the core reset. The sign
bits of lane L's window are selected while the beat is in the input register
and carried beside the tile pipeline to E1. A symbol enters E1 only while
ADAPT is 1 and no restore runs.

The lane is decoded one stage ahead of E0 into a one-hot select register, so
the lane multiplexer of E1 is a balanced AND-OR tree. Each lane is Booth-coded
ahead of the multiplexer, which carries the one and two flags of every digit
beside the symbol, so the partial products of \|y\|^2 start at the multiplexer
output. The radii in use are compared with m_P through thresholds at their
midpoints, which depend only on the radius registers. E1 registers those
thresholds and \|y\|^2 as a carry-save pair beside the symbol, so E2 holds the
comparisons and one subtraction per polarization. E3 is the multiply alone
with its rounding. Its Booth rows, the negation bits and the rounding constant
are reduced in carry-save form to one adder, and saturation is decided from
the upper partial sums in parallel with the low part of that adder. The error
power takes E4 and E5 and never feeds the update of the same sample.

E4 decodes the window signs into the step select of every accumulator (sum or
difference, and negation) and holds each select in a register of its own.
Each tap index has its own copy of the steps gI + gQ and gI - gQ of both
polarizations, and its own copy of valid4, which a restore clears with
valid4. A select, step or update register of E5 therefore drives the
accumulators of one tap index at most.

In E5 an accumulator adds the 13-bit step to its low 13 bits only. Above
them the step is its sign, so the high 7 bits move by at most one. Their
candidates, their saturation and the tap rounding are formed from the held
accumulator while the low part adds, and the carry out of the low part
selects among them. The sticky bit of the tap rounding is taken from the
operands of the low add, without its carries.

4.3 Noise-power estimators
--------------------------

Each estimator updates P_P at E6 for every valid error power sample:

.. code-block:: text

   P_P = min(2^20 - 1, P_P + q_P - (P_P >> ALPHA))

The three terms are added in carry-save form and one 20-bit adder with
saturation resolves them, so the loop closes in one cycle (about 300 ps).
Invalid cycles leave P_P unchanged. The estimate register feeds the loop
alone. The register file, the snapshot images and the step shift read a copy
that loads with it, so their wires do not load the loop. ALPHA is copied
beside each estimate at every edge, so that the loop does not start at the
register file. The step shift register beside P_P loads f(P_P) at every edge,
one cycle behind the estimate, so that the leading-one detector sits outside
the loop. A decoded copy loads beside it: one-hot forms of shift bits 3:2 and
1:0, and masks of the error bits that give the half and the sticky bit. The
rounding shift of E4 is then two AND-OR levels. P_P = 0 gives the largest
shift. Both estimates and their shared start value are reset to 0x01000, and a
write of NOISE_START loads both estimates one edge after the register, from
its output, so that a programmed start value takes effect without a reset.

4.4 Tap broadcast
-----------------

The broadcast register holds 64N rounded tap bits and the N-bit enable mask.
It drives all twelve tiles from the middle of the spine, with ``tap_load`` and
``tap_commit`` beside it. It loads at E5 of every adaptation update, at the
edge of every firmware write of an accumulator or of TAP_ENABLE, and at the
end of a restore. ``tap_commit`` follows an adaptation or restore broadcast by
one edge, and the COMMIT command sets it for one cycle.

4.5 Snapshot memory
-------------------

Two fakeram_256x64 SRAMs hold 32 snapshots, 8 words per slot in each. The X
SRAM holds the XX and XY accumulators and P_X, and the Y SRAM holds YX, YY and
P_Y, as 20-bit fields from bit 0 (4N+1 fields, 340 bits at N = 4).

A save that starts at edge s writes word w of both SRAMs at edge s+1+w, with
the values held in cycle s+w. The bits of a field that straddles into word w+1
are captured in a holding register at that edge and written from it at the
next, so each field takes one value. The word boundaries cut a field after 4,
8, 12 or 16 bits, so each holding register has 16 bits. An automatic save due
to the update at edge u starts at edge u+1. A save never holds adaptation.

A restore that starts at edge s clears the adaptation valid bits and holds
adaptation. An update at edge s still takes place. It reads words 0 to 7 at
edges s+1 to s+8 and loads their fields into the accumulators and estimates at
edges s+2 to s+9. The broadcast follows at edge s+10 and the commit at s+11,
and adaptation is released after s+10.

The SRAMs' read data are used in the cycle after the read, since the macro does
not promise to hold its output. The SRAM clock pins hang on the register tree,
not on a macro tree of their own.

4.6 Register access
-------------------

The core side executes one access at a time. It captures the request address,
write flag and data in the cycle in which the synchronized request flag is
first seen, and runs the access from these copies one cycle later. The tap
enables reach the accumulators through a copy that loads one edge after the
TAP_ENABLE register, and the broadcast of a new mask follows one edge later,
so that updates and the broadcast change to it at the same edge.

An accumulator read completes one cycle after it runs. The read multiplexer
beside the accumulators is registered at the edge at which the read runs, and
the read register of the port loads from that register at the next edge, so
the read returns the accumulator as it was when the read ran. An SRAM window
read likewise completes one cycle after its data arrive. The data are held at
that edge in a register between the SRAMs and the register port, because from
the Y SRAM they cross the whole die.

A restore makes every access wait. A save makes SRAM window accesses and the
SAVE and RESTORE commands wait. An automatic save that falls due while an access waits for the SRAMs is
skipped, so an access starts within 11 cycles of ``clk_core`` however short the
automatic save interval is.

5. Resets and clock-domain crossings
====================================

Each reset pin passes a two-flop synchronizer (``meq_sync``) of its own clock.
Every register uses the synchronized reset synchronously, because the kit's
scan flops have no asynchronous reset. A reset therefore acts within three
cycles of the pin, with the clock running. In ``scan_mode`` the synchronized
resets are held inactive, so that shift and capture are not disturbed.

Each tile column (two tiles) takes the core reset from a register of its own
(``meq_reset_stage``), one edge behind the synchronizer and placed beside the
column. Likewise the adaptation core, the register file and the snapshot
engine take it from a register of their own placed with the block, so that
no reset tree spans the spine. These blocks enter and leave reset one edge after the input and output
registers. No port observes this, because the reset pin stays low for at least
3 cycles and no transfer reaches these blocks within a cycle of the reset
ending.

The crossings of the design are given in the following table.

=========================  ================  ================  ===================
Signal                     From              To                Scheme
=========================  ================  ================  ===================
``rst_core_n``             pin               clk_core          synchronizer
``rst_cfg_n``              pin               clk_cfg           synchronizer
configuration reset        clk_cfg           clk_core          synchronizer
request flag               clk_cfg           clk_core          synchronizer
request write, address,    clk_cfg           clk_core          held while the
data                                                           request flag is set,
                                                               captured once
acknowledge flag           clk_core          clk_cfg           synchronizer
read data                  clk_core          clk_cfg           held while the
                                                               acknowledge is set
=========================  ================  ================  ===================

The clk_cfg side raises its request flag only while the returned acknowledge
is low, and lowers it when the acknowledge returns. The core side is reset by
the configuration reset only. Its acknowledge flag follows the request flag,
and a waiting access is dropped if the request flag falls before it starts. A
core reset therefore cannot replay an access or send a stray acknowledge, and a
configuration reset cannot leave an acknowledge behind.

Every path between the two clocks is bounded by ``set_max_delay
-ignore_clock_latency`` to one ``clk_core`` period, with its hold check removed.
The request paths end at the capture registers of the register file, whose
enable follows from the synchronized flag. The read data leave from the
core's read register, which loads from the captured request and not from the
clk_cfg registers.
The held data have at least two ``clk_core`` cycles of margin behind their
qualifying flag.

6. Scan and clock gating
========================

Every flop is a scan flop (SDFH of the kit, which has only QN, so each chain
inverts). The flops are swapped and stitched by the project's own script after
synthesis and global placement, in placement order.

The chains are given in the following table.

=======  =====================================================  ==============
Chains   Content                                                Clock
=======  =====================================================  ==============
tile     4 chains per tile                                      clk_core
0 to 15  scan_in[c], tile chains 3c to 3c+2, a share of the     clk_core
         top's core flops, scan_out[c]
16       the clk_cfg flops                                      clk_cfg
=======  =====================================================  ==============

Tile chain t is chain t mod 4 of lane t div 4. The 16 core chains are balanced
within 10%. No chain ends on the first stage of a synchronizer.

Clock gates are ``meq_clock_gate`` wrappers of the kit's ICG, with SE on
``scan_en``. The groups are the tile window (per tap index), product, sum and
output stages and both banks, the top input and output registers and history,
the adaptation stages, the accumulators and estimates, the broadcast register,
the snapshot engine and the register file. At least 92% of flops are gated.

7. Floorplan
============

7.1 Arrangement
---------------

The tiles form a 6 x 2 array around a horizontal spine of top logic, so that
every tile faces the spine and its buses. Column c holds lane 2c in the north
row and lane 2c+1 in the south row. North-row tiles are placed MX and
south-row tiles R0, so all tile pins face the spine.

From west to east the spine holds the register port, resets and scan control,
``u_snap_x`` (MY), the input registers and sample distribution under the
sample pins, the adaptation core at the middle, the output registers under the
symbol pins, and ``u_snap_y`` (R0) at the east end. The SRAMs have their pins
facing the middle, with about 12 um of interface registers beside them,
because over an SRAM only M6 is free for horizontal wires.

7.2 Pins
--------

Every data pin is on the north edge. The samples occupy the west half, with
``smp_valid`` first and then ``smp_data`` from bit 0, west to east, in the CD
compensator's order. The symbols occupy the east half, with ``sym_valid``
first and then ``sym_data`` from bit 0, in carrier recovery's order. The
register port, clocks, resets and scan pins are on the west edge. The east and
south edges carry no pins, because the next subcarrier blocks abut them. The
pin file is written by a committed generator.

7.3 Sizes
---------

The outline follows from the synthesized tile at NTAPS = 4 (25,088 cells,
3,148 um2 of cell area) placed at 58% utilization. The main sizes are derived
in the following table.

=========================  =============================================================
Item                       Derivation
=========================  =============================================================
Tile                       25,036 placed cells, 3,331 um2 at 58.4%, 82.134 x 73.440 um
Channels                   5.130 um between tiles, at most 12 um
Spine                      57.780 um high, set by horizontal wiring
Die                        6 x 82.134 + 5 x 5.130 + margins = 522.774 um wide,
                           2 x 73.440 + 57.780 + margins = 208.980 um high, 2.50:1
=========================  =============================================================

About 830 wires cross the middle of the spine at N = 4: 360 sample bits for
the eastern lanes, 192 symbol bits of the western lanes and 262 broadcast bits,
with control. The spine offers 1,203 M4 tracks (48 nm pitch) and 902 M6 tracks
(64 nm pitch). The sample and symbol wires between the north edge and the
spine run vertically on M7 over the north-row tiles. Global routing of the
placed top shows no overflow on any layer.

The top level synthesizes to 41,153 standard cells (run 20), far above the
planned 17,000, because the adaptation core holds the shadow and active tap
banks of all twelve lanes and their error multipliers. The measured sizes by
unit are given in the following table, from the synthesis report of the
frozen RTL.

=====================  =========  ==============  =============================================
Unit                   Cells      Area (um2)      Contents
=====================  =========  ==============  =============================================
``u_adapt``            34,589     4,068.6         tap banks (16,625 cells), error terms, noise-power estimators
``u_distribute``       2,576      318.1           input registers and sample windows
``u_snapshot``         2,080      214.8           interface registers of the two SRAMs
``u_regfile``          896        122.9           register file
``u_collect``          772        135.1           output registers
``u_cfg_port``         211        34.2            register port and its synchronizers
``u_reset``            27         4.9             reset synchronizers and column stages
Top glue               2          0.1             scan-out buffer and tie cell
Total                  41,153     4,898.7
=====================  =========  ==============  =============================================

The two SRAMs (688.0 um2 each) and the twelve tiles are counted apart. The tile synthesizes to 23,326 cells. The cell
figures that the sign-off limits hold (48,000 for the tile and 34,000 for
the top) are ceilings, set at twice each level's planned size at RTL
freeze, because synthesis settings alone move a count by half. They do not
restate the planned size, and the top's ceiling counts the cells outside
the tiles only.

7.4 Layers and power grid
-------------------------

Tiles route M1 to M6 and the top M1 to M7. M8 and M9 carry power only. A
tile's grid is M1 and M2 rails with M5 and M6 straps, and its supply pins are
its M6 straps. The top adds M7 straps that cross the tile M6 pins, and an M8
and M9 mesh over the whole die: straps of 1.6 um, one of each net every
5.4 um on both layers. At 10.8 um the mesh dropped 2.62% on VDD at full
load (run 32's routed top, at the east end of the spine, 45 um from the
last column of VDD bumps); redrawn at 5.4 um the same layout read 1.84%
(Runs, run 32).

The package bump map is not given. Drop analysis assumes VDD and VSS bumps each
on a 50 um grid, offset by half a pitch, each modelled as source points on the
M9 straps under a 16 um pad. Static drop is limited to 3% of the supply per
rail, split 0.7% inside a tile and 2.3% from the bumps to the tile pins,
because the two drops add and the thin M9 mesh takes the larger share. Each
SRAM is taken at 1.5 mW.

8. Budgets
==========

8.1 Stage budget
----------------

At SS a register-to-register stage has about 670 ps for logic and wire, as
derived in the following table.

==================================  ==========
Item                                ps
==================================  ==========
Period                              888.9
Setup uncertainty                   -27
Scan flop clock-to-output           -110
Scan flop setup                     -33
5% derate on about 700 ps of path   -35
Logic and wire                      about 684
==================================  ==========

The planned stage contents are given in the following table.

======================================  =========
Path                                    ps
======================================  =========
6 x 8 products                          450
Sum tree with a 19-bit add              450
Distribution over up to 330 um          250
8 x 17 error multiply (LVT)             500
Accumulator add, saturate and round     400
Noise-power loop                        300
======================================  =========

Flops and clock buffers take the first threshold flavour of the flow (LVT).
SLVT is held under 32% of cells.

8.2 Port budgets
----------------

Port delays count from the mean clock arrival at the port registers, so the
clock insertion delay of the block is not charged to the port budget. Chip
integration must deliver ``clk_core`` to the neighbouring blocks' registers at
the same insertion delay as this block's port registers (Integration notes).
The top-level budgets are 355 ps of input delay on samples, 445 ps of output
delay on symbols and 2.25 ns both ways on the register port.

8.3 Latency
-----------

The data latency is 6 cycles against a limit of 10 (section 4.1). The update
delay is 7 cycles against a limit of 8 (section 4.2).

9. Verification
===============

A bit-exact Python model (``model/meq_model.py``) is written from this
specification and the Interface document, cycle-accurate at the ports. A
committed generator writes the testbench vectors into ``tests/cases/``. The
self-checking SystemVerilog testbench compares ``sym_data`` in every cycle and
reads back accumulators, estimates and SRAM words. A tile is tested where it
stands, by the top's testbench.
