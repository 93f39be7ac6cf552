#!/usr/bin/env python3
# ======================================================================
# gen_slice_back.py : generates the slice back-half unit test cases
# ======================================================================

import math
import os
import random

# ======================================================================
# Reference model
# ======================================================================

# The cases are for K = 8, since the slot times that make the next ping
# overwrite beams during a walk follow from the estimate's latency of 18 + K.
LAGS = 8
HALF = LAGS // 2
BEAMS = 64
ANGLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def lag_of(pos):
    return pos if pos < HALF else pos - LAGS


def pos_of(lag):
    return lag if lag >= 0 else lag + LAGS


def cordic(re, im):
    if re < 0:
        x, y, z = -re, -im, 32768
    else:
        x, y, z = re, im, 0
    for i, a in enumerate(ANGLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + a
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - a
    z &= 0xFFFF
    return x, (z - 65536 if z >= 32768 else z)


def q8(num, den):
    return 0 if den == 0 else min(255, num // den)


def wrap16(value):
    value &= 0xFFFF
    return value - 65536 if value >= 32768 else value


def estimate(lags, pp, ps):
    """lags: (re, im) by position; ps by position. Returns vector and (D, q)."""
    vec = [cordic(re, im) for re, im in lags]
    mag = {lag_of(c): vec[c][0] for c in range(LAGS)}
    phase = {lag_of(c): vec[c][1] for c in range(LAGS)}
    top = max(mag.values())
    lp = min(lag for lag in mag if mag[lag] == top)
    m0 = mag[lp]
    mm = mag.get(lp - 1, 0)
    mp = mag.get(lp + 1, 0)
    d = q8(128 * abs(mp - mm), 2 * m0 - mm - mp)
    if mp < mm:
        d = -d
    delay = wrap16(256 * lp + d + (phase[lp] >> 10))
    mc = (m0 * 19899) >> 15
    q = q8(510 * mc, math.isqrt(pp) * math.isqrt(ps[pos_of(lp)]))
    return vec, delay, q


def zero_state():
    return dict(prev_d=0, prev_valid=0, found=0, pos=0, weight=0, qmax=0, count=0)


def update(state, n, delay, q, config):
    gate_start, gate_end, threshold = config
    s = zero_state() if n == 0 else dict(state)
    point = gate_start <= n <= gate_end and q >= threshold
    if point and s["prev_valid"] and ((s["prev_d"] < 0) != (delay < 0)):
        f = q8(256 * abs(s["prev_d"]), abs(s["prev_d"]) + abs(delay))
        x = ((n - 1) << 8) + f
        if not s["found"]:
            s.update(pos=x, weight=q, qmax=q, count=1, found=1)
        else:
            g = q8(256 * q, s["weight"] + q)
            s["pos"] = s["pos"] + (((x - s["pos"]) * g) >> 8)
            s["weight"] = min(4095, s["weight"] + q)
            s["qmax"] = max(s["qmax"], q)
            s["count"] = min(3, s["count"] + 1)
    s["prev_d"] = delay
    s["prev_valid"] = int(point)
    return s


def record(state, dropped):
    if dropped:
        return 1 << 30
    pos = state["pos"] if state["found"] else 0
    return (pos << 40) | (state["qmax"] << 32) | (state["found"] << 31) | (state["count"] << 28)


# ======================================================================
# Slot content
# ======================================================================

rng = random.Random(20240917)


def polar(magnitude, turn):
    angle = 2.0 * math.pi * turn / 65536.0
    return int(round(magnitude * math.cos(angle))), int(round(magnitude * math.sin(angle)))


def profile_slot(lp, m0, phase, coherence, neighbours=(0.6, 0.6), floor=0.25, tie=None):
    """Peak at lag lp; coherence None gives random powers, 0 gives zero power."""
    lags = []
    for c in range(LAGS):
        lag = lag_of(c)
        if lag == lp:
            m = m0
        elif lag == lp - 1:
            m = m0 * neighbours[0]
        elif lag == lp + 1:
            m = m0 * neighbours[1]
        else:
            m = m0 * floor * (0.8 + 0.4 * rng.random())
        lags.append(polar(m, phase))
    if tie is not None:
        lags[pos_of(tie)] = lags[pos_of(lp)]
    if coherence == 0:
        pp, ps = 0, [int(2 * m0)] * LAGS
    else:
        power = min(int(2 * m0 / coherence), 2**31 - 1000)
        pp, ps = power, [power + rng.randint(0, 999) for _ in range(LAGS)]
    return lags, pp, ps


def exact_q_slot(lp, m0, phase, target):
    """Equal powers chosen so that the coherence comes out exactly at target."""
    lags, _, _ = profile_slot(lp, m0, phase, 0.5)
    top = max(cordic(re, im)[0] for re, im in lags)
    numerator = 510 * ((top * 19899) >> 15)
    root = math.isqrt(numerator // target)
    pp = root * root
    _, _, q = estimate(lags, pp, [pp] * LAGS)
    if q != target:
        raise SystemExit("no power gives coherence %d" % target)
    return lags, pp, [pp] * LAGS


def identical_slot(amplitude):
    """Lag sums and powers of identical port and starboard halves."""
    while True:
        samples = [complex(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                   for _ in range(24)]
        r = 15
        lags = []
        for c in range(LAGS):
            lag = lag_of(c)
            re_sum = im_sum = 0
            for k in range(r - 7, r + 1):
                a, b = int(samples[k].real), int(samples[k].imag)
                cc, dd = int(samples[k - lag].real), int(samples[k - lag].imag)
                re_sum += (a * cc + b * dd) >> 4
                im_sum += (b * cc - a * dd) >> 4
            lags.append((re_sum, im_sum))
        power = lambda z: (int(z.real) ** 2 + int(z.imag) ** 2) >> 3
        pp = sum(power(samples[k]) for k in range(r - 7, r + 1))
        ps = [sum(power(samples[k - lag_of(c)]) for k in range(r - 7, r + 1)) for c in range(LAGS)]
        _, _, q = estimate(lags, pp, ps)
        if q == 255:
            return lags, pp, ps


def extreme_slot():
    corner = 2**30
    values = [(corner, corner), (-corner, -corner), (-corner, 0), (0, -corner),
              (-1, 0), (0, 0), (1, 0), (-corner, corner), (corner, -corner), (-corner, 1)]
    lags = [rng.choice(values) for _ in range(LAGS)]
    return lags, 2**31, [2**31 - rng.randint(0, 5) for _ in range(LAGS)]


def random_slot():
    m0 = rng.randint(1000, 2**29)
    lp = rng.randint(-HALF, HALF - 1)
    return profile_slot(lp, m0, rng.randint(0, 65535), rng.uniform(0.2, 1.0),
                        (rng.random(), rng.random()), rng.uniform(0.05, 0.9))


def crossing_slot(target, coherence, m0=3000000):
    # Delay carried by the phase alone: symmetric neighbours give d = 0
    return profile_slot(0, m0, target * 1024 + 300, coherence)


# ======================================================================
# Pings
# ======================================================================

ACTIVE = [0, 1, 2, 3, 4, 5, 6, 7, 20, 33, 62, 63]

P1_ZERO = [-30, -24, -17, -9, -3, 4, 10, 17, 22, 26, 29, -5]
P1_MANY = [20, -15, 18, -12, 9, -6, 14, -8, 5, -3, 7, -2]
P1_MANY_Q = [0.95, 0.8, 0.6, 1.0, 0.5, 0.7, 0.9, 0.4, 0.85, 0.65, 0.75, 0.55]
P1_LAST = [25, 20, 15, 12, 10, 8, 6, 8, 10, 12, -10]
P1_FLAT = [5, -3, 0, -7, 6, 0, 4, -2, 3, -1, 2]


def p1_slot(beam, n):
    if beam == 0:
        return crossing_slot(P1_ZERO[n], 0.9)
    if beam == 1:
        return crossing_slot(P1_MANY[n], P1_MANY_Q[n])
    if beam == 2:
        return identical_slot(9000 + 1000 * n)
    if beam == 3:
        lags, pp, ps = crossing_slot([8, 5, -3, 6, -4, 7, -5, 9, 4, -2, 3, 1][n], 0.8)
        if n in (2, 7):
            pp = 0
        if n == 5:
            ps = [0] * LAGS
        return lags, pp, ps
    if beam == 4:
        ties = [(2, -3), (0, -4), (1, 3), (-1, 0), (-2, 2), (3, -4)]
        if n < len(ties):
            lp, other = ties[n]
            return profile_slot(lp, 50000000, 20000 + 3000 * n, 0.7, tie=other)
        if n == 6:
            lags = [polar(7777777, 1234)] * LAGS
            return lags, 2**30, [2**30] * LAGS
        return random_slot()
    if beam == 5:
        edges = [(-4, (0.9, 0.5)), (3, (0.5, 0.9)), (-1, (0.3, 0.8)), (0, (0.8, 0.3)),
                 (0, (1.0, 0.2)), (2, (0.1, 1.0)), (-3, (0.0, 0.0))]
        if n < len(edges):
            lp, neighbours = edges[n]
            return profile_slot(lp, 80000000, 40000 - 5000 * n, 0.6, neighbours, 0.05)
        return random_slot()
    if beam == 6:
        return extreme_slot()
    if beam == 7:
        # D = 0 after a negative delay: f saturates at 255; coherence above 1
        # saturates q
        return crossing_slot(P1_FLAT[n], 1.5 if n % 3 == 0 else 0.7)
    if beam == 63:
        return crossing_slot(P1_LAST[n], 0.15 if n == 10 else 0.9)
    return random_slot()


def p2_slot(beam, n):
    if beam == 0:
        return crossing_slot(-10 if n % 2 == 0 else 10, 0.9)
    if beam == 1:
        return crossing_slot(-12 if n % 2 == 0 else 12, 0.16 if n in (4, 5) else 0.8)
    if beam == 2:
        target = {3: 60, 4: 60, 5: 59, 6: 60, 7: 60}.get(n, 200)
        return exact_q_slot(0, 4000000, (-15 if n % 2 else 15) * 1024 + 300, target)
    return random_slot()


def p3_slot(beam, n):
    if beam == 3:
        return crossing_slot(-5 if n % 2 else 5, 0.7)
    return random_slot()


def p4_slot(beam, n):
    if beam in (0, 2):
        return exact_q_slot(0, 6000000, (-9 if n % 2 else 9) * 1024 + 300, 255)
    if beam == 3:
        return exact_q_slot(0, 6000000, (-9 if n % 2 else 9) * 1024 + 300, 254)
    return random_slot()


def p5_slot(beam, n):
    if beam == 0:
        # 19 crossings at q = 255: weight stops at 4095, count at 3
        return crossing_slot(-10 if n % 2 else 10, 1.2)
    return random_slot()


PINGS = [
    dict(samples=12, config=(0, 65535, 0), monitor=5, content=p1_slot, first_early=0, end_late=0, gap=0,
         last_beams=[0]),
    dict(samples=10, config=(2, 8, 60), monitor=None, content=p2_slot, first_early=0, end_late=2, gap=0),
    dict(samples=3, config=(0, 1, 10), monitor=3, content=p3_slot, first_early=2, end_late=0, gap=900),
    dict(samples=4, config=(0, 65535, 255), monitor=None, content=p4_slot, first_early=0, end_late=0, gap=1600,
         last_beams=[0]),
    dict(samples=20, config=(0, 65535, 0), monitor=None, content=p5_slot, first_early=0, end_late=0, gap=0,
         active=[0, 1]),
]


# ======================================================================
# Schedule
# ======================================================================

def main():
    here = os.path.dirname(os.path.abspath(__file__))
    slots = []
    marks = []
    ping_ranges = []
    t = 40
    for index, ping in enumerate(PINGS):
        first_slot = len(slots)
        for n in range(ping["samples"]):
            if n == 0:
                beams = range(BEAMS)
            elif n == ping["samples"] - 1 and "last_beams" in ping:
                beams = ping["last_beams"]
            else:
                beams = ping.get("active", ACTIVE)
            for beam in beams:
                lags, pp, ps = ping["content"](beam, n)
                slots.append(dict(t=t, beam=beam, n=n, monitor=int(beam == ping["monitor"]),
                                  lags=lags, pp=pp, ps=ps, ping=index))
                t += 8 + rng.choice([0, 0, 0, 0, 2, 4])
        gate_start, gate_end, threshold = ping["config"]
        marks.append((slots[first_slot]["t"] - ping["first_early"], 1, gate_start, gate_end, threshold))
        marks.append((slots[-1]["t"] + ping["end_late"], 2, 0, 0, 0))
        ping_ranges.append((first_slot, len(slots)))
        t = slots[-1]["t"] + 8 + ping["gap"]
        if index + 1 < len(PINGS) and PINGS[index + 1]["first_early"]:
            t += PINGS[index + 1]["first_early"]

    # Estimates and detection state
    vec_lines = []
    est_lines = []
    finals = []
    for index, (begin, end) in enumerate(ping_ranges):
        states = {}
        for slot in slots[begin:end]:
            vec, delay, q = estimate(slot["lags"], slot["pp"], slot["ps"])
            for c in range(LAGS):
                vec_lines.append("%09x %04x %x %02x %04x" % (vec[c][0], vec[c][1] & 0xFFFF, c,
                                                             slot["beam"], slot["n"]))
            est_lines.append("%02x %04x %04x %02x" % (slot["beam"], slot["n"], delay & 0xFFFF, q))
            slot["delay"], slot["q"] = delay, q
            states[slot["beam"]] = update(states.get(slot["beam"], zero_state()), slot["n"],
                                          delay, q, PINGS[index]["config"])
        finals.append(states)

    end_cycle = [slots[e - 1]["t"] for _, e in ping_ranges]

    # Walks: 1 all read, 2 blocked so that the next ping overwrites beams 2 and up,
    # 3 held by the permit and all dropped (two pings owed), 4 and 5 all read
    permit_1 = end_cycle[0] + 1000
    permit_2 = end_cycle[3] + 300
    permit_3 = permit_2 + 700
    permit_4 = end_cycle[4] + 200
    assert slots[ping_ranges[4][0]]["t"] > permit_3 + 500
    rec_lines = []
    for beam in range(BEAMS):
        rec_lines.append("%02x %016x %x" % (beam, record(finals[0][beam], False), 0))
    for beam in range(BEAMS):
        rec_lines.append("%02x %016x %x" % (beam, record(finals[1][beam], beam >= 2), permit_1))
    for beam in range(BEAMS):
        rec_lines.append("%02x %016x %x" % (beam, record(None, True), permit_2))
    for beam in range(BEAMS):
        rec_lines.append("%02x %016x %x" % (beam, record(finals[3][beam], False), permit_3))
    for beam in range(BEAMS):
        rec_lines.append("%02x %016x %x" % (beam, record(finals[4][beam], False), permit_4))

    # Chain control: ready, permit and east records
    monitor_cycles = set()
    for slot in slots:
        if slot["monitor"]:
            monitor_cycles.update(range(slot["t"], slot["t"] + LAGS))
    control = []
    control.append((permit_1, 1, 1, 64))
    control.append((permit_2, 1, 0, 128))
    control.append((permit_3, 1, 1, 192))
    control.append((permit_4, 1, 0, 256))

    def stalls(begin, end):
        level = 1
        for cycle in range(begin, end):
            new = 0 if rng.random() < 0.25 else 1
            if new != level:
                control.append((cycle, 0, new, 0))
                level = new
        if level == 0:
            control.append((end, 0, 1, 0))

    def east_records(begin, count):
        cycle = begin
        for _ in range(count):
            data = rng.getrandbits(36) << 28
            control.append((cycle, 2, 0, 0, data, rng.randint(0, 63), 0, rng.randint(0, 2)))
            cycle += rng.randint(1, 5)

    def east_monitor(cycle):
        while cycle in monitor_cycles or cycle - 1 in monitor_cycles:
            cycle += 1
        control.append((cycle, 3, 0, 0, rng.getrandbits(64), rng.randint(0, 63),
                        rng.randint(0, 7), rng.randint(0, 2)))

    stalls(end_cycle[0] + 30, end_cycle[0] + 700)
    east_records(end_cycle[0] + 40, 24)
    east_monitor(end_cycle[0] + 60)
    east_monitor(end_cycle[0] + 140)
    control.append((end_cycle[1] - 150, 0, 0, 0))
    control.append((end_cycle[1] + 1500, 0, 1, 0))
    east_monitor(end_cycle[1] + 300)
    stalls(permit_3 - 20, permit_3 + 500)
    east_records(permit_3 + 10, 10)
    finish = permit_4 + 1000

    # Files
    def write(name, lines):
        with open(os.path.join(here, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    slot_lines = []
    for slot in slots:
        words = ["%x" % slot["t"], "%02x" % slot["beam"], "%04x" % slot["n"], "%x" % slot["monitor"]]
        for re, im in slot["lags"]:
            words += ["%08x" % (re & 0xFFFFFFFF), "%08x" % (im & 0xFFFFFFFF)]
        words += ["%08x" % slot["pp"]] + ["%08x" % p for p in slot["ps"]]
        slot_lines.append(" ".join(words))
    mark_lines = ["%x %x %04x %04x %02x" % m for m in sorted(marks)]
    control_lines = []
    for event in sorted(control, key=lambda e: (e[0], e[1])):
        if len(event) == 4:
            event = event + (0, 0, 0, 0)
        control_lines.append("%x %x %x %x %016x %02x %x %x" % event)

    write("slots.txt", slot_lines)
    write("marks.txt", mark_lines)
    write("control.txt", control_lines)
    write("vec_expected.txt", vec_lines)
    write("est_expected.txt", est_lines)
    write("rec_expected.txt", rec_lines)
    write("counts.txt", ["%x %x %x %x %x %x %x" % (len(slots), len(marks), len(control_lines),
                                                  len(vec_lines), len(est_lines), len(rec_lines),
                                                  finish)])


if __name__ == "__main__":
    main()
