# ============================================================================
# bpde_model.py: bit-exact word-level model of the engine
# ============================================================================

from model.deorient import deorient

# ----------------------------------------------------------------------------
# Word formats and registers
# ----------------------------------------------------------------------------

CONFIG_MARKER     = 0x800
WORD_MASK         = (1 << 72) - 1

ADDR_TILE_WIDTH   = 0x00
ADDR_VOL_THRESH   = 0x01
ADDR_OUT_SCALE    = 0x02
ADDR_BRANCH_SHIFT = 0x03

RESET_TILE_WIDTH  = 256
RESET_THR_LOW     = 40
RESET_THR_HIGH    = 101
RESET_OUT_SCALE   = 32

MIN_TILE_WIDTH    = 5
MAX_TILE_WIDTH    = 256
WINDOW            = 5
STORED_ROWS       = WINDOW - 1

POWER_MAX         = 0xFFFF
QUOTIENT_MAX      = 0xFFFF

ELEMENTS = ('t11', 't22', 't33', 't12_re', 't12_im', 't13_re', 't13_im', 't23_re', 't23_im')


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def is_config(word):
    return word & 0xFFF == CONFIG_MARKER


def config_word(address, data, ignored=0):
    return (ignored << 36) | ((data & 0xFFFF) << 20) | ((address & 0xFF) << 12) | CONFIG_MARKER


def config_fields(word):
    return (word >> 12) & 0xFF, (word >> 20) & 0xFFFF


def pixel_word(k1_i, k1_q, k2_i, k2_q, k3_i, k3_q):
    word = 0
    for index, sample in enumerate((k1_i, k1_q, k2_i, k2_q, k3_i, k3_q)):
        word |= (sample & 0xFFF) << (12 * index)
    return word


def pixel_samples(word):
    samples = []
    for index in range(6):
        sample = signed(word >> (12 * index), 12)
        samples.append(-2047 if sample == -2048 else sample)
    return tuple(samples)


def pack_result(ps, pd, pv, pc, branch):
    return ps | (pd << 16) | (pv << 32) | (pc << 48) | (branch << 64)


def unpack_result(result):
    return tuple((result >> (16 * index)) & 0xFFFF for index in range(4)) + ((result >> 64) & 0xF,)


# ----------------------------------------------------------------------------
# Coherency elements and transport rounding
# ----------------------------------------------------------------------------

def coherency_raw(samples):
    i1, q1, i2, q2, i3, q3 = samples
    return (i1 * i1 + q1 * q1,
            i2 * i2 + q2 * q2,
            i3 * i3 + q3 * q3,
            i1 * i2 + q1 * q2,
            q1 * i2 - i1 * q2,
            i1 * i3 + q1 * q3,
            q1 * i3 - i1 * q3,
            i2 * i3 + q2 * q3,
            q2 * i3 - i2 * q3)


def scale_element(raw):
    return (raw + 128) >> 8


def coherency(word):
    return tuple(scale_element(raw) for raw in coherency_raw(pixel_samples(word)))


def transport(wsum):
    return (wsum + 16) >> 5


# ----------------------------------------------------------------------------
# Division
# ----------------------------------------------------------------------------

def divide(n, divisor):
    if divisor <= 0:
        return 0, 1
    if n >= divisor << 16:
        return QUOTIENT_MAX, 1
    return n // divisor, 0


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------

def scale_power(power, out_scale):
    if power < 0:
        power = 0
    return min((power * out_scale) >> 5, POWER_MAX)


def solver(t11, t22r, t33r, t12r_re, t12r_im, t23_im, thr_low, thr_high, out_scale):
    # helix and volume model
    a = abs(t23_im)
    pc = 2 * a
    hh2 = t11 + t22r + 2 * t12r_re
    vv2 = t11 + t22r - 2 * t12r_re
    if 64 * vv2 < thr_low * hh2:
        vm = 1
    elif 64 * vv2 > thr_high * hh2:
        vm = 3
    else:
        vm = 2

    # volume power
    base = t33r - a
    pv = 4 * base if vm == 2 else (15 * base) >> 2
    pvc = pv if pv > 0 else 0

    # surface, double bounce and correlation
    s = t11 - (pvc >> 1)
    if vm == 2:
        d = t22r - a - (pvc >> 2)
    else:
        d = t22r - a - ((pvc * 15292) >> 16)
    correction = (pvc * 10923) >> 16
    if vm == 1:
        cre = t12r_re - correction
    elif vm == 3:
        cre = t12r_re + correction
    else:
        cre = t12r_re
    cim = t12r_im
    tp = t11 + t22r + t33r
    c0 = t11 - t22r - t33r + pc
    n = cre * cre + cim * cim

    # branch and division
    surface = c0 > 0
    divisor = s if surface else d
    q, f = divide(n, divisor)
    if surface:
        ps = s + q
        pdb = d - q
    else:
        pdb = d + q
        ps = s - q

    # clamp, scale and branch code
    branch = vm | (int(surface) << 2) | (f << 3)
    out = (scale_power(ps, out_scale), scale_power(pdb, out_scale),
           scale_power(pvc, out_scale), scale_power(pc, out_scale))
    result = pack_result(*out, branch)
    intermediates = dict(a=a, pc=pc, hh2=hh2, vv2=vv2, vm=vm, base=base, pv=pv, pvc=pvc,
                         s=s, d=d, cre=cre, cim=cim, tp=tp, c0=c0, n=n, surface=surface,
                         divisor=divisor, q=q, f=f, ps=ps, pdb=pdb, branch=branch, out=out)
    return result, intermediates


def decompose(wsums, thr_low=RESET_THR_LOW, thr_high=RESET_THR_HIGH, out_scale=RESET_OUT_SCALE):
    """Window sums to result, with the deorientation and solver intermediates."""
    m = tuple(transport(wsum) for wsum in wsums)
    rotated = deorient(*m)
    result, intermediates = solver(*rotated, thr_low, thr_high, out_scale)
    intermediates['m'] = m
    intermediates['rotated'] = rotated
    return result, intermediates


def window_sums(words):
    sums = [0] * 9
    for word in words:
        for index, element in enumerate(coherency(word)):
            sums[index] += element
    return tuple(sums)


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Engine:
    """Word-level engine: tile position, registers, line buffer and column sums."""

    def __init__(self):
        self.line_buffer = [[0] * MAX_TILE_WIDTH for _ in ELEMENTS]
        self.reset_core()

    def reset_core(self):
        # SRAM contents survive a reset, column sums are data registers
        self.tile_width = RESET_TILE_WIDTH
        self.thr_low = RESET_THR_LOW
        self.thr_high = RESET_THR_HIGH
        self.out_scale = RESET_OUT_SCALE
        self.row = 0
        self.column = 0
        self.column_sums = [[0] * WINDOW for _ in ELEMENTS]
        self.last = None

    def write_register(self, address, data):
        if address == ADDR_TILE_WIDTH:
            width = data & 0x1FF
            self.tile_width = min(max(width, MIN_TILE_WIDTH), MAX_TILE_WIDTH)
            self.row = 0
            self.column = 0
        elif address == ADDR_VOL_THRESH:
            self.thr_low = data & 0xFF
            self.thr_high = (data >> 8) & 0xFF
        elif address == ADDR_OUT_SCALE:
            self.out_scale = data & 0xFF

    def step(self, word):
        self.last = None
        if is_config(word):
            self.write_register(*config_fields(word))
            return None

        # column sums and line-buffer update
        elements = coherency(word)
        row, column = self.row, self.column
        for index, element in enumerate(elements):
            stored = self.line_buffer[index][column]
            column_sum = element
            for line in range(STORED_ROWS):
                column_sum += signed(stored >> (16 * line), 16)
            self.line_buffer[index][column] = ((stored << 16) | (element & 0xFFFF)) & ((1 << 64) - 1)
            history = self.column_sums[index]
            history.pop(0)
            history.append(column_sum)

        # tile position
        self.column += 1
        if self.column == self.tile_width:
            self.column = 0
            self.row += 1

        # edge rule
        if row < STORED_ROWS or column < STORED_ROWS:
            return None
        wsums = tuple(signed(sum(history), 21) for history in self.column_sums)
        result, intermediates = decompose(wsums, self.thr_low, self.thr_high, self.out_scale)
        intermediates['wsums'] = wsums
        intermediates['position'] = (row - 2, column - 2)
        self.last = intermediates
        return result


def run_events(entries):
    """Runs (event, word) pairs. Returns a list of (index, result)."""
    engine = Engine()
    results = []
    for index, (event, word) in enumerate(entries):
        if event & 1:
            engine.reset_core()
        result = engine.step(word)
        if result is not None:
            results.append((index, result))
    return results
