# margao-etm reference model

from dataclasses import dataclass, field

import numpy as np

FD_TAPS = 4
LATENCY = 32
FRAME = 64

# arithmetic constants
CORDIC_ITERATIONS = 16
CORDIC_GUARD = 4
CORDIC_SCALE = 112561
MAGNITUDE_MAX = 65535
HALFBAND = (41342, -12580, 6418, -3370, 1839, -881)
FEEDBACK = (2, -2, 2, -1)
ERROR_RESET = 1024
X_LOW = 6141
X_HIGH = 57347
STAGES = 31
TABLE_WORDS = 256
DELAY_MAX = 511

# stage edges that read the applied set
BANK_EDGE = 12
FLOOR_EDGE = 15
SLEW_EDGE = 16
COEFFICIENT_EDGE = 23
SELECT_EDGE = 19
DELAY_EDGE = SELECT_EDGE - 7

# register map: offset and value after rst_n
# STATUS holds no state of its own. Its entry is what it reads after rst_n
# (bank 0 active, datapath running, FD_TAPS in bits 11:8). TABLE words keep
# their content through every reset, so they have no entry.
REGISTERS = {
    "ENABLE": (0x000, 1),
    "COMMIT": (0x004, 0),
    "FLOOR": (0x008, 0x0000),
    "SLEW": (0x00C, 0xFFFF),
    "DELAY": (0x010, 0),
    "STATUS": (0x014, 0x002 | FD_TAPS << 8),
    **{f"FD_COEF{t}": (0x040 + 4 * t, 0x4000 if t == 0 else 0) for t in range(FD_TAPS)},
}
TABLE_OFFSET = 0x400


def to_signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    result = (value ^ (1 << (bits - 1))) - (1 << (bits - 1))
    return int(result) if result.ndim == 0 else result


def table_word(value, slope):
    return ((int(slope) & 0xFFFF) << 16) | (int(value) & 0xFFFF)


def split_words(words):
    words = np.asarray(words, dtype=np.int64)
    return words & 0xFFFF, to_signed(words >> 16, 16)


@dataclass(frozen=True)
class Settings:
    bank: int
    floor: int
    slew: int
    delay: int
    coefficients: tuple

    def __post_init__(self):
        assert self.bank in (0, 1)
        assert 0 <= self.floor <= 0xFFFF and 0 <= self.slew <= 0xFFFF
        assert 0 <= self.delay <= DELAY_MAX
        assert all(-0x8000 <= c <= 0x7FFF for c in self.coefficients)


def reset_settings():
    coefficients = tuple(to_signed(REGISTERS[f"FD_COEF{t}"][1], 16) for t in range(FD_TAPS))
    return Settings(
        bank=REGISTERS["COMMIT"][1],
        floor=REGISTERS["FLOOR"][1],
        slew=REGISTERS["SLEW"][1],
        delay=REGISTERS["DELAY"][1],
        coefficients=coefficients,
    )


RESET_SETTINGS = reset_settings()


@dataclass
class Segment:
    kind: str
    config: Settings
    tx_i: np.ndarray
    tx_q: np.ndarray
    tx_valid: np.ndarray
    commits: list = field(default_factory=list)
    tablewrites: list = field(default_factory=list)


# applied set per datapath edge
class Schedule:
    def __init__(self, config, commits):
        frames = [m for m, _ in commits]
        assert all(m >= 1 for m in frames) and frames == sorted(set(frames))
        self.starts = np.array([0] + [FRAME * m for m in frames], dtype=np.int64)
        self.sets = [config] + [s for _, s in commits]

    def index(self, edges):
        return np.searchsorted(self.starts, edges, side="right") - 1

    def field(self, name, edges):
        values = np.array([getattr(s, name) for s in self.sets], dtype=np.int64)
        return values[self.index(edges)]

    def coefficients(self, edges):
        values = np.array([s.coefficients for s in self.sets], dtype=np.int64)
        return values[self.index(edges)]

    def shadow_bank(self, frame):
        return 1 - int(self.field("bank", FRAME * (frame - 1)))


# input register
def capture(tx_i, tx_q, tx_valid):
    valid = np.asarray(tx_valid, dtype=np.int64) & 1
    i = np.where(valid == 1, np.asarray(tx_i, dtype=np.int64), 0)
    q = np.where(valid == 1, np.asarray(tx_q, dtype=np.int64), 0)
    return i, q, valid


# CORDIC
def cordic_vectoring(i, q):
    x = np.abs(np.asarray(i, dtype=np.int64)) << CORDIC_GUARD
    y = np.abs(np.asarray(q, dtype=np.int64)) << CORDIC_GUARD
    peak = np.maximum(x, y)
    for k in range(CORDIC_ITERATIONS):
        up = y >= 0
        x, y = np.where(up, x + (y >> k), x - (y >> k)), np.where(up, y - (x >> k), y + (x >> k))
        peak = np.maximum(peak, np.maximum(np.abs(x), np.abs(y)))
    return x, y, peak


def cordic_magnitude(i, q):
    x, _, _ = cordic_vectoring(i, q)
    magnitude = (x * CORDIC_SCALE + (1 << 20)) >> 21
    assert magnitude.max(initial=0) <= MAGNITUDE_MAX
    return magnitude


# shaper
def shaper_target(magnitude, value, slope, floor):
    fraction = np.asarray(magnitude, dtype=np.int64) & 0xFF
    product = np.asarray(slope, dtype=np.int64) * fraction
    target = np.clip(np.asarray(value, dtype=np.int64) + ((product + 128) >> 8), 0, 0xFFFF)
    return np.maximum(target, floor)


def slew_limit(target, slew, start):
    target = np.asarray(target, dtype=np.int64)
    slew = np.broadcast_to(np.asarray(slew, dtype=np.int64), target.shape)
    out = np.empty_like(target)
    previous = int(start)
    for n, (wanted, step) in enumerate(zip(target.tolist(), slew.tolist())):
        previous += min(max(wanted - previous, -step), step)
        out[n] = previous
    return out


# halfband interpolator
def halfband(y):
    y = np.asarray(y, dtype=np.int64)
    count = len(y)
    depth = 2 * len(HALFBAND) - 1
    history = np.concatenate([np.zeros(depth, dtype=np.int64), y])

    def tap(age):
        return history[depth - age : depth - age + count]

    total = np.zeros(count, dtype=np.int64)
    for k, g in enumerate(HALFBAND):
        total += g * (tap(5 - k) + tap(6 + k))
    z0 = (total + (1 << 15)) >> 16
    z1 = tap(5)
    return z0, z1


# fractional-delay filter
def fractional_delay(z0, z1, coefficients):
    count = len(z0)
    coefficients = np.asarray(coefficients, dtype=np.int64)
    taps = coefficients.shape[-1]
    coefficients = np.broadcast_to(coefficients, (count, taps))

    # interleave the two phases
    u = np.empty(2 * count, dtype=np.int64)
    u[0::2] = z0
    u[1::2] = z1
    padded = np.concatenate([np.zeros(taps - 1, dtype=np.int64), u])

    # filter both phases with the set of their own sample
    phases = []
    for phase in (0, 1):
        index = 2 * np.arange(count) + phase + taps - 1
        w = np.zeros(count, dtype=np.int64)
        for t in range(taps):
            w += coefficients[:, t] * padded[index - t]
        phases.append(np.clip((w + (1 << 13)) >> 14, X_LOW, X_HIGH))
    return phases[0], phases[1]


# requantizer
def requantize(x0, x1, state=None):
    c1, c2, c3, c4 = FEEDBACK
    a1, a2, a3, a4 = (ERROR_RESET,) * 4 if state is None else state
    codes0 = np.empty(len(x0), dtype=np.int64)
    codes1 = np.empty(len(x1), dtype=np.int64)
    for n, (u0, u1) in enumerate(zip(np.asarray(x0).tolist(), np.asarray(x1).tolist())):
        v0 = u0 + c1 * a1 + c2 * a2 + c3 * a3 + c4 * a4
        e0 = v0 & 2047
        v1 = u1 + c1 * e0 + c2 * a1 + c3 * a2 + c4 * a3
        e1 = v1 & 2047
        codes0[n] = v0 >> 11
        codes1[n] = v1 >> 11
        a1, a2, a3, a4 = e1, e0, a1, a2
    return codes0, codes1, (a1, a2, a3, a4)


# data-weighted averaging
def rotate_left(value, amount):
    full = (1 << STAGES) - 1
    return ((value << amount) | (value >> (STAGES - amount))) & full


def dwa(codes0, codes1, pointer=0):
    codes0 = np.asarray(codes0, dtype=np.int64)
    codes1 = np.asarray(codes1, dtype=np.int64)
    steps = codes0 + codes1
    before = np.cumsum(steps) - steps
    start0 = (pointer + before) % STAGES
    start1 = (start0 + codes0) % STAGES
    mask0 = rotate_left((np.int64(1) << codes0) - 1, start0)
    mask1 = rotate_left((np.int64(1) << codes1) - 1, start1)
    return mask0 | (mask1 << STAGES), int((pointer + steps.sum()) % STAGES)


# I/Q delay
def iq_delay(i, q, valid, delay):
    lines = np.arange(len(i))
    source = lines - np.asarray(delay, dtype=np.int64)
    arrived = source >= 0
    source = np.where(arrived, source, 0)
    dac_valid = np.where(arrived, valid[source], 0)
    dac_i = np.where(dac_valid == 1, i[source], 0)
    dac_q = np.where(dac_valid == 1, q[source], 0)
    return dac_i, dac_q, dac_valid


# table words read per sample
def read_table(magnitude, schedule, tablewrites, banks):
    count = len(magnitude)
    read_edges = np.arange(count) + BANK_EDGE
    active = schedule.field("bank", read_edges)
    address = np.asarray(magnitude) >> 8
    words = np.empty(count, dtype=np.int64)

    # Apply each frame's writes after the reads that precede its boundary. A
    # write only reaches the shadow bank, so reads of the active bank inside
    # the same frame never see it.
    frames = sorted({m for m, _, _, _ in tablewrites})
    first = 0
    for frame in frames + [None]:
        last = count if frame is None else int(np.searchsorted(read_edges, FRAME * frame))
        words[first:last] = banks[active[first:last], address[first:last]]
        first = last
        if frame is None:
            break
        for m, bank, where, word in tablewrites:
            if m != frame:
                continue
            shadow = schedule.shadow_bank(m)
            assert bank == shadow, f"tablewrite in frame {m} names bank {bank}, shadow is {shadow}"
            banks[bank, where] = word
    return words


# block
def run_segment(segment, banks):
    """Run one segment from its start. banks (2 x 256 words) takes the segment's table writes."""
    schedule = Schedule(segment.config, segment.commits)
    samples = np.arange(len(segment.tx_i))
    i, q, valid = capture(segment.tx_i, segment.tx_q, segment.tx_valid)

    # envelope
    magnitude = cordic_magnitude(i, q)
    value, slope = split_words(read_table(magnitude, schedule, segment.tablewrites, banks))
    floor = schedule.field("floor", samples + FLOOR_EDGE)
    target = shaper_target(magnitude, value, slope, floor)

    # Load the slew register with the FLOOR of the last edge before sample 0
    # reaches it, because it loads FLOOR while its fill bit is low.
    start = int(schedule.field("floor", SLEW_EDGE - 1))
    y = slew_limit(target, schedule.field("slew", samples + SLEW_EDGE), start)

    # filters and requantizer
    z0, z1 = halfband(y)
    x0, x1 = fractional_delay(z0, z1, schedule.coefficients(samples + COEFFICIENT_EDGE))
    codes0, codes1, _ = requantize(x0, x1)
    assert codes0.min(initial=0) >= 0 and codes0.max(initial=0) <= STAGES
    assert codes1.min(initial=0) >= 0 and codes1.max(initial=0) <= STAGES
    sm_enable, _ = dwa(codes0, codes1)

    # delayed I/Q
    delay = schedule.field("delay", samples + DELAY_EDGE)
    dac_i, dac_q, dac_valid = iq_delay(i, q, valid, delay)

    return {
        "magnitude": magnitude,
        "target": target,
        "y": y,
        "z0": z0,
        "z1": z1,
        "x0": x0,
        "x1": x1,
        "c0": codes0,
        "c1": codes1,
        "sm_enable": sm_enable,
        "delay": delay,
        "dac_i": dac_i,
        "dac_q": dac_q,
        "dac_valid": dac_valid,
    }
