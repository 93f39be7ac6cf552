#!/usr/bin/env python3
# ======================================================================
# gen_cases.py : writes tests/cases; never edit its output by hand
# ======================================================================

import argparse
import filecmp
import os
import shutil
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bdu_model as bm  # noqa: E402

import numpy as np  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
CASE_FILES = ("config.hex", "config2.hex", "calib2.hex", "pairs.hex", "det.hex",
              "det_alt.hex", "mon.hex", "mon_at.hex", "count.hex")
FULL_GATE = bm.gate_word(0, 0xFFFF)
GATE_BITS = 16


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# ======================================================================
# Signals
# ======================================================================

def to_int16(values):
    return np.clip(np.rint(values), -32768, 32767).astype(np.int64)


def complex_noise(rng, count):
    return rng.normal(size=count) + 1j * rng.normal(size=count)


def band_limited(rng, times, sigma=1.2):
    """Complex noise low-passed by a Gaussian kernel, sampled at any time."""
    start = int(np.floor(times.min())) - 8
    stop = int(np.ceil(times.max())) + 8
    knots = np.arange(start, stop + 1)
    weights = rng.normal(size=len(knots)) + 1j * rng.normal(size=len(knots))
    kernel = np.exp(-0.5 * ((times[:, None] - knots[None, :]) / sigma) ** 2)
    scale = np.sqrt(np.sum(np.exp(-((np.arange(-8, 9) / sigma) ** 2))) * 2)
    return kernel @ weights / scale


def echo(rng, count, center, width, slope, amplitude, noise, carrier=0.03):
    """Port and starboard halves of a bottom echo whose delay crosses zero at center.

    The starboard half lags the port half by slope * (n - center) samples.
    """
    n = np.arange(count, dtype=np.float64)
    delay = slope * (n - center)
    port_time, starboard_time = n + delay / 2, n - delay / 2
    signal = band_limited(rng, np.concatenate((port_time, starboard_time)))
    signal *= np.exp(2j * np.pi * carrier * np.concatenate((port_time, starboard_time)))
    envelope = amplitude * np.exp(-0.5 * ((n - center) / width) ** 2)
    port = envelope * signal[:count] + noise * complex_noise(rng, count)
    starboard = envelope * signal[count:] + noise * complex_noise(rng, count)
    return np.stack([to_int16(port.real), to_int16(port.imag),
                     to_int16(starboard.real), to_int16(starboard.imag)], axis=1)


def put_term(data, k, lag, port, starboard):
    """A product term p[k] * conj(s[k - lag]), present in slots k + 4 to k + 11."""
    data[k, 0], data[k, 1] = to_int16(port.real), to_int16(port.imag)
    data[k - lag, 2], data[k - lag, 3] = to_int16(starboard.real), to_int16(starboard.imag)


def crossing_event(data, rng, n_cross, lead, first_lag, second_lag):
    """Two terms whose peak lags have opposite signs, so the delay changes sign at n_cross.

    The second term is the stronger, and lead is the number of slots in which
    the first one is alone.
    """
    phase = np.exp(2j * np.pi * rng.uniform(0, 1, 4))
    strength = rng.uniform(2000, 9000)
    put_term(data, n_cross - 4 - lead, first_lag, strength * phase[0], strength * phase[1])
    put_term(data, n_cross - 4, second_lag, 2.2 * strength * phase[2], 2.2 * strength * phase[3])


def beam_echoes(rng, count, centers, amplitude=9000.0, noise=150.0, quiet=()):
    data = np.zeros((count, bm.BEAMS, 4), dtype=np.int64)
    for beam in range(bm.BEAMS):
        if beam in quiet:
            data[:, beam] = echo(rng, count, centers[beam], 6, 0.2, 0.0, noise)
            continue
        slope = rng.uniform(0.15, 0.35) * rng.choice([-1, 1])
        width = 5 + beam % 4
        data[:, beam] = echo(rng, count, centers[beam], width, slope, amplitude, noise)
    return data


def calib_table(rng, spread=2048, quality=(100, 256)):
    offsets = rng.integers(-spread, spread, bm.BEAMS)
    qualities = rng.integers(quality[0], quality[1], bm.BEAMS)
    return [bm.calib_word(int(o), int(q)) for o, q in zip(offsets, qualities)]


# ======================================================================
# Streams
# ======================================================================

def ping_words(data, first=True, last=True, stop=None):
    """Pairs of one ping in beam order; stop = (sample, beam) of its last pair."""
    count = len(data)
    stop = stop if stop is not None else (count - 1, bm.BEAMS - 1)
    words = []
    for n in range(stop[0] + 1):
        for beam in range(bm.BEAMS):
            if (n, beam) > stop:
                break
            words.append(bm.pack_pair(*data[n, beam], first=first and n == 0 and beam == 0,
                                      last=last and (n, beam) == stop))
    return words


def discarded(rng, count, marks=None):
    words = []
    for index in range(count):
        values = rng.integers(-4000, 4000, 4)
        words.append(bm.pack_pair(*values, last=bool(marks and index in marks)))
    return words


# ======================================================================
# Output
# ======================================================================

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(out_dir, name, words, config, config2=None, calib2=None, unspecified=()):
    result = bm.run(words, config, config2, calib2)
    short = [ping.number for ping in result.pings if not ping.payload_specified]
    require(short == list(unspecified), name + ": pings shorter than 16 samples")

    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)
    for file_name in ("config2.hex", "calib2.hex", "det_alt.hex"):
        path = os.path.join(folder, file_name)
        if os.path.exists(path):
            os.remove(path)

    write_lines(os.path.join(folder, "config.hex"), config.words(), 8)
    if config2 is not None:
        write_lines(os.path.join(folder, "config2.hex"), config2.words(), 8)
    if calib2 is not None:
        write_lines(os.path.join(folder, "calib2.hex"), calib2, 8)
        write_lines(os.path.join(folder, "det_alt.hex"), result.det_alt, 16)
    write_lines(os.path.join(folder, "pairs.hex"), words, 18)
    write_lines(os.path.join(folder, "det.hex"), result.det, 16)
    write_lines(os.path.join(folder, "mon.hex"), result.mon, 16)
    write_lines(os.path.join(folder, "mon_at.hex"), result.mon_at, 8)
    write_lines(os.path.join(folder, "count.hex"),
                [result.offered, len(result.det), len(result.mon), result.errors], 8)
    return result


def found_beams(result, ping):
    return [beam for beam in range(bm.BEAMS) if result.det[256 * ping + beam] & 1]


def crossing_samples(result, ping, beam):
    return [n for n, _ in result.crossings[ping][beam]]


def ungated(config):
    return bm.Config(config.control, FULL_GATE, config.threshold, config.calib)


def gate_flipped(config, field, bit):
    start, end = config.gate_start, config.gate_end
    if field == "start":
        start ^= 1 << bit
    else:
        end ^= 1 << bit
    return bm.Config(config.control, bm.gate_word(start, end), config.threshold, config.calib)


def detector_records(result, ping, config):
    """Slice records of one ping with only the detector run again under config."""
    records = []
    for beam in range(bm.BEAMS):
        state = bm.BeamState()
        slot = result.slots[ping][beam]
        for n in range(len(slot["delay"])):
            bm.detect(state, n, int(slot["delay"][n]), int(slot["q"][n]), config)
        records.append(bm.slice_record(state))
    return records


# ======================================================================
# Cases
# ======================================================================

def case_workload(out_dir):
    rng = np.random.default_rng(101)
    calib = calib_table(rng, quality=(120, 256))
    calib[17] = bm.calib_word(-0x800000, 0)
    calib[99] = bm.calib_word(-0x7FFFFF, 0)
    calib[200] = bm.calib_word(0x7FFFFF, 255)
    require(bm.slice_position(3) == 3, "workload: monitor at the far end of the chain")
    config = bm.Config(bm.control_word(True, True, 3), bm.gate_word(6, 60), 190, calib)

    words = []
    for ping in range(2):
        centers = [14 + (37 * beam + 19 * ping) % 38 for beam in range(bm.BEAMS)]
        quiet = [beam for beam in range(bm.BEAMS) if beam % 23 == 11]
        words += ping_words(beam_echoes(rng, 64, centers, quiet=quiet))
    result = write_case(out_dir, "workload", words, config)

    require(len(words) >= 16384, "workload: at least 16,384 pairs")
    for ping in range(2):
        found = found_beams(result, ping)
        require(len(found) >= 0.75 * bm.BEAMS, "workload: most beams find a crossing")
        counts = [(result.det[256 * ping + beam] >> 5) & 3 for beam in found]
        require(counts.count(1) and counts.count(2) and counts.count(3), "workload: all counts")
        require(any(result.det[256 * ping + beam] & 4 for beam in found), "workload: weak flags")
    clamped = [result.det[256 * ping + 17] for ping in range(2)]
    require(any(r & 1 and r >> 40 == 0 for r in clamped), "workload: range clamped at 0")
    return result


def case_fullscale(out_dir):
    rng = np.random.default_rng(202)
    count = 24
    constant = {0: [16384, 0, 16384, 0],
                1: [-32768, -32768, -32768, -32768],
                2: [16384, 0, -16384, 0],
                6: [-32768, -32768, -32768, 32767],
                7: [32767, 32767, -32768, -32768]}
    data = np.zeros((count, bm.BEAMS, 4), dtype=np.int64)
    for beam in range(bm.BEAMS):
        pattern = beam % 8
        if pattern in constant:
            data[:, beam] = constant[pattern]
        elif pattern == 3:
            sign = rng.choice([-1, 1], count)
            data[:, beam, 0] = data[:, beam, 2] = 16384 * sign
        else:
            port = rng.choice([-32768, 32767], size=(count, 2))
            starboard = port if pattern == 4 else np.where(port == -32768, 32767, -32768)
            data[:, beam, :2], data[:, beam, 2:] = port, starboard
    config = bm.Config(bm.control_word(True, False, 1), FULL_GATE, 0)
    result = write_case(out_dir, "fullscale", ping_words(data), config)

    slots = result.slots[0]
    require(slots[1]["sums_re"].max() == 1 << 30, "fullscale: lag sum 2^30 on the corner beam")
    require(slots[1]["pp"].max() == 1 << 31, "fullscale: power 2^31 on the corner beam")
    require(int(slots[0]["q"][-1]) == 255 and int(slots[1]["q"][-1]) == 255, "fullscale: q values")
    for beam in range(8):
        require(slots[beam]["m"].max() <= 1 << 32, "fullscale: magnitude within 2^32")
    return result


def case_echo2(out_dir):
    rng = np.random.default_rng(303)
    strong = np.zeros((32, bm.BEAMS, 4), dtype=np.int64)
    strong[:20] = rng.integers(-300, 300, size=(20, bm.BEAMS, 4))
    signs = rng.choice([-22360, 22360], size=(12, bm.BEAMS, 2))
    strong[20:, :, :2] = signs
    strong[20:, :, 2:] = signs
    centers = [4 + (beam * 7) % 14 for beam in range(bm.BEAMS)]
    weak = beam_echoes(rng, 24, centers, amplitude=200.0, noise=4.0)
    config = bm.Config(bm.control_word(True, False, 66), FULL_GATE, 100)
    result = write_case(out_dir, "echo2", ping_words(strong) + ping_words(weak), config)

    require(int(result.slots[0][66]["sums_re"][:, 0].max()) >= 4.9e8, "echo2: C[0] near 5e8")
    require(len(found_beams(result, 1)) >= 0.5 * bm.BEAMS, "echo2: weak ping finds crossings")
    return result


def case_onset(out_dir):
    rng = np.random.default_rng(404)
    count = 32
    amplitudes = [1000, 8000, 32767, -32768]
    calib = calib_table(rng)
    config = bm.Config(bm.control_word(True, True, 42), FULL_GATE, 0, calib)

    words = []
    impulses = []
    for ping in range(2):
        data = np.zeros((count, bm.BEAMS, 4), dtype=np.int64)
        for beam in range(bm.BEAMS):
            group = beam % 6
            j0 = 3 + (beam * 7 + ping * 5) % (10 if group == 2 else 20)
            value = amplitudes[(beam + ping) % 4]
            if group in (0, 2):
                data[j0, beam, 2] = data[j0 - 3, beam, 0] = value
                impulses.append((ping, beam, j0))
            if group == 1:
                data[j0, beam, 0] = data[j0 - 3, beam, 2] = value
            if group == 2:
                data[j0 + 10, beam, 0] = data[j0 + 7, beam, 2] = value
            if group == 3:
                data[j0 - 3:, beam, 0] = value
                data[j0:, beam, 2] = value
            if group == 4:
                complex_value = [value, -value if value > -32768 else 32767]
                data[j0, beam, 2:] = data[j0 - 3, beam, :2] = complex_value
        words += ping_words(data)
    result = write_case(out_dir, "onset", words, config)

    column = bm.lag_order().index(0)
    for ping, beam, j0 in impulses:
        slot = result.slots[ping][beam]
        for n in range(j0 + 1, j0 + 4):
            require(slot["ps"][n, column] == 0 and slot["q"][n] > 0,
                    "onset: zero Ps[0] with coherence from the peak lag")
    require(all(crossing_samples(result, p, b) for p in range(2) for b in range(2, 256, 6)),
            "onset: forward then reverse impulse crosses")
    return result


def case_short(out_dir):
    rng = np.random.default_rng(505)
    count = 16
    calib = calib_table(rng)
    config = bm.Config(bm.control_word(True, True, 255), bm.gate_word(0, 15), 32, calib)

    words = []
    for ping in range(4):
        centers = [4 + (beam * 5 + ping * 3) % 9 for beam in range(bm.BEAMS)]
        data = beam_echoes(rng, count, centers)
        for beam in range(252, 256):
            event = np.zeros((count, 4), dtype=np.int64)
            crossing_event(event, rng, count - 1, lead=5, first_lag=2, second_lag=-2)
            data[:, beam] = event
        words += ping_words(data)
    result = write_case(out_dir, "short", words, config)

    for ping in range(4):
        for beam in range(252, 256):
            require(crossing_samples(result, ping, beam) == [count - 1],
                    "short: crossing in the last sample of beam %d" % beam)
    return result


def case_framing(out_dir):
    rng = np.random.default_rng(606)
    config = bm.Config(bm.control_word(True, False, 101), bm.gate_word(2, 60), 120)

    def data(count):
        centers = [5 + (beam * 11) % (count - 8) for beam in range(bm.BEAMS)]
        return beam_echoes(rng, count, centers)

    words = discarded(rng, 5, marks={1})
    words += ping_words(data(21), last=False, stop=(20, 99))
    words += ping_words(data(18), last=False)
    words += ping_words(data(18), stop=(17, 252))
    words += discarded(rng, 40)
    words += [bm.pack_pair(*rng.integers(-4000, 4000, 4), first=True, last=True)]
    words += discarded(rng, 400, marks={7, 300})
    words += ping_words(data(16))
    result = write_case(out_dir, "framing", words, config, unspecified=[3])

    reasons = [ping.closed_by for ping in result.pings]
    require(reasons == ["bf_first", "bf_first", "early bf_last", "early bf_last", "bf_last"],
            "framing: closing reasons")
    require(result.errors == 4, "framing: four framing errors")
    require([p.samples for p in result.pings] == [21, 18, 18, 1, 16], "framing: ping lengths")
    return result


def case_config(out_dir):
    rng = np.random.default_rng(707)
    calib = calib_table(rng)
    config = bm.Config(bm.control_word(True, True, 77), bm.gate_word(2, 30), 100, calib)
    config2 = bm.Config(bm.control_word(True, False, 78), bm.gate_word(6, 60), 100, calib)
    plans = [(40, [10, 29, 30, 31, 35, 39]), (64, [6, 7, 30, 45, 60, 61])]

    words = []
    events = []
    for ping, (count, samples) in enumerate(plans):
        centers = [8 + (beam * 13 + ping * 5) % (count - 14) for beam in range(bm.BEAMS)]
        data = beam_echoes(rng, count, centers)
        for beam in range(bm.BEAMS):
            if beam % 8 >= 6:
                continue
            n_cross = samples[(beam // 8 + beam) % 6]
            lead = min(5, n_cross - 4)
            event = np.zeros((count, 4), dtype=np.int64)
            crossing_event(event, rng, n_cross, lead=lead, first_lag=-2, second_lag=1)
            data[:, beam] = event
            events.append((ping, beam, n_cross))
        words += ping_words(data)
    result = write_case(out_dir, "config", words, config, config2)
    other = bm.run(words, ungated(config), ungated(config2))

    active = [config, config2]
    for ping, beam, n_cross in events:
        require(crossing_samples(other, ping, beam) == [n_cross], "config: one crossing per event")
        gate = active[ping]
        inside = gate.gate_start <= n_cross - 1 and n_cross <= gate.gate_end
        require(bool(result.det[256 * ping + beam] & 1) == inside, "config: gate of the ping")
    swapped = bm.run(words, config2, config)
    require(swapped.det[:256] != result.det[:256], "config: the gates differ in ping 0")
    return result


def case_gate(out_dir):
    rng = np.random.default_rng(1010)
    calib = calib_table(rng)
    config = bm.Config(bm.control_word(True, True, 150), bm.gate_word(6, 21), 100, calib)
    config2 = bm.Config(bm.control_word(True, True, 150), bm.gate_word(9, 42), 100, calib)
    plans = [(32, config), (52, config2)]

    # Crossings on both sides of each gate edge, every kind in every slice
    words = []
    events = []
    for ping, (count, gate) in enumerate(plans):
        start, end = gate.gate_start, gate.gate_end
        samples = [start, start + 1, (start + end) // 2, end - 1, end, end + 1]
        centers = [8 + (beam * 11 + ping * 7) % (count - 14) for beam in range(bm.BEAMS)]
        data = beam_echoes(rng, count, centers)
        for beam in range(bm.BEAMS):
            kind = (beam // bm.SLICES + ping) % 8
            if kind >= len(samples):
                continue
            n_cross = samples[kind]
            event = np.zeros((count, 4), dtype=np.int64)
            lead = min(5, n_cross - 4)
            crossing_event(event, rng, n_cross, lead=lead, first_lag=-2, second_lag=1)
            data[:, beam] = event
            events.append((ping, beam, n_cross))
        words += ping_words(data)
    result = write_case(out_dir, "gate", words, config, config2)
    other = bm.run(words, ungated(config), ungated(config2))

    for ping, beam, n_cross in events:
        require(crossing_samples(other, ping, beam) == [n_cross], "gate: one crossing per event")
        gate = plans[ping][1]
        inside = gate.gate_start <= n_cross - 1 and n_cross <= gate.gate_end
        require(bool(result.det[256 * ping + beam] & 1) == inside, "gate: gate of the ping")

    # Any one bit of either gate edge, inverted, changes a record of every slice
    for ping, (_, gate) in enumerate(plans):
        records = detector_records(result, ping, gate)
        for field in ("start", "end"):
            for bit in range(GATE_BITS):
                changed = detector_records(result, ping, gate_flipped(gate, field, bit))
                for position in range(bm.SLICES):
                    beams = range(position, bm.BEAMS, bm.SLICES)
                    require(any(records[b] != changed[b] for b in beams),
                            "gate: bit %d of the gate %s in ping %d decides no record of slice %d"
                            % (bit, field, ping, position))
    return result


def case_calib(out_dir):
    rng = np.random.default_rng(808)
    calib = calib_table(rng, spread=4096, quality=(120, 256))
    calib2 = calib_table(rng, spread=4096, quality=(120, 256))
    calib[5] = bm.calib_word(-0x7FFFFF, 0)
    config = bm.Config(bm.control_word(True, True, 130), bm.gate_word(4, 40), 140, calib)

    words = []
    for ping, count in enumerate((24, 32)):
        centers = [8 + (beam * 17 + ping * 3) % (count - 14) for beam in range(bm.BEAMS)]
        words += ping_words(beam_echoes(rng, count, centers))
    result = write_case(out_dir, "calib", words, config, calib2=calib2)

    found = found_beams(result, 0)
    require(len(found) >= 0.5 * bm.BEAMS, "calib: beams with crossings")
    require(all(result.det[b] != result.det_alt[b] for b in found), "calib: tables differ")
    return result


def case_monitor(out_dir):
    rng = np.random.default_rng(909)
    require(bm.slice_position(8) == 0, "monitor: monitor at the near end of the chain")
    centers = [8 + (beam * 19) % 18 for beam in range(bm.BEAMS)]
    config = bm.Config(bm.control_word(True, False, 8), bm.gate_word(4, 28), 140)
    result = write_case(out_dir, "monitor", ping_words(beam_echoes(rng, 32, centers)), config)
    require(len(result.mon) == 32 * bm.LAGS, "monitor: every slot of beam 8")
    return result


def case_owed(out_dir):
    rng = np.random.default_rng(1111)
    count = 16
    pings = 4
    config = bm.Config(bm.control_word(False, False, 0), bm.gate_word(0, count - 1), 32)

    words = []
    for ping in range(pings):
        centers = [4 + (beam * 3 + ping * 5) % 9 for beam in range(bm.BEAMS)]
        words += ping_words(beam_echoes(rng, count, centers))
    result = write_case(out_dir, "owed", words, config)

    # A record sent for the wrong ping must differ from the right one
    payload = ~((0xFF << 24) | (0xFFFF << 8)) & ((1 << 64) - 1)
    for first in range(pings):
        for second in range(first + 1, pings):
            for position in range(bm.SLICES):
                beams = range(position, bm.BEAMS, bm.SLICES)
                differ = sum((result.det[256 * first + b] ^ result.det[256 * second + b]) & payload != 0
                             for b in beams)
                require(differ >= 0.75 * len(beams),
                        "owed: pings %d and %d share records in slice %d" % (first, second, position))
    return result


def case_burst(out_dir):
    rng = np.random.default_rng(1212)
    pings = 256
    config = bm.Config(bm.control_word(False, False, 0), FULL_GATE, 0)
    words = [bm.pack_pair(*rng.integers(-4000, 4000, 4), first=True, last=True) for _ in range(pings)]
    result = write_case(out_dir, "burst", words, config, unspecified=list(range(pings)))

    require(len(result.pings) == pings and result.errors == pings, "burst: one framing error a ping")
    return result


CASES = [("workload", case_workload), ("fullscale", case_fullscale), ("echo2", case_echo2),
         ("onset", case_onset), ("short", case_short), ("framing", case_framing),
         ("config", case_config), ("gate", case_gate), ("calib", case_calib),
         ("monitor", case_monitor), ("owed", case_owed), ("burst", case_burst)]


# ======================================================================
# Main
# ======================================================================

def folder_size(folder):
    return sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))


def generate(out_dir, quiet=False):
    for name, function in CASES:
        result = function(out_dir)
        if not quiet:
            print("%-10s %7d pairs %5d det %5d mon %2d framing %9d bytes"
                  % (name, result.offered, len(result.det), len(result.mon), result.errors,
                     folder_size(os.path.join(out_dir, name))))


def compare(out_dir):
    different = []
    for name, _ in CASES:
        for file_name in CASE_FILES:
            fresh = os.path.join(out_dir, name, file_name)
            stored = os.path.join(CASES_DIR, name, file_name)
            if os.path.exists(fresh) != os.path.exists(stored):
                different.append(os.path.join(name, file_name))
            elif os.path.exists(fresh) and not filecmp.cmp(fresh, stored, shallow=False):
                different.append(os.path.join(name, file_name))
    return different


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=CASES_DIR, help="case folder (default tests/cases)")
    parser.add_argument("--check", action="store_true",
                        help="regenerate in a scratch folder and compare with tests/cases")
    args = parser.parse_args()

    try:
        if args.check:
            parent = os.path.join(ROOT, "build", "model")
            try:
                os.makedirs(parent, exist_ok=True)
            except OSError:
                parent = None
            scratch = tempfile.mkdtemp(prefix="check_", dir=parent)
            try:
                generate(scratch, quiet=True)
                different = compare(scratch)
            finally:
                shutil.rmtree(scratch)
            for path in different:
                print("differs from the generator: " + path)
            print("%d case files differ" % len(different))
            return 1 if different else 0
        generate(args.out)
    except CaseError as error:
        print("case error: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
