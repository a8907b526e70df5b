import sys
from multiprocessing import Pool

import numpy as np

import gen_cases as cases
import rfpm_model as model

FRAME_OF_STEP = 30
PIN_AFTER_FIR = 14          # E_fir to the trip pin
LAST_CHANNEL = model.CHANNELS - 1
BASE_LEVEL = 1000
COMMAND_I = 16 * BASE_LEVEL

# 0.81 and 1.21 x 16,384 rounded down, so 899 and 1,100 are the nearest codes outside the window
AMP_LO_EDGE = 13271
AMP_HI_EDGE = 19824
EDGE_LEVELS = (1100, 899)
PAST_LEVELS = (1111, 891)   # 1% past the window's edges


def first_sample_edge(sample):
    return model.FIRST_SAMPLE_EDGE + sample


def pin_edge(decision, channel):
    # E_fir of a decision, as the bench counts it
    return model.FIRST_SAMPLE_EDGE + model.FRAME * decision + 96 + 8 * channel + PIN_AFTER_FIR


# STEP OUT OF THE AMPLITUDE WINDOW, ROUNDED MODEL
# Carrier phase 0 (samples A, 0, -A, 0) on every forward stream, matched
# commands, every channel armed and clear.
def step_latency(job):
    mac_units, base, level = job
    worst = 0
    for phase in range(model.FRAME):
        registers = model.Registers(mac_units)
        for index, tap in enumerate(cases.fir_taps(mac_units)):
            registers.write(model.ADDR_FIR_COEFF + index, tap)
        for channel in range(model.CHANNELS):
            registers.write(model.channel_address(channel, model.AMP_LO), AMP_LO_EDGE)
            registers.write(model.channel_address(channel, model.AMP_HI), AMP_HI_EDGE)
        registers.write(model.ADDR_ARM, 0xFF)

        stimulus = model.Stimulus(model.FRAME * (FRAME_OF_STEP + 20))
        step = model.FRAME * FRAME_OF_STEP + phase
        for channel in range(model.CHANNELS):
            stimulus.segment(2 * channel, 0, base, 0)
            stimulus.segment(2 * channel, step, level, 0)
            stimulus.command(-100 + channel, channel, COMMAND_I, 0)

        for channel, result in enumerate(model.run(stimulus, registers)):
            if any(result.causes[FRAME_OF_STEP - 6:FRAME_OF_STEP]):
                raise SystemExit("step latency: channel %d violates before the step from %d" % (channel, base))
            first = next(n for n in range(FRAME_OF_STEP, result.decisions) if result.causes[n])
            worst = max(worst, pin_edge(first, channel) - first_sample_edge(step))
    return worst


# STEP OUT OF THE AMPLITUDE WINDOW, LIMIT OF THE UNROUNDED RESPONSE
# The weight of each I sample in FIR output n, from CIC output 2n - i and
# CIC tap j: offset 16 i + j back from I sample 32 n + 15.
def response_weights(mac_units):
    weights = {}
    for i, tap in enumerate(cases.fir_taps(mac_units)):
        for j, gain in enumerate(model.CIC_TAPS):
            weights[16 * i + j] = weights.get(16 * i + j, 0.0) + tap / 32768.0 * gain / 4096.0
    offsets = np.array(sorted(weights))
    return offsets, np.array([weights[offset] for offset in offsets])


def uncovered(intervals):
    pieces = [(0.0, 1.0)]
    for low, high in intervals:
        left = []
        for start, end in pieces:
            if high < start or low > end:
                left.append((start, end))
                continue
            if low > start:
                left.append((start, low))
            if high < end:
                left.append((high, end))
        pieces = [(start, end) for start, end in left if end - start > 1e-12]
    return pieces


def limit_latency(job):
    """Latest pin edge of a step by the relative size delta that ends exactly on the window's edge.

    With the carrier at angle phi the filtered amplitude squared is
    c (1 + delta sI)^2 + (1 - c) (1 + delta sQ)^2 with c = cos(phi)^2, linear in c,
    so each decision trips on an interval of c, and a step has tripped at every
    carrier phase once these intervals cover [0, 1].
    """
    mac_units, delta = job
    offsets, weights = response_weights(mac_units)
    target = (1 + delta) ** 2
    sign = 1 if delta > 0 else -1
    worst = 0
    for phase in range(model.FRAME):
        step = model.FRAME * FRAME_OF_STEP + phase
        intervals = []
        for n in range(FRAME_OF_STEP - 2, FRAME_OF_STEP + 4 * mac_units):
            sample = 2 * (32 * n + 15 - offsets)
            s_i = weights[sample >= step].sum()
            s_q = weights[sample + 1 >= step].sum()
            slope = sign * ((1 + delta * s_i) ** 2 - (1 + delta * s_q) ** 2)
            rest = sign * ((1 + delta * s_q) ** 2 - target) + 1e-12
            if abs(slope) < 1e-15:
                interval = (0.0, 1.0) if rest >= 0 else None
            elif slope > 0:
                interval = (max(0.0, -rest / slope), 1.0)
            else:
                interval = (0.0, min(1.0, -rest / slope))
            if interval and interval[0] <= interval[1]:
                intervals.append(interval)
            if not uncovered(intervals):
                worst = max(worst, pin_edge(n, LAST_CHANNEL) - first_sample_edge(step))
                break
        else:
            raise SystemExit("limit latency: no trip at %d taps" % (4 * mac_units))
    return worst


# FAULT INSIDE THE RECOMMENDED BLANKING
# The fault turns the wave by 180 degrees one frame after a rising CW edge,
# with the edge at phase 8k + c of channel c as in the bench's pulses and no
# amplifier latency.
def fault_latency(job):
    mac_units, phase = job
    channel = phase % 8
    lead, length = cases.LEAD_SETTINGS[mac_units]
    registers = model.Registers(mac_units)
    for index, tap in enumerate(cases.fir_taps(mac_units)):
        registers.write(model.ADDR_FIR_COEFF + index, tap)
    registers.write(model.channel_address(channel, model.CMD_FLOOR), cases.CMD_FLOOR_1000)
    registers.write(model.channel_address(channel, model.AMP_LO), cases.AMP_LO_09)
    registers.write(model.channel_address(channel, model.AMP_HI), cases.AMP_HI_11)
    registers.write(model.channel_address(channel, model.PHASE_TAN), cases.PHASE_TAN_10)
    registers.write(model.channel_address(channel, model.ABS_FLOOR), (cases.LEAD_AMPLITUDE // 100) ** 2)
    registers.write(model.channel_address(channel, model.DELAY), mac_units)
    registers.write(model.ADDR_BLANKING, (lead << 20) | (length << 16) | 2000)
    registers.write(model.ADDR_ARM, 0xFF)

    stimulus = model.Stimulus(model.FRAME * (FRAME_OF_STEP + 40))
    value = cases.polar(cases.LEAD_AMPLITUDE - 400 * channel, 45 * channel)
    rise = model.FRAME * FRAME_OF_STEP + phase
    fault = rise + model.FRAME
    stimulus.command(rise, channel, int(round(value[0])), int(round(value[1])))
    stimulus.segment(2 * channel, rise, cases.adc_level(value[0]), cases.adc_level(value[1]))
    stimulus.segment(2 * channel + 1, rise, 0, 0)
    stimulus.segment(2 * channel, fault, cases.adc_level(-value[0]), cases.adc_level(-value[1]))

    result = model.run(stimulus, registers)[channel]
    decisions = [v[0] for v in result.violations() if v[1] >= 4]
    return pin_edge(decisions[0], channel) - first_sample_edge(fault)


def main():
    threads = int(sys.argv[1]) if len(sys.argv) > 1 else 4
    sizes = [3, 4, 5, 6]
    # steps that end on an edge, from amplitudes across the window
    bases = [0.9 + 0.005 * k for k in range(41)]
    deltas = [1.1 / base - 1 for base in bases[:-1]] + [0.9 / base - 1 for base in bases[1:]]
    with Pool(threads) as pool:
        print("taps  worst over 64 phases and 8 channels (ns)")
        print("      limit, any carrier phase and base   rounded, bases 900 to 1,099 to 1,100 / 899"
              "   1,000 to 1,111 / 891")
        for mac_units in sizes:
            limit = max(pool.map(limit_latency, [(mac_units, delta) for delta in deltas]))
            edge = [max(pool.map(step_latency, [(mac_units, base, level) for base in range(900, 1100)]))
                    for level in EDGE_LEVELS]
            past = [step_latency((mac_units, BASE_LEVEL, level)) for level in PAST_LEVELS]
            print("%4d  %.1f  %s  %s" % (4 * mac_units, 12.5 * limit,
                                         " / ".join("%.1f" % (12.5 * c) for c in edge),
                                         " / ".join("%.1f" % (12.5 * c) for c in past)))
        print("taps  fault inside the blanking (us), worst over 64 phases")
        for mac_units in sizes:
            cycles = pool.map(fault_latency, [(mac_units, phase) for phase in range(64)])
            print("%4d  %.2f (best %.2f)" % (4 * mac_units, 0.0125 * max(cycles), 0.0125 * min(cycles)))


if __name__ == "__main__":
    main()
