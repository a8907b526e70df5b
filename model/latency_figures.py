import sys
from multiprocessing import Pool

import gen_cases as cases
import rfpm_model as model

FRAME_OF_STEP = 30
PIN_AFTER_FIR = 14          # E_fir to the trip pin
STEP_LEVELS = [(1101, 899), (1111, 891)]   # nearest codes outside the window of 0.9 to 1.1, and 1% past it
BASE_LEVEL = 1000


def first_sample_edge(sample):
    return model.FIRST_SAMPLE_EDGE + sample


def pin_edge(decision, channel):
    # E_fir of a decision, as the bench counts it
    return model.FIRST_SAMPLE_EDGE + model.FRAME * decision + 96 + 8 * channel + PIN_AFTER_FIR


# STEP OUT OF THE AMPLITUDE WINDOW
def step_latency(job):
    mac_units, level, phase = job
    registers = model.Registers(mac_units)
    for index, tap in enumerate(cases.fir_taps(mac_units)):
        registers.write(model.ADDR_FIR_COEFF + index, tap)
    for channel in range(model.CHANNELS):
        registers.write(model.channel_address(channel, model.AMP_LO), cases.AMP_LO_09)
        registers.write(model.channel_address(channel, model.AMP_HI), cases.AMP_HI_11)
    registers.write(model.ADDR_ARM, 0xFF)

    stimulus = model.Stimulus(model.FRAME * (FRAME_OF_STEP + 20))
    step = model.FRAME * FRAME_OF_STEP + phase
    for channel in range(model.CHANNELS):
        stimulus.segment(2 * channel, 0, BASE_LEVEL, 0)
        stimulus.segment(2 * channel, step, level, 0)
        stimulus.command(-100 + channel, channel, 16 * BASE_LEVEL, 0)

    worst = 0
    for channel, result in enumerate(model.run(stimulus, registers)):
        decisions = [v[0] for v in result.violations() if v[1] >= 8]
        if decisions[0] < FRAME_OF_STEP - 1:
            raise SystemExit("step latency: channel %d violates before the step" % channel)
        worst = max(worst, pin_edge(decisions[0], channel) - first_sample_edge(step))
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
    with Pool(threads) as pool:
        print("taps  step to code (ns)          worst over 64 phases and 8 channels")
        for mac_units in sizes:
            for levels in STEP_LEVELS:
                cycles = [max(pool.map(step_latency, [(mac_units, level, phase) for phase in range(64)]))
                          for level in levels]
                print("%4d  %s  %s" % (4 * mac_units, " / ".join("%d" % level for level in levels),
                                       " / ".join("%.1f" % (12.5 * c) for c in cycles)))
        print("taps  fault inside the blanking (us), worst over 64 phases")
        for mac_units in sizes:
            cycles = pool.map(fault_latency, [(mac_units, phase) for phase in range(64)])
            print("%4d  %.2f (best %.2f)" % (4 * mac_units, 0.0125 * max(cycles), 0.0125 * min(cycles)))


if __name__ == "__main__":
    main()
