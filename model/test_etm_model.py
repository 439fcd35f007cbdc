# margao-etm model checks

import sys
import traceback
from pathlib import Path

import numpy as np

import etm_model as etm
import make_vectors
from etm_model import FRAME, RESET_SETTINGS, Segment, Settings, table_word

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def report(text):
    print(f"    {text}", flush=True)


def run(settings, i, q, valid=None, commits=(), tablewrites=(), banks=None):
    count = len(i)
    valid = np.ones(count, dtype=np.int64) if valid is None else valid
    if banks is None:
        banks = np.zeros((2, etm.TABLE_WORDS), dtype=np.int64)
    segment = Segment("enable", settings, np.asarray(i), np.asarray(q), valid, list(commits), list(tablewrites))
    return etm.run_segment(segment, banks)


def round_half_up(x):
    return (np.asarray(x) + 1024) >> 11


# registers
def check_registers():
    expected = {
        "ENABLE": (0x000, 1),
        "COMMIT": (0x004, 0),
        "FLOOR": (0x008, 0),
        "SLEW": (0x00C, 0xFFFF),
        "DELAY": (0x010, 0),
        "STATUS": (0x014, 0x402),
        "FD_COEF0": (0x040, 0x4000),
        "FD_COEF1": (0x044, 0),
        "FD_COEF2": (0x048, 0),
        "FD_COEF3": (0x04C, 0),
    }
    assert etm.REGISTERS == expected, etm.REGISTERS
    assert make_vectors.settings_fields(RESET_SETTINGS) == "0 0 ffff 0 4000 0 0 0"
    report(f"{len(etm.REGISTERS)} registers, reset set {make_vectors.settings_fields(RESET_SETTINGS)}")


# CORDIC corners
def check_cordic():
    corners = np.array([(32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767)])
    magnitude = etm.cordic_magnitude(corners[:, 0], corners[:, 1])
    report(f"corners {magnitude.tolist()}")
    assert abs(int(magnitude[0]) - 65533) <= 2
    assert magnitude[1] == 65535
    assert all(abs(int(m) - 65534) <= 2 for m in magnitude[2:])
    assert etm.cordic_magnitude(32767, 0) == 46339

    # unclipped value near the corners
    grid = np.arange(-32768, -32700)
    i, q = np.meshgrid(grid, grid)
    x, _, _ = etm.cordic_vectoring(i.ravel(), q.ravel())
    raw = (x * etm.CORDIC_SCALE + (1 << 20)) >> 21
    report(f"largest unclipped magnitude near (-32768, -32768): {raw.max()}")
    assert raw.max() <= 65535 + 4

    # just above |z| = 1 at every angle
    angle = np.linspace(0, 2 * np.pi, 721)
    radius = 32768 * (1 + 2**-10)
    i = np.round(radius * np.cos(angle)).astype(np.int64).clip(-32768, 32767)
    q = np.round(radius * np.sin(angle)).astype(np.int64).clip(-32768, 32767)
    magnitude = etm.cordic_magnitude(i, q)
    ideal = np.hypot(i, q) * 65535 / (np.sqrt(2) * 32768)
    report(f"|z| = 1 + 2^-10: magnitude {magnitude.min()}..{magnitude.max()}, worst error {np.abs(magnitude - ideal).max():.2f} LSB")
    assert magnitude.max() < 65535 and np.abs(magnitude - ideal).max() < 2

    # accuracy and guard bits over random inputs
    rng = np.random.default_rng(11)
    i, q = rng.integers(-32768, 32768, (2, 200000))
    magnitude = etm.cordic_magnitude(i, q)
    ideal = np.hypot(i, q) * 65535 / (np.sqrt(2) * 32768)
    _, _, peak = etm.cordic_vectoring(i, q)
    report(f"200000 random inputs: worst error {np.abs(magnitude - ideal).max():.3f} LSB, peak register {peak.max()} of {2**21 - 1}")
    assert np.abs(magnitude - ideal).max() < 1.5
    assert peak.max() < 2**21


# shaper interpolation, floor and slew
def check_shaper():
    value = np.array([1000, 1000, 0, 65535, 40000])
    slope = np.array([256, -256, -32767, 32767, -32768])
    magnitude = np.array([0x0380, 0x0380, 0x2001, 0xFF80, 0x11FF])
    target = etm.shaper_target(magnitude, value, slope, 0)
    report(f"targets {target.tolist()}")
    assert target.tolist() == [1128, 872, 0, 65535, 40000 - 32640]
    assert etm.shaper_target(magnitude, value, slope, 5000).tolist() == [5000, 5000, 5000, 65535, 7360]

    # R9: the slew register starts at FLOOR, so a quiet input sits on it from sample 0
    settings = Settings(0, 0x4000, 0x200, 0, RESET_SETTINGS.coefficients)
    zeros = np.zeros(64, dtype=np.int64)
    out = run(settings, zeros, zeros)
    assert np.all(out["y"] == 0x4000)

    # slew of zero holds the start value
    banks = np.full((2, etm.TABLE_WORDS), table_word(60000, 0), dtype=np.int64)
    out = run(Settings(0, 0x1800, 0, 0, RESET_SETTINGS.coefficients), zeros, zeros, banks=banks)
    assert np.all(out["y"] == 0x1800)
    out = run(Settings(0, 0x1800, 0x200, 0, RESET_SETTINGS.coefficients), zeros, zeros, banks=banks)
    assert out["y"][:3].tolist() == [0x1A00, 0x1C00, 0x1E00]
    report("floor start, slew 0 and slew 0.25 ramps as expected")


# halfband
def check_halfband():
    assert 2 * sum(etm.HALFBAND) == 1 << 16
    for level in (0, 1, 2047, 12345, 40000, 65535):
        z0, z1 = etm.halfband(np.full(40, level))
        assert np.all(z0[11:] == level) and np.all(z1[5:] == level), level
    report("DC gain exactly 1 on both phases at 0, 1, 2047, 12345, 40000, 65535")

    # worst overshoot patterns stay inside the stated range
    high = np.array([65535 if g > 0 else 0 for g in etm.HALFBAND])
    low = np.array([0 if g > 0 else 65535 for g in etm.HALFBAND])
    reached = []
    for pattern in (high, low):
        z0, _ = etm.halfband(np.concatenate([pattern[::-1], pattern]))
        reached.append(int(z0[11]))
    report(f"extreme inputs give z0 = {reached[0]} and {reached[1]}, range -33662..99196")
    assert reached[0] == 99196 and -33662 <= reached[1] < 0


# fractional delay
def check_fractional_delay():
    rng = np.random.default_rng(12)
    z0, z1 = rng.integers(-33662, 99197, (2, 500))
    x0, x1 = etm.fractional_delay(z0, z1, RESET_SETTINGS.coefficients)
    assert np.all(x0 == np.clip(z0, etm.X_LOW, etm.X_HIGH)) and np.all(x1 == np.clip(z1, etm.X_LOW, etm.X_HIGH))

    # one tap of delay on the 2x stream swaps the phases
    x0, x1 = etm.fractional_delay(z0, z1, (0, 0x4000, 0, 0))
    assert np.all(x0[1:] == np.clip(z1[:-1], etm.X_LOW, etm.X_HIGH)) and np.all(x1 == np.clip(z0, etm.X_LOW, etm.X_HIGH))
    x0, x1 = etm.fractional_delay(z0, z1, (0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF))
    assert x0.min() >= etm.X_LOW and x0.max() == etm.X_HIGH
    report("default set passes the stream, one-tap set delays it by half a sample, clamp holds")


# R1: requantizer rounding and mean
def check_requantizer_r1():
    for code in range(3, 29):
        x = np.full(500, code * 2048)
        c0, c1, _ = etm.requantize(x, x)
        assert np.all(c0 == code) and np.all(c1 == code), code
    report("constant integer codes 3..28: every code equals the input from the first sample")

    worst = 0.0
    for x in (6141, 10 * 2048 + 1024, 22016, 20000, 33333, 45056 + 1023, 57347):
        sequence = np.full(4096, x)
        c0, c1, _ = etm.requantize(sequence, sequence)
        assert c0[0] == round_half_up(x), (x, c0[0])
        codes = np.column_stack([c0, c1]).ravel()
        worst = max(worst, abs(codes.mean() - x / 2048))
    report(f"first code is round half up for 7 constants, worst mean error {worst:.5f} codes")
    assert worst < 0.01

    # slowly varying input over a long run
    rng = np.random.default_rng(13)
    count = 100000
    walk = np.cumsum(rng.normal(0, 40, 2 * count))
    walk = 31744 + 20000 * np.sin(walk / 3000 + np.arange(2 * count) / 7000)
    x = np.clip(np.round(walk), etm.X_LOW, etm.X_HIGH).astype(np.int64)
    c0, c1, state = etm.requantize(x[0::2], x[1::2])
    codes = np.column_stack([c0, c1]).ravel()
    error = codes.mean() - x.mean() / 2048
    report(f"slowly varying input, {2 * count} codes: mean code {codes.mean():.5f}, mean input {x.mean() / 2048:.5f}, error {error:+.2e}")
    assert abs(error) < 0.01

    # The codes are the input less the NTF-shaped rounding error, exactly.
    errors = []
    a1, a2, a3, a4 = (etm.ERROR_RESET,) * 4
    for u0, u1 in zip(x[0:2000:2].tolist(), x[1:2000:2].tolist()):
        _, _, (a1, a2, a3, a4) = etm.requantize([u0], [u1], (a1, a2, a3, a4))
        errors += [a2, a1]
    q = np.array([etm.ERROR_RESET] * 4 + errors) - etm.ERROR_RESET
    shaped = q[4:] - sum(c * q[4 - k : len(q) - k] for k, c in enumerate(etm.FEEDBACK, start=1))
    assert np.all(2048 * codes[:2000] - x[:2000] == -shaped)
    report("2048 c - x equals -(1 - 2z^-1 + 2z^-2 - 2z^-3 + z^-4) q on 2000 codes")


# no-overload range
def check_no_overload():
    rng = np.random.default_rng(14)
    corners = [tuple(2047 * ((k >> b) & 1) for b in range(4)) for k in range(16)]
    states = corners + [tuple(s) for s in rng.integers(0, 2048, (5000, 4)).tolist()]

    def extremes(x):
        low, high = 99, -99
        for state in states:
            for other in (x, etm.X_LOW, etm.X_HIGH):
                c0, c1, _ = etm.requantize([x], [other], state)
                low = min(low, c0[0], c1[0])
                high = max(high, c0[0], c1[0])
        return low, high

    for x in (etm.X_LOW, etm.X_HIGH):
        low, high = extremes(x)
        report(f"x = {x}: codes {low}..{high} over {len(states)} error states")
        assert low >= 0 and high <= 31
    assert extremes(etm.X_LOW - 1)[0] == -1 and extremes(etm.X_HIGH + 1)[1] == 32
    report("x = 6140 and 57348 can overload, so the range is tight")


# DWA
def check_dwa():
    rng = np.random.default_rng(15)
    count = 50000
    c0, c1 = rng.integers(0, 32, (2, count))
    c0[100:110] = 31
    sm, pointer = etm.dwa(c0, c1)
    assert pointer == int((c0 + c1).sum() % 31)

    # unpack and compare with a plain rotation
    mask = (1 << 31) - 1
    masks = np.column_stack([sm & mask, (sm >> 31) & mask]).ravel()
    codes = np.column_stack([c0, c1]).ravel()
    position = 0
    for m, c in zip(masks[:4000].tolist(), codes[:4000].tolist()):
        wanted = sum(1 << ((position + b) % 31) for b in range(c))
        assert m == wanted
        position = (position + c) % 31
    bits = (masks[:, None] >> np.arange(31)) & 1
    assert np.all(bits.sum(axis=1) == codes)

    # usage differs by at most one at every code
    usage = np.cumsum(bits, axis=0)
    spread = (usage.max(axis=1) - usage.min(axis=1)).max()
    report(f"{2 * count} codes: final usage {usage[-1].min()}..{usage[-1].max()}, largest spread {spread}, pointer {pointer}")
    assert spread <= 1


# I/Q delay line edge by edge
def delay_line_edges(i, q, valid, schedule):
    count = len(i)
    empty = (0, 0, 0)

    def delay_at(edge):
        return int(schedule.field("delay", max(edge, 0)))

    ram = {}
    packing = [empty] * 4
    read_data = [empty] * 4
    held = None
    window = [empty] * 8
    selected = []
    for edge in range(count + etm.SELECT_EDGE):
        # output select from the window as it stands before this edge
        if edge >= etm.SELECT_EDGE:
            position = 4 + (edge + 1) % 4 - delay_at(edge - 7) % 4
            assert 1 <= position <= 7
            selected.append(window[position])

        # window load
        if edge % 4 == 2:
            if held is not None and held[0] == edge - 3:
                window = held[1] + read_data
            else:
                window = window[4:] + read_data

        # normal and extra reads
        if edge % 4 == 1:
            word = (edge - 17) // 4 - delay_at(edge - 2) // 4
            read_data = list(ram.get(word % 128, [empty] * 4))
        if edge % 4 == 3 and delay_at(edge - 3) != delay_at(edge - 4):
            word = (edge + 2 - 17) // 4 - delay_at(edge - 3) // 4 - 1
            held = (edge, list(ram.get(word % 128, [empty] * 4)))

        # word write from the packing register
        if edge % 4 == 0 and edge >= 16:
            ram[((edge - 16) // 4) % 128] = list(packing)

        # packing register
        n = edge - 12
        if n >= 0:
            packing[n % 4] = (int(i[n]), int(q[n]), int(valid[n])) if n < count else empty
    out = np.array(selected, dtype=np.int64)
    return np.where(out[:, 2] == 1, out[:, 0], 0), np.where(out[:, 2] == 1, out[:, 1], 0), out[:, 2]


def compare_delay(settings, commits, count, seed):
    rng = np.random.default_rng(seed)
    i, q = rng.integers(-0x8000, 0x8000, (2, count))
    valid = (rng.random(count) < 0.8).astype(np.int64)
    out = run(settings, i, q, valid, commits)
    schedule = etm.Schedule(settings, commits)
    captured_i, captured_q, captured_valid = etm.capture(i, q, valid)
    edges_i, edges_q, edges_valid = delay_line_edges(captured_i, captured_q, captured_valid, schedule)
    assert np.array_equal(out["dac_i"], edges_i)
    assert np.array_equal(out["dac_q"], edges_q)
    assert np.array_equal(out["dac_valid"], edges_valid)
    return out


def check_delay_schedule():
    base = RESET_SETTINGS
    for delay in (0, 1, 3, 4, 255, 511):
        settings = Settings(0, 0, 0xFFFF, delay, base.coefficients)
        out = compare_delay(settings, [], delay + 600, delay)
        first = int(np.argmax(out["dac_valid"]))
        assert np.all(out["dac_valid"][:delay] == 0)
        report(f"D = {delay}: edge-level delay line equals the model, first valid output on line {first}")

    # live changes, sample by sample
    for old, new in ((4, 3), (3, 4), (0, 511), (511, 0), (7, 8), (2, 125), (300, 301)):
        settings = Settings(0, 0, 0xFFFF, old, base.coefficients)
        change = 12
        commits = [(change, Settings(0, 0, 0xFFFF, new, base.coefficients))]
        compare_delay(settings, commits, FRAME * change + 1200, old * 1000 + new)

        # tag every sample with its index and read back the delay of each line
        count = FRAME * change + 1200
        index = np.arange(count)
        out = run(settings, index, -index, commits=commits)
        lines = index[out["dac_valid"] == 1]
        delays = lines - out["dac_i"][out["dac_valid"] == 1]
        switch = FRAME * change + 7 - etm.SELECT_EDGE
        assert np.all(delays[lines < switch] == old) and np.all(delays[lines >= switch] == new)
        sources = out["dac_i"][out["dac_valid"] == 1].tolist()
        skipped = len(set(range(min(sources), max(sources))) - set(sources))
        repeated = len(sources) - len(set(sources))
        report(f"D {old} -> {new} at frame {change}: old delay to line {switch - 1}, new from line {switch}, {skipped} skipped, {repeated} repeated")


# configuration timing
def check_commit_timing():
    zeros = np.zeros(300, dtype=np.int64)
    base = Settings(0, 0x1000, 0xFFFF, 0, RESET_SETTINGS.coefficients)
    boundary = 2 * FRAME

    # FLOOR at edge 15
    out = run(base, zeros, zeros, commits=[(2, Settings(0, 0x3000, 0xFFFF, 0, base.coefficients))])
    first = int(np.argmax(out["y"] == 0x3000))
    assert first == boundary - etm.FLOOR_EDGE

    # SLEW at edge 16
    high = np.full((2, etm.TABLE_WORDS), table_word(0x3000, 0), dtype=np.int64)
    ramp = Settings(0, 0x1000, 0, 0, base.coefficients)
    out = run(ramp, zeros, zeros, banks=high, commits=[(2, Settings(0, 0x1000, 0x100, 0, base.coefficients))])
    moved = int(np.argmax(out["y"] != 0x1000))
    assert moved == boundary - etm.SLEW_EDGE

    # bank at edge 12
    banks = np.array([[table_word(0x1800, 0)] * 256, [table_word(0x2800, 0)] * 256], dtype=np.int64)
    out = run(Settings(0, 0, 0xFFFF, 0, base.coefficients), zeros, zeros, banks=banks, commits=[(2, Settings(1, 0, 0xFFFF, 0, base.coefficients))])
    swapped = int(np.argmax(out["y"] == 0x2800))
    assert swapped == boundary - etm.BANK_EDGE

    # coefficients at edge 23
    half = Settings(0, 0x4000, 0xFFFF, 0, (0x2000, 0, 0, 0))
    out = run(Settings(0, 0x4000, 0xFFFF, 0, base.coefficients), zeros, zeros, commits=[(2, half)])
    settled = 2 * len(etm.HALFBAND)
    changed = settled + int(np.argmax(out["x0"][settled:] == 0x2000))
    assert changed == boundary - etm.COEFFICIENT_EDGE
    report(f"commit at frame 2 first seen by samples {swapped} (bank), {first} (FLOOR), {moved} (SLEW), {changed} (coefficients)")


# table banks
def check_table_banks():
    zeros = np.zeros(2000, dtype=np.int64)
    banks = np.array([[table_word(0x1800, 0)] * 256, [table_word(0x2800, 0)] * 256], dtype=np.int64)
    settings = Settings(0, 0, 0xFFFF, 0, RESET_SETTINGS.coefficients)
    swap = Settings(1, 0, 0xFFFF, 0, RESET_SETTINGS.coefficients)
    back = Settings(0, 0, 0xFFFF, 0, RESET_SETTINGS.coefficients)
    commits = [(10, swap), (20, back)]
    writes = [(3, 1, 0, table_word(0x3800, 0)), (12, 0, 0, table_word(0x0800, 0)), (25, 1, 0, table_word(0x4800, 0))]
    out = run(settings, zeros, zeros, commits=commits, tablewrites=writes, banks=banks)
    y = out["y"]
    first, second = 10 * FRAME - etm.BANK_EDGE, 20 * FRAME - etm.BANK_EDGE

    # shadow writes stay out of sight until their bank is committed
    assert np.all(y[:first] == 0x1800)
    assert np.all(y[first:second] == 0x3800)
    assert np.all(y[second:] == 0x0800)
    assert banks[1, 0] == table_word(0x4800, 0) and banks[0, 0] == table_word(0x0800, 0)

    # a write that names the active bank is refused
    try:
        run(settings, zeros, zeros, tablewrites=[(3, 0, 0, 0)], banks=banks)
    except AssertionError:
        pass
    else:
        raise AssertionError("a write to the active bank went through")
    report("shadow writes unseen while shadow, seen after the commit, banks keep them after the segment")


# vector files
def check_vectors():
    paths = sorted(CASES.glob("*.vec"))
    assert paths, f"no vector files in {CASES}"
    total = 0
    for path in paths:
        text = path.read_text()
        assert text.startswith("# generated by model/make_vectors.py; do not edit\n"), path
        case = make_vectors.read_case(path)
        assert case.get("complete") and case["name"] == path.stem
        assert case["taps"] == etm.FD_TAPS and case["table_lines"] == 512

        # rerun every segment from the listed tables
        banks = case["banks"].copy()
        for segment, rows in zip(case["segments"], case["expected"]):
            data = Segment(segment["kind"], segment["config"], segment["tx_i"], segment["tx_q"], segment["tx_valid"], segment["commits"], segment["tablewrites"])
            make_vectors.check_segment(data)
            out = etm.run_segment(data, banks)
            expected = np.array(rows, dtype=object)
            assert np.array_equal(expected[:, 3].astype(np.uint64), out["sm_enable"].astype(np.uint64))
            assert np.array_equal(expected[:, 4].astype(np.int64), out["dac_i"] & 0xFFFF)
            assert np.array_equal(expected[:, 5].astype(np.int64), out["dac_q"] & 0xFFFF)
            assert np.array_equal(expected[:, 6].astype(np.int64), out["dac_valid"])
            idle = expected[:, 6] == 0
            assert np.all(expected[idle, 4] == 0) and np.all(expected[idle, 5] == 0)

            # check the delayed I/Q once more against the edge-level delay line
            schedule = etm.Schedule(segment["config"], segment["commits"])
            captured = etm.capture(segment["tx_i"], segment["tx_q"], segment["tx_valid"])
            edges_i, edges_q, edges_valid = delay_line_edges(*captured, schedule)
            assert np.array_equal(expected[:, 4].astype(np.int64), edges_i & 0xFFFF)
            assert np.array_equal(expected[:, 5].astype(np.int64), edges_q & 0xFFFF)
            assert np.array_equal(expected[:, 6].astype(np.int64), edges_valid)
            total += len(rows)
        report(f"{path.name}: {len(case['segments'])} segment(s) agree with the model and the edge-level delay line")
    report(f"{len(paths)} files, {total} sample lines")


CHECKS = (
    ("register reset values", check_registers),
    ("CORDIC full-scale corners (R4) and accuracy", check_cordic),
    ("shaper interpolation, floor and slew (R9)", check_shaper),
    ("halfband DC gain and range", check_halfband),
    ("fractional-delay filter and clamp", check_fractional_delay),
    ("requantizer rounding and mean (R1)", check_requantizer_r1),
    ("requantizer no-overload range", check_no_overload),
    ("DWA rotation and stage usage", check_dwa),
    ("I/Q delay schedule and DELAY changes", check_delay_schedule),
    ("commit timing per stage", check_commit_timing),
    ("table banks and shadow writes", check_table_banks),
    ("vector files", check_vectors),
)


def main():
    passed = failed = 0
    for title, check in CHECKS:
        print(f"{title}", flush=True)
        try:
            check()
        except Exception:
            failed += 1
            traceback.print_exc()
            print(f"FAILED: {title}", flush=True)
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
