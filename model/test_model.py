#!/usr/bin/env python3
# ======================================================================
# test_model.py : checks of the reference model
# ======================================================================

import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bdu_model as bm  # noqa: E402

import numpy as np  # noqa: E402

failures = []
checks = 0


def check(condition, message):
    global checks
    checks += 1
    if not condition:
        failures.append(message)
        print("FAIL " + message)


def constant_beam(p, s, count=24):
    return bm.beam_slots([list(p) + list(s)] * count)


def lag_column(lag):
    return bm.lag_order().index(lag)


# ======================================================================
# Primitives
# ======================================================================

def test_primitives():
    check(bm.trunc_product((3, 0), (-2, 2)) == (-1, -1), "t() rounds toward minus infinity")
    check(bm.trunc_product((-32768, -32768), (-32768, -32768)) == (1 << 27, 0), "t() at the corner")
    check(bm.power((-32768, -32768)) == 1 << 28, "u() at the corner")
    check(bm.power((3, 1)) == 1, "u() truncation")
    check(bm.q8(5, 0) == 0, "Q8 with D = 0")
    check(bm.q8(1000, 3) == 255, "Q8 limit")
    check(bm.q8(767, 3) == 255 and bm.q8(764, 3) == 254, "Q8 floor")
    check(bm.to_signed(0x8000, 16) == -32768 and bm.to_signed(0x7FFF, 16) == 32767, "to_signed")
    check(bm.lag_order() == [0, 1, 2, 3, -4, -3, -2, -1], "lag order at K = 8")
    check(bm.lag_order(4) == [0, 1, -2, -1], "lag order at K = 4")


# ======================================================================
# Hand-computed slots
# ======================================================================

def slot_values(result, n):
    return {
        "re": [int(result["sums_re"][n, lag_column(l)]) for l in range(-4, 4)],
        "im": [int(result["sums_im"][n, lag_column(l)]) for l in range(-4, 4)],
        "ps": [int(result["ps"][n, lag_column(l)]) for l in range(-4, 4)],
        "pp": int(result["pp"][n]),
        "lp": int(result["lp"][n]), "d": int(result["d"][n]),
        "delay": int(result["delay"][n]), "mc": int(result["mc"][n]), "q": int(result["q"][n]),
    }


def test_identical_halves():
    # a = 300: t(a^2) = 5625, C = 45000, u = 11250, Pp = Ps = 90000 = 300^2
    v = slot_values(constant_beam((300, 0), (300, 0)), 20)
    check(v["re"] == [45000] * 8 and v["im"] == [0] * 8, "identical halves: lag sums")
    check(v["pp"] == 90000 and v["ps"] == [90000] * 8, "identical halves: powers")
    check(v["mc"] == 45002, "identical halves: gain-corrected magnitude")
    check(v["q"] == 255, "identical halves: q = 255")
    check(v["lp"] == -4 and v["d"] == 128, "equal magnitudes: lowest lag wins, d = 128")
    check(v["delay"] == -896, "identical halves: delay")

    # 19899 / 2^15 lies just above the inverse CORDIC gain, so an exact
    # ratio of 1 with powers of two reaches 255
    v = slot_values(constant_beam((16384, 0), (16384, 0)), 20)
    check(v["re"] == [1 << 27] * 8 and v["pp"] == 1 << 28, "16384 in phase: sums and power")
    check(v["q"] == 255, "16384 in phase: q = 255")


def test_full_scale():
    v = slot_values(constant_beam((-32768, -32768), (-32768, -32768)), 20)
    check(v["re"] == [1 << 30] * 8 and v["im"] == [0] * 8, "corner: lag sum 2^30")
    check(v["pp"] == 1 << 31 and v["ps"] == [1 << 31] * 8, "corner: power 2^31")
    check(v["q"] == 255, "corner: q = 255")

    v = slot_values(constant_beam((16384, 0), (-16384, 0)), 20)
    check(v["re"] == [-(1 << 27)] * 8, "opposite phase: lag sums")
    check(v["q"] == 255 and v["delay"] == -928, "opposite phase: q and delay")

    rng = np.random.default_rng(11)
    extremes = np.array([-32768, -32767, 32767], dtype=np.int64)
    data = rng.choice(extremes, size=(400, 4))
    result = bm.beam_slots(data)
    for name in ("sums_re", "sums_im"):
        check(result[name].max() < 1 << 31 and result[name].min() >= -(1 << 31),
              "full scale: " + name + " within 32 bits signed")
    for name in ("pp", "ps"):
        check(result[name].max() < 1 << 32 and result[name].min() >= 0,
              "full scale: " + name + " within 32 bits unsigned")
    check(result["m"].max() <= 1 << 32, "full scale: magnitude within 2^32")


def test_zero_power():
    v = slot_values(constant_beam((1000, 0), (0, 0)), 20)
    check(v["re"] == [0] * 8 and v["pp"] == 1000000 and v["ps"] == [0] * 8, "zero power: sums")
    check(v["q"] == 0, "zero power: q = 0")
    # zero vector: z collects every table angle, 18181 >>> 10 = 17
    check(v["lp"] == -4 and v["d"] == 0 and v["delay"] == -1007, "zero power: delay")


def test_truncation_limit():
    # t(-6 - 6j) = -1 - 1j, C = -8 - 8j, Pp = Ps = 8, isqrt 2 * 2 = 4
    v = slot_values(constant_beam((3, 0), (-2, 2)), 20)
    check(v["re"] == [-8] * 8 and v["im"] == [-8] * 8, "p = 3, s = -2+2j: lag sums")
    check(v["pp"] == 8 and v["ps"] == [8] * 8, "p = 3, s = -2+2j: powers")
    check(v["mc"] == 17 and v["q"] == 255, "p = 3, s = -2+2j: q limited to 255")
    check(v["delay"] == -921, "p = 3, s = -2+2j: delay")


def test_impulse_onset():
    j0, amplitude = 20, 1000
    data = np.zeros((40, 4), dtype=np.int64)
    data[j0, 2] = amplitude
    data[j0 - 3, 0] = amplitude
    result = bm.beam_slots(data)
    for n in range(j0 + 1, j0 + 4):
        v = slot_values(result, n)
        check(v["ps"][4] == 0 and v["ps"][1] == 125000 and v["pp"] == 125000,
              "onset n = %d: Ps[0] = 0, Ps[-3] = Pp" % n)
        check(v["re"] == [0, 62500, 0, 0, 0, 0, 0, 0], "onset n = %d: C[-3] only" % n)
        check(v["lp"] == -3 and v["delay"] == -768, "onset n = %d: peak lag -3" % n)
        # isqrt(125000) = 353, 510 * 62500 / 124609 > 255
        check(v["q"] == 255, "onset n = %d: q from the peak lag's own window" % n)
    v = slot_values(result, j0 + 4)
    check(v["ps"][4] == 125000, "onset: Ps[0] once s[j0] is in the zero-lag window")
    v = slot_values(result, j0)
    check(v["re"] == [0] * 8 and v["pp"] == 0 and v["q"] == 0, "onset: slot j0 still empty")
    v = slot_values(result, j0 + 9)
    check(v["re"] == [0] * 8 and v["pp"] == 0, "onset: the product has left the window")


# ======================================================================
# CORDIC
# ======================================================================

def cordic_gain():
    return math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(len(bm.CORDIC_ANGLES)))


def phase_error(phase, re, im):
    exact = math.atan2(im, re) * 65536 / (2 * math.pi)
    return abs((phase - exact + 32768) % 65536 - 32768)


def test_cordic():
    gain = cordic_gain()
    rng = np.random.default_rng(5)
    magnitudes = np.exp(rng.uniform(math.log(1 << 16), math.log(1 << 30), 3000))
    angles = rng.uniform(-math.pi, math.pi, 3000)
    vectors = [(int(r * math.cos(a)), int(r * math.sin(a))) for r, a in zip(magnitudes, angles)]
    vectors += [(1 << 30, 0), (-(1 << 30), 0), (0, 1 << 30), (0, -(1 << 30)),
                ((1 << 30) - 1, (1 << 30) - 1), (-(1 << 30), -(1 << 30) + 1), (-(1 << 30), 1)]

    worst_magnitude = worst_phase = 0.0
    for re, im in vectors:
        m, ph = bm.cordic(re, im)
        exact = math.hypot(re, im)
        worst_magnitude = max(worst_magnitude, abs(m / gain - exact) / exact)
        worst_phase = max(worst_phase, phase_error(ph, re, im))
    check(worst_magnitude < 2.0 ** -13, "CORDIC magnitude within 2^-13 (%.2e)" % worst_magnitude)
    check(worst_phase < 5.0, "CORDIC phase within 5/65536 turn (%.2f)" % worst_phase)

    # small vectors: each floor adds up to one unit per iteration
    for re, im in [(5, 0), (-8, -8), (0, -7), (100, -100), (1, 1)]:
        m, _ = bm.cordic(re, im)
        check(abs(m - gain * math.hypot(re, im)) <= 16,
              "CORDIC small magnitude (%d, %d)" % (re, im))

    check(bm.cordic(-8, -8) == (29, -24893), "CORDIC hand value (-8, -8)")
    check(bm.cordic(0, 0) == (0, 18181), "CORDIC zero vector")
    check(bm.cordic(-(1 << 27), 0) == (221024421, -32767), "CORDIC half-turn pre-rotation")

    re = np.array([v[0] for v in vectors], dtype=np.int64)
    im = np.array([v[1] for v in vectors], dtype=np.int64)
    m_array, ph_array = bm.cordic_array(re, im)
    same = all(bm.cordic(int(a), int(b)) == (int(c), int(d))
               for a, b, c, d in zip(re, im, m_array, ph_array))
    check(same, "CORDIC array form equals scalar form")


# ======================================================================
# Window sums against the running form
# ======================================================================

def direct_slots(data, lags=bm.LAGS):
    def sample(k, column):
        return int(data[k][column]) if k >= 0 else 0

    half = lags // 2
    slots = []
    for n in range(len(data)):
        r = n - half
        re = {}
        im = {}
        ps = {}
        pp = 0
        for k in range(r - 7, r + 1):
            pp += bm.power((sample(k, 0), sample(k, 1)))
        for lag in range(-half, half):
            sum_re = sum_im = power_sum = 0
            for k in range(r - 7, r + 1):
                t = bm.trunc_product((sample(k, 0), sample(k, 1)),
                                     (sample(k - lag, 2), sample(k - lag, 3)))
                sum_re += t[0]
                sum_im += t[1]
                power_sum += bm.power((sample(k - lag, 2), sample(k - lag, 3)))
            re[lag], im[lag], ps[lag] = sum_re, sum_im, power_sum
        slots.append((re, im, pp, ps))
    return slots


def test_window_sums():
    rng = np.random.default_rng(7)
    beams = [rng.integers(-32768, 32768, size=(40, 4)),
             rng.integers(-300, 300, size=(30, 4)),
             rng.integers(-32768, 32768, size=(3, 4)),
             rng.integers(-32768, 32768, size=(1, 4))]
    for lags in (8, 6, 4):
        for data in beams:
            result = bm.beam_slots(data, lags)
            order = bm.lag_order(lags)
            same = True
            for n, (re, im, pp, ps) in enumerate(direct_slots(data, lags)):
                same &= int(result["pp"][n]) == pp
                for position, lag in enumerate(order):
                    same &= int(result["sums_re"][n, position]) == re[lag]
                    same &= int(result["sums_im"][n, position]) == im[lag]
                    same &= int(result["ps"][n, position]) == ps[lag]
            check(same, "window sums equal running sums (K = %d, %d samples)" % (lags, len(data)))

    # scalar estimate against the array path
    data = rng.integers(-20000, 20000, size=(60, 4))
    result = bm.beam_slots(data)
    by_lag = [lag_column(lag) for lag in range(-4, 4)]
    same = True
    for n in range(len(data)):
        e = bm.estimate([int(result["m"][n, c]) for c in by_lag],
                        [int(result["ph"][n, c]) for c in by_lag],
                        int(result["pp"][n]), [int(result["ps"][n, c]) for c in by_lag])
        same &= all(e[key] == int(result[key][n]) for key in ("lp", "d", "delay", "mc", "q"))
    check(same, "scalar estimate equals array estimate")


# ======================================================================
# Detector
# ======================================================================

def test_detector():
    config = bm.Config(gate=bm.gate_word(2, 100), threshold=100)
    state = bm.BeamState()
    steps = [(0, -100, 200), (1, -100, 200), (2, -100, 200), (3, 300, 200), (4, 200, 50),
             (5, -200, 150), (6, 100, 250), (7, -1, 255), (8, 0, 255)]
    found = [bm.detect(state, n, delay, q, config) for n, delay, q in steps]
    check(found == [None, None, None, 576, None, None, 1450, 1789, 2047], "detector crossings")
    # 576, then g = 142: 1060, g = 92: 1321, g = 68: 1513
    check(state.pos == 1513 and state.weight == 960 and state.qmax == 255 and state.count == 3,
          "detector running position")

    for n in range(9, 40):
        bm.detect(state, n, 100 if n % 2 else -100, 255, config)
    check(state.weight == 4095 and state.count == 3, "detector limits weight and count")

    bm.detect(state, 0, -100, 200, config)
    check(state.word() == (-100 & 0xFFFF), "detector clears at n = 0")

    config = bm.Config(gate=bm.gate_word(0, 10), threshold=0)
    state = bm.BeamState()
    for n in range(10):
        bm.detect(state, n, -5, 0, config)
    check(bm.detect(state, 10, 5, 0, config) == (9 << 8) + 128, "crossing at gate end accepted")
    check(bm.detect(state, 11, -5, 0, config) is None, "crossing after gate end rejected")


# ======================================================================
# Records
# ======================================================================

def test_records():
    state = bm.BeamState()
    state.found, state.pos, state.qmax, state.count = True, 0x001234, 0x80, 2
    record = bm.slice_record(state)
    check(record == 0x001234_80_A0000000, "slice record layout")

    calib = bm.calib_word(-0x1235, 0x81)
    check(bm.detection_record(record, 7, 3, True, calib) == 0x000000_80_07_0003_45,
          "calibration clamps at 0 and flags weak")
    check(bm.detection_record(record, 7, 65539, False, calib) == 0x001234_80_07_0003_41,
          "calibration off, ping wraps at 65536")
    calib = bm.calib_word(0x10, 0x80)
    check(bm.detection_record(record, 255, 1, True, calib) == 0x001244_80_FF_0001_41,
          "calibration offset, quality equal to min_quality")
    state.pos = 0xFFFF00
    calib = bm.calib_word(0x7FFFFF, 0)
    check(bm.detection_record(bm.slice_record(state), 1, 0, True, calib) >> 40 == 0xFFFFFF,
          "calibration clamps at 2^24 - 1")
    empty = bm.slice_record(bm.BeamState())
    check(bm.detection_record(empty, 9, 0, True, bm.calib_word(100, 255)) == 0x09_0000_00,
          "not found: range 0, no weak flag")
    check(bm.monitor_record(-1, 2) == 0xFFFFFFFF_00000002, "monitor record layout")


# ======================================================================
# Framing
# ======================================================================

def stream(marks):
    return [bm.pack_pair(i, 0, 0, 0, first="f" in m, last="l" in m) for i, m in enumerate(marks)]


def test_framing():
    ping = ["f"] + [""] * 510 + ["l"]
    pings, errors, placement, open_ping = bm.frame(stream(["", "l"] + ping + [""]))
    check(len(pings) == 1 and errors == 0 and open_ping is None, "one ping, discards around it")
    check(placement[0] is None and placement[1] is None and placement[-1] is None,
          "pairs while closed are discarded")
    check(pings[0].samples == 2 and pings[0].pairs[255] == [257, 513], "ping beams and samples")

    marks = ["f"] + [""] * 299 + ["f"] + [""] * 255 + ["f"] + [""] * 251 + ["l", "fl", "", "fl"]
    pings, errors, placement, _ = bm.frame(stream(marks))
    reasons = [p.closed_by for p in pings]
    check(reasons == ["bf_first", "bf_first", "early bf_last", "early bf_last", "early bf_last"],
          "framing closing reasons")
    check(errors == 5, "framing error count (%d)" % errors)
    check(placement[300] == (1, 0, 0) and placement[299] == (0, 43, 1), "misplaced bf_first opens")
    check(pings[0].samples == 2 and pings[0].complete_samples == 1, "partial last sample")
    check(placement[808] == (2, 252, 0) and placement[810] is None, "early bf_last, discard")
    check(pings[3].samples == 1 and pings[4].samples == 1, "pair with both flags")

    pings, errors, placement, _ = bm.frame(stream(["f", "", "fl"]))
    check(errors == 2 and [p.samples for p in pings] == [1, 1], "both flags while open")

    pings, errors, placement, _ = bm.frame(stream(["f"] + [""] * 1023 + ["", "f"]), max_samples=4)
    check(errors == 1 and pings[0].closed_by == "sample limit", "sample limit closes the ping")
    check(placement[1024] is None and placement[1025] == (1, 0, 0), "discard after sample limit")


# ======================================================================
# Whole stream
# ======================================================================

def test_run():
    rng = np.random.default_rng(3)
    calib = [bm.calib_word(int(o), int(m)) for o, m in
             zip(rng.integers(-500, 500, 256), rng.integers(0, 256, 256))]
    config = bm.Config(bm.control_word(True, True, 5), bm.gate_word(0, 40), 10, calib)
    config2 = bm.Config(bm.control_word(True, False, 6), bm.gate_word(3, 9), 200, calib)

    def ping_words(count, seed):
        data = np.random.default_rng(seed).integers(-4000, 4000, size=(count, 256, 4))
        data[:, :, 2:] = data[:, :, :2]
        data[:, :, 2] += np.random.default_rng(seed + 1).integers(-900, 900, size=(count, 256))
        words = []
        for n in range(count):
            for beam in range(256):
                words.append(bm.pack_pair(*data[n, beam], first=(n == 0 and beam == 0),
                                          last=(n == count - 1 and beam == 255)))
        return words

    first, second = ping_words(16, 1), ping_words(20, 2)
    result = bm.run(first + second, config, config2)
    check(len(result.det) == 512 and result.errors == 0, "two pings, 512 records")
    check(len(result.mon) == 16 * 8 + 20 * 8, "monitor records of every slot")
    check(result.mon_at[:8] == [5] * 8 and result.mon_at[128] == len(first) + 6,
          "monitor records follow the monitored beam of each ping")
    check([(r >> 24) & 0xFF for r in result.det[:256]] == list(range(256)), "beam order")
    check(all((r >> 8) & 0xFFFF == 1 for r in result.det[256:]), "ping number")
    check(not any(r & 4 for r in result.det[256:]), "no weak flag with calibration off")
    late = [n for beam in result.crossings[1] for n, _ in beam]
    check(late and min(late) >= 4 and max(late) <= 9, "ping 1 uses the gate of config2")

    words = first + second
    beam_data = [bm.unpack_pair(words[i])[2] for i in result.pings[0].pairs[5]]
    expected = []
    for re, im, _, _ in direct_slots(beam_data):
        expected += [bm.monitor_record(re[lag], im[lag]) for lag in (0, 1, 2, 3, -4, -3, -2, -1)]
    check(result.mon[:128] == expected, "monitor records in position order")

    alone = bm.run(second, config2)
    check([r & ~(0xFFFF << 8) for r in alone.det] == [r & ~(0xFFFF << 8) for r in result.det[256:]],
          "ping 1 is independent of ping 0")
    check(alone.mon == result.mon[128:], "ping 1 lag sums are independent of ping 0")


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    for test in tests:
        test()
    print("%d checks, %d failed" % (checks, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
