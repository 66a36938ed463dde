#!/usr/bin/env python3
"""Standard-cell power of the engine by unit, and its walk counts"""

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import power_ratios

RUNS = {"full": "workload", "random": "random_payload", "idle": "idle"}
MAX_UNANNOTATED = 0.05
TOLERANCE = 0.01
THREADS = 2
CORE_PERIOD_S = 1e-9

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")
COPY = re.compile(r"^(g_column\[\d+\]\.u_matcher)/(.*)$")
CATEGORIES = ["clock buffers", "clock gates", "register clock pins", "sequential", "combinational"]
CLOCK_CATEGORIES = CATEGORIES[:3]

# units by instance name, in data-flow order
TOP_UNITS = [
    (r"u_ingress\.", "ingress"),
    (r"u_config_decoder\.", "configuration decoder"),
    (r"g_column\[\d+\]\.g_lane\[\d+\]\.u_feeder\.", "lane feeders"),
    (r"g_column\[\d+\]\.g_lane\[\d+\]\.u_report_port\.", "report ports"),
    (r"(u_\w+_slice|g_near_report\[\d+\]\.u_report_data_slice)\.", "register slices"),
    (r"u_handoff_arbiter\.", "hand-off arbiter"),
    (r"g_deep\[0\]\.", "deep level 6"),
    (r"g_deep\[1\]\.", "deep level 7"),
    (r"g_deep\[2\]\.", "deep level 8"),
    (r"g_deep\[3\]\.", "deep level 9"),
    (r"u_deep_report_queue\.", "deep report queue"),
    (r"u_report_merge\.", "report merge"),
    (r"u_egress_fifo\.", "egress FIFO"),
    (r"(u_core_reset|u_reset_bridge)\.", "resets"),
]
PARTITION_UNITS = [
    (r"g_lane\[\d+\]\.u_lane\.u_input\.", "lane input"),
    (r"g_lane\[\d+\]\.u_lane\.u_root\.", "root stage"),
    (r"g_lane\[\d+\]\.u_lane\.g_level\[1\]\.", "level 1"),
    (r"g_lane\[\d+\]\.u_lane\.g_level\[2\]\.", "level 2"),
    (r"g_lane\[\d+\]\.u_lane\.g_level\[3\]\.", "level 3"),
    (r"g_lane\[\d+\]\.u_lane\.g_level\[4\]\.", "level 4"),
    (r"g_lane\[\d+\]\.u_lane\.g_level\[5\]\.", "level 5"),
    (r"g_lane\[\d+\]\.u_lane\.u_gather\.", "gathering pipeline"),
    (r"g_lane\[\d+\]\.u_lane\.u_reports\.", "report FIFO"),
    (r"g_lane\[\d+\]\.u_lane\.u_credit\.", "lane credit"),
    (r"u_handoff\.", "hand-off queue"),
    (r"(u_cfg_\w+|cfg_\w+)", "configuration port"),
]
SHARED_CLOCK = "clock distribution"
GLUE = "unattributed logic"
PARTITION = "partition: "


def say(message):
    print(f"power_by_unit: {message}", flush=True)


def fail(message):
    print(f"power_by_unit: FAIL {message}", flush=True)
    sys.exit(1)


def need(path, what):
    if not path or not os.path.exists(path):
        fail(f"{what} is missing: {path}")
    return path


# per-instance power from OpenSTA

def run_sta(args, kind, vcd, spefs, table, log):
    libraries = []
    for flavour in power_ratios.FLAVOURS:
        libraries += power_ratios.kit_libraries(args.flow_home, "TT", flavour)
    srams = power_ratios.LEVELS["coati_sme"]["srams"]
    libraries += [os.path.join(args.flow_home, power_ratios.KIT_LIBRARY, f"{name}.lib") for name in srams]
    for library in libraries:
        need(library, "Liberty file")
    environment = dict(os.environ,
                       POWER_LIBERTY=" ".join(libraries),
                       POWER_NETLISTS=f"{args.netlist} {args.partition}",
                       POWER_TOP="coati_sme",
                       POWER_SDC=os.path.join(args.constraints, "func.sdc"),
                       POWER_SPEF=" ".join(f"{path} {spef}" for path, spef in spefs),
                       POWER_ACTIVITY=vcd,
                       POWER_SCOPE="coati_sme_tb/dut",
                       POWER_TABLE=table)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_by_unit.tcl")
    say(f"{kind}: OpenSTA on {vcd}")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            fail(f"{kind}: OpenSTA ran past 3600 s, see {log}")
    with open(log) as handle:
        text = handle.read()
    if result.returncode or "power_by_unit: done" not in text:
        print(text[-3000:])
        fail(f"{kind}: OpenSTA did not finish, see {log}")
    say(f"{kind}: OpenSTA done")
    return text


def report_groups(text, log):
    """Group rows of both power reports in a log, in watts"""
    reports = []
    for block in re.split(r"^Group\s+Internal", text, flags=re.M)[1:]:
        groups = {}
        for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            found = re.search(r"^" + name + r"\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", block, re.M)
            if not found:
                fail(f"no {name} row in a power report, see {log}")
            groups[name] = [float(value) for value in found.groups()]
        reports.append(groups)
    if len(reports) != 2:
        fail(f"{len(reports)} power reports in {log}, 2 expected")
    return reports


def read_table(path):
    instances = {}
    pins = collections.defaultdict(list)
    quiet = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "instance" and len(fields) == 7:
                    instances[fields[1]] = {"master": fields[2], "clock": fields[3] == "1",
                                            "power": [float(value) for value in fields[4:7]]}
                elif fields[0] == "pin" and len(fields) == 6:
                    density = None if fields[5] == "-" else float(fields[5])
                    pins[fields[1]].append((fields[2], fields[3], fields[4], density))
                elif fields[0] == "quiet" and len(fields) == 5:
                    quiet[fields[1]] = [float(value) for value in fields[2:5]]
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number} is not an instance, pin or quiet line: {line.strip()[:120]}")
    return instances, pins, quiet


# units

def named_unit(name):
    """Unit of an instance from its hierarchical name, or None"""
    copy = COPY.match(name)
    if copy:
        local, units, prefix = copy.group(2), PARTITION_UNITS, PARTITION
    else:
        local, units, prefix = name, TOP_UNITS, ""
    for pattern, unit in units:
        if re.match(pattern, local):
            return prefix + unit
    return None


def level_of(name):
    copy = COPY.match(name)
    return copy.group(1) if copy else ""


def attribute(instances, pins):
    """Unit of every instance

    Registers, clock gates and macros carry their unit in their names. A
    clock buffer takes the unit of every register and gate that it clocks,
    or counts as shared clock distribution when they span units. Other
    unnamed cells take the unit whose registers they feed most, and cells
    that feed only the level's ports take their drivers' unit."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, pin_list in pins.items():
        for port, direction, net, _ in pin_list:
            if net == "-" or direction in ("power", "ground"):
                continue
            if direction == "output":
                drivers[net] = name
            elif direction == "input":
                loads[net].append(name)

    units = {}
    for name, info in instances.items():
        if REGISTER.match(info["master"]) or CLOCK_GATE.match(info["master"]) or MACRO.match(info["master"]):
            units[name] = named_unit(name)

    # unnamed registers by the registers on their clock net
    for name, info in instances.items():
        if REGISTER.match(info["master"]) and units[name] is None:
            clock = [net for port, _, net, _ in pins[name] if port == "CLK"]
            votes = collections.Counter(units[load] for net in clock for load in loads[net]
                                        if units.get(load) is not None)
            if votes:
                units[name] = max(sorted(votes), key=lambda unit: votes[unit])
    units = {name: unit for name, unit in units.items() if unit is not None}

    def outputs(name):
        return [net for _, direction, net, _ in pins[name] if direction == "output" and net != "-"]

    def inputs(name):
        return [net for _, direction, net, _ in pins[name] if direction == "input" and net != "-"]

    # clock buffers by the sinks that they clock
    sinks = {}

    def clock_sinks(root):
        stack = [(root, False)]
        while stack:
            name, expanded = stack.pop()
            if name in sinks:
                continue
            children = [load for net in outputs(name) for load in loads[net]]
            buffers = [child for child in children
                       if instances[child]["clock"] and not CLOCK_GATE.match(instances[child]["master"])]
            if not expanded:
                stack.append((name, True))
                stack.extend((child, False) for child in buffers if child not in sinks)
                continue
            found = set()
            for child in children:
                if child in buffers:
                    found |= sinks.get(child, set())
                elif child in units:
                    found.add(units[child])
            sinks[name] = found

    for name, info in instances.items():
        if info["clock"] and name not in units:
            clock_sinks(name)
            found = sinks[name]
            prefix = PARTITION if level_of(name) else ""
            if len(found) == 1:
                units[name] = next(iter(found))
            elif not found:
                units[name] = None
            else:
                units[name] = prefix + SHARED_CLOCK

    # other cells by the units that they feed
    weights = {}

    def fed(root):
        stack = [(root, False)]
        while stack:
            name, expanded = stack.pop()
            children = [load for net in outputs(name) for load in loads[net]]
            if expanded:
                total = collections.Counter()
                for child in children:
                    if units.get(child) is not None:
                        total[units[child]] += 1.0
                    elif weights.get(child):
                        total.update(weights[child])
                norm = sum(total.values())
                weights[name] = {unit: value / norm for unit, value in total.items()} if norm else {}
                continue
            if name in weights:
                continue
            weights[name] = None
            stack.append((name, True))
            stack.extend((child, False) for child in children
                         if units.get(child) is None and child not in weights)

    for name in instances:
        if units.get(name) is None and name not in weights:
            fed(name)
    for name in instances:
        if units.get(name) is None and weights.get(name):
            units[name] = max(sorted(weights[name]), key=lambda unit: weights[name][unit])

    # cells before the level's ports, by their drivers
    changed = True
    while changed:
        changed = False
        for name in instances:
            if units.get(name) is not None:
                continue
            votes = collections.Counter(units[drivers[net]] for net in inputs(name)
                                        if net in drivers and units.get(drivers[net]) is not None)
            if votes:
                units[name] = max(sorted(votes), key=lambda unit: votes[unit])
                changed = True
    for name in instances:
        if units.get(name) is None:
            units[name] = (PARTITION if level_of(name) else "") + GLUE
    return units


# power by unit and category

def category(info):
    if info["clock"]:
        return "clock gates" if CLOCK_GATE.match(info["master"]) else "clock buffers"
    if REGISTER.match(info["master"]) or CLOCK_GATE.match(info["master"]):
        return "sequential"
    return "combinational"


def unit_power(instances, quiet, units):
    """Watts by unit, category and kind, with the register clock pins split off"""
    power = collections.defaultdict(lambda: {name: [0.0, 0.0, 0.0] for name in CATEGORIES})
    for name, info in instances.items():
        if MACRO.match(info["master"]):
            continue
        row = power[units[name]]
        values = info["power"]
        group = category(info)
        if group == "sequential" and name in quiet:
            rest = quiet[name]
            pin = [values[0] - rest[0], values[1] - rest[1], values[2] - rest[2]]
            row["register clock pins"] = [a + b for a, b in zip(row["register clock pins"], pin)]
            values = rest
        row[group] = [a + b for a, b in zip(row[group], values)]
    return power


def group_sums(instances):
    sums = {"Clock": [0.0] * 3, "Sequential": [0.0] * 3, "Combinational": [0.0] * 3, "Macro": [0.0] * 3}
    for info in instances.values():
        if MACRO.match(info["master"]):
            key = "Macro"
        elif info["clock"]:
            key = "Clock"
        elif REGISTER.match(info["master"]) or CLOCK_GATE.match(info["master"]):
            key = "Sequential"
        else:
            key = "Combinational"
        sums[key] = [a + b for a, b in zip(sums[key], info["power"])]
    return sums


def check_run(kind, text, log, instances, quiet, power):
    """Failures of one run's annotation, split and sums"""
    failures = []
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        return [f"{kind}: no activity annotation counts in {log}"]
    total_pins = int(annotated.group(1)) + int(unannotated.group(1))
    share = int(unannotated.group(1)) / max(1, total_pins)
    say(f"{kind}: {unannotated.group(1)} of {total_pins} pins without activity ({100 * share:.2f}%)")
    if total_pins == 0 or share > MAX_UNANNOTATED:
        failures.append(f"{kind}: {100 * share:.2f}% of the pins have no activity, over {100 * MAX_UNANNOTATED:.0f}%")

    drivers = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers", text, re.M)
    nets = re.search(r"^power_by_unit: nets (\d+)", text, re.M)
    if not drivers or not partial or not nets:
        failures.append(f"{kind}: no parasitic annotation counts in {log}")
    else:
        short = int(drivers.group(1)) + int(partial.group(1))
        say(f"{kind}: {short} of {nets.group(1)} nets' drivers lack parasitics, in full or in part")
        if short > MAX_UNANNOTATED * int(nets.group(1)):
            failures.append(f"{kind}: {short} of {nets.group(1)} nets lack parasitics")

    written = re.search(r"^power_by_unit: (\d+) leaf instances written", text, re.M)
    if not written or int(written.group(1)) != len(instances):
        failures.append(f"{kind}: {len(instances)} instances read, the log says "
                        f"{written.group(1) if written else 'nothing'}")
    quieted = re.search(r"^power_by_unit: (\d+) of (\d+) register clock pins quieted", text, re.M)
    if not quieted or quieted.group(1) != quieted.group(2) or int(quieted.group(1)) != len(quiet):
        failures.append(f"{kind}: not every register's clock pin was quieted")

    before, after = report_groups(text, log)
    cells = sum(before[name][3] for name in ("Sequential", "Combinational", "Clock", "Pad"))
    if cells <= 0:
        return failures + [f"{kind}: the report's standard-cell total is zero"]

    # Each instance's group must be the report's, or the clock split is wrong.
    sums = group_sums(instances)
    for name, values in sums.items():
        gap = abs(sum(values) - before[name][3])
        say(f"{kind}: {name.lower()} {1000 * sum(values):.3f} mW by instance, {1000 * before[name][3]:.3f} mW reported")
        if gap > TOLERANCE * cells:
            failures.append(f"{kind}: {name} instances sum to {1000 * sum(values):.3f} mW, "
                            f"the report says {1000 * before[name][3]:.3f} mW")

    # Quieting the clock pins may change the registers' internal power only.
    for name in ("Clock", "Combinational"):
        if abs(after[name][3] - before[name][3]) > 0.001 * cells:
            failures.append(f"{kind}: quieting the register clock pins moved {name} power")
    if abs(after["Sequential"][1] - before["Sequential"][1]) > 0.001 * cells:
        failures.append(f"{kind}: quieting the register clock pins moved switching power")

    units_sum = sum(sum(sum(values) for values in row.values()) for row in power.values())
    say(f"{kind}: units sum to {1000 * units_sum:.3f} mW, the report's cells {1000 * cells:.3f} mW")
    if abs(units_sum - cells) > TOLERANCE * cells:
        failures.append(f"{kind}: the units sum to {1000 * units_sum:.3f} mW, "
                        f"not the report's {1000 * cells:.3f} mW within {100 * TOLERANCE:.0f}%")
    return failures


# tables

def row_order(power_by_run):
    names = set()
    for power in power_by_run.values():
        names |= set(power)
    order = [unit for _, unit in TOP_UNITS] + [SHARED_CLOCK, GLUE]
    order += [PARTITION + unit for _, unit in PARTITION_UNITS] + [PARTITION + SHARED_CLOCK, PARTITION + GLUE]
    rows = [name for name in order if name in names]
    return rows + sorted(names - set(rows))


def milliwatts(values):
    value = 1000 * sum(values)
    return 0.0 if abs(value) < 0.0005 else value


def figure(value):
    return 0.0 if abs(value) < 0.00005 else value


def text_table(kind, power, rows):
    lines = [f"{kind}: standard-cell power by unit, mW (partition rows are four copies)",
             f"{'unit':34} {'clk buf':>8} {'clk gate':>8} {'reg clk':>8} {'clock':>8} {'seq':>8} {'comb':>8} "
             f"{'total':>8} {'int':>8} {'switch':>8} {'leak':>8}"]
    total = {name: [0.0] * 3 for name in CATEGORIES}

    def line(name, row):
        kinds = [sum(row[category][index] for category in CATEGORIES) for index in range(3)]
        clock = sum(milliwatts(row[category]) for category in CLOCK_CATEGORIES)
        return (f"{name:34} " + " ".join(f"{milliwatts(row[category]):8.3f}" for category in CLOCK_CATEGORIES) +
                f" {clock:8.3f} " + " ".join(f"{milliwatts(row[category]):8.3f}" for category in CATEGORIES[3:]) +
                f" {milliwatts(kinds):8.3f} " + " ".join(f"{milliwatts([value]):8.3f}" for value in kinds))

    for unit in rows:
        row = power.get(unit, {name: [0.0] * 3 for name in CATEGORIES})
        lines.append(line(unit, row))
        for name in CATEGORIES:
            total[name] = [a + b for a, b in zip(total[name], row[name])]
    lines.append(line("total", total))
    return "\n".join(lines)


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def unit_total(power, unit):
    return milliwatts([value for values in power.get(unit, {}).values() for value in values])


def rest_tables(power_by_run, rows):
    """Unit totals of every run, and the split of each run"""
    tables = []
    header = ["Unit"] + [f"{kind.capitalize()} (mW)" for kind in power_by_run] + ["Random / full"]
    body = []
    totals = collections.Counter()
    for unit in rows:
        cells = []
        for kind, power in power_by_run.items():
            totals[kind] += unit_total(power, unit)
            cells.append(f"{unit_total(power, unit):.3f}")
        full = unit_total(power_by_run["full"], unit)
        random = unit_total(power_by_run["random"], unit)
        body.append([unit] + cells + [f"{100 * random / full:.0f}%" if full >= 0.005 else "-"])
    body.append(["Total"] + [f"{totals[kind]:.3f}" for kind in power_by_run] +
                [f"{100 * totals['random'] / totals['full']:.1f}%"])
    tables.append(list_table("Standard-cell power by unit (partition rows are four copies)", header, body,
                             [34] + [14] * len(power_by_run) + [14]))
    for kind, power in power_by_run.items():
        header = ["Unit", "Clock buffers", "Clock gates", "Register clock pins", "Sequential",
                  "Combinational", "Total"]
        body = []
        total = collections.Counter()
        for unit in rows:
            row = power.get(unit)
            if not row:
                continue
            values = [milliwatts(row[name]) for name in CATEGORIES]
            for name, value in zip(CATEGORIES, values):
                total[name] += value
            body.append([unit] + [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}"])
        body.append(["Total"] + [f"{total[name]:.3f}" for name in CATEGORIES] +
                    [f"{sum(total.values()):.3f}"])
        tables.append(list_table(f"{kind.capitalize()} run ({RUNS[kind]}), mW", header, body,
                                 [30, 12, 12, 12, 12, 12, 10]))
    return "\n\n".join(tables) + "\n"


# registers and clock gates

def register_name(name):
    local = COPY.match(name).group(2) if COPY.match(name) else name
    local = re.sub(r"\$.*$", "", local)
    local = re.sub(r"\[\d+\]$", "", local)
    local = re.sub(r"\[\d+\]", "[*]", local)
    return (PARTITION if COPY.match(name) else "") + local


def clock_pin_density(pins, name):
    for port, _, _, density in pins[name]:
        if port == "CLK" and density is not None:
            return density
    return 0.0


def output_density(pins, name):
    return sum(density for _, direction, _, density in pins[name] if direction == "output" and density is not None)


def register_rows(instances, pins, quiet, units, period):
    """Each RTL register's bits, activity and power, summed over copies"""
    rows = {}
    for name, info in instances.items():
        if name not in quiet:
            continue
        key = register_name(name)
        row = rows.setdefault(key, {"unit": units[name], "bits": 0, "clock_mw": 0.0, "data_mw": 0.0,
                                    "pulses": 0.0, "toggles": 0.0})
        row["bits"] += 1
        row["clock_mw"] += 1000 * (sum(info["power"]) - sum(quiet[name]))
        row["data_mw"] += 1000 * sum(quiet[name])
        row["pulses"] += clock_pin_density(pins, name) * period / 2
        row["toggles"] += output_density(pins, name) * period
    for row in rows.values():
        row["pulses"] /= row["bits"]
        row["toggles"] /= row["bits"]
    return rows


def gate_rows(instances, pins, quiet, units, period):
    """Each clock gate's pulses, and what its registers do with them"""
    loads = collections.defaultdict(list)
    for name, pin_list in pins.items():
        for port, direction, net, _ in pin_list:
            if direction == "input" and net != "-":
                loads[net].append(name)
    rows = {}
    for name, info in instances.items():
        if not CLOCK_GATE.match(info["master"]):
            continue
        power = sum(info["power"])
        registers = []
        nets = [net for _, direction, net, _ in pins[name] if direction == "output"]
        seen = set()
        while nets:
            net = nets.pop()
            for load in loads[net]:
                if load in seen:
                    continue
                seen.add(load)
                if load in quiet:
                    registers.append(load)
                elif instances[load]["clock"] and not CLOCK_GATE.match(instances[load]["master"]):
                    power += sum(instances[load]["power"])
                    nets += [net for _, direction, net, _ in pins[load] if direction == "output"]
        clock_pins = sum(sum(instances[register]["power"]) - sum(quiet[register]) for register in registers)
        toggles = [output_density(pins, register) * period for register in registers]
        rows[name] = {"unit": units[name],
                      "pulses": output_density(pins, name) * period / 2,
                      "registers": len(registers),
                      "mean_toggles": sum(toggles) / len(toggles) if toggles else 0.0,
                      "max_toggles": max(toggles) if toggles else 0.0,
                      "clock_mw": 1000 * (power + clock_pins)}
    return rows


# walk counts from an RTL trace

def read_vcd(path, wanted):
    """Values of the wanted signals before each rising core_clk edge"""
    codes = collections.defaultdict(list)
    scope = []
    clock = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                full = ".".join(scope + [words[4]])
                if wanted(full):
                    codes[words[3]].append(full)
                if full.endswith(".dut.core_clk"):
                    clock = words[3]
                    codes[words[3]].append(full)
            elif words[0] == "$enddefinitions":
                break
        if clock is None:
            fail(f"{path} has no dut.core_clk")
        values = {}
        samples = []
        pending = []
        rising = False

        def settle():
            if rising:
                samples.append(dict(values))
            for code, value in pending:
                for full in codes[code]:
                    values[full] = value

        for line in handle:
            if line[0] == "#":
                settle()
                pending = []
                rising = False
                continue
            if line[0] in "01xz":
                code, value = line[1:].strip(), line[0]
            elif line[0] == "b":
                bits, code = line[1:].split()
                value = bits
            else:
                continue
            if code in codes:
                if code == clock and value == "1" and values.get(codes[clock][0]) == "0":
                    rising = True
                pending.append((code, value))
        settle()
    return samples


def as_int(value):
    if value is None or re.search(r"[xz]", value):
        return None
    return int(value, 2)


def walk_counts(path):
    """Per-cycle counts of level enables and deep walks in an RTL trace"""
    lane_signal = re.compile(r"\.dut\.g_column\[(\d)\]\.u_matcher\.g_lane\[(\d)\]\.u_lane\."
                             r"(u_input\.compare|u_root\.read|g_level\[(\d)\]\.u_stage\.(arrive|read_enable|valid)"
                             r"|u_gather\.leave)$")
    top_signal = re.compile(r"\.dut\.(u_handoff_arbiter\.(walk_valid|handoff_valid|can_take)"
                            r"|g_deep\[(\d)\]\.u_level\.walk_in_valid)$")
    say(f"reading {path}")
    samples = read_vcd(path, lambda full: bool(lane_signal.search(full) or top_signal.search(full)))
    if len(samples) < 100:
        fail(f"{path} holds {len(samples)} core_clk cycles, too few to count")
    say(f"{len(samples)} core_clk cycles in {path}")

    rows = []

    def count(label, keys, limit, lanes=False):
        per_cycle = []
        per_key = collections.Counter()
        for sample in samples:
            total = 0
            for key in keys:
                value = as_int(sample.get(key))
                if value is None:
                    fail(f"{key} is missing or unknown in {path}")
                total += bin(value).count("1")
                per_key[key] += bin(value).count("1")
            per_cycle.append(total)
        if not keys:
            fail(f"no signal for '{label}' in {path}")
        mean = sum(per_cycle) / len(per_cycle)
        at_limit = sum(1 for value in per_cycle if value >= limit) / len(per_cycle)
        lowest = min(per_key[key] for key in keys) / len(samples) if lanes else None
        rows.append({"count": label, "mean": mean, "limit": limit, "at_limit": at_limit, "lowest_lane": lowest})

    names = set()
    for sample in samples[:1]:
        names = set(sample)
    lane_keys = collections.defaultdict(list)
    for full in names:
        found = lane_signal.search(full)
        if found:
            signal = found.group(3)
            if found.group(4):
                signal = f"level {found.group(4)} {found.group(5)}"
            lane_keys[signal].append(full)
    top_keys = collections.defaultdict(list)
    for full in names:
        found = top_signal.search(full)
        if found:
            top_keys[found.group(3) or found.group(2)].append(full)
    lanes = len(lane_keys["u_input.compare"])
    if lanes != 8:
        fail(f"{path} traces {lanes} lanes, 8 expected")

    count("bytes compared (broadcast register), all lanes", lane_keys["u_input.compare"], lanes, True)
    count("level 0 SRAM reads, all lanes", lane_keys["u_root.read"], lanes, True)
    for level in range(1, 6):
        count(f"level {level} walks arriving, all lanes", lane_keys[f"level {level} arrive"], lanes, True)
        count(f"level {level} SRAM enables, all lanes", lane_keys[f"level {level} read_enable"], lanes, True)
        count(f"level {level} valid walks, all lanes", lane_keys[f"level {level} valid"], lanes, True)
    count("walks leaving the gathering pipelines, all lanes", lane_keys["u_gather.leave"], lanes, True)
    count("partitions offering a hand-off", top_keys["handoff_valid"], 4)
    count("hand-off arbiter: deep report queue open", top_keys["can_take"], 1)
    count("hand-off arbiter: walks accepted", top_keys["walk_valid"], 1)
    for level in range(4):
        count(f"deep level {6 + level} walks arriving", top_keys[str(level)], 1)

    return len(samples), rows


WALK_RUNS = ("full", "random")


def build_rtl_traces(args, out):
    """The RTL bench's workload and random-payload runs, traced over the power check's windows"""
    windows_path = need(os.path.join(args.activity, "windows.json"), "window file of the power check")
    with open(windows_path) as handle:
        windows = json.load(handle)
    folder = os.path.join(out, "rtl_trace")
    os.makedirs(folder, exist_ok=True)
    files, _ = power_ratios.design_files("coati_sme")
    _, cells = power_ratios.netlist_cells(args.netlist)
    _, partition_cells = power_ratios.netlist_cells(args.partition)
    cell_file = os.path.join(folder, "cells.v")
    power_ratios.write_cell_models(args.flow_home, cells | partition_cells | {"ICGx1_ASAP7_75t_R"}, cell_file)
    srams = power_ratios.write_sram_models(power_ratios.LEVELS["coati_sme"]["srams"], folder)
    harness = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_harness.cpp")

    # Verilator 5.046 stops on this bench with tracing unless gate optimisation is off.
    say(f"building the RTL bench with a trace in {folder}")
    command = (["verilator", "--cc", "--exe", "--build", "--trace-vcd", "-fno-gate"] +
               power_ratios.VERILATOR_FLAGS +
               ["--top-module", "coati_sme_tb", "--prefix", "Vbench", "--Mdir", os.path.join(folder, "obj"),
                "-o", "bench"] + files + [cell_file] + srams + ["tb/coati_sme_tb.sv", harness])
    power_ratios.run(command, os.path.join(folder, "build.log"), timeout=3600)
    for kind in WALK_RUNS:
        start, end = windows[kind]
        vcd = os.path.join(folder, f"{kind}_rtl.vcd")
        say(f"{kind}: +test={RUNS[kind]} on the RTL, traced from {start} ns to {end} ns")
        text = power_ratios.run_bench(os.path.join(folder, "obj", "bench"), RUNS[kind],
                                      os.path.join(folder, f"{kind}_rtl.log"),
                                      [f"+power_from_ps={start * 1000}", f"+power_to_ps={end * 1000}",
                                       "+power_scope=coati_sme_tb.dut", f"+power_file={vcd}"])
        if "power_harness: window traced" not in text:
            fail(f"{kind}: the RTL run traced no window")
    return folder


def walk_tables(counts):
    """Counts of every traced run side by side"""
    full = counts["full"]
    random = counts["random"]
    lines = [f"walk counts per core_clk cycle, from the RTL traces (full {full[0]} cycles, random {random[0]} cycles)",
             f"{'count':52} {'max':>4} {'full mean':>10} {'full at max':>12} {'lowest lane':>12} {'random mean':>12}"]
    body = []
    for row, other in zip(full[1], random[1]):
        lowest = "-" if row["lowest_lane"] is None else f"{row['lowest_lane']:.3f}"
        lines.append(f"{row['count']:52} {row['limit']:4d} {row['mean']:10.3f} {100 * row['at_limit']:11.1f}% "
                     f"{lowest:>12} {other['mean']:12.3f}")
        body.append([row["count"][0].upper() + row["count"][1:], str(row["limit"]), f"{row['mean']:.3f}",
                     f"{100 * row['at_limit']:.1f}%", lowest, f"{other['mean']:.3f}"])
    header = ["Count", "Maximum", "Full load, mean", "Full load, cycles at the maximum",
              "Full load, lowest lane", "Random payload, mean"]
    rest = list_table("Level enables and deep walks per core_clk cycle, from the RTL traces", header, body,
                      [40, 10, 12, 14, 12, 12])
    return "\n".join(lines), rest + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the top's final netlist")
    parser.add_argument("--partition", required=True, help="the partition's final netlist")
    parser.add_argument("--spef", required=True, help="the top's parasitics")
    parser.add_argument("--partition-spef", required=True, help="the partition's parasitics, read at each copy")
    parser.add_argument("--activity", default="build/checks/power_coati_sme",
                        help="folder of the power check's activity files and windows")
    parser.add_argument("--constraints", default="constraints/coati_sme")
    parser.add_argument("--out", default="build/checks/power_by_unit")
    parser.add_argument("--reuse", action="store_true", help="take the instance tables and logs already in --out")
    parser.add_argument("--walks", action="store_true",
                        help="also trace the RTL workload and random-payload runs and count their walks")
    parser.add_argument("--rtl-traces", help="count the walks in DIR/full_rtl.vcd and DIR/random_rtl.vcd")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    # inputs
    for tool in ("sta",) + (("verilator",) if args.walks and not args.rtl_traces else ()):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    need(args.netlist, "top netlist")
    need(args.partition, "partition netlist")
    need(args.spef, "top parasitics")
    need(args.partition_spef, "partition parasitics")
    need(os.path.join(args.constraints, "func.sdc"), "functional constraints")
    vcds = {kind: need(os.path.join(args.activity, f"{kind}.vcd"), f"{kind} activity file") for kind in RUNS}
    if args.rtl_traces:
        for kind in WALK_RUNS:
            need(os.path.join(args.rtl_traces, f"{kind}_rtl.vcd"), f"{kind} RTL trace")
    os.makedirs(args.out, exist_ok=True)
    with open(args.netlist) as handle:
        copies = [copy.lstrip("\\") for copy in
                  re.findall(r"^\s*coati_matcher\s+(\\\S+|\w+)\s*\(", handle.read(), re.M)]
    if len(copies) != 4:
        fail(f"{args.netlist} has {len(copies)} coati_matcher instances, 4 expected")
    spefs = [(".", args.spef)] + [(copy, args.partition_spef) for copy in copies]

    # per-instance power of each run
    tables = {kind: os.path.join(args.out, f"{kind}_instances.txt") for kind in RUNS}
    logs = {kind: os.path.join(args.out, f"{kind}_sta.log") for kind in RUNS}
    if args.reuse:
        texts = {}
        for kind in RUNS:
            with open(need(logs[kind], f"{kind} OpenSTA log")) as handle:
                texts[kind] = handle.read()
            need(tables[kind], f"{kind} instance table")
        say(f"reusing the instance tables in {args.out}")
    else:
        with ThreadPoolExecutor(max_workers=THREADS) as pool:
            texts = dict(zip(RUNS, pool.map(
                lambda kind: run_sta(args, kind, vcds[kind], spefs, tables[kind], logs[kind]), RUNS)))

    failures = []
    power_by_run = {}
    summary = {"netlists": [args.netlist, args.partition], "parasitics": [args.spef, args.partition_spef],
               "activity": vcds, "runs": {}}
    units = None
    for kind in RUNS:
        say(f"{kind}: reading {tables[kind]}")
        instances, pins, quiet = read_table(tables[kind])
        if units is None:
            say("attributing unnamed cells by their connections")
            units = attribute(instances, pins)
            counted = collections.Counter(units.values())
            say(f"{len(units)} instances in {len(counted)} units, "
                f"{counted[GLUE] + counted[PARTITION + GLUE]} unattributed")
        missing = set(instances) - set(units)
        if missing:
            failures.append(f"{kind}: {len(missing)} instances not in the first run, first {sorted(missing)[0]}")
            continue
        power = unit_power(instances, quiet, units)
        failures += check_run(kind, texts[kind], logs[kind], instances, quiet, power)
        power_by_run[kind] = power
        copy_mw = collections.Counter()
        for name, info in instances.items():
            if level_of(name) and not MACRO.match(info["master"]):
                copy_mw[level_of(name)] += 1000 * sum(info["power"])
        summary["runs"][kind] = {"units_mw": {unit: {name: 1000 * sum(values) for name, values in row.items()}
                                              for unit, row in power.items()},
                                 "copies_mw": dict(copy_mw)}

        # registers and gates of the run
        registers = register_rows(instances, pins, quiet, units, CORE_PERIOD_S)
        with open(os.path.join(args.out, f"{kind}_registers.csv"), "w") as handle:
            handle.write("register,unit,bits,clock_pin_mw,data_mw,clock_pulses_per_cycle,toggles_per_bit_per_cycle\n")
            for name, row in sorted(registers.items(), key=lambda item: -item[1]["clock_mw"] - item[1]["data_mw"]):
                handle.write(f"{name},{row['unit']},{row['bits']},{figure(row['clock_mw']):.4f},"
                             f"{figure(row['data_mw']):.4f},{row['pulses']:.4f},{row['toggles']:.4f}\n")
        gates = gate_rows(instances, pins, quiet, units, CORE_PERIOD_S)
        with open(os.path.join(args.out, f"{kind}_gates.csv"), "w") as handle:
            handle.write("gate,unit,pulses_per_cycle,registers,mean_toggles,max_toggles,clock_mw\n")
            for name, row in sorted(gates.items(), key=lambda item: -item[1]["clock_mw"]):
                handle.write(f"{name},{row['unit']},{row['pulses']:.4f},{row['registers']},"
                             f"{row['mean_toggles']:.4f},{row['max_toggles']:.4f},{figure(row['clock_mw']):.4f}\n")

    if len(power_by_run) != len(RUNS):
        for failure in failures:
            print(f"power_by_unit: FAIL {failure}")
        return 1

    # tables
    rows = row_order(power_by_run)
    report = []
    for kind, power in power_by_run.items():
        report.append(text_table(f"{kind} ({RUNS[kind]})", power, rows))
    for kind in RUNS:
        report.append(f"{kind}: partition copies " + ", ".join(
            f"{copy} {value:.3f} mW" for copy, value in sorted(summary["runs"][kind]["copies_mw"].items())))
    rest = rest_tables(power_by_run, rows)

    # walk counts of the RTL runs
    if args.walks or args.rtl_traces:
        folder = args.rtl_traces or build_rtl_traces(args, args.out)
        counts = {kind: walk_counts(os.path.join(folder, f"{kind}_rtl.vcd")) for kind in WALK_RUNS}
        text, walk_rest = walk_tables(counts)
        report.append(text)
        rest += "\n" + walk_rest
        summary["walks"] = {kind: {"cycles": cycles, "rows": rows} for kind, (cycles, rows) in counts.items()}
        summary["rtl_traces"] = folder

    print()
    print("\n\n".join(report))
    print()
    with open(os.path.join(args.out, "power_by_unit.txt"), "w") as handle:
        handle.write("\n\n".join(report) + "\n")
    with open(os.path.join(args.out, "power_by_unit.rst"), "w") as handle:
        handle.write(rest)
    with open(os.path.join(args.out, "power_by_unit.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    say(f"tables in {args.out}: power_by_unit.txt, power_by_unit.rst, power_by_unit.json, "
        f"*_registers.csv, *_gates.csv")

    for failure in failures:
        print(f"power_by_unit: FAIL {failure}")
    print(f"power_by_unit: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
