#!/usr/bin/env python3
"""Writes tests/cases/<run>.hex for each bench run from the reference model.

A case file is read by $readmemh into 32-bit words. Its first line names this
generator. Then come records, one a line, a tag word followed by its fields
(negative values in two's complement), with an optional comment:

  E0 epoch samples                       reset epoch and its length in input samples
  A0 key value                           a number that the run's bench code uses
  C1 address data                        register write, in order, after initialisation
  5E stream start cosine sine            CW from input sample start on: c, -s, -c, s, ...
  4E seed bits                           LFSR noise of the epoch, 0 bits for none
  CD sample channel word                 command word sampled with that input sample
  5B channel n                           snapshot read after decision n
  5A channel n a b s10f ff s10r fr k causes   model values of decision n
  7A channel first last causes           decisions first to last all violate with causes
  57 channel sample                      latency step starting at that input sample
  D0 channel element base other          two values of a de-embedding word that the bench toggles
  D1 channel state a b                   model a and b with the words of set bits of state at other
  FF                                     end of file

Records after an E0 belong to that epoch. Epoch 0 starts at the first reset,
and each later epoch at the next rst_adc_n that the run's bench code applies.
"""

import argparse
import copy
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rfpm_model as model  # noqa: E402

# PARAMETER KEYS
KEY_CONFIG = 0x01             # decision by which the configuration writes must be done
KEY_END = 0x02                # last decision of the epoch that the bench runs to
KEY_CLEAR = 0x04              # decision after which the bench clears the latches
KEY_ROUND_FIRST = 0x10
KEY_ROUND_LENGTH = 0x11
KEY_ROUNDS = 0x12
KEY_ROUND_CLEAR = 0x13        # decision of a round, counted from its first, at which the bench clears
KEY_EVENT = 0x20              # decisions at which the run's own steps happen
KEY_EVENT_2 = 0x21
KEY_EVENT_3 = 0x22
KEY_EVENT_4 = 0x23
KEY_EVENT_5 = 0x24
KEY_TAPS = 0x31               # FIR taps that the case was written for

DESIGN_MAC_UNITS = 3          # the design's MAC_UNITS; the model itself defaults to 4

WRITE_MICROSECONDS = 1.2      # one ring write with its handshake, with margin
DECISION_MICROSECONDS = 0.8


def fir_taps(mac_units):
    """Windowed-sinc low-pass, sinc(0.45 n) under a Hamming window, DC gain 1 exactly (sum 32768)."""
    count = 4 * mac_units
    n = np.arange(count) - (count - 1) / 2
    taps = np.sinc(0.45 * n) * np.hamming(count)
    taps = np.round(taps / taps.sum() * 32768).astype(int)
    taps[count // 2] += 32768 - int(taps.sum())
    return [int(value) for value in taps]


def q14(value):
    return int(round(value * 16384))


def polar(amplitude, degrees):
    angle = math.radians(degrees)
    return amplitude * math.cos(angle), amplitude * math.sin(angle)


def adc_level(value):
    """ADC CW amplitude whose CIC output (x16) and unit-gain FIR give value."""
    return max(-2048, min(2047, int(round(value / 16))))


class Epoch:
    def __init__(self, samples, mac_units):
        self.stimulus = model.Stimulus(samples)
        self.registers = model.Registers(mac_units)
        self.writes = []
        self.parameters = {}
        self.reads = []
        self.steps = []
        self.tables = []
        self.results = None

    def write(self, address, data):
        self.writes.append((address, data & 0xFFFFFFFF))
        self.registers.write(address, data)

    def channel_write(self, channel, offset, data):
        self.write(model.channel_address(channel, offset), data)

    def config_decisions(self):
        """Decisions that the configuration writes take, with margin."""
        return int(math.ceil((len(self.writes) + 8) * WRITE_MICROSECONDS / DECISION_MICROSECONDS)) + 12


class Case:
    def __init__(self, name, mac_units):
        self.name = name
        self.mac_units = mac_units
        self.epochs = []

    def epoch(self):
        """A new reset epoch; its run sets the stimulus length."""
        epoch = Epoch(0, self.mac_units)
        epoch.parameters[KEY_TAPS] = 4 * self.mac_units
        self.epochs.append(epoch)
        return epoch

    def evaluate(self):
        for epoch in self.epochs:
            epoch.results = model.run(epoch.stimulus, epoch.registers)

    def lines(self):
        out = ["// Written by model/gen_cases.py from the reference model; do not edit.",
               "// run %s, %d taps" % (self.name, 4 * self.mac_units)]
        for number, epoch in enumerate(self.epochs):
            out.append(record(0xE0, number, epoch.stimulus.samples))
            for key, value in sorted(epoch.parameters.items()):
                out.append(record(0xA0, key, value))
            for address, data in epoch.writes:
                out.append(record(0xC1, address, data))
            stimulus = epoch.stimulus
            if stimulus.noise_bits:
                out.append(record(0x4E, stimulus.noise_seed, stimulus.noise_bits))
            for stream in range(model.STREAMS):
                for start, cosine, sine in stimulus.sorted_segments(stream):
                    out.append(record(0x5E, stream, start, cosine, sine))
            for sample, channel, word in stimulus.sorted_commands():
                out.append(record(0xCD, sample, channel, word))
            for channel, sample in epoch.steps:
                out.append(record(0x57, channel, sample))
            for fields in epoch.tables:
                out.append(record(*fields))
            needed = set()
            for channel, n in thin_reads(epoch.reads):
                out.append(record(0x5B, channel, n))
                for near in range(n - 1, n + 5):
                    if 0 <= near < epoch.results[channel].decisions:
                        needed.add((channel, near))
            for channel, n in sorted(needed):
                result = epoch.results[channel]
                out.append(record(0x5A, channel, n, *result.snapshot(n), result.causes[n]))
            for channel in range(model.CHANNELS):
                for first, last, causes in epoch.results[channel].violations():
                    out.append(record(0x7A, channel, first, last, causes))
        out.append(record(0xFF))
        return out


def record(tag, *fields):
    return " ".join(["%02x" % tag] + ["%08x" % (value & 0xFFFFFFFF) for value in fields])


# COMMON SETTINGS
AMP_LO_09 = q14(0.81)
AMP_HI_11 = q14(1.21)
PHASE_TAN_10 = q14(math.tan(math.radians(10)))
CMD_FLOOR_1000 = 1000 * 1000
ABS_FLOOR_2000 = 2000 * 2000


def base_config(epoch, mac_units, holdoff=2, windows=True):
    """Short hold-off, FIR taps and the usual windows; the channels stay disarmed."""
    if holdoff is not None:
        epoch.write(model.ADDR_HOLDOFF, holdoff)
    for index, tap in enumerate(fir_taps(mac_units)):
        epoch.write(model.ADDR_FIR_COEFF + index, tap)
    for channel in range(model.CHANNELS):
        epoch.channel_write(channel, model.CMD_FLOOR, CMD_FLOOR_1000)
        if windows:
            epoch.channel_write(channel, model.AMP_LO, AMP_LO_09)
            epoch.channel_write(channel, model.AMP_HI, AMP_HI_11)
            epoch.channel_write(channel, model.PHASE_TAN, PHASE_TAN_10)
            epoch.channel_write(channel, model.ABS_FLOOR, ABS_FLOOR_2000)


SETTLE = 16                   # decisions from the first stimulus to the first clear
FIRST_READ = 16               # decisions the first clear and the cause clears take


def finish_config(epoch, arm=0xFF, reserve=0):
    """Arms the channels and returns the first decision that may carry stimulus.

    The bench clears the latches at KEY_CLEAR, SETTLE decisions later by default,
    so that the filters have settled on the new stimulus. reserve counts the decisions
    of ring work that the bench does before it configures.
    """
    epoch.write(model.ADDR_ARM, arm)
    config = epoch.config_decisions() + reserve
    epoch.parameters[KEY_CONFIG] = config
    epoch.parameters[KEY_CLEAR] = config + 2 + SETTLE
    return config + 2


def steady_cw(epoch, channel, start, forward, reflected=(0.0, 0.0)):
    """Forward and reflected CW of the given FIR-output I/Q from input sample start."""
    epoch.stimulus.segment(2 * channel, start, adc_level(forward[0]), adc_level(forward[1]))
    epoch.stimulus.segment(2 * channel + 1, start, adc_level(reflected[0]), adc_level(reflected[1]))


def command_at(epoch, frame, channel, value, offset=None, rng=None):
    """Command word sent somewhere in the frame before 'frame', so Hsnap[frame] holds it."""
    if offset is None:
        offset = rng.randrange(64) if rng else 20
    epoch.stimulus.command(model.FRAME * (frame - 1) + offset, channel,
                           int(round(value[0])), int(round(value[1])))


READ_SPACING = 12             # decisions a snapshot read of eight accesses takes, with margin


def thin_reads(reads):
    """Sorted reads, dropping any that the bench could not reach in time."""
    kept = []
    for channel, n in sorted(reads, key=lambda item: item[1]):
        if not kept or n - kept[-1][1] >= READ_SPACING:
            kept.append((channel, n))
    return kept


def schedule_reads(epoch, first, last, spacing, channels=range(model.CHANNELS)):
    channels = list(channels)
    index = 0
    for n in range(first, last, spacing):
        epoch.reads.append((channels[index % len(channels)], n))
        index += 1


def assert_clean(case, epoch, first, last, channels=range(model.CHANNELS)):
    for channel in channels:
        for start, end, causes in epoch.results[channel].violations():
            if end >= first and start <= last:
                raise SystemExit("%s: channel %d violates at decisions %d-%d (causes %03x)"
                                 % (case.name, channel, start, end, causes))


def first_violation(epoch, channel, first, last=None):
    for start, end, causes in epoch.results[channel].violations():
        if end >= first and (last is None or start <= last):
            return max(start, first), causes
    return None, 0


REWRITE_DECISIONS = 310      # two sweeps of 72 rewrites, 16 clk_ring cycles apart, with margin


# RUNS
def workload(mac_units):
    case = Case("workload", mac_units)
    rng = random.Random(11)
    length = 1500
    epoch = case.epoch()
    base_config(epoch, mac_units)
    delays = [3, 4, 5, 4, 6, 2, 4, 5]
    matrices = []
    for channel in range(model.CHANNELS):
        matrix_set = (channel + 1) % 8
        elements = [polar(0.97, 2 * channel), polar(0.04, -30 + 5 * channel),
                    polar(0.02, 15), polar(1.03, -channel)]
        matrices.append(elements)
        for element, (i, q) in enumerate(elements):
            epoch.write(model.deembed_address(matrix_set, channel, element),
                        model.pack_iq(q14(i), q14(q)))
        # a different matrix in the set that the channel does not select
        epoch.write(model.deembed_address(channel, channel, 0), model.pack_iq(q14(0.5), 0))
        epoch.channel_write(channel, model.DELAY, delays[channel])
        epoch.channel_write(channel, model.LIM_FWD_10US, 12000 + 500 * channel)
        epoch.channel_write(channel, model.LIM_FWD_10MS, 11000 + 500 * channel)
        epoch.channel_write(channel, model.LIM_REF_10US, 3000 + 100 * channel)
        epoch.channel_write(channel, model.LIM_REF_10MS, 2500 + 100 * channel)
    active = sum(((channel + 1) % 8) << (3 * channel) for channel in range(model.CHANNELS))
    epoch.write(model.ADDR_ACTIVE_SET, active)
    epoch.write(model.ADDR_BLANKING, (15 << 16) | 2048)
    start = finish_config(epoch)
    clear = epoch.parameters[KEY_CLEAR]
    end = clear + length
    epoch.stimulus.samples = model.FRAME * (end + 2) + 64
    epoch.stimulus.noise_seed = 0x1234ABCD
    epoch.stimulus.noise_bits = 3

    # slowly varying commands, eight frames a step, the amplifier follows
    for channel in range(model.CHANNELS):
        m00, m01 = [complex(*element) for element in matrices[channel][:2]]
        base = 9000 + 1500 * channel
        phase = 45 * channel
        reflect_phase = 100 + 30 * channel
        for frame in range(start + 4 - delays[channel], end + 2, 8):
            step = (frame - start) / 8
            amplitude = base * (1 + 0.1 * math.sin(2 * math.pi * step / 25))
            angle = phase + 0.5 * step
            command = polar(amplitude, angle)
            command_at(epoch, frame, channel, command, rng=rng)
            reflected = complex(*polar(amplitude * (0.2 + 0.1 * math.cos(step / 7)), reflect_phase + step))
            forward = (complex(*command) - m01 * reflected) / m00
            begin = max(model.FRAME * (frame + delays[channel] - 4) + rng.randrange(64), model.FRAME * start)
            epoch.stimulus.segment(2 * channel, begin, adc_level(forward.real), adc_level(forward.imag))
            epoch.stimulus.segment(2 * channel + 1, begin, adc_level(reflected.real),
                                   adc_level(reflected.imag))
    # the bench rewrites active matrix words with their own values after the last snapshot
    rewrite = end - REWRITE_DECISIONS
    epoch.parameters.update({KEY_END: end, KEY_EVENT: rewrite})
    schedule_reads(epoch, clear + FIRST_READ, rewrite - 10, READ_SPACING)
    case.evaluate()
    assert_clean(case, epoch, clear - 1, end)
    return case


def latency(mac_units):
    case = Case("latency", mac_units)
    rounds = 64
    round_length = 24
    epoch = case.epoch()
    base_config(epoch, mac_units)
    start = finish_config(epoch)
    clear = epoch.parameters[KEY_CLEAR]
    first = clear + 8
    end = first + rounds * round_length + 4
    epoch.stimulus.samples = model.FRAME * (end + 2) + 64
    nominal = []
    for channel in range(model.CHANNELS):
        value = polar(12000 + 1000 * channel, 40 * channel + 10)
        nominal.append(value)
        command_at(epoch, 0, channel, value, offset=-200)
        steady_cw(epoch, channel, model.FRAME * start, value, polar(2000, 70 * channel))
    # a step of 1.25 times the amplitude at input phase 0 to 63 of the frame, ten frames long
    for number in range(rounds):
        step = model.FRAME * (first + number * round_length) + number
        for channel in range(model.CHANNELS):
            high = (nominal[channel][0] * 1.25, nominal[channel][1] * 1.25)
            epoch.stimulus.segment(2 * channel, step, adc_level(high[0]), adc_level(high[1]))
            epoch.stimulus.segment(2 * channel, step + 10 * model.FRAME,
                                   adc_level(nominal[channel][0]), adc_level(nominal[channel][1]))
            epoch.steps.append((channel, step))
    # the longer filters settle later after the step back
    clear_at = 17 + max(0, mac_units - 4)
    epoch.parameters.update({KEY_END: end, KEY_ROUND_FIRST: first, KEY_ROUND_LENGTH: round_length,
                             KEY_ROUNDS: rounds, KEY_ROUND_CLEAR: clear_at})
    case.evaluate()
    assert_clean(case, epoch, clear - 1, first)
    for number in range(rounds):
        begin = first + number * round_length
        for channel in range(model.CHANNELS):
            n, _ = first_violation(epoch, channel, begin, begin + round_length - 1)
            if n is None:
                raise SystemExit("latency: round %d channel %d never violates" % (number, channel))
            assert_clean(case, epoch, begin + clear_at, begin + round_length, [channel])
    return case


def reset_adc(mac_units):
    case = Case("reset_adc", mac_units)
    rng = random.Random(3)

    # traffic before the reset, with every delay line filled by a command
    before = case.epoch()
    base_config(before, mac_units)
    # words in the unselected sets that the bench reads back after the reset
    for matrix_set in range(1, 8):
        for element in range(4):
            before.write(model.deembed_address(matrix_set, matrix_set, element),
                         model.pack_iq(1000 * matrix_set + element, -77 * element))
    start = finish_config(before)
    clear = before.parameters[KEY_CLEAR]
    reset_at = max(clear + 40, 300)
    before.stimulus.samples = model.FRAME * (reset_at + 20) + 64
    for channel in range(model.CHANNELS):
        value = polar(10000 + 800 * channel, 25 * channel)
        steady_cw(before, channel, model.FRAME * start, value, polar(1500, 10 * channel))
        for frame in range(0, reset_at + 20):
            command_at(before, frame, channel, value, rng=rng)
    before.parameters[KEY_EVENT] = reset_at
    before.parameters[KEY_END] = reset_at
    schedule_reads(before, clear + FIRST_READ, reset_at - 12, READ_SPACING)

    # after the reset: words at edges 1, 2 and 3, a stale delay line, one channel disarmed;
    # the bench reads every reset value before it configures
    after = case.epoch()
    base_config(after, mac_units)
    after.channel_write(7, model.DELAY, 255)
    start = finish_config(after, arm=0xBF, reserve=200)
    clear = after.parameters[KEY_CLEAR]
    end = max(clear + 40, 300)
    after.stimulus.samples = model.FRAME * (end + 2) + 64
    word = polar(12000, 30)
    after.stimulus.command(1 - model.FIRST_SAMPLE_EDGE, 0, 9000, 0)
    after.stimulus.command(2 - model.FIRST_SAMPLE_EDGE, 1, 9000, 0)
    after.stimulus.command(3 - model.FIRST_SAMPLE_EDGE, 2, int(round(word[0])), int(round(word[1])))
    steady_cw(after, 2, model.FRAME * start, word)
    for channel in (3, 4, 5):
        value = polar(8000 + 2000 * channel, 60 * channel)
        command_at(after, 0, channel, value, offset=0)
        steady_cw(after, channel, model.FRAME * start, value, polar(1000, 0))
    # disarmed channel 6 is commanded with no RF: it records causes and leaves trip_global low
    command_at(after, 0, 6, polar(9000, 0), offset=0)
    after.parameters[KEY_END] = end
    schedule_reads(after, clear + FIRST_READ, end - 12, 15)
    case.evaluate()
    assert_clean(case, before, before.parameters[KEY_CLEAR] - 1, reset_at)
    assert_clean(case, after, clear - 1, end, [0, 1, 2, 3, 4, 5, 7])
    if after.results[6].causes[end] != model.AMPLITUDE | model.PHASE:
        raise SystemExit("reset_adc: disarmed channel 6 gives causes %03x" % after.results[6].causes[end])
    return case


def reset_ring(mac_units):
    case = Case("reset_ring", mac_units)
    epoch = case.epoch()
    base_config(epoch, mac_units)
    start = finish_config(epoch)
    clear = epoch.parameters[KEY_CLEAR]
    long_reset = clear + 30
    end = long_reset + 150
    epoch.stimulus.samples = model.FRAME * (end + 2) + 64
    for channel in range(model.CHANNELS):
        value = polar(9000 + 1000 * channel, 33 * channel)
        command_at(epoch, 0, channel, value, offset=-300)
        steady_cw(epoch, channel, model.FRAME * start, value, polar(1200, 45))
    # channel 3 goes over its window while the ring is in reset
    high = polar((9000 + 3000) * 1.4, 99)
    epoch.stimulus.segment(6, model.FRAME * (long_reset + 10) + 17, adc_level(high[0]), adc_level(high[1]))
    epoch.parameters.update({KEY_END: end, KEY_EVENT: long_reset})
    schedule_reads(epoch, clear + FIRST_READ, long_reset - 6, READ_SPACING)
    schedule_reads(epoch, long_reset + 90, end - 6, READ_SPACING)
    case.evaluate()
    assert_clean(case, epoch, clear - 1, end, [0, 1, 2, 4, 5, 6, 7])
    assert_clean(case, epoch, clear - 1, long_reset + 10, [3])
    n, _ = first_violation(epoch, 3, clear)
    if n is None or n > long_reset + 20:
        raise SystemExit("reset_ring: channel 3 must violate during the long ring reset")
    return case


def reset_both(mac_units):
    case = Case("reset_both", mac_units)
    for number in range(2):
        epoch = case.epoch()
        base_config(epoch, mac_units)
        start = finish_config(epoch, reserve=40)
        clear = epoch.parameters[KEY_CLEAR]
        end = clear + 60
        epoch.stimulus.samples = model.FRAME * (end + 2) + 64
        for channel in range(model.CHANNELS):
            value = polar(7000 + 1100 * channel, 20 * channel + 90 * number)
            command_at(epoch, 0, channel, value, offset=-100)
            steady_cw(epoch, channel, model.FRAME * start, value, polar(900, 30 * channel))
        epoch.parameters[KEY_END] = end
        schedule_reads(epoch, clear + FIRST_READ, end - 6, READ_SPACING)
    case.evaluate()
    for epoch in case.epochs:
        assert_clean(case, epoch, epoch.parameters[KEY_CLEAR] - 1, epoch.parameters[KEY_END])
    return case


def watchdog(mac_units):
    case = Case("watchdog", mac_units)
    epoch = case.epoch()
    base_config(epoch, mac_units)
    start = finish_config(epoch)
    clear = epoch.parameters[KEY_CLEAR]
    stop = clear + 20
    ring_reset = stop + 120
    test = ring_reset + 60
    end = test + 60
    epoch.stimulus.samples = model.FRAME * (end + 2) + 64
    for channel in range(model.CHANNELS):
        value = polar(11000 + 700 * channel, 15 * channel)
        command_at(epoch, 0, channel, value, offset=-50)
        steady_cw(epoch, channel, model.FRAME * start, value, polar(2500, 200))
    epoch.parameters.update({KEY_END: end, KEY_EVENT: stop, KEY_EVENT_2: ring_reset, KEY_EVENT_3: test})
    schedule_reads(epoch, stop + 90, ring_reset - 10, READ_SPACING)
    schedule_reads(epoch, ring_reset + 40, test - 10, READ_SPACING)
    schedule_reads(epoch, test + 30, end - 6, READ_SPACING)
    case.evaluate()
    assert_clean(case, epoch, clear - 1, end)
    return case


# the de-embedding words that the ring run toggles, m00, m01, m10 and m11
MATRIX_BASE = [(0.98, 2), (0.05, 30), (0.03, -60), (1.0, -3)]
MATRIX_OTHER = [(1.03, -3), (0.02, -50), (0.06, 45), (0.96, 4)]
SWEEP_DECISIONS = 480         # the de-embedding writes at all 64 phases of the frame, with margin


def ring(mac_units):
    """De-embedding writes in traffic, then the register checks on a disarmed block.

    Every word of the active sets is toggled between two values, so the matrix of a channel
    is one of 16 states. The model gives a and b of each state, and every state is clean.
    """
    case = Case("ring", mac_units)
    epoch = case.epoch()
    base_config(epoch, mac_units)
    sets = [(3 * channel + 1) % 8 for channel in range(model.CHANNELS)]
    words = []
    for channel in range(model.CHANNELS):
        pair = []
        for element in range(4):
            values = []
            for amplitude, degrees in (MATRIX_BASE[element], MATRIX_OTHER[element]):
                i, q = polar(amplitude * (1 + 0.003 * channel), degrees + channel)
                values.append(model.pack_iq(q14(i), q14(q)))
            pair.append(values)
            epoch.write(model.deembed_address(sets[channel], channel, element), values[0])
        words.append(pair)
    epoch.write(model.ADDR_ACTIVE_SET, sum(value << (3 * channel) for channel, value in enumerate(sets)))
    start = finish_config(epoch)
    clear = epoch.parameters[KEY_CLEAR]
    sweep = clear + 4
    end = sweep + SWEEP_DECISIONS
    epoch.stimulus.samples = model.FRAME * (end + 2) + 64
    for channel in range(model.CHANNELS):
        steady_cw(epoch, channel, model.FRAME * start, polar(12000 - 600 * channel, 40 * channel + 5),
                  polar(2500, 100 + 25 * channel))

    # commands equal to the incident wave of the first state
    probe = model.run(epoch.stimulus, epoch.registers)
    for channel in range(model.CHANNELS):
        command_at(epoch, 0, channel, probe[channel].a[sweep], offset=-300)
    epoch.parameters.update({KEY_END: end, KEY_EVENT: sweep})
    case.evaluate()
    assert_clean(case, epoch, clear - 1, end)

    for channel in range(model.CHANNELS):
        for element in range(4):
            epoch.tables.append((0xD0, channel, element, *words[channel][element]))
    for state in range(16):
        registers = copy.deepcopy(epoch.registers)
        for channel in range(model.CHANNELS):
            for element in range(4):
                registers.deembed[sets[channel]][channel][element] = words[channel][element][(state >> element) & 1]
        results = model.run(epoch.stimulus, registers)
        for channel in range(model.CHANNELS):
            result = results[channel]
            for n in range(clear - 1, end + 1):
                if result.causes[n] or (result.a[n], result.b[n]) != (result.a[sweep], result.b[sweep]):
                    raise SystemExit("ring: channel %d state %d is not steady and clean at decision %d"
                                     % (channel, state, n))
            epoch.tables.append((0xD1, channel, state, model.pack_iq(*result.a[sweep]),
                                 model.pack_iq(*result.b[sweep])))
    return case


def holdoff(mac_units):
    case = Case("holdoff", mac_units)
    power_level = 10000
    limit = 5050                      # the power reads 1.98 times this

    def power_channel(epoch, start):
        # forward power P = (I^2 + Q^2) >> 16 near 1.98 x limit on channel 0, no command
        level = math.sqrt(power_level * 65536 / 2)
        epoch.stimulus.segment(0, model.FRAME * start, adc_level(level), adc_level(level))

    def power_config(epoch):
        epoch.channel_write(0, model.LIM_FWD_10MS, limit)
        epoch.channel_write(0, model.CMD_FLOOR, 1)
        epoch.channel_write(0, model.ABS_FLOOR, 0xFFFFFFFF)

    before = case.epoch()
    base_config(before, mac_units)
    power_config(before)
    start = finish_config(before)
    power_channel(before, start)
    reset_at = start + 300
    before.stimulus.samples = model.FRAME * (reset_at + 20) + 64
    before.parameters.update({KEY_END: reset_at, KEY_EVENT: reset_at})

    # after the reset: the default hold-off, power for 5 ms, then the clear tests
    after = case.epoch()
    base_config(after, mac_units, holdoff=None)
    power_config(after)
    start = finish_config(after)
    power_channel(after, start)
    after.stimulus.segment(0, model.FRAME * (start + 6250), 0, 0)
    persistent = 12500 + 100
    end = persistent + 300
    after.stimulus.samples = model.FRAME * (end + 2) + 64
    value = polar(14000, 50)
    for channel in range(1, model.CHANNELS):
        command_at(after, 0, channel, value, offset=-400)
        steady_cw(after, channel, model.FRAME * start, value, polar(1000, 0))
    # channel 1: persistent phase fault; channels 2 to 7: the command flips every other frame
    flipped = polar(14000, 230)
    after.stimulus.segment(2, model.FRAME * persistent, adc_level(flipped[0]), adc_level(flipped[1]))
    for frame in range(persistent, end + 2):
        for channel in range(2, model.CHANNELS):
            word = value if (frame + channel) % 2 else (-value[0], -value[1])
            after.stimulus.command(model.FRAME * frame - 1 - 3 * channel, channel,
                                   int(round(word[0])), int(round(word[1])))
    after.parameters.update({KEY_END: end, KEY_EVENT: persistent})
    schedule_reads(after, after.parameters[KEY_CLEAR] + FIRST_READ, 6800, 400, [0])
    case.evaluate()
    assert_clean(case, before, before.parameters[KEY_CLEAR] - 1, reset_at)
    assert_clean(case, after, after.parameters[KEY_CLEAR] - 1, persistent - 1)
    results = after.results[0]
    ratio = (results.f_fwd[start + 3000] - results.f_fwd[start + 2999]) / limit
    if not 1.97 < ratio < 1.99:
        raise SystemExit("holdoff: channel 0 power is %.3f of the limit" % ratio)
    return case


def power(mac_units):
    case = Case("power", mac_units)
    epoch = case.epoch()
    base_config(epoch, mac_units, windows=False)
    for channel in range(model.CHANNELS):
        epoch.channel_write(channel, model.CMD_FLOOR, 1)
    steady = {0: (0, 0.99, model.LIM_FWD_10MS), 1: (0, 1.01, model.LIM_FWD_10MS),
              2: (1, 0.99, model.LIM_REF_10MS), 3: (1, 1.01, model.LIM_REF_10MS),
              7: (0, 1.0, model.LIM_FWD_10MS)}
    short = ((5, 0, model.LIM_FWD_10US), (6, 1, model.LIM_REF_10US))
    # placeholders, replaced by limits from the exact powers below
    for channel, (_, _, offset) in steady.items():
        epoch.channel_write(channel, offset, 0xFFFF)
    epoch.channel_write(4, model.LIM_FWD_10MS, 0xFFFF)
    for channel, _, offset in short:
        epoch.channel_write(channel, offset, 0xFFFF)
    start = finish_config(epoch)
    clear = epoch.parameters[KEY_CLEAR]
    end = 13850
    assert clear < 1100
    epoch.stimulus.samples = model.FRAME * (end + 2) + 64

    def level(power_value):
        return math.sqrt(power_value * 65536 / 2)

    for channel, (stream, _, _) in steady.items():
        amplitude = adc_level(level(9000 + 400 * channel))
        epoch.stimulus.segment(2 * channel + stream, model.FRAME * start, amplitude, amplitude)

    # two bursts of 100 samples, 150 bursts' worth of limit over 12,500 samples
    burst = adc_level(level(25000))
    for first in (1150, 13550):
        epoch.stimulus.segment(8, model.FRAME * first - 32, burst, burst)
        epoch.stimulus.segment(8, model.FRAME * (first + 100) - 32, 0, 0)

    # 10 us windows: steady at 0.99 of the limit with short bursts that do and do not cross
    for channel, stream, _ in short:
        base = adc_level(level(8000))
        epoch.stimulus.segment(2 * channel + stream, model.FRAME * start, base, base)
        for first, length, factor in ((3000, 6, 1.9), (5000, 20, 1.06), (9000, 2, 1.04)):
            high = adc_level(level(8000 * factor))
            epoch.stimulus.segment(2 * channel + stream, model.FRAME * first, high, high)
            epoch.stimulus.segment(2 * channel + stream, model.FRAME * (first + length), base, base)

    # limits from the exact powers of the model
    epoch.results = model.run(epoch.stimulus, epoch.registers)
    probe = 2000

    def measured(channel, stream, n=probe):
        value = epoch.results[channel].a[n] if stream == 0 else epoch.results[channel].b[n]
        return (value[0] ** 2 + value[1] ** 2) >> 16

    limits = {}
    for channel, (stream, ratio, offset) in steady.items():
        if ratio < 1:
            limits[(channel, offset)] = int(math.ceil(measured(channel, stream) / ratio))
        elif ratio > 1:
            limits[(channel, offset)] = int(math.floor(measured(channel, stream) / ratio))
        else:
            limits[(channel, offset)] = measured(channel, stream)
    limits[(4, model.LIM_FWD_10MS)] = int(round(150 * measured(4, 0, 1200) / 12500))
    for channel, stream, offset in short:
        limits[(channel, offset)] = int(math.ceil(measured(channel, stream) / 0.99))
    for index, (address, data) in enumerate(epoch.writes):
        for (channel, offset), limit in limits.items():
            if address == model.channel_address(channel, offset):
                epoch.writes[index] = (address, limit)
                epoch.registers.write(address, limit)
    epoch.parameters[KEY_END] = end
    for n in list(range(clear + FIRST_READ, 12400, 700)) + [12495, 12505, 13600, 13625, 13740, 13752]:
        for channel in range(model.CHANNELS):
            epoch.reads.append((channel, n + READ_SPACING * channel))
    case.evaluate()
    assert_clean(case, epoch, clear - 1, end, [0, 2, 7])
    # the window holds the silent start until sub-block 0 leaves it at 13,750
    for channel in (1, 3):
        n, _ = first_violation(epoch, channel, clear)
        if n is None or not 12500 <= n <= 13750:
            raise SystemExit("power: channel %d first violates at %s" % (channel, n))
    n, causes = first_violation(epoch, 4, clear)
    if n is None or not 13550 < n < 13650 or causes != model.FWD_10MS:
        raise SystemExit("power: the burst pattern violates at %s (causes %03x)" % (n, causes))
    for channel, _, _ in short:
        runs = epoch.results[channel].violations()
        if len(runs) != 2:
            raise SystemExit("power: channel %d 10 us runs %s" % (channel, runs))
    return case


def delay(mac_units):
    case = Case("delay", mac_units)
    rng = random.Random(5)
    epoch = case.epoch()
    base_config(epoch, mac_units)
    delays = [0, 1, 2, 254, 255, 7, 128]
    for channel, value in enumerate(delays):
        epoch.channel_write(channel, model.DELAY, value)
    epoch.write(model.ADDR_BLANKING, (12 << 16) | 0xFFFF)
    start = finish_config(epoch)
    clear = epoch.parameters[KEY_CLEAR]
    check_end = start + 255 + 160
    delay_write = check_end + 10
    end = delay_write + 60
    epoch.stimulus.samples = model.FRAME * (end + 2) + 64
    amplitude = 10000
    for channel in range(7):
        value = polar(amplitude, 37 * channel)
        steady_cw(epoch, channel, model.FRAME * start, value)
        for frame in range(start, end + 2):
            word = value if rng.random() < 0.6 else (-value[0], -value[1])
            if rng.random() < 0.15:
                word = (0, 0)
            placement = rng.choice([0, 63, rng.randrange(64)])
            epoch.stimulus.command(model.FRAME * (frame - 1) + placement, channel,
                                   int(round(word[0])), int(round(word[1])))
            if rng.random() < 0.2 and placement != 63:
                # a second word in the same frame, the later one wins
                other = (-word[0], -word[1]) if word != (0, 0) else value
                epoch.stimulus.command(model.FRAME * (frame - 1) + 63, channel,
                                       int(round(other[0])), int(round(other[1])))
    # channel 7: a persistent phase fault that a DELAY write blanks for 12 decisions
    value = polar(amplitude, 10)
    command_at(epoch, 0, 7, value, offset=-100)
    steady_cw(epoch, 7, model.FRAME * start, (-value[0], -value[1]))
    epoch.parameters.update({KEY_END: end, KEY_EVENT_3: delay_write})
    case.evaluate()
    for channel in range(7):
        if not epoch.results[channel].violations():
            raise SystemExit("delay: channel %d never violates" % channel)
    return case


def blanking(mac_units):
    case = Case("blanking", mac_units)
    epoch = case.epoch()
    base_config(epoch, mac_units)
    step_size = 4000
    length = 8
    epoch.write(model.ADDR_BLANKING, (length << 16) | step_size)
    delay_frames = 4
    for channel in range(model.CHANNELS):
        epoch.channel_write(channel, model.DELAY, delay_frames)
    start = finish_config(epoch)
    clear = epoch.parameters[KEY_CLEAR]
    first = clear + 4
    period = 32
    pulses = 11
    fault_pulse = first + period * 3
    stepping = first + period * pulses + 10
    end = stepping + 60
    epoch.stimulus.samples = model.FRAME * (end + 2) + 64
    amplitude = 15000
    for channel in range(7):
        value = polar(amplitude - 500 * channel, 45 * channel)
        # odd channels step 16 decisions after their even neighbours, so that no two
        # neighbours in the decision order share a blanking window
        stagger = 16 * (channel % 2)
        for pulse in range(pulses):
            on = first + pulse * period + stagger
            phase = (pulse * 6 + channel) % 64
            # the amplifier answers in frame on + 1, at any phase; the delayed command steps
            # at decision on + 2, where the filtered response has barely started
            rf_on = model.FRAME * (on + 1) + phase
            rf_off = model.FRAME * (on + 13) + phase
            command_at(epoch, on + 2 - delay_frames, channel, value, offset=phase)
            command_at(epoch, on + 14 - delay_frames, channel, (0, 0), offset=phase)
            steady_cw(epoch, channel, rf_on, value)
            steady_cw(epoch, channel, rf_off, (0, 0))
            if channel == 6 and on == fault_pulse:
                flipped = (-value[0], -value[1])
                steady_cw(epoch, channel, rf_on + 5 * model.FRAME, flipped)
                steady_cw(epoch, channel, rf_on + 9 * model.FRAME, value)
    # channel 7: the command steps every 4 samples while the amplifier holds still
    value = polar(amplitude, 10)
    low = polar(amplitude - step_size - 1500, 10)
    steady_cw(epoch, 7, model.FRAME * (stepping + 1), value)
    for frame in range(stepping - delay_frames, end + 2):
        word = value if ((frame - stepping + delay_frames) // 4) % 2 == 0 else low
        command_at(epoch, frame, 7, word, offset=5)
    epoch.parameters[KEY_END] = end
    recommended = lead_epoch(case, mac_units, recommended=True, pulses=8, faults=True)
    sharp = lead_epoch(case, mac_units, recommended=False, pulses=1, faults=False)
    case.evaluate()
    covered = set((pulse * 6 + channel) % 64 for channel in range(6) for pulse in range(pulses))
    if len(covered) != 64:
        raise SystemExit("blanking: phases %s not covered" % sorted(set(range(64)) - covered))
    assert_clean(case, epoch, clear - 1, end, range(6))
    assert_clean(case, epoch, clear - 1, fault_pulse, [6])
    assert_clean(case, epoch, clear - 1, stepping - 1, [7])
    n, causes = first_violation(epoch, 6, clear)
    if n is None or not fault_pulse < n < fault_pulse + 16 or not causes & (model.PHASE | model.AMPLITUDE):
        raise SystemExit("blanking: the fault during a pulse gives %s %03x" % (n, causes))
    n, causes = first_violation(epoch, 7, stepping)
    if n != stepping + model.OVERRUN_COUNT - 1 or causes != model.BLANK_OVERRUN:
        raise SystemExit("blanking: the stepping command gives %s %03x" % (n, causes))
    check_lead_epochs(case, recommended, sharp)
    return case


# RF and command edges together, DELAY matched to the filters and the recommended lead and length
LEAD_AMPLITUDE = 12000
LEAD_SETTINGS = {3: (2, 3), 4: (3, 4), 5: (3, 4), 6: (3, 4)}   # recommended lead and length by MAC units
LEAD_LATENCIES = [0, 0, 0, 0, 21, 45, 63, 64 + 30]     # amplifier latency of each channel, input samples
LEAD_PERIOD = 24                                         # decisions from one rising edge to the next
LEAD_ON = 12


def lead_epoch(case, mac_units, recommended, pulses, faults):
    """A reset epoch of rectangular pulses whose command and RF edges fall at every phase of the frame.

    The command word is sampled with the amplifier's input, and the RF follows after the channel's
    latency in input samples. DELAY is T/4 frames plus the latency in whole frames, the absolute floor
    is 1% of the pulse amplitude, and BLANKING has the recommended length with the recommended lead, or
    a lead of 0. Pulse k of channel c rises at phase 8k + c and falls at phase 8k + c + 37. With faults,
    one more pulse on each channel turns its RF by 180 degrees 1 + c frames after its rising edge.
    """
    epoch = case.epoch()
    base_config(epoch, mac_units)
    floor = (LEAD_AMPLITUDE // 100) ** 2
    for channel in range(model.CHANNELS):
        epoch.channel_write(channel, model.ABS_FLOOR, floor)
        epoch.channel_write(channel, model.DELAY, mac_units + LEAD_LATENCIES[channel] // model.FRAME)
    lead, length = LEAD_SETTINGS[mac_units]
    epoch.write(model.ADDR_BLANKING, ((lead if recommended else 0) << 20) | (length << 16) | 2000)
    finish_config(epoch)
    first = epoch.parameters[KEY_CLEAR] + 4
    count = pulses + (1 if faults else 0)
    end = first + count * LEAD_PERIOD + 3 * model.CHANNELS + 8
    epoch.stimulus.samples = model.FRAME * (end + 2) + 64
    edges = []
    for channel in range(model.CHANNELS):
        value = polar(LEAD_AMPLITUDE - 400 * channel, 45 * channel)
        latency = LEAD_LATENCIES[channel]
        for pulse in range(count):
            on = first + pulse * LEAD_PERIOD + 3 * channel
            rise = model.FRAME * on + (8 * pulse + channel) % 64
            fall = model.FRAME * (on + LEAD_ON) + (8 * pulse + channel + 37) % 64
            for sample, word in ((rise, value), (fall, (0, 0))):
                if sample in epoch.stimulus.command_samples:
                    raise SystemExit("blanking: two command words at input sample %d" % sample)
                epoch.stimulus.command(sample, channel, int(round(word[0])), int(round(word[1])))
            steady_cw(epoch, channel, rise + latency, value)
            steady_cw(epoch, channel, fall + latency, (0, 0))
            if pulse == pulses:
                fault = model.FRAME * (on + 1 + channel) + (9 * channel) % 64 + latency
                steady_cw(epoch, channel, fault, (-value[0], -value[1]))
                epoch.steps.append((channel, fault))
            else:
                edges.append((channel, on))
    epoch.parameters[KEY_END] = end
    return epoch, edges


def check_lead_epochs(case, recommended, sharp):
    epoch, edges = recommended
    rising = set((8 * pulse + channel) % 64 for pulse in range(8) for channel in range(model.CHANNELS))
    falling = set((phase + 37) % 64 for phase in rising)
    if len(rising) != 64 or len(falling) != 64:
        raise SystemExit("blanking: the pulses miss phases of the frame")
    # the bench holds each fault to 8 us from its first sample
    faults = dict(epoch.steps)
    for channel in range(model.CHANNELS):
        last = faults[channel] // model.FRAME - 1
        assert_clean(case, epoch, epoch.parameters[KEY_CLEAR] - 1, last, [channel])
        n, causes = first_violation(epoch, channel, last)
        if n is None or n > last + LEAD_ON:
            raise SystemExit("blanking: the phase fault of channel %d trips at %s (causes %03x)"
                             % (channel, n, causes))

    # with lead 0 the decisions around an aligned step trip, the bench expects exactly these channels
    epoch, edges = sharp
    tripped = 0
    for channel, on in edges:
        n, causes = first_violation(epoch, channel, epoch.parameters[KEY_CLEAR] - 1)
        if n is not None:
            if not on <= n <= on + LEAD_ON + 6 or not causes & (model.FLOOR | model.AMPLITUDE):
                raise SystemExit("blanking: lead 0 gives channel %d a violation at %d (%03x)" % (channel, n, causes))
            tripped |= 1 << channel
    if not tripped:
        raise SystemExit("blanking: no pulse trips with a lead of 0")
    epoch.parameters[KEY_EVENT] = tripped


AMP_HI_EDGES = {5: 0x4E00, 6: 0x5A6C, 7: 0x4481}


def command_under_edge(a, amp_hi):
    """Command in the phase of a whose abs(w)^2 puts abs(a)^2 just under amp_hi abs(w)^2.

    The ratio lies within the weight of amp_hi's lowest set bit, so a window that loses
    any set bit of amp_hi trips.
    """
    a2 = a[0] ** 2 + a[1] ** 2
    lowest = amp_hi & -amp_hi
    low = 16384 * a2 / amp_hi
    high = 16384 * a2 / (amp_hi - lowest)
    target = (low + high) / 2
    scale = math.sqrt(target / a2)
    centre = (a[0] * scale, a[1] * scale)
    best = None
    for di in range(-40, 41):
        wi = int(round(centre[0])) + di
        rest = target - wi * wi
        if rest < 0:
            continue
        for wq in (int(math.floor(math.copysign(math.sqrt(rest), centre[1]))),
                   int(math.ceil(math.copysign(math.sqrt(rest), centre[1])))):
            w2 = wi * wi + wq * wq
            if not (amp_hi - lowest) * w2 < 16384 * a2 <= amp_hi * w2:
                continue
            error = abs(w2 - target)
            if best is None or error < best[0]:
                best = (error, wi, wq)
    if best is None:
        raise SystemExit("no command puts abs(a) at the edge of AMP_HI %04x" % amp_hi)
    return best[1], best[2]


def saturation(mac_units):
    case = Case("saturation", mac_units)
    epoch = case.epoch()
    base_config(epoch, mac_units)
    # channel 0: m11 = 1.5 in set 1; channel 2: m00 = 0.9 in set 2; channel 4: m00 = 1.2 in set 3
    epoch.write(model.deembed_address(1, 0, 3), model.pack_iq(q14(1.5), 0))
    epoch.write(model.deembed_address(2, 2, 0), model.pack_iq(q14(0.9), 0))
    epoch.write(model.deembed_address(3, 4, 0), model.pack_iq(q14(1.2), 0))
    epoch.write(model.ADDR_ACTIVE_SET, (1 << 0) | (2 << 6) | (3 << 12))
    epoch.channel_write(1, model.AMP_HI, 0xFFFF)
    for channel, amp_hi in AMP_HI_EDGES.items():
        epoch.channel_write(channel, model.AMP_HI, amp_hi)
    start = finish_config(epoch)
    clear = epoch.parameters[KEY_CLEAR]
    spacing = 60
    faults = [clear + 20 + spacing * number for number in range(5)]
    end = faults[-1] + spacing
    epoch.stimulus.samples = model.FRAME * (end + 2) + 64

    # channel 0: the reflected wave b over full scale through m11 = 1.5
    command_at(epoch, 0, 0, (20000, 0), offset=-300)
    steady_cw(epoch, 0, model.FRAME * start, (20000, 0), (3000, 1000))
    steady_cw(epoch, 0, model.FRAME * faults[0] + 9, (20000, 0), (24000, 0))
    # channel 1: hi = 2, a step to near full scale overshoots in the FIR
    command_at(epoch, 0, 1, (16383, 0), offset=-300)
    steady_cw(epoch, 1, model.FRAME * start, (16383, 0))
    epoch.stimulus.segment(2, model.FRAME * faults[1] + 21, 2046, 0)
    # channel 2: the amplifier doubles slowly and the ADC clips on I only
    command_at(epoch, 0, 2, (28000, 0), offset=-300)
    nominal = adc_level(28000 / 0.9)
    epoch.stimulus.segment(4, model.FRAME * start, nominal, 0)
    for code in range(nominal + 1, 2048):
        epoch.stimulus.segment(4, model.FRAME * (faults[2] - 2047 + code) + 40, code, 0)
    # channel 3: a command above the full scale that the window allows
    command_at(epoch, 0, 3, (20000, 0), offset=-300)
    steady_cw(epoch, 3, model.FRAME * start, (20000, 0))
    command_at(epoch, faults[3], 3, (29900, 0), offset=33)
    steady_cw(epoch, 3, model.FRAME * faults[3] + 33, (29900, 0))
    # channel 4: hi = 1.1, w = 29,700 and a fault that gives 34,500 through m00 = 1.2
    command_at(epoch, 0, 4, (0, 29700), offset=-300)
    steady_cw(epoch, 4, model.FRAME * start, (0, 29700 / 1.2))
    steady_cw(epoch, 4, model.FRAME * faults[4] + 50, (0, 34500 / 1.2))
    # channels 5 to 7: abs(a)^2 / abs(w)^2 just under AMP_HI, and above it with any set bit lost
    for channel in (5, 6, 7):
        steady_cw(epoch, channel, model.FRAME * start, polar(20000, 100 * channel))
    probe = model.run(epoch.stimulus, epoch.registers)
    for channel, amp_hi in AMP_HI_EDGES.items():
        a = probe[channel].a[clear]
        command_at(epoch, 0, channel, command_under_edge(a, amp_hi), offset=-300)
    epoch.parameters.update({KEY_END: end, KEY_EVENT: faults[0], KEY_EVENT_2: faults[1],
                             KEY_EVENT_3: faults[2], KEY_EVENT_4: faults[3], KEY_EVENT_5: faults[4]})
    for number, fault in enumerate(faults):
        epoch.reads.append((number, fault + 30))
    case.evaluate()
    assert_clean(case, epoch, clear - 1, end, [5, 6, 7])
    for channel, amp_hi in AMP_HI_EDGES.items():
        results = epoch.results[channel]
        lowest = amp_hi & -amp_hi
        for n in range(clear, end + 1):
            a2 = results.a[n][0] ** 2 + results.a[n][1] ** 2
            w2 = results.w[n][0] ** 2 + results.w[n][1] ** 2
            if not (amp_hi - lowest) * w2 < 16384 * a2 <= amp_hi * w2:
                raise SystemExit("saturation: channel %d decision %d is not at the AMP_HI edge" % (channel, n))
    expected = {0: model.DEEMBED_SAT, 1: model.FIR_SAT, 2: model.ADC_CLIP, 3: model.CMD_RANGE,
                4: model.DEEMBED_SAT}
    for number, fault in enumerate(faults):
        n, causes = first_violation(epoch, number, clear - 1)
        if n is None or n < fault or not causes & expected[number]:
            raise SystemExit("saturation: channel %d gives %s %03x" % (number, n, causes))
    return case


RUNS = [workload, latency, reset_adc, reset_ring, reset_both, watchdog, ring, holdoff, power,
        delay, blanking, saturation]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mac-units", type=int, default=DESIGN_MAC_UNITS, choices=range(3, 7),
                        help="MAC units of the design (default %(default)s)")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    selected = [run for run in RUNS if not arguments.runs or run.__name__ in arguments.runs]
    os.makedirs(arguments.out, exist_ok=True)
    for run in selected:
        case = run(arguments.mac_units)
        path = os.path.join(arguments.out, case.name + ".hex")
        with open(path, "w") as handle:
            handle.write("\n".join(case.lines()) + "\n")
        print("%-12s %7d records" % (case.name, len(case.lines())))


if __name__ == "__main__":
    main()
