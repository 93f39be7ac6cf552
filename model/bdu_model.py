# ======================================================================
# bdu_model.py : bit-exact reference model of the block
# ======================================================================

import math
import os

# one thread for the numerical libraries
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np  # noqa: E402

# ======================================================================
# Constants
# ======================================================================

LAGS              = 8
WINDOW            = 8
BEAMS             = 256
SLICES            = 4
MAX_SAMPLES       = 65536
MIN_SAMPLES       = 16

PRODUCT_SHIFT     = 4
POWER_SHIFT       = 3

CORDIC_ANGLES     = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CORDIC_BITS       = 36
HALF_TURN         = 32768
GAIN_CORRECTION   = 19899
GAIN_SHIFT        = 15
PHASE_SHIFT       = 10
COHERENCE_SCALE   = 510
INTERP_SCALE      = 128

WEIGHT_LIMIT      = 4095
COUNT_LIMIT       = 3
RANGE_LIMIT       = (1 << 24) - 1

CONTROL_MASK      = 0x0000FF03
THRESHOLD_MASK    = 0x000000FF

CORDIC_MASK       = (1 << CORDIC_BITS) - 1
CORDIC_HALF       = 1 << (CORDIC_BITS - 1)


def lag_order(lags=LAGS):
    half = lags // 2
    return [c if c < half else c - lags for c in range(lags)]


def slice_position(beam):
    return beam % SLICES


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ======================================================================
# Scalar arithmetic
# ======================================================================

def trunc_product(p, s):
    a, b = p
    c, d = s
    return ((a * c + b * d) >> PRODUCT_SHIFT, (b * c - a * d) >> PRODUCT_SHIFT)


def power(x):
    return (x[0] * x[0] + x[1] * x[1]) >> POWER_SHIFT


def q8(numerator, denominator):
    if denominator == 0:
        return 0
    return min(255, numerator // denominator)


def isqrt(x):
    return math.isqrt(x)


def wrap36(value):
    return ((value + CORDIC_HALF) & CORDIC_MASK) - CORDIC_HALF


def cordic(re, im):
    if re < 0:
        x, y, z = -re, -im, HALF_TURN
    else:
        x, y, z = re, im, 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x, y = wrap36(x), wrap36(y)
    return x, to_signed(z, 16)


def estimate(magnitudes, phases, pp, ps, lags=LAGS):
    """Peak, delay and coherence of one slot; inputs are indexed by lag + K/2."""
    half = lags // 2
    peak = max(range(lags), key=lambda index: (magnitudes[index], -index))
    m0 = magnitudes[peak]
    mm = magnitudes[peak - 1] if peak > 0 else 0
    mp = magnitudes[peak + 1] if peak < lags - 1 else 0
    d = q8(INTERP_SCALE * abs(mp - mm), 2 * m0 - mm - mp)
    if mp < mm:
        d = -d
    lp = peak - half
    delay = to_signed(256 * lp + d + (phases[peak] >> PHASE_SHIFT), 16)
    mc = (m0 * GAIN_CORRECTION) >> GAIN_SHIFT
    q = q8(COHERENCE_SCALE * mc, isqrt(pp) * isqrt(ps[peak]))
    return {"lp": lp, "d": d, "delay": delay, "mc": mc, "q": q}


# ======================================================================
# Array arithmetic
# ======================================================================

def q8_array(numerator, denominator):
    safe = np.where(denominator == 0, 1, denominator)
    return np.where(denominator == 0, 0, np.minimum(255, numerator // safe))


def isqrt_array(x):
    root = np.floor(np.sqrt(x.astype(np.float64))).astype(np.int64)
    root = np.where(root * root > x, root - 1, root)
    root = np.where((root + 1) * (root + 1) <= x, root + 1, root)
    return root


def wrap36_array(value):
    return ((value + CORDIC_HALF) & CORDIC_MASK) - CORDIC_HALF


def cordic_array(re, im):
    negative = re < 0
    x = np.where(negative, -re, re)
    y = np.where(negative, -im, im)
    z = np.where(negative, HALF_TURN, 0).astype(np.int64)
    for i, angle in enumerate(CORDIC_ANGLES):
        dx = y >> i
        dy = x >> i
        up = y >= 0
        x = wrap36_array(np.where(up, x + dx, x - dx))
        y = wrap36_array(np.where(up, y - dy, y + dy))
        z = np.where(up, z + angle, z - angle)
    phase = ((z + 32768) % 65536) - 32768
    return x, phase


# ======================================================================
# Correlator of one beam in one ping
# ======================================================================

def beam_slots(samples, lags=LAGS):
    """Lag sums, powers and estimates of every slot of one beam.

    samples holds one row (p_i, p_q, s_i, s_q) per sample index from 0.
    Sum and power arrays are in position order c = 0 .. K-1.
    """
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 4)
    count = len(samples)
    half = lags // 2
    order = lag_order(lags)
    pad = WINDOW + lags

    # samples below index 0 read as 0
    padded = np.zeros((pad + count, 4), dtype=np.int64)
    padded[pad:] = samples
    p_i, p_q, s_i, s_q = padded[:, 0], padded[:, 1], padded[:, 2], padded[:, 3]

    newest = np.arange(count) + pad - half

    # running lag sums, cleared before the first slot
    diff_re = np.empty((count, lags), dtype=np.int64)
    diff_im = np.empty((count, lags), dtype=np.int64)
    for position, lag in enumerate(order):
        port, starboard = newest, newest - lag
        new_re = (p_i[port] * s_i[starboard] + p_q[port] * s_q[starboard]) >> PRODUCT_SHIFT
        new_im = (p_q[port] * s_i[starboard] - p_i[port] * s_q[starboard]) >> PRODUCT_SHIFT
        port, starboard = port - WINDOW, starboard - WINDOW
        old_re = (p_i[port] * s_i[starboard] + p_q[port] * s_q[starboard]) >> PRODUCT_SHIFT
        old_im = (p_q[port] * s_i[starboard] - p_i[port] * s_q[starboard]) >> PRODUCT_SHIFT
        diff_re[:, position] = new_re - old_re
        diff_im[:, position] = new_im - old_im
    sums_re = np.cumsum(diff_re, axis=0)
    sums_im = np.cumsum(diff_im, axis=0)

    # powers
    port_power = (p_i * p_i + p_q * p_q) >> POWER_SHIFT
    starboard_power = (s_i * s_i + s_q * s_q) >> POWER_SHIFT
    pp = np.cumsum(port_power[newest] - port_power[newest - WINDOW])
    prefix = np.concatenate(([0], np.cumsum(starboard_power)))
    ps = np.empty((count, lags), dtype=np.int64)
    for position, lag in enumerate(order):
        last = newest - lag
        ps[:, position] = prefix[last + 1] - prefix[last + 1 - WINDOW]

    # vectoring, one lag per position
    magnitude, phase = cordic_array(sums_re, sums_im)

    # estimation in lag order
    by_lag = [order.index(lag) for lag in range(-half, half)]
    m_lag = magnitude[:, by_lag]
    ph_lag = phase[:, by_lag]
    ps_lag = ps[:, by_lag]
    rows = np.arange(count)
    peak = np.argmax(m_lag, axis=1)
    m0 = m_lag[rows, peak]
    mm = np.where(peak > 0, m_lag[rows, np.maximum(peak - 1, 0)], 0)
    mp = np.where(peak < lags - 1, m_lag[rows, np.minimum(peak + 1, lags - 1)], 0)
    d = q8_array(INTERP_SCALE * np.abs(mp - mm), 2 * m0 - mm - mp)
    d = np.where(mp < mm, -d, d)
    lp = peak - half
    delay = 256 * lp + d + (ph_lag[rows, peak] >> PHASE_SHIFT)
    delay = ((delay + 32768) % 65536) - 32768
    mc = (m0 * GAIN_CORRECTION) >> GAIN_SHIFT
    q = q8_array(COHERENCE_SCALE * mc, isqrt_array(pp) * isqrt_array(ps_lag[rows, peak]))

    return {
        "sums_re": sums_re, "sums_im": sums_im, "pp": pp, "ps": ps,
        "m": magnitude, "ph": phase, "lp": lp, "d": d, "delay": delay,
        "mc": mc, "q": q,
    }


# ======================================================================
# Registers
# ======================================================================

class Config:
    """One set of CONTROL, GATE, THRESHOLD and the CALIB table."""

    def __init__(self, control=0, gate=0xFFFF0000, threshold=0, calib=None):
        self.control = control & CONTROL_MASK
        self.gate = gate & 0xFFFFFFFF
        self.threshold = threshold & THRESHOLD_MASK
        self.calib = [w & 0xFFFFFFFF for w in (calib if calib is not None else [0] * BEAMS)]
        if len(self.calib) != BEAMS:
            raise ValueError("CALIB needs 256 entries")

    @classmethod
    def from_words(cls, words):
        if len(words) != 3 + BEAMS:
            raise ValueError("a configuration has 259 words")
        return cls(words[0], words[1], words[2], list(words[3:]))

    def words(self):
        return [self.control, self.gate, self.threshold] + list(self.calib)

    @property
    def monitor_enable(self):
        return bool(self.control & 1)

    @property
    def calib_enable(self):
        return bool(self.control & 2)

    @property
    def monitored_beam(self):
        return (self.control >> 8) & 0xFF

    @property
    def gate_start(self):
        return self.gate & 0xFFFF

    @property
    def gate_end(self):
        return self.gate >> 16


def control_word(monitor=False, calibration=False, beam=0):
    return int(monitor) | (int(calibration) << 1) | ((beam & 0xFF) << 8)


def gate_word(start, end):
    return (start & 0xFFFF) | ((end & 0xFFFF) << 16)


def calib_word(offset, min_quality):
    return (offset & 0xFFFFFF) | ((min_quality & 0xFF) << 24)


# ======================================================================
# Pairs and framing
# ======================================================================

def pack_pair(p_i, p_q, s_i, s_q, first=False, last=False):
    p_i, p_q, s_i, s_q = int(p_i), int(p_q), int(s_i), int(s_q)
    data = ((p_i & 0xFFFF) << 48) | ((p_q & 0xFFFF) << 32) | ((s_i & 0xFFFF) << 16) | (s_q & 0xFFFF)
    return (int(last) << 65) | (int(first) << 64) | data


def unpack_pair(word):
    data = word & ((1 << 64) - 1)
    values = tuple(to_signed(data >> shift, 16) for shift in (48, 32, 16, 0))
    return bool((word >> 64) & 1), bool((word >> 65) & 1), values


class Ping:
    """Pairs used by one ping, by beam in sample order."""

    def __init__(self, number):
        self.number = number
        self.pairs = [[] for _ in range(BEAMS)]
        self.closed_by = None
        self.config = None

    @property
    def samples(self):
        return len(self.pairs[0])

    @property
    def complete_samples(self):
        return len(self.pairs[BEAMS - 1])

    @property
    def payload_specified(self):
        return self.complete_samples >= MIN_SAMPLES


def frame(words, max_samples=MAX_SAMPLES):
    """Split the pairs offered after the configuration into pings.

    Returns the closed pings in closing order, the framing error count, for
    each pair either None (discarded) or (ping, beam, sample), and the ping
    still open at the end of the stream, if any.
    """
    pings = []
    errors = 0
    placement = [None] * len(words)
    ping = None
    beam = sample = 0

    def close(reason):
        nonlocal ping
        ping.closed_by = reason
        pings.append(ping)
        ping = None

    for index, word in enumerate(words):
        first, last, _ = unpack_pair(word)

        if first:
            if ping is not None:
                errors += 1
                close("bf_first")
            ping = Ping(len(pings))
            beam = sample = 0
        elif ping is None:
            continue

        placement[index] = (ping.number, beam, sample)
        ping.pairs[beam].append(index)

        if last:
            if beam == BEAMS - 1:
                close("bf_last")
            else:
                errors += 1
                close("early bf_last")
        elif beam == BEAMS - 1 and sample == max_samples - 1:
            errors += 1
            close("sample limit")
        elif beam == BEAMS - 1:
            beam, sample = 0, sample + 1
        else:
            beam += 1

    return pings, errors, placement, ping


# ======================================================================
# Detector
# ======================================================================

class BeamState:
    """Detector state of one beam."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.prev_d = 0
        self.prev_valid = False
        self.found = False
        self.pos = 0
        self.weight = 0
        self.qmax = 0
        self.count = 0

    def word(self):
        return ((self.prev_d & 0xFFFF)
                | (int(self.prev_valid) << 16)
                | (int(self.found) << 17)
                | ((self.pos & 0xFFFFFF) << 18)
                | ((self.weight & 0xFFF) << 42)
                | ((self.qmax & 0xFF) << 54)
                | ((self.count & 0x3) << 62))


def detect(state, n, delay, q, config):
    """Detector update of one slot; returns the crossing position or None."""
    if n == 0:
        state.clear()
    valid = config.gate_start <= n <= config.gate_end and q >= config.threshold
    crossing = None
    if valid and state.prev_valid and (state.prev_d < 0) != (delay < 0):
        f = q8(256 * abs(state.prev_d), abs(state.prev_d) + abs(delay))
        x = ((n - 1) << 8) + f
        if not state.found:
            state.pos, state.weight, state.qmax, state.count = x, q, q, 1
            state.found = True
        else:
            g = q8(256 * q, state.weight + q)
            state.pos = state.pos + (((x - state.pos) * g) >> 8)
            state.weight = min(WEIGHT_LIMIT, state.weight + q)
            state.qmax = max(state.qmax, q)
            state.count = min(COUNT_LIMIT, state.count + 1)
        crossing = x
    state.prev_d = delay
    state.prev_valid = valid
    return crossing


# ======================================================================
# Records
# ======================================================================

def slice_record(state, dropped=False):
    found = state.found and not dropped
    pos = state.pos if found else 0
    return ((pos & 0xFFFFFF) << 40) | ((state.qmax & 0xFF) << 32) | (int(found) << 31) \
        | (int(dropped) << 30) | ((state.count & 0x3) << 28)


def detection_record(record, beam, ping, calib_enable, calib):
    """Calibrated detection record made from one slice record."""
    pos = (record >> 40) & 0xFFFFFF
    qmax = (record >> 32) & 0xFF
    found = (record >> 31) & 1
    dropped = (record >> 30) & 1
    count = (record >> 28) & 0x3
    offset = to_signed(calib & 0xFFFFFF, 24)
    min_quality = (calib >> 24) & 0xFF
    if not found:
        value = 0
    elif calib_enable:
        value = min(max(pos + offset, 0), RANGE_LIMIT)
    else:
        value = pos
    weak = bool(found and calib_enable and qmax < min_quality)
    return (value << 40) | (qmax << 32) | ((beam & 0xFF) << 24) | ((ping & 0xFFFF) << 8) \
        | (count << 5) | (int(weak) << 2) | (dropped << 1) | found


def monitor_record(re, im):
    return ((int(re) & 0xFFFFFFFF) << 32) | (int(im) & 0xFFFFFFFF)


# ======================================================================
# Whole stream
# ======================================================================

class Result:
    def __init__(self):
        self.det = []
        self.det_alt = None
        self.mon = []
        self.mon_at = []
        self.errors = 0
        self.offered = 0
        self.pings = []
        self.placement = []
        self.crossings = []
        self.slots = []


def run(words, config, config2=None, calib2=None, lags=LAGS):
    """Records of a stream offered after config has been written.

    config applies to ping 0 and config2, when given, to every later ping.
    calib2 replaces the CALIB table after ping 0 ends, and ping 0 then also
    gets its records with calib2 in det_alt.
    """
    if config2 is not None and config2.calib != config.calib:
        raise ValueError("config2 must keep the CALIB entries of config")

    result = Result()
    result.offered = len(words)
    pings, result.errors, result.placement, open_ping = frame(words)
    if open_ping is not None:
        raise ValueError("the stream ends inside a ping")
    result.pings = pings

    samples = np.array([unpack_pair(w)[2] for w in words], dtype=np.int64).reshape(-1, 4)
    states = [BeamState() for _ in range(BEAMS)]

    for ping in pings:
        ping.config = config if ping.number == 0 or config2 is None else config2
        monitored = ping.config.monitored_beam if ping.config.monitor_enable else None
        crossings = [[] for _ in range(BEAMS)]
        slots = [None] * BEAMS

        for beam in range(BEAMS):
            indices = ping.pairs[beam]
            if not indices:
                continue
            slot = beam_slots(samples[indices], lags)
            slots[beam] = slot
            for n in range(len(indices)):
                x = detect(states[beam], n, int(slot["delay"][n]), int(slot["q"][n]), ping.config)
                if x is not None:
                    crossings[beam].append((n, x))

        # monitor records leave in pair order, one slot at a time
        if monitored is not None and slots[monitored] is not None:
            slot = slots[monitored]
            for n, index in enumerate(ping.pairs[monitored]):
                for position in range(lags):
                    result.mon.append(monitor_record(slot["sums_re"][n, position],
                                                     slot["sums_im"][n, position]))
                    result.mon_at.append(index)

        table = calib2 if (calib2 is not None and ping.number > 0) else ping.config.calib
        for beam in range(BEAMS):
            record = slice_record(states[beam])
            result.det.append(detection_record(record, beam, ping.number,
                                               ping.config.calib_enable, table[beam]))
        if calib2 is not None and ping.number == 0:
            result.det_alt = [detection_record(slice_record(states[beam]), beam, 0,
                                               ping.config.calib_enable, calib2[beam])
                              for beam in range(BEAMS)]

        result.crossings.append(crossings)
        result.slots.append(slots)

    return result
