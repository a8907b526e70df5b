import math

import numpy as np

# SCHEDULE
CHANNELS = 8
STREAMS = 16
FRAME = 64
FIRST_SAMPLE_EDGE = 520
FIRST_COMMAND_EDGE = 3
SUB_BLOCK = 1250
SUB_BLOCKS = 10

# CAUSE BITS
AMPLITUDE = 1 << 0
PHASE = 1 << 1
FLOOR = 1 << 2
CMD_RANGE = 1 << 3
BLANK_OVERRUN = 1 << 4
FIR_SAT = 1 << 5
DEEMBED_SAT = 1 << 6
ADC_CLIP = 1 << 7
FWD_10US = 1 << 8
FWD_10MS = 1 << 9
REF_10US = 1 << 10
REF_10MS = 1 << 11
BLANKED_CAUSES = AMPLITUDE | PHASE | FLOOR
OVERRUN_COUNT = 17

# REGISTER ADDRESSES
ADDR_ARM = 0x001
ADDR_HOLDOFF = 0x004
ADDR_ACTIVE_SET = 0x006
ADDR_BLANKING = 0x007
ADDR_FIR_COEFF = 0x020
ADDR_CHANNEL = 0x100
ADDR_DEEMBED = 0x400

DELAY = 0x00
AMP_LO = 0x01
AMP_HI = 0x02
PHASE_TAN = 0x03
CMD_FLOOR = 0x04
ABS_FLOOR = 0x05
LIM_FWD_10US = 0x06
LIM_FWD_10MS = 0x07
LIM_REF_10US = 0x08
LIM_REF_10MS = 0x09

CHANNEL_RESET = {
    DELAY: 0, AMP_LO: 0, AMP_HI: 0xFFFF, PHASE_TAN: 0xFFFF, CMD_FLOOR: 0,
    ABS_FLOOR: 0xFFFFFFFF, LIM_FWD_10US: 0xFFFF, LIM_FWD_10MS: 0xFFFF,
    LIM_REF_10US: 0xFFFF, LIM_REF_10MS: 0xFFFF,
}
CHANNEL_MASK = {
    DELAY: 0xFF, AMP_LO: 0xFFFF, AMP_HI: 0xFFFF, PHASE_TAN: 0xFFFF,
    CMD_FLOOR: 0xFFFFFFFF, ABS_FLOOR: 0xFFFFFFFF, LIM_FWD_10US: 0xFFFF,
    LIM_FWD_10MS: 0xFFFF, LIM_REF_10US: 0xFFFF, LIM_REF_10MS: 0xFFFF,
}
IDENTITY_WORD = (16384 << 16, 0, 0, 16384 << 16)


def channel_address(channel, offset):
    return ADDR_CHANNEL + 32 * channel + offset


def deembed_address(matrix_set, channel, element):
    return ADDR_DEEMBED + 32 * matrix_set + 4 * channel + element


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def pack_iq(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_iq(word):
    return signed(word >> 16, 16), signed(word, 16)


def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


class Registers:
    """Configuration as the ring writes leave it, for one reset epoch."""

    def __init__(self, mac_units=4):
        self.taps = 4 * mac_units
        self.arm = 0
        self.holdoff = 12500
        self.active_set = 0
        self.blanking = 0x0000FFFF
        self.fir = [0] * self.taps
        self.channel = [dict(CHANNEL_RESET) for _ in range(CHANNELS)]
        self.deembed = [[list(IDENTITY_WORD) for _ in range(CHANNELS)] for _ in range(8)]

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDR_ARM:
            self.arm = data & 0xFF
        elif address == ADDR_HOLDOFF:
            if self.arm == 0:
                self.holdoff = data & 0x3FFF
        elif address == ADDR_ACTIVE_SET:
            self.active_set = data & 0xFFFFFF
        elif address == ADDR_BLANKING:
            self.blanking = data & 0x7FFFFF
        elif ADDR_FIR_COEFF <= address < ADDR_FIR_COEFF + self.taps:
            self.fir[address - ADDR_FIR_COEFF] = signed(data, 16)
        elif ADDR_CHANNEL <= address < ADDR_CHANNEL + 32 * CHANNELS:
            offset = (address - ADDR_CHANNEL) % 32
            if offset in CHANNEL_MASK:
                self.channel[(address - ADDR_CHANNEL) // 32][offset] = data & CHANNEL_MASK[offset]
        elif ADDR_DEEMBED <= address < ADDR_DEEMBED + 256:
            index = address - ADDR_DEEMBED
            self.deembed[index // 32][(index % 32) // 4][index % 4] = data

    def matrix(self, channel):
        matrix_set = (self.active_set >> (3 * channel)) & 7
        return [unpack_iq(word) for word in self.deembed[matrix_set][channel]]

    @property
    def blanking_step(self):
        return self.blanking & 0xFFFF

    @property
    def blanking_length(self):
        return (self.blanking >> 16) & 0xF

    @property
    def blanking_lead(self):
        return (self.blanking >> 20) & 0x7


class Stimulus:
    """Piecewise fs/4 CW on each stream, optional LFSR noise, command words."""

    def __init__(self, samples):
        self.samples = samples
        self.segments = [[] for _ in range(STREAMS)]
        self.commands = []
        self.command_samples = set()
        self.noise_seed = 1
        self.noise_bits = 0

    def segment(self, stream, start, cosine, sine):
        assert -2048 <= cosine <= 2047 and -2048 <= sine <= 2047
        self.segments[stream].append((start, cosine, sine))

    def command(self, sample, channel, i, q):
        # the bus carries one word a cycle, so a word for a taken cycle moves to the next free one
        taken = self.command_samples
        while sample in taken:
            sample += 1
        taken.add(sample)
        self.commands.append((sample, channel, pack_iq(i, q)))

    def sorted_segments(self, stream):
        return sorted(self.segments[stream], key=lambda item: item[0])

    def sorted_commands(self):
        return sorted(self.commands, key=lambda item: item[0])

    def noise(self):
        """Noise for every stream and sample, zero when disabled."""
        if self.noise_bits == 0:
            return np.zeros((STREAMS, self.samples), dtype=np.int64)
        states = np.empty(self.samples, dtype=np.int64)
        state = self.noise_seed
        for t in range(self.samples):
            states[t] = state
            state = xorshift32(state)
        mask = (1 << self.noise_bits) - 1
        half = 1 << (self.noise_bits - 1)
        shifts = np.arange(STREAMS, dtype=np.int64)[:, None]
        return ((states[None, :] >> shifts) & mask) - half

    def adc(self):
        """ADC codes x[s, t] for t = 0 .. samples - 1."""
        codes = np.zeros((STREAMS, self.samples), dtype=np.int64)
        t = np.arange(self.samples)
        for stream in range(STREAMS):
            pattern = np.zeros((4, self.samples), dtype=np.int64)
            for start, cosine, sine in self.sorted_segments(stream):
                values = [cosine, neg12(sine), neg12(cosine), sine]
                first = max(start, 0)
                for phase in range(4):
                    pattern[phase, first:] = values[phase]
            codes[stream] = pattern[t % 4, t]
        return np.clip(codes + self.noise(), -2048, 2047)


def neg12(value):
    return 2047 if value == -2048 else -value


def mixer(codes):
    """Split each stream into I_k = x[2k] and Q_k = x[2k+1] with the fs/4 signs."""
    even = codes[:, 0::2]
    odd = codes[:, 1::2]
    length = min(even.shape[1], odd.shape[1])
    even = even[:, :length]
    odd = odd[:, :length]
    k = np.arange(length)
    negated_even = np.where(even == -2048, 2047, -even)
    negated_odd = np.where(odd == -2048, 2047, -odd)
    i_samples = np.where(k % 2 == 0, even, negated_even)
    q_samples = np.where(k % 2 == 0, negated_odd, odd)
    return i_samples, q_samples


CIC_TAPS = np.convolve(np.convolve(np.ones(16, dtype=np.int64), np.ones(16, dtype=np.int64)),
                       np.ones(16, dtype=np.int64))


def cic(samples):
    """c[m] = (sum g[i] x[16m + 15 - i] + 128) >>> 8 for each row."""
    length = samples.shape[1]
    outputs = (length - 16) // 16 + 1 if length >= 16 else 0
    result = np.zeros((samples.shape[0], outputs), dtype=np.int64)
    for row in range(samples.shape[0]):
        full = np.convolve(samples[row], CIC_TAPS)
        v = full[15:15 + 16 * outputs:16]
        result[row] = (v + 128) >> 8
    return result


def fir(samples, taps):
    """y[n] = sat16((sum h[i] c[2n - i] + 2^14) >>> 15) and a saturation flag."""
    coefficients = np.array(taps, dtype=np.int64)
    outputs = (samples.shape[1] + 1) // 2
    values = np.zeros((samples.shape[0], outputs), dtype=np.int64)
    saturated = np.zeros((samples.shape[0], outputs), dtype=bool)
    for row in range(samples.shape[0]):
        full = np.convolve(samples[row], coefficients)
        raw = (full[0:2 * outputs:2] + (1 << 14)) >> 15
        values[row] = np.clip(raw, -32768, 32767)
        saturated[row] = raw != values[row]
    return values, saturated


def round14(value):
    raw = (value + (1 << 13)) >> 14
    return sat16(raw), raw != sat16(raw)


def complex_row(m_first, x_first, m_second, x_second):
    """Exact (m1 x1 + m2 x2) with Q2.14 coefficients, then round and saturate."""
    (p, q), (u, v) = m_first, x_first
    (r, s), (y, z) = m_second, x_second
    real, real_sat = round14(p * u - q * v + r * y - s * z)
    imag, imag_sat = round14(p * v + q * u + r * z + s * y)
    return (real, imag), real_sat or imag_sat


class ChannelResult:
    def __init__(self, decisions):
        self.decisions = decisions
        self.a = [(0, 0)] * decisions
        self.b = [(0, 0)] * decisions
        self.w = [(0, 0)] * decisions
        self.u = [(0, 0)] * decisions
        self.causes = [0] * decisions
        self.s10_fwd = [0] * decisions
        self.f_fwd = [0] * decisions
        self.s10_ref = [0] * decisions
        self.f_ref = [0] * decisions
        self.span = [0] * decisions

    def snapshot(self, n):
        return (pack_iq(*self.a[n]), pack_iq(*self.b[n]), self.s10_fwd[n], self.f_fwd[n],
                self.s10_ref[n], self.f_ref[n], self.span[n])

    def violations(self):
        """Runs of consecutive violating decisions as (first, last, causes)."""
        runs = []
        for n, causes in enumerate(self.causes):
            if causes and runs and runs[-1][1] == n - 1 and runs[-1][2] == causes:
                runs[-1][1] = n
            elif causes:
                runs.append([n, n, causes])
        return [tuple(run) for run in runs]


def snapshots(commands, decisions):
    """Hsnap[f]: the last word sampled before input sample 64f, words before edge 3 dropped."""
    words = [0] * decisions
    ordered = [item for item in commands if item[0] >= FIRST_COMMAND_EDGE - FIRST_SAMPLE_EDGE]
    index = 0
    current = 0
    for frame in range(decisions):
        while index < len(ordered) and ordered[index][0] < FRAME * frame:
            current = ordered[index][2]
            index += 1
        words[frame] = current
    return words


def window_sums(power):
    """S10 and the span-normalised 10 ms sum F with its running count k."""
    count = len(power)
    weights = np.array([2] * 12 + [1], dtype=np.int64)
    s10 = np.convolve(power, weights)[:count]
    n = np.arange(count)
    block = n // SUB_BLOCK
    span = n % SUB_BLOCK + 1
    running = np.zeros(count, dtype=np.int64)
    totals = np.zeros(block[-1] + 1 if count else 0, dtype=np.int64)
    for j in range(len(totals)):
        part = power[j * SUB_BLOCK:(j + 1) * SUB_BLOCK]
        running[j * SUB_BLOCK:j * SUB_BLOCK + len(part)] = np.cumsum(part)
        totals[j] = part.sum()
    previous = np.concatenate([np.zeros(SUB_BLOCKS, dtype=np.int64), totals])
    history = np.convolve(previous, np.ones(SUB_BLOCKS, dtype=np.int64))
    # history[j + SUB_BLOCKS - 1] is B[j-10] + ... + B[j-1]
    older = history[block + SUB_BLOCKS - 1]
    return s10, running + older, span


def run(stimulus, registers, setting_writes=None):
    """Every decision of every channel for one reset epoch.

    setting_writes maps a channel to the first decisions fetched after a write to its DELAY or to BLANKING.
    """
    taps = registers.fir
    codes = stimulus.adc()
    i_samples, q_samples = mixer(codes)
    c_i = cic(i_samples)
    c_q = cic(q_samples)
    y_i, sat_i = fir(c_i, taps)
    y_q, sat_q = fir(c_q, taps)
    decisions = max(0, (stimulus.samples - 32) // FRAME + 1)
    decisions = min(decisions, y_i.shape[1])
    rails = (codes == 2047) | (codes == -2048)
    commands = stimulus.sorted_commands()
    results = []
    for channel in range(CHANNELS):
        results.append(run_channel(channel, decisions, registers, y_i, y_q, sat_i | sat_q, rails,
                                   [item for item in commands if item[1] == channel],
                                   (setting_writes or {}).get(channel, ())))
    return results


def run_channel(channel, decisions, registers, y_i, y_q, saturated, rails, commands, setting_writes):
    result = ChannelResult(decisions)
    settings = registers.channel[channel]
    m00, m01, m10, m11 = registers.matrix(channel)
    forward = 2 * channel
    reflected = forward + 1
    held = snapshots(commands, decisions)
    delay = settings[DELAY]
    lead = min(registers.blanking_lead, delay)
    step = registers.blanking_step
    length = registers.blanking_length
    remain = 0
    blanked_run = 0
    previous_u = (0, 0)
    full_scale = 16384 * 32767 * 32767
    clip_inputs = rails[forward] | rails[reflected]
    clip_prefix = np.concatenate([[0], np.cumsum(clip_inputs)])
    fwd_power = np.zeros(decisions, dtype=np.int64)
    ref_power = np.zeros(decisions, dtype=np.int64)

    for n in range(decisions):
        f = (int(y_i[forward, n]), int(y_q[forward, n]))
        r = (int(y_i[reflected, n]), int(y_q[reflected, n]))
        a, a_sat = complex_row(m00, f, m01, r)
        b, b_sat = complex_row(m10, f, m11, r)
        w = unpack_iq(held[n - delay]) if n >= delay else (0, 0)
        u = unpack_iq(held[n - delay + lead]) if n + lead >= delay else (0, 0)
        causes = 0

        # compare
        a2 = a[0] * a[0] + a[1] * a[1]
        w2 = w[0] * w[0] + w[1] * w[1]
        if w2 < settings[CMD_FLOOR]:
            if a2 > settings[ABS_FLOOR]:
                causes |= FLOOR
        else:
            if 16384 * a2 < settings[AMP_LO] * w2 or 16384 * a2 > settings[AMP_HI] * w2:
                causes |= AMPLITUDE
            real = a[0] * w[0] + a[1] * w[1]
            imag = a[1] * w[0] - a[0] * w[1]
            if real <= 0 or 16384 * abs(imag) > settings[PHASE_TAN] * real:
                causes |= PHASE
        if settings[AMP_HI] * w2 > full_scale:
            causes |= CMD_RANGE

        # transition blanking, from the lead word u
        stepped = abs(u[0] - previous_u[0]) > step or abs(u[1] - previous_u[1]) > step
        if stepped or n in setting_writes:
            remain = lead + length
        else:
            remain = max(remain - 1, 0)
        previous_u = u
        if remain > 0:
            causes &= ~BLANKED_CAUSES
            blanked_run += 1
        else:
            blanked_run = 0
        if blanked_run >= OVERRUN_COUNT:
            causes |= BLANK_OVERRUN

        # saturation and clipping
        if saturated[forward, n] or saturated[reflected, n]:
            causes |= FIR_SAT
        if a_sat or b_sat:
            causes |= DEEMBED_SAT
        first_input = max(FRAME * n - 32, 0)
        if clip_prefix[FRAME * n + 32] - clip_prefix[first_input] > 0:
            causes |= ADC_CLIP

        result.a[n] = a
        result.b[n] = b
        result.w[n] = w
        result.u[n] = u
        result.causes[n] = causes
        fwd_power[n] = a2 >> 16
        ref_power[n] = (b[0] * b[0] + b[1] * b[1]) >> 16

    # power windows
    s10_fwd, f_fwd, span = window_sums(fwd_power)
    s10_ref, f_ref, _ = window_sums(ref_power)
    limits = ((s10_fwd, settings[LIM_FWD_10US], FWD_10US, False),
              (f_fwd, settings[LIM_FWD_10MS], FWD_10MS, True),
              (s10_ref, settings[LIM_REF_10US], REF_10US, False),
              (f_ref, settings[LIM_REF_10MS], REF_10MS, True))
    for n in range(decisions):
        for sums, limit, cause, long_window in limits:
            bound = (SUB_BLOCKS * SUB_BLOCK + int(span[n])) * limit if long_window else 25 * limit
            if int(sums[n]) > bound:
                result.causes[n] |= cause
        result.s10_fwd[n] = int(s10_fwd[n])
        result.f_fwd[n] = int(f_fwd[n])
        result.s10_ref[n] = int(s10_ref[n])
        result.f_ref[n] = int(f_ref[n])
        result.span[n] = int(span[n])
    return result


def edge_response(taps, lag=0, amplitude=16000):
    """Range of abs(a)/A over the 64 phases of a CW edge, by decision.

    The command word is sampled lag input samples before the RF edge on the forward stream, with the
    identity matrix. Decisions are counted from the first frame whose copy holds the new word, so the
    aligned command steps at decision delay. Returns {rising: {k: (low, high)}}, with the sign of aI.
    """
    start = 32
    level = int(round(amplitude / 16))
    ranges = {True: {}, False: {}}
    for rising in (True, False):
        for phase in range(64):
            stimulus = Stimulus(FRAME * (start + 24))
            edge = FRAME * start + phase
            stimulus.segment(0, 0, 0 if rising else level, 0)
            stimulus.segment(0, edge, level if rising else 0, 0)
            i_samples, q_samples = mixer(stimulus.adc())
            y_i, _ = fir(cic(i_samples), taps)
            y_q, _ = fir(cic(q_samples), taps)
            first = (edge - lag) // FRAME + 1
            for n in range(start - 16, start + 20):
                ratio = math.copysign(math.hypot(y_i[0, n], y_q[0, n]), y_i[0, n]) / (16 * level)
                low, high = ranges[rising].get(n - first, (ratio, ratio))
                ranges[rising][n - first] = (min(low, ratio), max(high, ratio))
    return ranges


def blanking_need(taps, delay, floor, low=0.9, high=1.1, lag=0):
    """BLANKING lead and length that keep both edges of a CW pulse clean at every phase in the frame.

    floor is the absolute floor as a fraction of the pulse amplitude, low and high the amplitude window.
    """
    failing = []
    for rising, ranges in edge_response(taps, lag).items():
        for k, (least, most) in ranges.items():
            if (k >= delay) == rising:
                bad = least < low or most > high or least <= 0
            else:
                bad = max(abs(least), abs(most)) > floor
            if bad:
                failing.append(k - delay)
    return max(0, -min(failing)), max(0, max(failing) + 1)
