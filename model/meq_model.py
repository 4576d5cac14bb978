# ============================================================================
# meq_model.py  Bit-exact reference model of cooper-meq
# ============================================================================

import re
from pathlib import Path

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

PACKAGE_FILE  = Path(__file__).resolve().parent.parent / "rtl" / "meq_pkg.sv"

LANES         = 12
BEAT_SAMPLES  = 24
SAMPLE_BITS   = 6
SYMBOL_BITS   = 8
FIELD_BITS    = 20
SRAM_WORDS    = 256
SLOT_WORDS    = 8
RING_FIRST    = 16
RING_SLOTS    = 16
SAVE_EDGES    = 8
RESTORE_EDGES = 10

ACC_MIN       = -(1 << 19)
ACC_MAX       = (1 << 19) - 1
NOISE_MAX     = (1 << 20) - 1
FIELD_MASK    = (1 << FIELD_BITS) - 1
WORD_MASK     = (1 << 64) - 1
HALF_MASK     = (1 << 32) - 1

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ADDR_ID           = 0x0000
ADDR_CONTROL      = 0x0004
ADDR_TAP_ENABLE   = 0x0008
ADDR_STEP         = 0x000C
ADDR_NOISE_START  = 0x0010
ADDR_RADIUS_COUNT = 0x0014
ADDR_RADIUS0      = 0x0018
ADDR_RADIUS1      = 0x001C
ADDR_RADIUS2      = 0x0020
ADDR_COMMAND      = 0x0024
ADDR_SNAP_SLOT    = 0x0028
ADDR_AUTO_SAVE    = 0x002C
ADDR_STATUS       = 0x0030
ADDR_NOISE_X      = 0x0034
ADDR_NOISE_Y      = 0x0038
ADDR_SHIFT        = 0x003C
ADDR_LANE         = 0x0040
ADDR_ACC          = 0x0100
ADDR_WINDOW       = 0x1000
ADDR_WINDOW_END   = 0x2000

COMMAND_COMMIT    = 0x1
COMMAND_SAVE      = 0x2
COMMAND_RESTORE   = 0x4

STATUS_BUSY       = 0x1
STATUS_SKIPPED    = 0x2

RESET_STEP         = 0x0600
RESET_NOISE_START  = 0x1000
RESET_RADIUS_COUNT = 1

IDLE, SAVE, RESTORE = "idle", "save", "restore"


def read_ntaps(path=PACKAGE_FILE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+NTAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"no NTAPS localparam in {path}")
    return int(match.group(1))


def acc_index(arm, tap, component, ntaps):
    return (arm * ntaps + tap) * 2 + component


def acc_address(index):
    return ADDR_ACC + 4 * index


def window_address(sram, word, half):
    return ADDR_WINDOW + (sram << 11) + (word << 3) + (half << 2)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def rne(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - 1 + (value >= 0)) >> shift


def saturate(value, low, high):
    return min(high, max(low, value))


def round_symbol(total):
    return saturate(rne(total, 4), -128, 127)


def round_tap(acc):
    return saturate(rne(acc, 12), -128, 127)


def sign(value):
    return 1 if value >= 0 else -1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def step_shift(estimate, mu):
    if estimate == 0:
        return 15
    return min(15, max(0, estimate.bit_length() - mu))


def acc_update(acc, stage4, tap_enable, ntaps):
    """Accumulators of the enabled indices after one E5 update, unsaturated, as {index: total}."""
    g_values, _, signs = stage4
    totals = {}
    for k in range(ntaps):
        if not (tap_enable >> k) & 1:
            continue
        for arm in range(4):
            g_i, g_q = g_values[arm >> 1]
            s_i, s_q = signs[k][arm & 1]
            index = acc_index(arm, k, 0, ntaps)
            totals[index] = acc[index] + g_i * s_i + g_q * s_q
            totals[index + 1] = acc[index + 1] + g_q * s_i - g_i * s_q
    return totals


def nearest_radius(magnitude, radii):
    best = radii[0]
    for radius in radii[1:]:
        if abs(radius - magnitude) < abs(best - magnitude):
            best = radius
    return best


def lane_sums(window, taps, enable, lane, ntaps):
    """Full-precision output sums (6 fraction bits) of one lane.

    window[p][i + ntaps - 1] holds sample i of polarization p, i from
    -(ntaps - 1) to 23. taps[arm][k] is (I, Q) of the active bank.
    """
    sums = [0, 0, 0, 0]
    for k in range(ntaps):
        if not (enable >> k) & 1:
            continue
        position = 2 * lane - k + ntaps - 1
        for arm in range(4):
            out_pol, in_pol = arm >> 1, arm & 1
            tap_i, tap_q = taps[arm][k]
            x_i, x_q = window[in_pol][position]
            sums[2 * out_pol] += tap_i * x_i - tap_q * x_q
            sums[2 * out_pol + 1] += tap_i * x_q + tap_q * x_i
    return sums


# ----------------------------------------------------------------------------
# Port packing
# ----------------------------------------------------------------------------

def pack_beat(x_samples, y_samples):
    value = 0
    for pol, samples in enumerate((x_samples, y_samples)):
        for i, (x_i, x_q) in enumerate(samples):
            base = (pol * BEAT_SAMPLES + i) * 2 * SAMPLE_BITS
            value |= (x_i & 63) << base
            value |= (x_q & 63) << (base + SAMPLE_BITS)
    return value


def unpack_beat(value):
    beat = ([], [])
    for pol in range(2):
        for i in range(BEAT_SAMPLES):
            base = (pol * BEAT_SAMPLES + i) * 2 * SAMPLE_BITS
            x_i = to_signed(value >> base, SAMPLE_BITS)
            x_q = to_signed(value >> (base + SAMPLE_BITS), SAMPLE_BITS)
            beat[pol].append((x_i, x_q))
    return beat


def pack_symbols(symbols):
    value = 0
    for lane, components in enumerate(symbols):
        for c, component in enumerate(components):
            value |= (component & 255) << ((lane * 4 + c) * SYMBOL_BITS)
    return value


def unpack_symbols(value):
    return [tuple(to_signed(value >> ((lane * 4 + c) * SYMBOL_BITS), SYMBOL_BITS)
                  for c in range(4))
            for lane in range(LANES)]


# ----------------------------------------------------------------------------
# Snapshot images
# ----------------------------------------------------------------------------

def image_fields(ntaps):
    return 4 * ntaps + 1


def field_spans(field, word):
    """Bits of a field that fall in a word, as (field_lsb, word_lsb, width)."""
    low = max(field * FIELD_BITS, word * 64)
    high = min(field * FIELD_BITS + FIELD_BITS, word * 64 + 64)
    if low >= high:
        return None
    return low - field * FIELD_BITS, low - word * 64, high - low


def pack_image(values):
    image = 0
    for field, value in enumerate(values):
        image |= (value & FIELD_MASK) << (field * FIELD_BITS)
    return [(image >> (64 * word)) & WORD_MASK for word in range(SLOT_WORDS)]


def unpack_image(words, ntaps):
    image = 0
    for word, value in enumerate(words):
        image |= value << (64 * word)
    return [(image >> (field * FIELD_BITS)) & FIELD_MASK
            for field in range(image_fields(ntaps))]


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class MeqModel:
    """Core-domain model of cooper-meq, one call of step() per clk_core edge.

    step() takes the sample port as sampled at the edge and returns sym_valid
    and sym_data as they are after it. A register access posted with
    request() executes at the first edge at which the block can take it
    (access_edge), reads the state held before that edge and writes at it.
    """

    def __init__(self, ntaps=None):
        self.ntaps = read_ntaps() if ntaps is None else ntaps
        self.sram = [[0] * SRAM_WORDS, [0] * SRAM_WORDS]
        self.pending = None
        self.read_data = 0
        self.access_edge = 0
        self.reset()

    # ------------------------------------------------------------------------
    # Core reset
    # ------------------------------------------------------------------------

    def reset(self):
        n = self.ntaps
        zero_taps = [[(0, 0)] * n for _ in range(4)]

        # Registers
        self.control = 0
        self.tap_enable = 0
        self.step_reg = RESET_STEP
        self.noise_start = RESET_NOISE_START
        self.radius_count = RESET_RADIUS_COUNT
        self.radius = [0, 0, 0]
        self.snap_slot = 0
        self.auto_save = 0
        self.skipped = 0
        self.ring = RING_FIRST
        self.held_half = 0

        # Data path
        self.in_valid = False
        self.in_beat = None
        self.history = [[(0, 0)] * (n - 1) for _ in range(2)]
        self.lane = 0
        self.t0 = (False, None, 0)
        self.t1 = (False, None, None, 0)
        self.t2 = (False, None, None, 0)
        self.t3 = (False, None, None, 0)
        self.out_valid = False
        self.out_symbols = [(0, 0, 0, 0)] * LANES

        # Adaptation pipeline
        self.stage1 = None
        self.stage2 = None
        self.stage3 = None
        self.stage4 = None
        self.stage5 = None
        self.acc = [0] * (8 * n)
        self.noise = [RESET_NOISE_START, RESET_NOISE_START]
        self.shift = [0, 0]
        self.update_count = 0
        self.save_due = False

        # Tap broadcast and banks
        self.tap_load = False
        self.commit_next = False
        self.broadcast = (zero_taps, 0)
        self.tap_commit = False
        self.shadow = (zero_taps, 0)
        self.active = (zero_taps, 0)

        # Snapshot engine
        self.snap_mode = IDLE
        self.snap_count = 0
        self.snap_target = 0
        self.save_hold = [{}, {}]
        self.restore_data = [0, 0]

        # Trace
        self.cycle = 0
        self.updates = []
        self.saves = []
        self.skips = []
        self.boundary_events = []

    # ------------------------------------------------------------------------
    # Derived values
    # ------------------------------------------------------------------------

    @property
    def mu(self):
        return self.step_reg & 0x1F

    @property
    def alpha(self):
        return (self.step_reg >> 8) & 0xF

    @property
    def busy(self):
        return self.snap_mode != IDLE

    @property
    def restore_hold(self):
        return self.snap_mode == RESTORE

    def radii_in_use(self):
        count = self.radius_count if self.radius_count >= 2 else 1
        return self.radius[:count]

    def taps_from(self, acc):
        n = self.ntaps
        return [[(round_tap(acc[acc_index(arm, k, 0, n)]),
                  round_tap(acc[acc_index(arm, k, 1, n)]))
                 for k in range(n)]
                for arm in range(4)]

    def image_value(self, pol, field):
        if field == 4 * self.ntaps:
            return self.noise[pol]
        return self.acc[pol * 4 * self.ntaps + field] & FIELD_MASK

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def request(self, we, addr, wdata=0):
        if self.pending is not None:
            raise RuntimeError("register access already pending")
        self.pending = (bool(we), addr & 0xFFFC, wdata & HALF_MASK)

    def wait_access(self, limit=64):
        for _ in range(limit):
            if self.pending is None:
                return self.read_data
            self.step(0, 0)
        raise RuntimeError("register access never executed")

    def write(self, addr, data):
        self.request(1, addr, data)
        self.wait_access()

    def read(self, addr):
        self.request(0, addr)
        return self.wait_access()

    def idle(self, cycles):
        for _ in range(cycles):
            self.step(0, 0)

    @staticmethod
    def touches_sram(access):
        we, addr, wdata = access
        if ADDR_WINDOW <= addr < ADDR_WINDOW_END:
            return True
        return bool(we) and addr == ADDR_COMMAND and bool(wdata & (COMMAND_SAVE | COMMAND_RESTORE))

    def register_read(self, addr):
        n = self.ntaps
        if addr == ADDR_ID:
            return 0x4D510100 | n
        if addr == ADDR_CONTROL:
            return self.control
        if addr == ADDR_TAP_ENABLE:
            return self.tap_enable
        if addr == ADDR_STEP:
            return self.step_reg
        if addr == ADDR_NOISE_START:
            return self.noise_start
        if addr == ADDR_RADIUS_COUNT:
            return self.radius_count
        if ADDR_RADIUS0 <= addr <= ADDR_RADIUS2:
            return self.radius[(addr - ADDR_RADIUS0) >> 2]
        if addr == ADDR_SNAP_SLOT:
            return self.snap_slot
        if addr == ADDR_AUTO_SAVE:
            return self.auto_save
        if addr == ADDR_STATUS:
            return (STATUS_BUSY if self.busy else 0) | (STATUS_SKIPPED if self.skipped else 0) | (self.ring << 8)
        if addr == ADDR_NOISE_X:
            return self.noise[0]
        if addr == ADDR_NOISE_Y:
            return self.noise[1]
        if addr == ADDR_SHIFT:
            return self.shift[0] | (self.shift[1] << 8)
        if addr == ADDR_LANE:
            return self.lane
        if ADDR_ACC <= addr < ADDR_ACC + 32 * n:
            return self.acc[(addr - ADDR_ACC) >> 2] & HALF_MASK
        if ADDR_WINDOW <= addr < ADDR_WINDOW_END:
            offset = addr - ADDR_WINDOW
            word = self.sram[(offset >> 11) & 1][(offset >> 3) & 0xFF]
            return (word >> (32 * ((offset >> 2) & 1))) & HALF_MASK
        return 0

    # ------------------------------------------------------------------------
    # One clk_core edge
    # ------------------------------------------------------------------------

    def step(self, smp_valid, smp_data=0):
        n = self.ntaps
        self.cycle += 1
        edge = self.cycle

        # Access arbitration
        sram_request = self.pending is not None and self.touches_sram(self.pending)
        access = None
        if self.pending is not None:
            blocked = self.snap_mode == RESTORE or (self.snap_mode == SAVE and sram_request)
            if not blocked:
                access = self.pending
                self.pending = None
                self.access_edge = edge

        # Register next state
        control = self.control
        tap_enable = self.tap_enable
        step_reg = self.step_reg
        noise_start = self.noise_start
        radius_count = self.radius_count
        radius = list(self.radius)
        snap_slot = self.snap_slot
        auto_save = self.auto_save
        skipped = self.skipped
        ring = self.ring
        held_half = self.held_half
        acc_write = None
        tap_enable_write = False
        noise_load = False
        commit_command = False
        start = None
        auto_save_write = False

        # Access execution
        if access is not None:
            we, addr, wdata = access
            if not we:
                self.read_data = self.register_read(addr)
            else:
                self.read_data = 0
                if addr == ADDR_CONTROL:
                    control = wdata & 1
                elif addr == ADDR_TAP_ENABLE:
                    tap_enable = wdata & ((1 << n) - 1)
                    tap_enable_write = True
                elif addr == ADDR_STEP:
                    step_reg = wdata & 0xF1F
                elif addr == ADDR_NOISE_START:
                    noise_start = wdata & NOISE_MAX
                    noise_load = True
                elif addr == ADDR_RADIUS_COUNT:
                    radius_count = wdata & 3
                elif ADDR_RADIUS0 <= addr <= ADDR_RADIUS2:
                    radius[(addr - ADDR_RADIUS0) >> 2] = wdata & 0xFFFF
                elif addr == ADDR_COMMAND:
                    if wdata & COMMAND_RESTORE:
                        start = (RESTORE, self.snap_slot)
                    elif wdata & COMMAND_SAVE:
                        start = (SAVE, self.snap_slot)
                    elif wdata & COMMAND_COMMIT:
                        commit_command = True
                elif addr == ADDR_SNAP_SLOT:
                    snap_slot = wdata & 0x1F
                elif addr == ADDR_AUTO_SAVE:
                    auto_save = wdata & 0xF
                    auto_save_write = True
                elif addr == ADDR_STATUS:
                    if wdata & STATUS_SKIPPED:
                        skipped = 0
                elif ADDR_ACC <= addr < ADDR_ACC + 32 * n:
                    acc_write = ((addr - ADDR_ACC) >> 2, to_signed(wdata, FIELD_BITS))
                elif ADDR_WINDOW <= addr < ADDR_WINDOW_END:
                    offset = addr - ADDR_WINDOW
                    if (offset >> 2) & 1:
                        sram_select = (offset >> 11) & 1
                        word = (offset >> 3) & 0xFF
                        self.sram[sram_select][word] = (wdata << 32) | self.held_half
                    else:
                        held_half = wdata

        # Tap update (E5)
        acc = list(self.acc)
        update = self.stage4 is not None
        if update:
            for index, total in acc_update(self.acc, self.stage4, self.tap_enable, n).items():
                acc[index] = saturate(total, ACC_MIN, ACC_MAX)
            self.updates.append(edge)
        if acc_write is not None:
            acc[acc_write[0]] = acc_write[1]

        # Noise estimators (E6) and step shifts
        noise = list(self.noise)
        if noise_load:
            noise = [noise_start, noise_start]
        elif self.stage5 is not None:
            for pol in range(2):
                estimate = self.noise[pol]
                noise[pol] = min(NOISE_MAX, estimate + self.stage5[pol] - (estimate >> self.alpha))
        shift = [step_shift(self.noise[pol], self.mu) for pol in range(2)]

        # Snapshot engine
        snap_mode = self.snap_mode
        snap_count = self.snap_count
        snap_target = self.snap_target
        save_hold = self.save_hold
        restore_data = self.restore_data
        restore_load = False
        engine_done = False
        if self.snap_mode == SAVE:
            word = self.snap_count
            save_hold = [{}, {}]
            for pol in range(2):
                value = 0
                for field in range(image_fields(n)):
                    span = field_spans(field, word)
                    if span is None:
                        continue
                    field_lsb, word_lsb, width = span
                    # The tail of a field that runs into the next word is taken from the
                    # holding register, so the field is never torn between two cycles.
                    if field_lsb == 0:
                        live = self.image_value(pol, field)
                        if width < FIELD_BITS:
                            save_hold[pol][field] = live
                    else:
                        live = self.save_hold[pol][field]
                    value |= ((live >> field_lsb) & ((1 << width) - 1)) << word_lsb
                self.sram[pol][SLOT_WORDS * self.snap_target + word] = value
            snap_count += 1
            if snap_count == SAVE_EDGES:
                snap_mode = IDLE
                engine_done = True
        elif self.snap_mode == RESTORE:
            count = self.snap_count + 1
            if count <= SLOT_WORDS:
                restore_data = [self.sram[pol][SLOT_WORDS * self.snap_target + count - 1] for pol in range(2)]
            if 2 <= count <= SLOT_WORDS + 1:
                word = count - 2
                for pol in range(2):
                    for field in range(image_fields(n)):
                        span = field_spans(field, word)
                        if span is None:
                            continue
                        field_lsb, word_lsb, width = span
                        mask = ((1 << width) - 1) << field_lsb
                        part = ((self.restore_data[pol] >> word_lsb) << field_lsb) & mask
                        if field == 4 * n:
                            noise[pol] = (noise[pol] & ~mask) | part
                        else:
                            index = pol * 4 * n + field
                            value = (acc[index] & FIELD_MASK & ~mask) | part
                            acc[index] = to_signed(value, FIELD_BITS)
            snap_count = count
            if count == RESTORE_EDGES:
                restore_load = True
                snap_mode = IDLE
                engine_done = True

        # Automatic save
        if self.save_due:
            if self.busy or sram_request:
                skipped = 1
                self.skips.append(edge)
            elif start is None:
                start = (SAVE, ring)
                ring = RING_FIRST + (ring - RING_FIRST + 1) % RING_SLOTS
        save_due = False
        update_count = self.update_count
        if auto_save_write:
            update_count = 0
        elif update and self.auto_save:
            update_count += 1
            if update_count == 1 << self.auto_save:
                update_count = 0
                save_due = True
                if engine_done:
                    self.boundary_events.append(edge)
        if start is not None:
            snap_mode, snap_target = start
            snap_count = 0
            save_hold = [{}, {}]
            self.saves.append((edge, snap_target, snap_mode))

        # Tap broadcast and banks
        tap_load = update or acc_write is not None or tap_enable_write or restore_load
        broadcast = (self.taps_from(acc), tap_enable) if tap_load else self.broadcast
        commit_next = update or restore_load
        tap_commit = self.commit_next or commit_command
        shadow = self.broadcast if self.tap_load else self.shadow
        active = self.shadow if self.tap_commit else self.active

        # Adaptation pipeline
        stage5 = None
        if self.stage4 is not None:
            squares = self.stage4[1]
            stage5 = tuple(min(65535, square >> 8) for square in squares)
        stage4 = None
        if self.stage3 is not None:
            errors, signs = self.stage3
            g_values = tuple((rne(e_i, self.shift[pol]), rne(e_q, self.shift[pol]))
                             for pol, (e_i, e_q) in enumerate(errors))
            squares = tuple(e_i * e_i + e_q * e_q for e_i, e_q in errors)
            stage4 = (g_values, squares, signs)
        stage3 = None
        if self.stage2 is not None:
            symbol, distances, signs = self.stage2
            errors = tuple((saturate(rne(symbol[2 * pol] * distances[pol], 8), -2048, 2047),
                            saturate(rne(symbol[2 * pol + 1] * distances[pol], 8), -2048, 2047))
                           for pol in range(2))
            stage3 = (errors, signs)
        stage2 = None
        if self.stage1 is not None:
            symbol, signs = self.stage1
            radii = self.radii_in_use()
            distances = []
            for pol in range(2):
                magnitude = symbol[2 * pol] ** 2 + symbol[2 * pol + 1] ** 2
                distances.append(nearest_radius(magnitude, radii) - magnitude)
            stage2 = (symbol, tuple(distances), signs)
        stage1 = None
        t3_valid, t3_symbols, t3_window, t3_lane = self.t3
        if t3_valid and (self.control & 1) and not self.restore_hold:
            signs = []
            for k in range(n):
                position = 2 * t3_lane - k + n - 1
                signs.append(tuple((sign(t3_window[pol][position][0]), sign(t3_window[pol][position][1]))
                                   for pol in range(2)))
            stage1 = (t3_symbols[t3_lane], tuple(signs))
        # A restore clears the valid bits at its start edge. An update already
        # held in stage 4 still lands at that edge and is then overwritten.
        if start is not None and start[0] == RESTORE:
            stage1 = stage2 = stage3 = stage4 = stage5 = None

        # Data path
        out_valid = t3_valid
        out_symbols = t3_symbols if t3_valid else self.out_symbols
        t3 = self.t2
        t2 = self.t1
        t0_valid, t0_window, t0_lane = self.t0
        if t0_valid:
            taps, enable = self.active
            symbols = [tuple(round_symbol(total) for total in lane_sums(t0_window, taps, enable, lane, n))
                       for lane in range(LANES)]
            t1 = (True, symbols, t0_window, t0_lane)
        else:
            t1 = (False, None, None, 0)
        history = self.history
        lane = self.lane
        if self.in_valid:
            window = tuple(self.history[pol] + self.in_beat[pol] for pol in range(2))
            t0 = (True, window, self.lane)
            history = [self.in_beat[pol][BEAT_SAMPLES - n + 1:] for pol in range(2)]
            lane = (self.lane + 1) % LANES
        else:
            t0 = (False, None, 0)
        in_valid = bool(smp_valid)
        in_beat = unpack_beat(smp_data) if in_valid else None

        # Edge
        self.control = control
        self.tap_enable = tap_enable
        self.step_reg = step_reg
        self.noise_start = noise_start
        self.radius_count = radius_count
        self.radius = radius
        self.snap_slot = snap_slot
        self.auto_save = auto_save
        self.skipped = skipped
        self.ring = ring
        self.held_half = held_half
        self.acc = acc
        self.noise = noise
        self.shift = shift
        self.update_count = update_count
        self.save_due = save_due
        self.snap_mode = snap_mode
        self.snap_count = snap_count
        self.snap_target = snap_target
        self.save_hold = save_hold
        self.restore_data = restore_data
        self.tap_load = tap_load
        self.broadcast = broadcast
        self.commit_next = commit_next
        self.tap_commit = tap_commit
        self.shadow = shadow
        self.active = active
        self.stage1 = stage1
        self.stage2 = stage2
        self.stage3 = stage3
        self.stage4 = stage4
        self.stage5 = stage5
        self.out_valid = out_valid
        self.out_symbols = out_symbols
        self.t3 = t3
        self.t2 = t2
        self.t1 = t1
        self.t0 = t0
        self.history = history
        self.lane = lane
        self.in_valid = in_valid
        self.in_beat = in_beat

        return self.out_valid, pack_symbols(self.out_symbols)
