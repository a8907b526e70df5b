#!/usr/bin/env python3

import argparse
import collections
import json
import re
import sys

BLOCK_POWER_MW = 191.77

# UNITS AND THEIR STORAGE
# Each storage rule gives the register group, the pattern of the flop name after the
# unit's prefix, and the generate index that names the channel.
UNITS = [
    ("power_monitor", r"u_trip_path\.u_power\.", [
        ("history", r"g_channel\[(\d+)\]\.(forward|reflected)_history\["),
        ("sub-block store", r"g_channel\[(\d+)\]\.(forward|reflected)_blocks\["),
        ("running sub-block sums", r"g_channel\[(\d+)\]\.(forward|reflected)_partial\["),
        ("span", r"g_channel\[(\d+)\]\.span\["),
        ("limits", r"g_channel\[(\d+)\]\.(forward|reflected)_(short|long)_limit\["),
    ]),
    ("channel_status", r"u_trip_path\.u_status\.", [
        ("live status (latest)", r"g_channel\[(\d+)\]\.latest\["),
        ("snapshot", r"g_channel\[(\d+)\]\.snapshot\["),
        ("SAMPLES counters", r"g_channel\[(\d+)\]\.samples\["),
        ("spacing", r"g_spacing\[(\d+)\]\.count\["),
        ("spacing", r"()max_interval\["),
    ]),
    ("cic_integrator", r"u_filter_chain\.chain\[\d+\]\.u_integrator\.", [
        ("integrator stages", r"()(low|high)\d(_delayed)?\["),
        ("integrator stages", r"()(carry\d|operand_sign)"),
        ("capture registers", r"()capture_(low|high)_word\["),
    ]),
    ("command_delay", r"u_command_delay(_\d+)?\.", [
        ("holding registers", r"channel\[(\d+)\]\.holding\["),
        ("DELAY, BLANKING lead, pending", r"channel\[(\d+)\]\.(delay\[|pending)"),
        ("DELAY, BLANKING lead, pending", r"()lead\["),
        ("frame copy", r"()snapshot\["),
        ("fetched and moved words", r"line\[(\d+)\]\.(fetched|lead_word|held_lead|changed)_"),
        ("fetched and moved words", r"()moved"),
        ("macro port registers", r"line\[(\d+)\]\.(select_n|write_n|address|data|lead_back)"),
        ("outputs to the trip path", r"()cmd_"),
    ]),
    ("fir_mac", r"u_filter_chain\.mac\[\d+\]\.u_fir_mac\.", [
        ("coefficients", r"tap\[(\d+)\]\.coefficient\["),
        ("operand registers", r"()(word|weight|read_write_port\.word_waiting)\["),
        ("partial products", r"()partial_"),
        ("accumulators", r"()accumulator_"),
    ]),
]

READ_BACK_FLOPS = r"(read_data|reg_rdata)\["

# The words of channels 4 to 7 move on from the line registers at cycle 32, so the
# decision's select sees the same bit in two register names.
MOVED = [
    (r"moved\[(\d+)\]", 32, "line[*].fetched_*[%d]"),
    (r"moved_lead_word\[(\d+)\]", 32, "line[*].lead_word_*[%d]"),
    (r"moved_lead\[(\d+)\]", 3, "line[*].held_lead_*[%d]"),
    (r"moved_changed\[(\d+)\]", 1, "line[*].changed_*"),
]

LAYOUT_BUFFER = r"(rebuffer|hold|load_slew|split|wire|max_cap|input|output|sram_pin_driver|antbuf|antload|scan_enable_tree_)\d"
CLOCK_TREE = r"(clock_|ring_leaf_)"
DIODE = r"(ANTENNA_|clock_antenna_|clock_diode_)"


def fail(message):
    print("area_groups: " + message, file=sys.stderr)
    sys.exit(1)


def read_liberty(path):
    """Area, pin directions and kind of every cell of the library."""
    cells = {}
    cell = None
    pin = None
    with open(path) as f:
        for line in f:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = {"area": None, "outputs": set(), "inputs": set(), "clocks": set(), "kind": "logic"}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell["area"] is None:
                cell["area"] = float(match.group(1))
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin:
                cell["outputs" if match.group(1) == "output" else "inputs"].add(pin)
            if re.match(r'\s*clock\s*:\s*"?true', line) and pin:
                cell["clocks"].add(pin)
            if re.match(r"\s*ff\s*\(", line):
                cell["kind"] = "flop"
            elif re.match(r"\s*latch\s*\(", line) and cell["kind"] == "logic":
                cell["kind"] = "latch"
            elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                cell["kind"] = "gate"
    if not cells:
        fail("no cells in %s" % path)
    return cells


def read_def(path):
    """Components and the pins of every net of the routed layout."""
    masters = {}
    nets = {}
    counts = {}
    section = None
    net = None
    pins = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            text = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|NETS)\s+(\d+)\s*;", text)
                if match:
                    section = match.group(1)
                    counts[section] = int(match.group(2))
                continue
            if text == "END " + section:
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)", text)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
                elif not text.startswith("+"):
                    fail("%s:%d: unparsed component line: %s" % (path, number, text[:80]))
                continue

            # A net's pins end at its first '+' or at ';', and routing follows up to ';'.
            if net is None:
                if not text.startswith("- "):
                    continue
                words = text.split(None, 2)
                net = words[1].replace("\\", "")
                pins = []
                text = words[2] if len(words) > 2 else ""
            head = re.split(r"[+;]", text)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                pins.append((instance.replace("\\", ""), pin))
            if "+" in text or ";" in text:
                nets[net] = pins
                net = None
    for section, expected in (("COMPONENTS", len(masters)), ("NETS", len(nets))):
        if section not in counts:
            fail("%s: no %s section" % (path, section))
        if counts[section] != expected:
            fail("%s: %s declares %d, read %d" % (path, section, counts[section], expected))
    return masters, nets


def read_netlist(path):
    """Cell instances of the synthesized netlist."""
    instances = {}
    with open(path) as f:
        for line in f:
            match = re.match(r"\s*(sky130_\w+)\s+\\?(\S+)\s*\(", line)
            if match:
                instances[match.group(2)] = match.group(1)
    if not instances:
        fail("no cells in %s" % path)
    return instances


def read_power(path, masters):
    """Power of each instance at the workload, in W."""
    power = {}
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(f, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                power[fields[0]] = tuple(float(value) for value in fields[2:])
            except ValueError:
                fail("%s:%d: unparsed line: %s" % (path, number, line.strip()[:80]))
    missing = [name for name in masters if name not in power]
    extra = [name for name in power if name not in masters]
    if missing or extra:
        fail("%s: %d instances of the layout have no power (e.g. %s), %d rows name no instance (e.g. %s)"
             % (path, len(missing), missing[:1], len(extra), extra[:1]))
    return power


class Design:
    def __init__(self, masters, nets, library):
        self.masters = masters
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for net, pins in nets.items():
            source = None
            sinks = []
            for instance, pin in pins:
                if instance != "PIN" and instance not in masters:
                    fail("net %s names %s, which is not a placed cell" % (net, instance))
                if self.is_output(instance, pin):
                    source = instance
                else:
                    sinks.append((instance, pin))
            for instance, pin in sinks:
                if instance != "PIN":
                    self.inputs[instance].append((pin, source))
                if source is not None:
                    self.loads[source].append((instance, pin))

    def cell(self, instance):
        return self.library.get(self.masters.get(instance))

    def is_output(self, instance, pin):
        if instance == "PIN":
            return False
        cell = self.cell(instance)
        if cell is None:
            return pin.startswith("dout")
        return pin in cell["outputs"]

    def kind(self, instance):
        cell = self.cell(instance)
        if cell is None:
            return "macro" if instance != "PIN" else "port"
        return cell["kind"]

    def pin_role(self, instance, pin):
        """What a load pin does: data, reset, scan, clock or enable."""
        kind = self.kind(instance)
        if kind in ("flop", "latch"):
            if pin in ("RESET_B", "SET_B"):
                return "reset"
            if pin in ("SCD", "SCE"):
                return "scan"
            if pin in self.cell(instance)["clocks"]:
                return "clock"
            return "data"
        if kind == "gate":
            return {"GATE": "enable", "SCE": "scan"}.get(pin, "clock")
        return "data"


def area_of(design, instances):
    return sum(design.cell(name)["area"] for name in instances)


def unit_of_name(name):
    for unit, prefix, rules in UNITS:
        if re.match(prefix, name):
            return unit
    return None


def storage_of(unit, name):
    """Register group, channel and mux key of a storage flop, or None."""
    for each, prefix, rules in UNITS:
        if each != unit:
            continue
        match = re.match(prefix, name)
        local = name[match.end():]
        for group, pattern in rules:
            found = re.match(pattern, local)
            if not found:
                continue
            channel = found.group(1)
            bit = re.sub(r"\$.*$", "", name)
            for moved, width, key in MOVED:
                moved_match = re.search(moved + "$", bit)
                if moved_match:
                    index = int(moved_match.group(1))
                    return group, "moved%d" % (index // width), key % (index % width) if "%d" in key else key
            key = re.sub(r"(g_channel|g_spacing|channel|line|tap)\[\d+\]", r"\1[*]", bit)
            key = re.sub(r"_(even|odd)\[", "_*[", key)
            even_odd = re.search(r"_(even|odd)\[", bit)
            return group, channel + (even_odd.group(1) if even_odd else ""), key
        return None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("power")
    parser.add_argument("liberty")
    parser.add_argument("--report", help="sign-off report.json, for the cell area to match")
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty)
        masters, nets = read_def(args.def_file)
        synthesized = read_netlist(args.netlist)
        power = read_power(args.power, masters)
        report = json.load(open(args.report)) if args.report else None
    except OSError as error:
        fail(str(error))

    # CELLS OF THE LAYOUT
    physical = {}
    macros = {}
    for name, master in masters.items():
        cell = library.get(master)
        if cell is not None and cell["area"] is not None and not re.search(r"__(fill|tapvpwrvgnd|decap)", master):
            physical[name] = master
        elif re.search(r"__(fill|tapvpwrvgnd|decap)", master):
            continue
        elif master.startswith("sky130_sram_"):
            macros[name] = master
        else:
            fail("cell %s of %s is neither in the library nor a macro" % (master, name))
    design = Design({**physical, **macros}, nets, library)

    # UNIT OF EVERY CELL
    unit = {}
    for name in physical:
        if not re.match(LAYOUT_BUFFER, name) and not re.match(CLOCK_TREE, name) and design.kind(name) != "gate":
            found = unit_of_name(name)
            if found:
                unit[name] = found

    def first_loads(name, seen=None):
        """Loads of a cell, seen through the buffers that the layout added."""
        result = []
        for load, pin in design.loads.get(name, []):
            if load != "PIN" and re.match(LAYOUT_BUFFER, load):
                result.extend(first_loads(load))
            else:
                result.append((load, pin))
        return result

    def clock_sinks(name):
        """Flop and latch clock pins behind a clock gate or clock buffer."""
        result = []
        for load, pin in design.loads.get(name, []):
            if load == "PIN":
                continue
            kind = design.kind(load)
            if kind == "logic" and re.match(CLOCK_TREE, load):
                result.extend(clock_sinks(load))
            elif kind in ("flop", "latch", "gate"):
                result.append(load)
        return result

    # Clock gates serve the unit of most of their sinks, whatever the name of their RTL gate.
    gate_sinks = {}
    for name in physical:
        if design.kind(name) == "gate":
            gate_sinks[name] = clock_sinks(name)
            votes = collections.Counter(unit.get(sink) or unit_of_name(sink) for sink in gate_sinks[name])
            votes.pop(None, None)
            if votes:
                unit[name] = votes.most_common(1)[0][0]
            elif unit_of_name(name):
                unit[name] = unit_of_name(name)

    # Logic that the layout restructured (remap*) goes with its loads, else with its drivers.
    anonymous = [name for name in physical if re.match(r"remap\d+$", name)]
    for attempt in range(20):
        changed = False
        for name in anonymous:
            if name in unit:
                continue
            votes = collections.Counter(unit.get(load) for load, pin in first_loads(name))
            votes.pop(None, None)
            if not votes:
                votes = collections.Counter(unit.get(source) for pin, source in design.inputs.get(name, []))
                votes.pop(None, None)
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break

    # Layout buffers serve the unit of most of the loads that they reach.
    for name in physical:
        if re.match(LAYOUT_BUFFER, name):
            votes = collections.Counter(unit.get(load) for load, pin in first_loads(name))
            votes.pop(None, None)
            if votes:
                unit[name] = votes.most_common(1)[0][0]

    members = collections.defaultdict(list)
    for name, owner in unit.items():
        members[owner].append(name)
    for owner, prefix, rules in UNITS:
        if not members[owner]:
            fail("unit %s has no cells in %s" % (owner, args.def_file))

    # DESTINATIONS OF LOGIC
    destinations = {}

    def reach(name):
        """Roles of the sequential pins and other ends that a logic cell drives."""
        if name in destinations:
            return destinations[name]
        destinations[name] = frozenset()
        result = set()
        for load, pin in design.loads.get(name, []):
            kind = design.kind(load)
            if kind == "logic":
                result |= reach(load)
            elif kind in ("flop", "latch"):
                role = design.pin_role(load, pin)
                if role == "data" and re.search(READ_BACK_FLOPS, load):
                    role = "read-back"
                result.add(role)
            elif kind == "gate":
                result.add(design.pin_role(load, pin))
            else:
                result.add("data")
        destinations[name] = frozenset(result)
        return destinations[name]

    # STORAGE IN THE FAN-IN OF LOGIC
    storage = {}
    for name, owner in unit.items():
        if design.kind(name) == "flop":
            found = storage_of(owner, name)
            if found:
                storage[name] = found
    cones = {}
    many = "many"

    def cone(name):
        """Channels and the one mux key of the storage in a logic cell's fan-in."""
        if name in cones:
            return cones[name]
        cones[name] = (frozenset(), None)
        channels = set()
        key = None
        for pin, source in design.inputs.get(name, []):
            if source is None:
                continue
            if source in storage:
                group, channel, source_key = storage[source]
                found = (frozenset([(group, channel)]), source_key)
            elif design.kind(source) == "logic":
                found = cone(source)
            else:
                continue
            channels |= found[0]
            if found[1] is not None:
                key = found[1] if key in (None, found[1]) else many
        cones[name] = (frozenset(channels), key)
        return cones[name]

    sys.setrecursionlimit(100000)

    # GROUPS OF EACH UNIT
    tables = {}
    for owner, prefix, rules in UNITS:
        groups = collections.OrderedDict()

        def add(group, name):
            groups.setdefault(group, []).append(name)

        logic = []
        for name in sorted(members[owner]):
            kind = design.kind(name)
            if re.match(LAYOUT_BUFFER, name):
                roles = collections.Counter(design.pin_role(load, pin) for load, pin in first_loads(name))
                if name.startswith("hold"):
                    add("layout buffers, hold", name)
                elif roles and roles.most_common(1)[0][0] == "reset":
                    add("layout buffers, reset pins", name)
                elif roles and roles.most_common(1)[0][0] == "scan":
                    add("layout buffers, scan", name)
                else:
                    add("layout buffers, data", name)
            elif kind == "gate":
                gate = re.sub(r"\.u_cell(_leaf\d+)?(_h\d+)?$", "", name)
                gate = re.sub(r"\[\d+\]", "[]", gate)
                add("clock gate " + gate, name)
            elif kind in ("flop", "latch"):
                if name in storage:
                    add("storage: " + storage[name][0], name)
                elif re.search(READ_BACK_FLOPS, name):
                    add("read-back registers", name)
                else:
                    add("pipeline registers", name)
            else:
                logic.append(name)

        # Read multiplexers take one bit of one register from two or more channels.
        mux = set()
        for name in logic:
            channels, key = cone(name)
            if key not in (None, many) and len(set(channel for group, channel in channels)) >= 2:
                mux.add(name)

        # Select logic has no storage behind it and drives only read multiplexers.
        for attempt in range(10):
            grown = False
            for name in logic:
                if name in mux or cone(name)[1] is not None:
                    continue
                loads = [load for load, pin in design.loads.get(name, [])]
                if loads and all(load in mux for load in loads):
                    mux.add(name)
                    grown = True
            if not grown:
                break

        for name in logic:
            ends = reach(name)
            if not design.inputs.get(name):
                add("tie cells", name)
            elif name in mux:
                add("read multiplexers, to read-back" if ends == {"read-back"} else "read multiplexers, to the datapath", name)
            elif ends == {"read-back"}:
                add("register read-back", name)
            elif ends and ends <= {"enable", "scan"}:
                add("clock gate enables", name)
            elif ends and ends <= {"reset"}:
                add("reset logic", name)
            elif ends & {"data", "read-back"}:
                add("adders and compares", name)
            else:
                add("other", name)
        tables[owner] = groups

    # UNIT TABLES
    def number(value, digits=0):
        return "{:,.{}f}".format(value, digits)

    def list_table(title, header, rows, widths=None):
        print(".. list-table:: " + title)
        print("   :header-rows: 1")
        if widths:
            print("   :widths: " + " ".join(str(width) for width in widths))
        print()
        for row in [header] + rows:
            for index, field in enumerate(row):
                print(("   * - " if index == 0 else "     - ") + str(field))
        print()

    def masters_text(names):
        counts = collections.Counter(design.masters[name].replace("sky130_fd_sc_hd__", "") for name in names)
        return ", ".join("%s (%s)" % (master, number(count)) for master, count in counts.most_common())

    def reset_text(names):
        counts = collections.Counter()
        for name in names:
            inputs = design.cell(name)["inputs"]
            counts["RESET_B" if "RESET_B" in inputs else "SET_B" if "SET_B" in inputs else "none"] += 1
        return ", ".join("%s (%s)" % (pin, number(count)) for pin, count in counts.most_common())

    order = ["storage: ", "pipeline registers", "read-back registers", "read multiplexers",
             "adders and compares", "register read-back", "clock gate enables", "reset logic",
             "clock gate ", "layout buffers", "tie cells", "other"]

    def rank(group):
        for index, start in enumerate(order):
            if group.startswith(start):
                return index
        return len(order)

    summary = []
    for owner, prefix, rules in UNITS:
        groups = tables[owner]
        cells = sum(len(names) for names in groups.values())
        total = area_of(design, members[owner])
        listed = sum(area_of(design, names) for names in groups.values())
        if cells != len(members[owner]) or abs(listed - total) > 0.01:
            fail("the groups of %s do not add up to its cells" % owner)
        synthesized_cells = sum(1 for name in synthesized if re.match(prefix, name))
        rows = []
        for group in sorted(groups, key=lambda group: (rank(group), -area_of(design, groups[group]))):
            names = groups[group]
            sequential = [name for name in names if design.kind(name) in ("flop", "latch")]
            rows.append([group, number(len(names)), number(area_of(design, names)),
                         masters_text(sequential) if sequential else "",
                         reset_text(sequential) if sequential else ""])
        rows.append(["total", number(cells), number(total), "", ""])
        list_table("%s (%s cells in synthesis)" % (owner, number(synthesized_cells)),
                   ["Group", "Cells", "Area (um2)", "Flop masters", "Reset or set pin"], rows,
                   [34, 9, 12, 30, 25])

        # Clock sinks
        flops = [name for name in members[owner] if design.kind(name) == "flop"]
        gated = 0
        for name in flops:
            source = None
            for pin, driver in design.inputs.get(name, []):
                if pin in design.cell(name)["clocks"]:
                    source = driver
            while source is not None and re.match(CLOCK_TREE, source) and design.kind(source) == "logic":
                source = next((driver for pin, driver in design.inputs.get(source, [])), None)
            if source is not None and design.kind(source) == "gate":
                gated += 1
        gates = [name for name in members[owner] if design.kind(name) == "gate"]
        watts = [sum(power[name][index] for name in members[owner]) for index in range(4)]
        summary.append((owner, gated, len(flops) - gated, gates, watts))

    clock_rows = []
    for owner, gated, free, gates, watts in summary:
        by_gate = collections.defaultdict(list)
        for name in gates:
            gate = re.sub(r"\.u_cell(_leaf\d+)?(_h\d+)?$", "", name)
            by_gate[re.sub(r"\[\d+\]", "[]", gate)].append(name)
        for gate, names in sorted(by_gate.items(), key=lambda item: -len(item[1])):
            sinks = sum(len(gate_sinks[name]) for name in names)
            clock_rows.append([owner, gate, number(len(names)), number(sinks), number(sinks / len(names), 1)])
        sinks = sum(len(gate_sinks[name]) for name in gates)
        clock_rows.append([owner, "all gates (flops on a gated clock %s, on the free clock %s)"
                           % (number(gated), number(free)), number(len(gates)), number(sinks),
                           number(sinks / len(gates), 1) if gates else "-"])
    list_table("Clock gates and their sinks", ["Unit", "Gate", "Gate cells (RTL and copies)", "Flop sinks",
                                               "Mean sinks per cell"], clock_rows, [14, 50, 12, 12, 12])

    # Each clock tree buffer is shared out by the clock pins that it reaches in each unit.
    reached = {}

    def clock_pins(name):
        if name in reached:
            return reached[name]
        counts = collections.Counter()
        for load, pin in design.loads.get(name, []):
            if load == "PIN":
                continue
            kind = design.kind(load)
            if kind == "logic" and re.match(CLOCK_TREE, load):
                counts.update(clock_pins(load))
            elif kind in ("flop", "latch", "gate"):
                counts[unit.get(load)] += 1
        reached[name] = counts
        return counts

    tree_share = collections.defaultdict(lambda: [0.0] * 4)
    for name in physical:
        if re.match(CLOCK_TREE, name) and design.kind(name) == "logic":
            counts = clock_pins(name)
            pins = sum(counts.values())
            for owner, count in counts.items():
                for index in range(4):
                    tree_share[owner][index] += power[name][index] * count / pins

    power_rows = []
    for owner, gated, free, gates, watts in summary:
        total = [watts[index] + tree_share[owner][index] for index in range(4)]
        power_rows.append([owner, number(total[0] * 1e3, 2), number(total[1] * 1e3, 2),
                           number(total[2] * 1e6, 2), number(total[3] * 1e3, 2),
                           number(tree_share[owner][3] * 1e3, 2),
                           "%.1f%%" % (100 * total[3] * 1e3 / BLOCK_POWER_MW)])
    list_table("Power at the workload, tt", ["Unit", "Internal (mW)", "Switching (mW)", "Leakage (uW)",
                                             "Total (mW)", "Of which clock tree (mW)",
                                             "Share of %.2f mW" % BLOCK_POWER_MW], power_rows)

    # WHOLE BLOCK BY CLASS
    classes = collections.OrderedDict((label, []) for label in (
        "flops with reset or set", "flops without reset", "latches", "clock gates", "clock buffers",
        "timing-repair buffers (rebuffer*)", "hold buffers (hold*)", "scan-enable tree",
        "other layout buffers (load_slew*, input*, output*, sram_pin_driver*, antbuf*)",
        "logic restructured by the layout (remap*)", "antenna diodes", "logic"))
    for name, master in physical.items():
        kind = design.kind(name)
        inputs = design.cell(name)["inputs"]
        if kind == "flop":
            label = "flops with reset or set" if inputs & {"RESET_B", "SET_B"} else "flops without reset"
        elif kind == "latch":
            label = "latches"
        elif kind == "gate":
            label = "clock gates"
        elif re.match(DIODE, name) or "__diode" in master:
            label = "antenna diodes"
        elif re.match(CLOCK_TREE, name):
            label = "clock buffers"
        elif name.startswith("rebuffer"):
            label = "timing-repair buffers (rebuffer*)"
        elif name.startswith("hold"):
            label = "hold buffers (hold*)"
        elif name.startswith("scan_enable_tree_"):
            label = "scan-enable tree"
        elif re.match(LAYOUT_BUFFER, name):
            label = "other layout buffers (load_slew*, input*, output*, sram_pin_driver*, antbuf*)"
        elif name.startswith("remap"):
            label = "logic restructured by the layout (remap*)"
        else:
            label = "logic"
        classes[label].append(name)
    whole = area_of(design, physical)
    rows = [[label, number(len(names)), number(area_of(design, names)), "%.1f%%" % (100 * area_of(design, names) / whole)]
            for label, names in classes.items()]
    rows.append(["total", number(len(physical)), number(whole, 2), "100.0%"])
    list_table("Whole block by class", ["Class", "Cells", "Area (um2)", "Share"], rows, [55, 12, 15, 10])

    if report is not None:
        signed = report["figures"]["cell_area_um2"]
        print("Cell area %.2f um2 against %.2f um2 in the sign-off report (difference %.2f um2)."
              % (whole, signed, whole - signed))
        if abs(whole - signed) > 1.0:
            fail("the classes add to %.2f um2, the sign-off report gives %.2f um2" % (whole, signed))

    print()
    print("Cells outside the five units: %s (%s um2); macros: %d, %.2f mW at the workload."
          % (number(len(physical) - sum(len(members[owner]) for owner, prefix, rules in UNITS)),
             number(whole - sum(area_of(design, members[owner]) for owner, prefix, rules in UNITS)),
             len(macros), sum(power[name][3] for name in macros) * 1e3))


if __name__ == "__main__":
    main()
