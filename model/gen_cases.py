#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import onyx_model as model  # noqa: E402
from onyx_model import (  # noqa: E402
    CONTROL, ERRORS, EVENTS, GAIN, LATENCY, LOST, PEDESTAL, STATUS, TAP, THRESHOLD,
    AcceptLog, Config, Event, make_link_word, process_event, template_coefficients,
)

GENERATOR = "model/gen_cases.py"
STREAM_CROSSINGS = 1024
PULSE_TAPS = [205, 1024, 614, 205]

# Action codes, shared with tb/onyx_clu_tb.sv
WRITE, READ, POLL, CONFIGURE, ACCEPT, CHECK_BUSY = 0x01, 0x02, 0x03, 0x04, 0x05, 0x06
CORE_RESET, RX_RESET, RO_RESET, RO_READY, DRAIN, END = 0x07, 0x08, 0x09, 0x0A, 0x0B, 0x0C
READ_AT_ACCEPT = 0x0D
INJECT, LINK_DELAY, RX_CLOCK, WATCHDOG = 0x10, 0x11, 0x12, 0x13
SERVE, LOSE, OPTIONAL, IGNORE = 0, 1, 2, 3
EQUAL, NOT_EQUAL, SERVED_COUNT = 0, 1, 2
READY_LOW, READY_HIGH, READY_RANDOM = 0, 1, 2

# Bounds the schedule assumes of the design: event time within the 800-cycle
# requirement, and an unqueued event written out within 1600 cycles of its accept.
EVENT_CYCLES_MAX = 800
EVENT_LATENCY_MAX = 1600
LOSSLESS_CROSSINGS = 82
ACCESS_CROSSINGS = 6
ERRORS_ALL = 0x1FFFFF


# LINK STREAM

class Stream:
    """Periodic link data: per crossing five words, realistic pulses and noise."""

    def __init__(self, seed=7):
        rng = random.Random(seed)
        self.baseline = [200 + rng.randint(-15, 15) for _ in range(25)]
        signal = [[0.0] * 25 for _ in range(STREAM_CROSSINGS)]
        exact = set()

        def add_pulse(start, crystal, amplitude):
            for t in range(4):
                signal[(start + t) % STREAM_CROSSINGS][crystal] += amplitude * PULSE_TAPS[t] / 1024

        def add_shower(start, row, column, energy):
            for dr in (-1, 0, 1):
                for dc in (-1, 0, 1):
                    r, c = row + dr, column + dc
                    if not (0 <= r < 5 and 0 <= c < 5):
                        continue
                    if dr == 0 and dc == 0:
                        share = 1.0
                    elif dr == 0 or dc == 0:
                        share = rng.uniform(0.05, 0.2)
                    else:
                        share = rng.uniform(0.01, 0.06)
                    add_pulse(start, 5 * r + c, energy * share)

        # quiet and crafted zones are kept free of random showers
        reserved = set(range(190, 240)) | set(range(290, 340)) | set(range(860, 930))
        reserved |= set(range(390, 420)) | set(range(495, 530))

        # random showers, about one per seven crossings
        self.showers = []
        crossing = 0
        while crossing < STREAM_CROSSINGS:
            crossing += 1 + int(rng.expovariate(1 / 6))
            if crossing >= STREAM_CROSSINGS or any((crossing + t) % STREAM_CROSSINGS in reserved
                                                   for t in range(-2, 6)):
                continue
            energy = math.exp(rng.uniform(math.log(60), math.log(3000)))
            add_shower(crossing, rng.randrange(5), rng.randrange(5), energy)
            self.showers.append(crossing)

        # pulse starting one crossing ahead of a window at T = 404
        add_shower(400, 2, 2, 1500)

        # heavy pileup, the energy of a cluster at T = 511 saturates
        for start in (510, 511, 512):
            for r in (1, 2, 3):
                for c in (0, 1, 2):
                    add_pulse(start, 5 * r + c, 2600 if (r, c) == (2, 1) else 1700)

        # twin crystals (1,1) and (1,2) with equal samples, a raster tie at T = 212
        for crossing in range(190, 240):
            for x in (6, 7):
                exact.add((crossing, x))
        twin = [0.0] * STREAM_CROSSINGS
        for t in range(4):
            twin[212 + t] = 800 * PULSE_TAPS[t] / 1024

        # two pulses one crossing apart on (3,3), amplitudes found to fit equal at T = 312
        for crossing in range(290, 340):
            exact.add((crossing, 18))
        plateau_pair = find_plateau_pair(self.baseline[18])
        plateau = [0.0] * STREAM_CROSSINGS
        for start, amplitude in zip((312, 313), plateau_pair):
            for t in range(4):
                plateau[start + t] += amplitude * PULSE_TAPS[t] / 1024

        # samples
        self.samples = []
        for crossing in range(STREAM_CROSSINGS):
            row = []
            for x in range(25):
                if (crossing, x) in exact:
                    extra = twin[crossing] if x in (6, 7) else plateau[crossing]
                    value = self.baseline[x] + round(extra)
                else:
                    value = round(self.baseline[x] + signal[crossing][x] + rng.gauss(0, 1.5))
                row.append(max(0, min(4095, value)))
            self.samples.append(row)
        self.words = [[make_link_word(self.samples[c][5 * n:5 * n + 5], c) for n in range(5)]
                      for c in range(STREAM_CROSSINGS)]

    def word(self, crossing, link):
        return self.words[crossing % STREAM_CROSSINGS][link]


def find_plateau_pair(pedestal):
    """Two pulse amplitudes one crossing apart that the fit returns as equal."""
    gram, gain = template_coefficients(PULSE_TAPS)
    config = Config(gram=gram, gain=gain, taps=PULSE_TAPS, pedestals=[pedestal] * 25)
    for first in range(600, 900, 7):
        for second in range(first - 200, first + 200):
            d = [0.0] * 11
            for start, amplitude in ((3, first), (4, second)):
                for t in range(4):
                    if start + t < 11:
                        d[start + t] += amplitude * PULSE_TAPS[t] / 1024
            samples = [[pedestal + round(v)] * 25 for v in d]
            a = model.fit(model.correlate(samples, config), config)[0]
            if a[3] == a[4] and a[3] > a[2] and a[3] > 100:
                return first, second
    raise RuntimeError("no plateau pair found")


class LinkView:
    """Words as stored in the ring: the stream with injected faults, by crossing."""

    def __init__(self, stream, injections):
        self.stream = stream
        self.injections = injections

    def __getitem__(self, crossing):
        words = []
        for link in range(5):
            word = self.stream.word(crossing, link)
            kind, mask = self.injections.get((link, crossing), (None, 0))
            if kind == "xor":
                word ^= mask
            words.append(word)
        return words

    def valid(self, crossing):
        return all(self.injections.get((link, crossing), (None,))[0] != "invalid"
                   for link in range(5))


# CONFIGURATIONS

def config_sets(stream):
    gram, gain = template_coefficients(PULSE_TAPS)
    nominal = Config(latency=100, threshold=40, gain=gain, gram=gram, taps=PULSE_TAPS,
                     pedestals=list(stream.baseline))
    # A template with undershoot has a negative G_2, so negative partial sums and
    # their rounding reach the amplitudes.
    bipolar_taps = [-150, 1024, 500, -300]
    bipolar_gram, bipolar_gain = template_coefficients(bipolar_taps)
    bipolar = Config(latency=48, threshold=60, gain=bipolar_gain, gram=bipolar_gram,
                     taps=bipolar_taps, pedestals=[p - 3 for p in stream.baseline])
    # A large negative G_1 feeds every amplitude from its neighbours, so residuals
    # and amplitudes reach their clamps. The template is scaled up to bring the gain
    # below 16384, where a clamped residual still shows in the amplitude.
    large_taps = [round(1.3 * t) for t in PULSE_TAPS]
    large_gram, large_gain = template_coefficients(large_taps)
    large_gram[1] = -8000
    extreme = Config(latency=48, threshold=40, gain=large_gain, gram=large_gram,
                     taps=large_taps, pedestals=list(stream.baseline))
    # Uncalibrated pedestals, a template at 0.6 scale and half gain give large
    # amplitudes on every crystal, so energies saturate and noise makes many records.
    small_taps = [round(0.6 * t) for t in PULSE_TAPS]
    small_gram, small_gain = template_coefficients(small_taps)
    stress = Config(latency=100, threshold=3, gain=small_gain // 2, gram=small_gram,
                    taps=small_taps, pedestals=[0] * 25)
    noisy = Config(latency=100, threshold=3, gain=gain, gram=gram, taps=PULSE_TAPS,
                   pedestals=[p - 4 for p in stream.baseline])
    # A short latency lets the ring turn contiguous again soon after a gap.
    short = Config(latency=16, threshold=40, gain=gain, gram=gram, taps=PULSE_TAPS,
                   pedestals=list(stream.baseline))
    return {"nominal": nominal, "bipolar": bipolar, "extreme": extreme, "stress": stress,
            "noisy": noisy, "short": short}


# SCHEDULE

class Run:
    def __init__(self, name, stream, configs, seed):
        self.name = name
        self.stream = stream
        self.configs = configs
        self.rng = random.Random(seed)
        self.actions = []
        self.set_names = []
        self.blocks = []
        self.block_words = 0
        self.injections = {}
        self.log = AcceptLog()
        self.cursor = 0
        self.registers = {}
        self.config = Config()
        self.run_bit = False
        self.raw = False
        self.served = []               # accept cycle and estimated trailer cycle
        self.last_served = -10 ** 6
        self.last_gap = 0
        self.lost_pending = False
        self.stats = {"events": 0, "records": 0, "saturated": 0, "raw": 0, "max_records": 0,
                      "ties": 0, "plateaus": 0, "position_0_fit": 0, "candidates": 0}

    # ACTIONS

    def action(self, code, anchor=None, delay=0, args=(0, 0, 0), note="", cost=0):
        anchor = self.cursor if anchor is None else anchor
        self.actions.append((anchor, code, delay, *[a & 0xFFFFFFFF for a in args], note))
        if code < INJECT:
            self.cursor = max(self.cursor, anchor + cost)
        return anchor

    def at(self, crossing):
        assert crossing >= self.cursor, (self.name, crossing, self.cursor)
        self.cursor = crossing

    def write(self, address, data, note=""):
        self.action(WRITE, args=(address, data, 0), note=note or f"write {address:#06x}",
                    cost=ACCESS_CROSSINGS)
        if address == CONTROL:
            self.run_bit = bool(data & 1)
            self.raw = bool(data & 2)
        elif address != ERRORS and self.quasi_static_allowed():
            self.registers[address] = data
            self.config = Config.from_registers(self.registers)

    def quasi_static_allowed(self):
        return not self.run_bit and not self.in_flight_possible()

    def read(self, address, value, mask=0xFFFFFFFF, op=EQUAL, note=""):
        self.action(READ, args=(address | (op << 16), mask, value),
                    note=note or f"read {address:#06x}", cost=ACCESS_CROSSINGS)

    def poll(self, address, value, mask, timeout, expected, op=EQUAL, note=""):
        anchor = self.action(POLL, args=(address | (op << 16) | (timeout << 20), mask, value),
                             note=note)
        self.cursor = anchor + expected

    def check_busy(self, level, anchor):
        self.action(CHECK_BUSY, anchor, args=(level, 0, 0), note=f"l0_busy {level}")

    def configure(self, name):
        config = self.configs[name]
        assert self.quasi_static_allowed()
        if name not in self.set_names:
            self.set_names.append(name)
        writes = config.registers()
        self.action(CONFIGURE, args=(self.set_names.index(name), 0, 0), note=f"configure {name}",
                    cost=ACCESS_CROSSINGS * len(writes))
        for address, data in writes:
            self.registers[address] = data
        self.config = Config.from_registers(self.registers)
        assert self.config == config

    def startup(self, config="nominal", control=0x1, errors=None):
        self.at(20)
        self.read(STATUS, 0x05, note="status after reset")
        if errors is None:
            self.write(ERRORS, ERRORS_ALL, note="clear errors")
        else:
            self.read(ERRORS, errors[0], errors[1], note="errors after reset")
        self.configure(config)
        self.read(LATENCY, self.config.latency)
        self.read(PEDESTAL + 24, self.config.pedestals[24])
        self.write(CONTROL, control, note="run")

    def anchor_of(self, crossing):
        return crossing + self.config.latency + 1

    # ACCEPTS

    def estimated_in_flight(self, cycle):
        return sum(1 for accept, trailer in self.served if trailer > cycle)

    def in_flight_possible(self):
        return self.estimated_in_flight(2 * self.cursor) > 0

    def note_served(self, anchor):
        cycle = 2 * anchor
        previous = self.served[-1][1] if self.served else 0
        trailer = max(cycle + EVENT_LATENCY_MAX, previous + EVENT_CYCLES_MAX)
        self.served.append((cycle, trailer))
        self.last_served = anchor

    def accept(self, anchor, kind, delay=0, guaranteed=False, measure=False, gap=False,
               misaligned=False, bcid=None, crossing=None, status=None, note=""):
        """Accept driven at link-0 crossing anchor; the window T follows the latency.

        With status (shown, not shown), a STATUS read starts one edge ahead of
        the accept and must return one of the two values."""
        assert anchor >= self.cursor, (self.name, anchor, self.cursor)
        crossing = anchor - self.config.latency - 1 if crossing is None else crossing
        bcid = crossing % 4096 if bcid is None else bcid
        offset = 0xFFFFFFFF
        if kind in (SERVE, OPTIONAL):
            self.check_servable(anchor, kind, guaranteed)
            number, lost_count, lost_first = self.log.serve()
            event = Event(crossing=crossing, bcid=bcid, raw=self.raw, lost_count=lost_count,
                          lost_first=lost_first, gap=gap, misaligned=misaligned,
                          config=self.config)
            offset = self.add_block(event, number, anchor)
            self.note_served(anchor)
            self.lost_pending = False
        elif kind == LOSE:
            self.log.lose(bcid)
            self.lost_pending = True
        flags = bcid | (kind << 12) | (guaranteed << 16) | (measure << 17)
        code, extra = ACCEPT, 0
        if status is not None:
            code, extra = READ_AT_ACCEPT, status[0] | (status[1] << 16)
        self.action(code, anchor, delay, args=(flags, offset, extra),
                    note=note or f"accept {'MXOI'[kind]} bcid {bcid:#05x} T {crossing}")
        self.cursor = anchor + (ACCESS_CROSSINGS if status is not None else 0)

    def check_servable(self, anchor, kind, guaranteed):
        """Serve and guaranteed accepts only where every lossless condition holds."""
        self.stats["candidates"] += 1
        if kind == OPTIONAL:
            assert not self.lost_pending, "lost accepts must be reported by a served accept"
            if not guaranteed:
                return
        assert self.run_bit, (self.name, anchor)
        assert anchor - self.last_served >= LOSSLESS_CROSSINGS, (self.name, anchor)
        assert anchor >= self.last_gap + self.config.latency + 8 + 6, (self.name, anchor)
        if kind == SERVE:
            assert self.estimated_in_flight(2 * anchor) <= 3, (self.name, anchor)

    def add_block(self, event, number, anchor):
        view = LinkView(self.stream, self.injections)
        for j in range(model.WINDOW + 3):
            assert view.valid(event.crossing - 3 + j), (self.name, anchor)
        result = process_event(view, event, number)
        if event.misaligned:
            assert not event.raw
            for shift in range(-8, 4):
                moved = Event(crossing=event.crossing + shift, config=event.config)
                check = process_event(view, moved, number)
                assert not check.clusters and not check.parity_error, (self.name, shift)
        self.tally(result, event.config)
        records = len(result.clusters)
        offset = self.block_words
        header = (len(result.words) << 16) | (records << 8)
        self.blocks.append((offset, header, result.words,
                            f"event {number} bcid {event.bcid:#05x} T {event.crossing}"
                            f" anchor {anchor}"))
        self.block_words += 1 + len(result.words)
        return offset

    def tally(self, result, config):
        stats = self.stats
        stats["events"] += 1
        stats["records"] += len(result.clusters)
        stats["max_records"] = max(stats["max_records"], len(result.clusters))
        stats["saturated"] += sum(1 for c in result.clusters if c.energy == 65535)
        stats["raw"] += result.words[0] >> 3 & 1
        a = result.amplitudes
        for cluster in result.clusters:
            x = 5 * cluster.row + cluster.column
            k = cluster.position
            if k + 1 < len(a[x]) and a[x][k] == a[x][k + 1]:
                stats["plateaus"] += 1
            for dr in (0, 1):
                for dc in (-1, 0, 1):
                    r, c = cluster.row + dr, cluster.column + dc
                    if (dr, dc) > (0, 0) and 0 <= r < 5 and 0 <= c < 5 and a[5 * r + c][k] == a[x][k]:
                        stats["ties"] += 1
        if any(a[x][0] > config.threshold and a[x][0] > a[x][1] for x in range(25)):
            stats["position_0_fit"] += 1

    # FAULTS, RESETS, CLOCKS

    def inject_invalid(self, crossing, link):
        self.injections[(link, crossing)] = ("invalid", 0)
        self.action(INJECT, crossing, args=(link | (1 << 4), 0, 0),
                    note=f"link {link} invalid at {crossing}")
        self.last_gap = max(self.last_gap, crossing)

    def inject_xor(self, crossing, link, mask, note):
        self.injections[(link, crossing)] = ("xor", mask)
        self.action(INJECT, crossing, args=(link | (2 << 4), mask & 0xFFFFFFFF, mask >> 32),
                    note=note)

    def inject_id(self, crossing, link, step):
        word = self.stream.word(crossing, link)
        bad = ((crossing + step) & 7) << 60
        mask = (word & (7 << 60)) ^ bad
        if bin(mask).count("1") % 2:
            mask |= 1 << 63
        self.inject_xor(crossing, link, mask, f"link {link} id {step:+d} at {crossing}")
        self.last_gap = max(self.last_gap, crossing + 1)

    def core_reset(self, cycles, bcid):
        self.action(CORE_RESET, args=(cycles, bcid, 0), note="core reset",
                    cost=cycles // 2 + 2 + ACCESS_CROSSINGS)
        self.log.reset()
        self.lost_pending = False
        self.registers = {}
        self.config = Config()
        self.run_bit = self.raw = False
        self.served = []
        self.last_gap = self.cursor

    def rx_reset(self, cycles):
        anchor = self.action(RX_RESET, args=(cycles, 0, 0), note="rx reset", cost=1)
        self.last_gap = anchor + cycles + 3
        return anchor + cycles

    def ro_reset(self, cycles):
        return self.action(RO_RESET, args=(cycles, 0, 0), note="ro reset", cost=1)

    def ro_ready(self, mode):
        self.action(RO_READY, args=(mode, 0, 0), note=f"ro_ready {['low', 'high', 'random'][mode]}")

    def rx_clock(self, crossing, ppm, step_ps=0, span=0):
        self.action(RX_CLOCK, crossing, args=(ppm, step_ps, span),
                    note=f"rx clock {ppm:+d} ppm step {step_ps} ps span {span}")

    def finish(self, status=0x03, errors=0, errors_mask=ERRORS_ALL):
        self.action(DRAIN, note="drain")
        self.cursor += 4
        self.read(STATUS, status, note="status at end")
        self.read(ERRORS, errors, errors_mask, note="errors at end")
        self.read(LOST, 0, note="nothing lost unreported")
        self.read(EVENTS, 0, op=SERVED_COUNT, note="served accepts")
        self.end()

    def end(self):
        self.action(END, note="end")
        limit = max(a[0] for a in self.actions) + 3000
        self.actions.insert(0, (limit, WATCHDOG, 0, 0, 0, 0, "watchdog"))

    # FILES

    def save(self, directory):
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "config.mem"), "w") as out:
            out.write(f"// generated by {GENERATOR}: register address and data, sets end in fffffffe\n")
            for name in self.set_names:
                out.write(f"// set {self.set_names.index(name)}: {name}\n")
                for address, data in self.configs[name].registers():
                    out.write(f"{address:08x} {data:08x}\n")
                out.write("fffffffe 00000000\n")
            out.write("ffffffff 00000000\n")
        with open(os.path.join(directory, "actions.mem"), "w") as out:
            out.write(f"// generated by {GENERATOR}: anchor code delay arg0 arg1 arg2\n")
            for anchor, code, delay, arg0, arg1, arg2, note in self.actions:
                out.write(f"{anchor:08x} {code:08x} {delay:08x} {arg0:08x} {arg1:08x} {arg2:08x}"
                          f" // {note}\n")
            out.write("ffffffff 00000000 00000000 00000000 00000000 00000000\n")
        with open(os.path.join(directory, "expected.mem"), "w") as out:
            out.write(f"// generated by {GENERATOR}: per block a count word, then the words\n")
            for offset, header, words, note in self.blocks:
                out.write(f"// {offset:#06x} {note}\n{header:08x}\n")
                for start in range(0, len(words), 8):
                    out.write(" ".join(f"{w:08x}" for w in words[start:start + 8]) + "\n")
            out.write("ffffffff\n")


# RUNS

def run_workload(run):
    run.startup()
    anchor = 300
    showers = sorted(run.stream.showers)
    for _ in range(32):
        if run.rng.random() < 0.7:
            crossing = anchor - 101
            start = next((s for s in showers if s >= crossing % STREAM_CROSSINGS),
                         showers[0] + STREAM_CROSSINGS)
            anchor += start - crossing % STREAM_CROSSINGS + run.rng.randint(0, 2)
        raw = run.rng.random() < 0.3
        if raw != run.raw:
            run.at(anchor - 10)
            run.write(CONTROL, 0x1 | (raw << 1), note="raw on" if raw else "raw off")
        run.accept(anchor, OPTIONAL, guaranteed=True)
        anchor += LOSSLESS_CROSSINGS + int(run.rng.expovariate(1 / 318))
    run.at(anchor)
    run.write(CONTROL, 0x1, note="burst, raw off")
    anchor += 10
    for index in range(60):
        run.accept(anchor, OPTIONAL, guaranteed=True, measure=index >= 8)
        anchor += LOSSLESS_CROSSINGS
    run.at(anchor + 50)
    run.finish()


def run_core_reset(run):
    run.startup(config="noisy", control=0x3)
    run.ro_ready(READY_RANDOM)
    for anchor in (300, 400, 500):
        run.accept(anchor, SERVE)
    for anchor in (600, 700, 800):
        run.accept(anchor, OPTIONAL, guaranteed=True)
    run.at(870)
    run.core_reset(18, 0x5A5)
    run.at(run.cursor + 4)
    run.read(CONTROL, 0)
    run.read(ERRORS, 0, note="errors after core reset")
    run.read(LOST, 0, note="first-cycle accept ignored")
    run.read(EVENTS, 0)
    run.read(LATENCY, 100)
    run.read(THRESHOLD, 0)
    run.read(GAIN, 0)
    run.read(TAP + 3, 0)
    run.read(PEDESTAL + 12, 0)
    lost_anchor = run.cursor + 2
    run.accept(lost_anchor, LOSE, note="accept with run clear")
    lost_bcid = (lost_anchor - 101) % 4096
    run.at(lost_anchor + 2)
    run.read(LOST, (lost_bcid << 8) | 1, note="one lost accept")
    run.configure("nominal")
    run.write(CONTROL, 0x3, note="run again")
    run.ro_ready(READY_HIGH)
    start = max(run.cursor + 4, run.last_gap + 120)
    for anchor in (start, start + 100, start + 200):
        run.accept(anchor, SERVE)
    run.at(start + 260)
    run.finish()


def run_rx_reset(run):
    run.startup(control=0x3)
    run.accept(300, SERVE)
    run.accept(400, SERVE)
    run.at(470)
    rise = run.rx_reset(10)
    run.at(rise + 12)
    run.accept(rise + 12, LOSE, note="accept while the ring refills")
    run.at(rise + 20)
    run.read(STATUS, 0, 0x2, note="ring not contiguous")
    run.check_busy(1, rise + 100 + 5)
    run.check_busy(0, rise + 100 + 22)
    run.at(rise + 100 + 26)
    run.read(ERRORS, 0, 0x1F83FF, note="no overrun, parity, skew or write error")
    run.accept(rise + 140, SERVE)
    for anchor in (rise + 340, rise + 540):
        run.accept(anchor, OPTIONAL, guaranteed=True)
    run.at(rise + 600)
    run.finish(errors_mask=0x1F83FF)


def run_ro_reset(run):
    run.startup(control=0x3)
    run.ro_ready(READY_RANDOM)
    for anchor in (300, 400, 500):
        run.accept(anchor, SERVE)
    run.at(780)
    fall = run.ro_reset(12)
    run.accept(fall + 5, LOSE, note="accept during ro reset")
    run.at(fall + 16)
    run.ro_ready(READY_HIGH)
    run.accept(900, SERVE)
    for anchor in (1000, 1100):
        run.accept(anchor, OPTIONAL, guaranteed=True)
    run.at(1160)
    run.finish()


def run_ro_stall(run):
    run.ro_ready(READY_LOW)
    run.startup(config="noisy", control=0x3)
    anchor = 300
    while anchor < 2100:
        run.accept(anchor, OPTIONAL, guaranteed=True)
        anchor += LOSSLESS_CROSSINGS
    run.at(anchor)
    run.read(STATUS, 0x24, 0x3D, note="four in flight, busy, not idle")
    run.check_busy(1, run.cursor)
    run.ro_ready(READY_RANDOM)
    anchor = run.cursor + 10
    while anchor < 3300:
        run.accept(anchor, OPTIONAL, guaranteed=True)
        anchor += LOSSLESS_CROSSINGS
    run.at(anchor)
    run.ro_ready(READY_HIGH)
    run.finish()


def run_busy_burst(run):
    run.startup(config="stress")
    run.accept(300, SERVE)
    run.accept(300, LOSE, note="accept on the next edge")
    for anchor in range(302, 340, 2):
        run.accept(anchor, LOSE)
    run.accept(400, SERVE)
    run.at(410)
    run.read(LOST, 0, note="lost count reported")
    run.write(CONTROL, 0x0, note="run clear")
    first = run.cursor + 4
    run.accept(first, LOSE, note="saturating burst")
    for _ in range(259):
        run.accept(first, LOSE)
    run.at(first + 140)
    run.read(LOST, (((first - 101) % 4096) << 8) | 255, note="saturated at 255")
    run.read(STATUS, 0x06, 0x06, note="contiguous, busy")
    run.write(STATUS, 0xFFFF, note="read-only, ignored")
    run.write(0x0029, 0x1234, note="unmapped, ignored")
    run.read(0x0029, 0)
    run.read(0x8000, 0)
    run.read(ERRORS, 0, note="no write error")
    run.write(CONTROL, 0x3, note="run, raw on")
    run.accept(run.cursor + 10, SERVE)
    pileup = run.cursor + 100
    pileup += (511 - (pileup - 101)) % STREAM_CROSSINGS
    run.accept(pileup, OPTIONAL, guaranteed=True, note="heavy pileup")
    run.write(CONTROL, 0x1, note="raw off")
    for anchor in (run.cursor + 100, run.cursor + 200):
        run.accept(anchor, OPTIONAL, guaranteed=True)
    run.at(run.cursor + 60)
    run.finish()


def run_link_skew(run):
    run.action(LINK_DELAY, 0, args=(2, 1, 0), note="link 2 one crossing late")
    run.action(LINK_DELAY, 0, args=(4, 3, 0), note="link 4 three crossings late")
    run.startup(control=0x3, errors=(1 << 19, 0x1F83FF))
    run.write(ERRORS, ERRORS_ALL, note="clear errors")
    run.read(ERRORS, 1 << 19, note="skew of link 4 again")
    run.write(ERRORS, 1 << 19, note="clear while skewed")
    run.read(ERRORS, 1 << 19, note="the error wins")
    for crossing in (212, 1024 + 312, 2048 + 404, 3072 + 511):
        run.accept(run.anchor_of(crossing), SERVE)
    run.write(CONTROL, 0x1, note="raw off")
    run.accept(run.cursor + 100, SERVE)
    run.at(run.cursor + 60)
    run.finish(errors=1 << 19)


def run_clock_ratio(run):
    run.rx_clock(0, 0, step_ps=5, span=2500)
    run.startup(control=0x1)
    anchor = 300
    while anchor < 7400:
        if 5150 <= anchor < 5400:
            anchor = 5400
            run.at(5200)
            run.read(ERRORS, 0, note="no overrun at 2:1")
            run.rx_clock(5300, 5000)
        raw = run.rng.random() < 0.3
        if raw != run.raw:
            run.at(anchor - 10)
            run.write(CONTROL, 0x1 | (raw << 1), note="raw on" if raw else "raw off")
        run.accept(anchor, OPTIONAL, guaranteed=True)
        anchor += 200 + run.rng.randrange(200)
    run.at(anchor)
    run.finish()


def run_rx_fast(run):
    run.startup(control=0x1)
    run.rx_clock(400, -5000)
    run.at(420)
    run.poll(ERRORS, 0, 0x1F, 1900, 40, op=NOT_EQUAL, note="wait for overrun")
    run.read(ERRORS, 0x1F, 0x1F, note="overrun on every link")
    run.read(STATUS, 0, 0x2, note="ring refilling")
    run.check_busy(1, run.cursor)
    run.read(ERRORS, 0, 0xF83E0, note="no parity or skew error")
    run.end()


def run_errors(run):
    run.startup(control=0x3, errors=(0, ERRORS_ALL))
    first = run.anchor_of(300 - 101)
    window = first - 101
    run.inject_xor(window + 2, 1, 1 << 5, "link 1 parity in a window")
    run.inject_xor(330, 4, 1 << 63, "link 4 parity outside windows")
    run.accept(first, SERVE)
    run.at(400)
    run.read(ERRORS, (1 << 6) | (1 << 9), note="parity on links 1 and 4")
    run.write(ERRORS, (1 << 6) | (1 << 9))
    run.read(ERRORS, 0)
    run.inject_invalid(450, 0)
    run.at(460)
    run.read(STATUS, 0, 0x2, note="gap, ring not contiguous")
    run.accept(470, LOSE, note="lost after a gap")
    run.accept(520, LOSE, note="lost after a gap")
    run.check_busy(1, 450 + 100 + 5)
    run.check_busy(0, 450 + 100 + 20)
    run.inject_xor(580 - 101 - 4, 2, 1 << 63, "link 2 parity just before a window")
    run.inject_xor(580 - 101 + 8, 2, 1 << 63, "link 2 parity just after the window")
    run.accept(580, SERVE)
    run.at(600)
    run.read(ERRORS, 1 << 10, 0x7C00, note="id gap on link 0")
    run.inject_id(700, 3, 2)
    run.accept(720, LOSE, note="lost after an id error")
    gap_event = 840
    run.accept(gap_event, SERVE, gap=True, note="gap during the window read")
    run.inject_invalid(gap_event + 2, 2)
    misaligned = 1000
    run.write(CONTROL, 0x1, note="raw off")
    run.accept(misaligned, SERVE, misaligned=True, bcid=(misaligned - 101 + 4) % 4096,
               note="accept four crossings early, misaligned")
    run.write(CONTROL, 0x3, note="raw on")
    run.accept(1100, SERVE)
    run.at(1160)
    run.finish(errors=(1 << 7) | (1 << 10) | (1 << 12) | (1 << 13))


def run_config_running(run):
    run.startup(control=0x3)
    nominal = run.configs["nominal"]
    for anchor in (300, 400, 500):
        run.accept(anchor, SERVE)
    run.at(510)
    run.write(THRESHOLD, 999, note="rejected while running")
    run.read(ERRORS, 1 << 20, 1 << 20, note="write error")
    run.read(THRESHOLD, nominal.threshold)
    run.write(TAP, 0x123, note="rejected while running")
    run.read(TAP, nominal.taps[0] & 0xFFF)
    run.write(ERRORS, 1 << 20)
    run.read(ERRORS, 0, 1 << 20)
    run.write(CONTROL, 0x1, note="raw off while running")
    run.accept(600, SERVE)
    run.at(640)
    run.write(CONTROL, 0x0, note="run clear with events in flight")
    run.check_busy(1, run.cursor + 2)
    run.accept(run.cursor + 4, LOSE, note="accept with run clear")
    run.at(run.cursor + 2)
    run.read(STATUS, 0x04, 0x05, note="busy, not idle")
    run.write(GAIN, 1, note="rejected, not idle")
    run.read(ERRORS, 1 << 20, 1 << 20)
    run.write(ERRORS, 1 << 20)
    run.poll(STATUS, 0x01, 0x01, 3000, 2100 - run.cursor, note="wait for idle")
    run.served = []
    run.read(STATUS, 0x07, note="idle, contiguous, busy")
    run.write(THRESHOLD, 0xABCD0011, note="bits outside the field")
    run.read(THRESHOLD, 0x0011)
    run.write(CONTROL, 0xFFFFFFFC, note="bits outside the fields")
    run.read(CONTROL, 0)
    run.configure("bipolar")
    run.read(ERRORS, 0, 1 << 20, note="no write error")
    for address, data in run.configs["bipolar"].registers():
        run.read(address, data, note=f"read back {address:#06x}")
    run.write(CONTROL, 0x3, note="run with the new configuration")
    run.read(CONTROL, 0x3)
    start = run.cursor + 10
    run.accept(start, SERVE)
    for anchor in (start + 100, start + 200, start + 300):
        run.accept(anchor, OPTIONAL, guaranteed=True)

    run.at(start + 310)
    run.write(CONTROL, 0x0, note="run clear")
    run.poll(STATUS, 0x01, 0x01, 3000, 1400, note="wait for idle")
    run.served = []
    run.configure("extreme")
    run.write(CONTROL, 0x1, note="run with full-scale gain")
    start = run.cursor + 10
    for anchor in (start, start + 100, start + 200, start + 300):
        run.accept(anchor, OPTIONAL, guaranteed=True)
    run.at(start + 360)
    run.finish()


def run_edges(run):
    run.startup(config="short")
    # A STATUS read whose request is sampled one edge ahead of a served accept
    # shows the event in flight and l0_busy, or neither.
    run.accept(300, SERVE, status=(0x0E, 0x03), note="accept one edge into a STATUS read")

    # Eight gaps in a row during the window read, from the first rx edge after
    # the serving edge.
    run.accept(550, SERVE, gap=True, note="eight gaps during the window read")
    for crossing in range(551, 559):
        run.inject_invalid(crossing, 2)

    # One gap, and one accept for each of six serving edges around the edge
    # at which the core counts it. The word sampled at an rx edge is counted
    # at the fourth core edge after it, and an accept driven at the first
    # core edge after that rx edge is served at the second. Accepts served up
    # to the counting edge carry the gap flag, one served at the next edge
    # has its window before the gap, and later ones are lost.
    gap = 800
    for offset, kind in ((-3, SERVE), (-2, SERVE), (-1, SERVE), (0, SERVE), (1, SERVE), (2, LOSE)):
        edge = offset + 2                   # edges after the accept's first edge
        anchor = gap - 1 if edge < 0 else gap
        run.accept(anchor, kind, delay=edge + 2 if edge < 0 else edge, gap=offset <= 0,
                   note=f"accept served {offset:+d} edges from the counting edge of a gap at {gap}")
        run.inject_invalid(gap, 4)
        gap += 300
    run.accept(gap, SERVE, note="reports the lost accept")
    run.at(gap + 60)
    run.finish(errors=(1 << 12) | (1 << 14))


RUNS = [
    ("workload", run_workload),
    ("core_reset", run_core_reset),
    ("rx_reset", run_rx_reset),
    ("ro_reset", run_ro_reset),
    ("ro_stall", run_ro_stall),
    ("busy_burst", run_busy_burst),
    ("link_skew", run_link_skew),
    ("clock_ratio", run_clock_ratio),
    ("rx_fast", run_rx_fast),
    ("errors", run_errors),
    ("config_running", run_config_running),
    ("edges", run_edges),
]


def save_links(stream, path):
    with open(path, "w") as out:
        out.write(f"// generated by {GENERATOR}: one crossing a line, link 0 first\n")
        for crossing in range(STREAM_CROSSINGS):
            out.write(" ".join(f"{stream.word(crossing, n):016x}" for n in range(5)) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    stream = Stream()
    configs = config_sets(stream)
    os.makedirs(args.out, exist_ok=True)
    save_links(stream, os.path.join(args.out, "links.mem"))
    for index, (name, build) in enumerate(RUNS):
        if args.only and name not in args.only:
            continue
        run = Run(name, stream, configs, seed=1000 + index)
        build(run)
        run.save(os.path.join(args.out, name))
        stats = " ".join(f"{key}={value}" for key, value in run.stats.items())
        print(f"{name:15s} actions={len(run.actions):4d} words={run.block_words:6d} {stats}")


if __name__ == "__main__":
    main()
