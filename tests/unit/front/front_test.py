#!/usr/bin/env python3

import argparse
import math
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
RTL = ["reset_sync", "memory_init", "frame_timer", "filter_chain", "adc_capture", "cic_integrator",
       "cic_comb", "fir_history", "fir_mac", "fir_sum", "fir_coeff", "clock_gate", "sram_256x32"]
MODELS = ["sky130_fd_sc_hd__sdlclkp_4", "sky130_sram_1kbyte_1rw1r_32x256_8"]
FIRST_SAMPLE_EDGE = 520


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def number(text):
    """An integer from the log, or the text itself where the simulator printed x or z."""
    try:
        return int(text)
    except ValueError:
        return text


def sat16(value):
    return max(-32768, min(32767, value))


# GOLDEN ARITHMETIC

def mixer(x):
    """I and Q sequences of one stream from its samples x[0..]."""
    i_seq, q_seq = [], []
    for k in range(len(x) // 2):
        even = (k % 2 == 0)
        i_seq.append(x[2 * k] if even else min(2047, -x[2 * k]))
        q_seq.append(min(2047, -x[2 * k + 1]) if even else x[2 * k + 1])
    return i_seq, q_seq


def cic_weights():
    g = [1]
    for _ in range(3):
        g = [sum(g[j] for j in range(max(0, n - 15), min(n, len(g) - 1) + 1)) for n in range(len(g) + 15)]
    return g


CIC = cic_weights()


def cic(seq):
    out = []
    for m in range(len(seq) // 16):
        v = sum(CIC[i] * seq[16 * m + 15 - i] for i in range(46) if 16 * m + 15 - i >= 0)
        v = signed(v, 24)
        out.append((v + 128) >> 8)
    return out


def fir(c, n, taps):
    total = sum(h * c[2 * n - i] for i, h in enumerate(taps) if 2 * n - i >= 0)
    y = (total + (1 << 14)) >> 15
    return sat16(y), y != sat16(y)


# STIMULUS

def make_stimulus(rng, edges, mac_units):
    taps = 4 * mac_units
    samples = edges - FIRST_SAMPLE_EDGE + 1
    streams = []
    for s in range(16):
        amplitude = rng.choice([40, 400, 1500, 2000])
        frequency = rng.choice([rng.uniform(-0.05, 0.05), rng.uniform(-0.003, 0.003)]) + 0.25
        phase = rng.uniform(0, 6.3)
        x = []
        for t in range(samples):
            value = int(round(amplitude * math.cos(2 * math.pi * frequency * t + phase))) + rng.randint(-30, 30)
            x.append(max(-2048, min(2047, value)))
        for _ in range(samples // 2000):
            t = rng.randrange(samples)
            x[t] = rng.choice([2047, -2048])
        for _ in range(samples // 1000):
            # rail codes on the first and last inputs of a clip window
            t = 64 * rng.randrange(samples // 64) + rng.choice([31, 32])
            if t < samples:
                x[t] = rng.choice([2047, -2048])
        for _ in range(samples // 100):
            x[rng.randrange(samples)] = -2047
        streams.append(x)

    words = []
    for e in range(1, edges + 1):
        t = e - FIRST_SAMPLE_EDGE
        if t < 0 and e < FIRST_SAMPLE_EDGE - 20:
            words.append("x" * 48)
            continue
        word = 0
        for s in range(16):
            value = streams[s][t] if t >= 0 else rng.randint(-2048, 2047)
            word |= (value & 0xfff) << (12 * s)
        words.append("%048x" % word)

    # Register accesses at least eight cycles apart, so at every phase of the slots.
    commands = []
    edge = 600
    while edge < edges - 100:
        op = rng.choice([1, 1, 1, 2])
        index = rng.randrange(32) if rng.random() < 0.2 else rng.randrange(taps)
        if rng.random() < 0.03:
            address = rng.choice([0x01f, 0x040, 0x000, 0x3ff])
        else:
            address = 0x020 + index
        scale = rng.choice([256, 4096, 32767])
        data = rng.randint(-scale, min(scale, 32767)) & 0xffff
        if rng.random() < 0.1:
            data = 0x8000
        commands.append((edge, op, address, data))
        edge += rng.choice([8, 9, 10, 15, 40, 61, 130])
        if rng.random() < 0.02:
            # a burst that sets every tap to one full-scale value, so that outputs saturate
            value = rng.choice([0x7fff, 0x8000, 0x4000])
            for index in range(taps):
                commands.append((edge, 1, 0x020 + index, value))
                edge += 8
    return streams, words, commands


# CHECK

def check(streams, commands, log_lines, mac_units, edges, reset_edge):
    taps = 4 * mac_units
    failures = []
    passes = 0

    events = {}
    outputs = []
    reads = []
    heartbeats = []
    writes_seen = []
    restart = None
    for line in log_lines:
        fields = line.split()
        if fields[0] == "restart":
            # after a reset the same stimulus runs again and must give the same outputs
            restart = len(outputs)
            events.clear()
            reads.clear()
            writes_seen.clear()
            heartbeats.clear()
        elif fields[0] == "fir":
            outputs.append([number(v) for v in fields[1:]])
        elif fields[0] == "read":
            reads.append([number(v) for v in fields[1:]])
        elif fields[0] == "write":
            writes_seen.append(tuple(number(v) for v in fields[1:]))
        elif fields[0] == "heartbeat":
            heartbeats.append(int(fields[1]))
        elif fields[0] in ("sample0", "init0", "init511", "errors"):
            events[fields[0]] = int(fields[1])
        else:
            failures.append("harness: " + line)

    def expect(name, ok, detail=""):
        nonlocal passes
        if ok:
            passes += 1
        else:
            failures.append(name + " " + detail)

    expect("harness errors", events.get("errors") == 0, str(events.get("errors")))
    expect("run starts at edge 520", events.get("sample0") == FIRST_SAMPLE_EDGE, str(events.get("sample0")))
    expect("init starts at edge 2", events.get("init0") == 2, str(events.get("init0")))
    expect("init ends at edge 513", events.get("init511") == 513, str(events.get("init511")))
    gaps = {b - a for a, b in zip(heartbeats, heartbeats[1:])}
    expect("heartbeat every 64 cycles", gaps == {64} and heartbeats[0] - 2 <= 64, str(heartbeats[:3]))

    # History writes: {I, Q} of CIC output m of stream s is taken by the macro at edge
    # 520 + 32m + 43 + p, where p is the position of its Q in the comb's order. Writes
    # start at edge 522, with the zeros of outputs -2 and -1.
    last = reset_edge if reset_edge and restart is None else edges
    order = [stream for k in range(8) for stream in (7 - k, 7 - k, 8 + k, 8 + k)]
    writes_wanted = set()
    for m in range(-2, edges // 32):
        for p in range(1, 32, 2):
            edge = FIRST_SAMPLE_EDGE + 32 * m + 43 + p
            if FIRST_SAMPLE_EDGE + 2 <= edge <= last:
                writes_wanted.add((edge, m % 4, 16 * order[p] + (m // 4) % 16))
    expect("history writes on schedule", set(writes_seen) == writes_wanted,
           str(sorted(set(writes_seen) ^ writes_wanted)[:4]))

    # Coefficients in effect: a write in the cycle after edge w reaches outputs with E_fir - 14 >= w.
    writes = [(e, a - 0x020, signed(d, 16)) for e, op, a, d in commands
              if op == 1 and 0x020 <= a < 0x020 + taps]

    def taps_for(e_fir):
        h = [0] * taps
        for e, index, value in writes:
            if e <= e_fir - 14:
                h[index] = value
        return h

    mixed = [mixer(x) for x in streams]
    cic_out = [(cic(i_seq), cic(q_seq)) for i_seq, q_seq in mixed]

    expected = {}
    for n in range(edges // 64):
        for c in range(8):
            e_fir = FIRST_SAMPLE_EDGE + 64 * n + 96 + 8 * c
            if e_fir >= edges:
                continue
            h = taps_for(e_fir)
            values = []
            saturated = False
            for s in (2 * c, 2 * c + 1):
                for part in (0, 1):
                    y, over = fir(cic_out[s][part], n, h)
                    values.append(y)
                    saturated |= over
            window = range(max(0, 64 * n - 32), 64 * n + 32)
            clipped = any(streams[s][t] in (2047, -2048) for s in (2 * c, 2 * c + 1) for t in window)
            expected[e_fir] = [c, values[0], values[1], values[2], values[3], int(saturated), int(clipped)]

    segments = [(outputs, edges)]
    if reset_edge:
        expect("second reset applied", restart is not None)
        segments = [(outputs[:restart or 0], reset_edge + 1), (outputs[restart or 0:], edges)]
    mismatches = 0
    for segment, last_edge in segments:
        seen = {}
        for fields in segment:
            seen[fields[0]] = fields[1:]
        extra = sorted(set(seen) - set(expected))
        expect("no output outside E_fir", not extra, str(extra[:5]))
        for e_fir, want in sorted(expected.items()):
            if e_fir >= last_edge:
                continue
            got = seen.get(e_fir)
            if got != want:
                mismatches += 1
                if mismatches <= 10:
                    failures.append("output at edge %d: expected %s, got %s" % (e_fir, want, got))
            else:
                passes += 1
    saturating = sum(1 for v in expected.values() if v[5])
    clipping = sum(1 for v in expected.values() if v[6])

    # Read-back: the value in use, zero outside the taps.
    current = {}
    for e, op, a, d in sorted(commands):
        if op == 1 and 0x020 <= a < 0x020 + taps:
            current[a] = (e, d)
    state = {}
    command_list = sorted(commands)
    for edge_seen, address, value in reads:
        for e, op, a, d in command_list:
            if e >= edge_seen - 1:
                break
            if op == 1 and 0x020 <= a < 0x020 + taps:
                state[a] = d
        want = state.get(address, 0) if 0x020 <= address < 0x020 + taps else 0
        expect("read-back of 0x%03x" % address, value == want, "got %d, expected %d" % (value, want))

    return passes, failures, len(expected), saturating, clipping


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mac-units", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--edges", type=int, default=6000)
    parser.add_argument("--reset-edge", type=int, default=0, help="edge after which a second reset starts")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "rtl_front"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL under test")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    args = parser.parse_args()

    work = os.path.join(args.build, "unit_mac%d_seed%d_reset%d" % (args.mac_units, args.seed, args.reset_edge))
    os.makedirs(work, exist_ok=True)
    rng = random.Random(args.seed)
    streams, words, commands = make_stimulus(rng, args.edges, args.mac_units)
    with open(os.path.join(work, "adc.hex"), "w") as f:
        f.write("\n".join(words) + "\n")
    with open(os.path.join(work, "commands.hex"), "w") as f:
        for e, op, a, d in commands:
            f.write("%08x%01x%03x%04x\n" % (e, op, a, d))

    sources = [os.path.join(args.rtl, m + ".v") for m in RTL]
    sources += [os.path.join(ROOT, "tb", "models", m + ".v") for m in MODELS]
    sources.append(os.path.join(ROOT, "tests", "unit", "front", "tb_front.sv"))
    parameters = {"MAC_UNITS": args.mac_units, "EDGES": args.edges, "COMMANDS": len(commands),
                  "RESET_EDGE": args.reset_edge}
    if args.simulator == "icarus":
        binary = os.path.join(work, "tb_front.vvp")
        options = [word for key, value in parameters.items() for word in ("-P", "tb_front.%s=%d" % (key, value))]
        subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "tb_front"] + options + sources, check=True)
        subprocess.run(["vvp", "-n", binary], cwd=work, check=True, stdout=subprocess.DEVNULL)
    else:
        options = ["-G%s=%d" % item for item in parameters.items()]
        subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/10ps",
                        "--x-initial", "unique", "--x-assign", "unique",
                        "--top-module", "tb_front", "--Mdir", os.path.join(work, "obj_dir"), "-o", "tb_front"]
                       + options + sources, check=True, stdout=subprocess.DEVNULL)
        subprocess.run([os.path.join(work, "obj_dir", "tb_front"), "+verilator+rand+reset+2", "+verilator+seed+%d" % (args.seed + 1)], cwd=work, check=True, stdout=subprocess.DEVNULL)
    with open(os.path.join(work, "front.log")) as f:
        lines = [line.strip() for line in f if line.strip()]

    passes, failures, outputs, saturating, clipping = check(streams, commands, lines, args.mac_units, args.edges,
                                                            args.reset_edge)
    print("MAC_UNITS %d seed %d: %d outputs checked, %d saturated, %d clipped"
          % (args.mac_units, args.seed, outputs, saturating, clipping))
    for failure in failures:
        print("FAIL " + failure)
    print("%d passed, %d failed" % (passes, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
