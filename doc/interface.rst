.. ============================================================================
.. interface.rst  Ports, registers and reset behaviour of cooper-meq
.. ============================================================================

==========================================
cooper-meq Interface
==========================================

1. Overview
===========

cooper-meq equalizes one digital subcarrier. It takes one beat of 24 T/2-spaced
samples of both polarizations in every cycle of ``clk_core`` and returns 12
dual-polarization symbols per beat. Its taps adapt by a radius-directed error
and are read and written by firmware through a request/acknowledge register
port on ``clk_cfg``. All registers of the block live in the core clock domain.

In this document N is the number of taps per arm (``NTAPS``, 4 in this
release). Hexadecimal numbers carry the prefix ``0x``.

2. Ports
========

2.1 Top-level ports
-------------------

The ports of ``cooper_meq`` are listed in the following table. Data pins are on
the north edge and all other pins on the west edge.

==============  =====  =====  ==========  ===========================================
Port            Dir    Width  Clock       Description
==============  =====  =====  ==========  ===========================================
clk_core        in     1                  Core clock, 1.125 GHz
clk_cfg         in     1                  Configuration clock, 200 MHz, asynchronous
rst_core_n      in     1      async       Core reset, active low
rst_cfg_n       in     1      async       Configuration reset, active low
smp_valid       in     1      clk_core    Sample beat valid
smp_data        in     576    clk_core    Sample beat
sym_valid       out    1      clk_core    Symbol beat valid
sym_data        out    384    clk_core    Symbol beat
reg_req         in     1      clk_cfg     Register request
reg_we          in     1      clk_cfg     Write (1) or read (0)
reg_addr        in     16     clk_cfg     Byte address, bits 1:0 ignored
reg_wdata       in     32     clk_cfg     Write data
reg_ack         out    1      clk_cfg     Register acknowledge
reg_rdata       out    32     clk_cfg     Read data
scan_en         in     1                  Scan shift enable
scan_mode       in     1                  Scan mode, holds the resets inactive
scan_in         in     17                 Scan chain inputs
scan_out        out    17                 Scan chain outputs
==============  =====  =====  ==========  ===========================================

``clk_cfg`` may run at 200 MHz or slower, at any phase to ``clk_core``, and may
stop while ``reg_req`` and ``reg_ack`` are low.

2.2 Sample and symbol formats
-----------------------------

Samples are 6-bit signed integers. Bit ((p*24 + i)*2 + c)*6 + b of
``smp_data`` holds bit b of component c (I = 0, Q = 1) of sample i of
polarization p (X = 0, Y = 1). Sample 0 is the oldest of the beat.

Symbols are 8-bit signed numbers with 2 fraction bits. Bit
((j*2 + p)*2 + c)*8 + b of ``sym_data`` holds bit b of component c of
polarization p of the symbol of lane j (0 to 11).

For lane j the block computes, with complex products and no conjugation,

.. code-block:: text

   y_X[j] = sum over k of ( h_XX[k] * x_X[2j-k] + h_XY[k] * x_Y[2j-k] )
   y_Y[j] = sum over k of ( h_YX[k] * x_X[2j-k] + h_YY[k] * x_Y[2j-k] ),   k = 0 .. N-1

A negative sample index refers to sample 24+i of the previous valid beat. After
a core reset the previous beat reads as zero. Taps are 8-bit signed numbers with
6 fraction bits. Products and sums keep full precision, and each output
component s (6 fraction bits) is rounded to 2 fraction bits, to nearest with
ties away from zero, then saturated:

.. code-block:: text

   r = floor((s + 7 + (s >= 0)) / 16)
   y = min(127, max(-128, r))

2.3 Data timing
---------------

A beat is taken at a rising edge of ``clk_core`` at which ``smp_valid`` is
high. Its symbols appear after the fifth rising edge that follows the one that
took the beat (a latency of 6 register stages), with ``sym_valid`` high for exactly one cycle per beat, in beat order.
A beat can be taken in every cycle. There is no backpressure.

While ``sym_valid`` is low, ``sym_data`` holds the symbols of the last valid
beat. Before the first valid beat after a core reset, ``sym_data`` is
undefined.

2.4 Register port handshake
---------------------------

The register port is a four-phase handshake on ``clk_cfg``:

1. The requester drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them until ``reg_ack`` rises.
2. The block raises ``reg_ack`` when the access is complete. For a read,
   ``reg_rdata`` holds the read data while ``reg_ack`` is high. For a write it
   reads zero.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack`` at the first rising edge of ``clk_cfg`` at
   which ``reg_req`` is low. ``reg_rdata`` reads zero while ``reg_ack`` is low.

A request is taken at a rising edge of ``clk_cfg`` at which ``reg_req`` is
high and ``reg_ack`` is low, once the previous access has ended inside the
block. A write has taken effect in the core domain before ``reg_ack`` rises.
An access completes in a bounded time: at most 12 ``clk_cfg`` cycles from the
request, plus up to 20 ``clk_core`` cycles while a snapshot runs (section 4).

2.5 Drivers and loads
---------------------

The constraints assume the drivers and loads in the following table at every
port. They stand for a neighbouring block on the same die.

==================  ================================  ======
Ports               Driver                            Load
==================  ================================  ======
all inputs          BUFx2_ASAP7_75t_R                 \-
all outputs         \-                                10 fF
==================  ================================  ======

3. Registers
============

3.1 Register map
----------------

Registers are 32 bits wide at byte addresses. Unused bits read zero and
ignore writes. An address that is not listed reads zero, and a write to it is
acknowledged and has no effect. The registers are listed in the following
table.

=========  ============  ======  ===============  =====================================================
Address    Name          Access  Reset            Description
=========  ============  ======  ===============  =====================================================
0x0000     ID            RO      0x4D51_01NN      Bits 7:0 hold N
0x0004     CONTROL       RW      0x0000_0000      Bit 0 ADAPT: adaptation runs when 1
0x0008     TAP_ENABLE    RW      0x0000_0000      Bits N-1:0 enable tap index k
0x000C     STEP          RW      0x0000_0600      Bits 4:0 MU, bits 11:8 ALPHA
0x0010     NOISE_START   RW      0x0000_1000      Bits 19:0 start value of both estimates
0x0014     RADIUS_COUNT  RW      0x0000_0001      Bits 1:0 number of radii in use
0x0018     RADIUS0       RW      0x0000_0000      Bits 15:0 squared radius 0
0x001C     RADIUS1       RW      0x0000_0000      Bits 15:0 squared radius 1
0x0020     RADIUS2       RW      0x0000_0000      Bits 15:0 squared radius 2
0x0024     COMMAND       WO      \-               Bit 0 COMMIT, bit 1 SAVE, bit 2 RESTORE. Reads zero
0x0028     SNAP_SLOT     RW      0x0000_0000      Bits 4:0 slot for SAVE and RESTORE
0x002C     AUTO_SAVE     RW      0x0000_0000      Bits 3:0 interval exponent m, 0 is off
0x0030     STATUS        RO/W1C  0x0000_1000      Bit 0 BUSY, high while a save or restore runs.
                                                  Bit 1 SKIPPED, bits 12:8 RING
0x0034     NOISE_X       RO      0x0000_1000      Bits 19:0 estimate P_X
0x0038     NOISE_Y       RO      0x0000_1000      Bits 19:0 estimate P_Y
0x003C     SHIFT         RO      0x0000_0D0D      Bits 3:0 step shift X, bits 11:8 step shift Y
0x0040     LANE          RO      0x0000_0000      Bits 3:0 lane of the next adaptation symbol
0x0100     ACC[i]        RW      0x0000_0000      Tap accumulator i, i = 0 .. 8N-1
0x1000     SRAM window   RW      \-               Snapshot SRAM words, section 3.7
=========  ============  ======  ===============  =====================================================

Accumulator i lies at address 0x0100 + 4i, with i = (a*N + k)*2 + c for arm a
(XX = 0, XY = 1, YX = 2, YY = 3), tap k and component c (I = 0, Q = 1).
Addresses from 0x0100 + 32N to 0x01FC read zero.

3.2 Tap accumulators and taps
-----------------------------

Each accumulator is a 20-bit signed number with 18 fraction bits (1 sign bit,
1 integer bit). A read returns it sign-extended to 32 bits. A write loads bits
19:0 of the write data. The tap that the tiles use is the accumulator rounded
to 6 fraction bits, to nearest with ties away from zero, and saturated to
[-128, 127]:

.. code-block:: text

   tap = min(127, max(-128, floor((acc + 2047 + (acc >= 0)) / 4096)))

Each tile holds two tap banks. The shadow bank loads all rounded taps and the
enable mask when the block broadcasts them (``tap_load``). The active bank, which
the tiles compute with, copies the shadow bank at a commit (``tap_commit``).
Taps of a disabled index read zero in the active bank. After a core reset
both banks hold zero taps and every index disabled.

A broadcast follows every write to an accumulator or to TAP_ENABLE, every
adaptation update and the end of a restore. A commit follows one cycle after
the broadcast of an adaptation update or a restore. Firmware writes are
committed only by the COMMIT command, so that new taps apply in all tiles at
once.

3.3 Adaptation
--------------

When ADAPT is 1, every valid beat contributes one symbol to adaptation, from
lane n mod 12 for the n-th valid beat since the core reset (LANE shows the lane
of the next beat). The radius-directed error of polarization P is

.. code-block:: text

   m_P = I_P^2 + Q_P^2                     (4 fraction bits)
   d_P = R_r - m_P                         r: nearest of the radii in use
   e_P = sat12(rne(y_P * d_P, 8))          applied to I and Q apart

where ``rne(x, s)`` is floor((x + 2^(s-1) - 1 + (x >= 0)) / 2^s), the rounding
to nearest with ties away from zero, and sat12 saturates to [-2048, 2047]. R_r
is RADIUS0, 1 or 2, an unsigned number with 4 fraction bits, so it holds the
squared radius in the units of m_P. The radii in use are RADIUS0 to
RADIUS(n-1) for RADIUS_COUNT n of 2 or 3. RADIUS_COUNT 0 or 1 uses RADIUS0
alone. Of two radii equally near, the lower index is taken.

The error is scaled by the step shift of its polarization, g_P = rne(e_P,
shift_P), with rne(x, 0) = x. Each enabled tap index k is then updated by the
sign of the window sample that it multiplied, csgn(x) = sgn(Re x) + i sgn(Im x)
with sgn(0) = +1:

.. code-block:: text

   h_XX[k] += g_X * conj(csgn(x_X[2L-k]))      h_XY[k] += g_X * conj(csgn(x_Y[2L-k]))
   h_YX[k] += g_Y * conj(csgn(x_X[2L-k]))      h_YY[k] += g_Y * conj(csgn(x_Y[2L-k]))

Here L is the lane of the symbol and g is counted in accumulator LSBs. Each
component of the sum saturates to [-2^19, 2^19-1] (0x80000 to 0x7FFFF).
Accumulators of a disabled index are not updated. When ADAPT is 0, no new
symbol enters adaptation, and updates already in progress complete.

3.4 Noise-power estimators
--------------------------

Each polarization has an estimate P_P, a 20-bit unsigned number. For every
error sample that enters adaptation,

.. code-block:: text

   q_P = min(65535, floor((eI_P^2 + eQ_P^2) / 256))
   P_P = min(2^20 - 1, P_P + q_P - floor(P_P / 2^ALPHA))

Cycles without an error sample leave P_P unchanged. The step shift is updated
in every cycle from the estimate of the cycle before:

.. code-block:: text

   shift_P = 15                                    when P_P = 0
   shift_P = min(15, max(0, bitlength(P_P) - MU))   otherwise

A larger shift gives a smaller step. P_P = 0 gives the largest shift. Both
estimates take NOISE_START at a core reset and whenever NOISE_START is written.
A write of NOISE_START takes precedence over an estimator update in the same
cycle. The shift registers reset to 0 and follow in the next cycle.

3.5 Adaptation timing
---------------------

The update delay is 7 cycles of ``clk_core`` from the edge that loads the error
symbol into the tile output register to the edge that loads the changed tap
into the active bank of every tile. At the ports, the first beat computed with
the changed tap leaves 10 cycles after the beat that carries the error symbol,
at full load. The delay does not change while a snapshot is saved.

3.6 Snapshots
-------------

Two SRAMs of 256 words of 64 bits hold 32 snapshots. Slot s uses words 8s to
8s+7 of both. The image of a slot in the X SRAM holds the XX accumulators,
then the XY accumulators (each by tap k, I before Q), then P_X, as 20-bit
fields packed from bit 0. The Y SRAM holds YX, YY and P_Y in the same way. Word
w holds bits 64w to 64w+63 of the image, and bits beyond the last field are
zero.

A save writes words 0 to 7 of the slot in 8 consecutive cycles and never holds
adaptation. Each field is written with the value that it has in the cycle in
which the word that holds its bit 0 is written, so a field is never torn. A
restore holds adaptation, reads both SRAMs in 9 cycles, then loads every
accumulator and both estimates, broadcasts and commits the taps, and releases
adaptation. Error samples that arrive during a restore are discarded.

Saves run on the command SAVE into SNAP_SLOT, and, when AUTO_SAVE m is not 0,
after every 2^m adaptation updates into a ring of slots 16 to 31. RING shows the
next ring slot. It starts at 16 after a core reset and advances after each
automatic save. Writing AUTO_SAVE restarts the count of updates.

An automatic save that falls due while a save or restore runs, or while a
register access waits for the SRAMs, is skipped. STATUS.SKIPPED is then set,
and a write of 1 to it clears it. A waiting register access therefore starts
within 11 cycles of ``clk_core`` after it arrives.

3.7 SRAM window
---------------

Address 0x1000 + o reaches the SRAMs, with o bit 11 selecting the SRAM (0 is
X, 1 is Y), o bits 10:3 the word and o bit 2 the half (0 is bits 31:0, 1 is
bits 63:32). A read returns the half of the word. A write to a low half is held
in a register of the block, and a write to a high half writes the whole word,
with the held low half. The held half is shared by both SRAMs. The held half
is not cleared by a reset.

3.8 Commands
------------

A write to COMMAND performs one command. Where several bits are set, RESTORE
is taken before SAVE, and SAVE before COMMIT.

==========  ===================================================================
Command     Action
==========  ===================================================================
COMMIT      Every tile copies its shadow bank into its active bank.
SAVE        Saves the accumulators and estimates into slot SNAP_SLOT.
RESTORE     Restores slot SNAP_SLOT, then broadcasts and commits the taps.
==========  ===================================================================

3.9 Requests that meet
----------------------

The outcome of requests that meet on one resource is given in the following
table.

======================================================================  =========================================================
Requests                                                                Outcome
======================================================================  =========================================================
Accumulator write and adaptation update                                 The write wins for that accumulator. Others update.
Accumulator write during a restore                                      The access waits until the restore has ended.
Any register access during a restore                                    The access waits until the restore has ended.
SRAM access or SAVE or RESTORE during save                              The access waits until the save has ended.
Automatic save and a waiting access, or one that runs at the same edge  The access goes first, the automatic save is skipped.
Automatic save during a save or restore                                 The automatic save is skipped.
Broadcast and commit in one cycle                                       The active bank gets the old shadow bank.
NOISE_START write and estimator update                                  The write wins.
COMMIT during adaptation                                                Allowed. The active bank gets the shadow bank.
Register request and a core reset                                       Held without acknowledge until the core reset ends.
Register request and a configuration reset                              Dropped if not started. A started access completes but
                                                                        is not acknowledged.
======================================================================  =========================================================

The edge at which a waiting access runs after a save, a restore or a core
reset has ended is not fixed, but lies within the bound of section 2.4.

3.10 Further rules
------------------

The following rules settle cases that the sections above leave open.

- LANE advances at the edge after a beat is taken, so a read during traffic
  can lag the port by one cycle.
- Every adaptation update counts toward the automatic save interval, also one
  with no tap enabled or a zero step. The count restarts when it reaches 2^m,
  whether the save runs or is skipped. A write of AUTO_SAVE restarts the
  count with the update at its own edge. The update one edge earlier is not
  counted, but a save that it makes due still starts.
- RING advances when an automatic save starts.
- Where STATUS.SKIPPED is set and cleared at the same edge, it is set.
- A broadcast carries every tap and the mask of TAP_ENABLE. During adaptation a
  firmware write of an accumulator therefore reaches the active banks with the
  next update's commit.
- The radius registers are sampled together with the symbol at E1 of the
  adaptation pipeline.
- The SRAMs are not cleared by either reset.
- The SRAM window covers exactly 0x1000 to 0x1FFF.

4. Resets
=========

Each reset pin passes a two-flop synchronizer of its own clock, and every
register uses the synchronized reset synchronously. The configuration reset is
also synchronized into ``clk_core``, where it resets the core side of the
handshake. While ``scan_mode`` is high, the synchronized resets are held
inactive. Both clocks must run during a reset.

A reset pin must stay low for at least 3 cycles of its clock. Let edge 1 be the
first rising edge of the clock at which the pin is sampled high. The block is
held in reset up to edge 2 and takes a transfer at edge 3.

The effect of each reset alone is given in the following table.

===============  ==============================================================================
Reset            Effect
===============  ==============================================================================
Core reset       Clears the beat and symbol valid bits, the sample history, the adaptation
                 state (accumulators to 0, estimates to NOISE_START, counters, ring), the tap
                 banks of every tile and the registers of section 3. Beats are not taken
                 and ``sym_valid`` stays low. A register request is held without
                 acknowledge until it ends. The configuration side and the acknowledge
                 flag are not affected.
Config reset     Clears the request capture, ``reg_ack`` and ``reg_rdata`` on ``clk_cfg``, and
                 the acknowledge flag and read data on ``clk_core``. The datapath, adaptation
                 and registers run on unchanged.
===============  ==============================================================================

No port takes a transfer while the logic behind it is in reset. The sample port
takes a beat at edge 3 of ``clk_core`` after ``rst_core_n`` rises. The register
port takes a request at edge 3 of ``clk_cfg`` after ``rst_cfg_n`` rises. A
request taken while the core is in reset completes after the core reset ends.
