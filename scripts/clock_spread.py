#!/usr/bin/env python3
"""Clock arrival spread of the top, branch by branch"""

import argparse
import csv
import os
import re
import statistics
import subprocess
import sys
from collections import Counter, defaultdict

THREADS = 2
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMEOUT = 1800
END_WINDOW = 10.0
DISTANCE_BINS = [0, 20, 50, 100, 200]
HOLD_CLASSES = {
    "sram": "SRAM inputs",
    "partition": "partition inputs",
    "flop": "top flops (D)",
    "scan": "scan (SI, SE, partition scan_in)",
    "gate": "clock gate enables",
    "port": "output ports",
}
SINK_FIELDS = ["kind", "pin", "master", "arrival", "slew", "gate", "gate_arrival", "gate_distance",
               "buffers", "gates", "delays", "driver", "driver_distance", "wire"]


def say(message):
    print(f"clock_spread: {message}", flush=True)


def fail(message):
    print(f"clock_spread: FAIL {message}", flush=True)
    sys.exit(1)


def measure(arguments, records, log):
    """Run the Tcl script in OpenROAD and fail on its errors"""
    environment = dict(os.environ,
                       COATI_CLOCK=arguments.clock,
                       COATI_DB=os.path.abspath(arguments.database),
                       COATI_SPEF=os.path.abspath(arguments.spef) if arguments.spef else "estimate",
                       COATI_SDC=os.path.abspath(arguments.sdc),
                       COATI_PARTITION_LIB=os.path.abspath(arguments.partition_lib),
                       COATI_RECORDS=os.path.abspath(records))
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(THREADS), "-exit", "scripts/clock_spread.tcl"]
    say(f"running {' '.join(command)}, log in {log}")
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, env=environment,
                                       cwd=REPOSITORY, text=True)
        except FileNotFoundError:
            fail("openroad is not installed")
        errors = []
        try:
            for line in process.stdout:
                handle.write(line)
                if line.startswith("clock_spread:"):
                    print(line, end="", flush=True)
                if "[ERROR" in line or line.startswith("Error"):
                    errors.append(line.strip())
            process.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"openroad ran past {TIMEOUT} s, see {log}")
    if process.returncode or errors:
        fail(f"openroad exited with {process.returncode}: {errors[0] if errors else 'no message'} (see {log})")


def number(text, line_number, line, kind=float):
    try:
        return kind(text)
    except ValueError:
        fail(f"unparsed line {line_number}: {line}")


def parse(records):
    """Read the records strictly: every line must be one of the known kinds"""
    sinks, gates, holds = [], {}, []
    tree = None
    inside = None
    done = False
    with open(records) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            fields = line.split()
            kind = fields[0] if fields else ""
            if kind == "sink" and len(fields) == len(SINK_FIELDS) + 1:
                sink = dict(zip(SINK_FIELDS, fields[1:]))
                for key in ("arrival", "slew", "driver_distance", "wire"):
                    sink[key] = number(sink[key], line_number, line)
                for key in ("buffers", "gates", "delays"):
                    sink[key] = number(sink[key], line_number, line, int)
                for key in ("gate_arrival", "gate_distance"):
                    sink[key] = None if sink[key] == "-" else number(sink[key], line_number, line)
                if sink["kind"] not in ("flop", "gate", "sram", "partition"):
                    fail(f"unparsed line {line_number}: {line}")
                sinks.append(sink)
            elif kind == "gate" and len(fields) == 4:
                gates[fields[1]] = (number(fields[2], line_number, line), number(fields[3], line_number, line))
            elif kind == "hold" and len(fields) == 4:
                tokens = fields[3].split("+")
                classes = [token for token in tokens if "@" not in token]
                macros = [token.split("@", 1) for token in tokens if "@" in token]
                if not classes or any(name not in HOLD_CLASSES for name in classes + [name for name, _ in macros]):
                    fail(f"unparsed line {line_number}: {line}")
                holds.append((fields[1], classes, [instance for _, instance in macros]))
            elif kind == "tree" and len(fields) == 4:
                tree = [number(field, line_number, line, int) for field in fields[1:]]
            elif kind == "partition_tree" and len(fields) == 2:
                inside = number(fields[1], line_number, line)
            elif kind == "done" and len(fields) == 1:
                done = True
            else:
                fail(f"unparsed line {line_number}: {line}")
    if not done:
        fail(f"{records} ends before its last line")
    if tree is None or inside is None:
        fail(f"{records} has no tree or partition line")
    return sinks, gates, holds, tree, inside


def unit(pin):
    """The top unit of a pin, from its instance name"""
    instance = pin.rsplit("/", 1)[0]
    return instance.split(".", 1)[0] if "." in instance else "top"


def branch(gate):
    return "ungated" if gate == "-" else gate.removesuffix(".u_icg")


def table(title, headers, rows, output):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)] if rows else map(len, headers)
    lines = [title, "  ".join(f"{header:<{width}}" for header, width in zip(headers, widths))]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)) for row in rows]
    text = "\n".join(lines) + "\n"
    print(text, flush=True)
    output.write(text + "\n")


def figures(values, mean_of_flops):
    mean = statistics.fmean(values)
    return [len(values), f"{min(values):.1f}", f"{mean:.1f}", f"{max(values):.1f}", f"{mean - mean_of_flops:+.1f}"]


def summarize(sinks, gates, holds, tree, inside, label, output):
    flops = [sink for sink in sinks if sink["kind"] == "flop"]
    if not flops:
        fail("no register sink of the clock was found")
    arrivals = [sink["arrival"] for sink in flops]
    mean = statistics.fmean(arrivals)
    earliest = min(flops, key=lambda sink: sink["arrival"])
    latest = max(flops, key=lambda sink: sink["arrival"])
    spread = latest["arrival"] - earliest["arrival"]
    output.write(f"{label}\n\n")
    summary = (f"{len(flops)} top flops from {earliest['arrival']:.1f} to {latest['arrival']:.1f} ps, "
               f"spread {spread:.1f} ps, mean {mean:.1f} ps")
    say(summary)
    output.write(summary + "\n")
    tree_line = f"tree of {tree[0]} nets, {tree[1]} buffers and inverters, {len(gates)} gates, {tree[2]} dummy loads"
    say(tree_line)
    output.write(tree_line + "\n\n")

    # sinks by kind
    rows = []
    for kind in ("flop", "gate", "sram", "partition"):
        group = [sink for sink in sinks if sink["kind"] == kind]
        if group:
            rows.append([kind] + figures([sink["arrival"] for sink in group], mean)
                        + [f"{max(sink['slew'] for sink in group):.1f}"])
    table("Sinks by kind (arrival in ps, offset of the mean against the flops' mean)",
          ["kind", "count", "min", "mean", "max", "offset", "max slew"], rows, output)

    # gated branches
    above = {sink["pin"].rsplit("/", 1)[0]: sink["buffers"] for sink in sinks if sink["kind"] == "gate"}
    by_branch = defaultdict(list)
    for sink in flops:
        by_branch[sink["gate"]].append(sink)
    rows = []
    for gate, group in sorted(by_branch.items(), key=lambda item: statistics.fmean(s["arrival"] for s in item[1])):
        values = [sink["arrival"] for sink in group]
        buffers = sorted({sink["buffers"] - above.get(gate, 0) for sink in group})
        if gate in gates:
            gated = [f"{gates[gate][0]:.1f}", f"{statistics.fmean(values) - gates[gate][0]:.1f}", above[gate],
                     group[0]["delays"], f"{max(sink['gate_distance'] for sink in group):.0f}"]
        else:
            gated = ["-", "-", "-", "-", "-"]
        rows.append([branch(gate)] + figures(values, mean) + gated
                    + [f"{buffers[0]}-{buffers[-1]}", f"{max(sink['slew'] for sink in group):.1f}"])
    table("Gated branches, earliest first (flops only; gate = the gate's CLK arrival, after = flops' mean less"
          " that, above and below = buffers from the port to the gate and from the gate to the flops, delay ="
          " the tree builder's delay buffers among those above, reach = farthest flop from the gate in um)",
          ["branch", "flops", "min", "mean", "max", "offset", "gate", "after", "above", "delay", "reach", "below",
           "max slew"], rows, output)

    # branches of one kind together, indices left out
    by_family = defaultdict(list)
    for gate, group in by_branch.items():
        by_family[re.sub(r"\[\d+\]", "[*]", branch(gate))].append(gate)
    rows = []
    for family, members in sorted(by_family.items(),
                                  key=lambda item: statistics.fmean(s["arrival"] for g in item[1] for s in by_branch[g])):
        values = [sink["arrival"] for gate in members for sink in by_branch[gate]]
        delays = sorted({by_branch[gate][0]["delays"] for gate in members})
        rows.append([family, len(members)] + figures(values, mean) + [f"{delays[0]}-{delays[-1]}"])
    table("Branch families, earliest first (delay = the tree builder's delay buffers above the gates)",
          ["family", "branches", "flops", "min", "mean", "max", "offset", "delay"], rows, output)

    # the arrival split at the gate
    gated_flops = [sink for sink in flops if sink["gate"] in gates]
    parts = (("port to gate CLK", lambda s: gates[s["gate"]][0]),
             ("gate CLK to GCLK", lambda s: gates[s["gate"]][1] - gates[s["gate"]][0]),
             ("gate GCLK to flop", lambda s: s["arrival"] - gates[s["gate"]][1]),
             ("port to flop", lambda s: s["arrival"]))
    rows = []
    for name, part in parts:
        values = [part(sink) for sink in gated_flops]
        rows.append([name, f"{min(values):.1f}", f"{statistics.fmean(values):.1f}", f"{max(values):.1f}",
                     f"{max(values) - min(values):.1f}", f"{statistics.pstdev(values):.1f}"])
    table(f"Arrival split at the gate, over the {len(gated_flops)} gated flops",
          ["part", "min", "mean", "max", "range", "deviation"], rows, output)

    # units
    by_unit = defaultdict(list)
    for sink in flops:
        by_unit[unit(sink["pin"])].append(sink)
    rows = []
    for name, group in sorted(by_unit.items(), key=lambda item: statistics.fmean(s["arrival"] for s in item[1])):
        rows.append([name] + figures([sink["arrival"] for sink in group], mean)
                    + [len({sink["gate"] for sink in group})])
    table("Units, earliest first (flops only)", ["unit", "flops", "min", "mean", "max", "offset", "branches"],
          rows, output)

    # macros
    rows = []
    for sink in sorted((s for s in sinks if s["kind"] in ("sram", "partition")), key=lambda s: s["pin"]):
        registers = sink["arrival"] + inside if sink["kind"] == "partition" else sink["arrival"]
        rows.append([sink["pin"], f"{sink['arrival']:.1f}", f"{sink['slew']:.1f}", sink["buffers"], sink["driver"],
                     f"{sink['driver_distance']:.0f}", f"{sink['wire']:.1f}", f"{registers:.1f}",
                     f"{registers - mean:+.1f}"])
    table(f"SRAM and partition clock pins (clocked = pin arrival, plus the partition's own {inside:.1f} ps tree;"
          " wire = pin arrival less its driver's output arrival)",
          ["pin", "arrival", "slew", "buffers", "driver", "um", "wire", "clocked", "offset"], rows, output)

    # depth
    by_depth = defaultdict(list)
    for sink in flops:
        by_depth[(sink["gates"], sink["buffers"])].append(sink["arrival"])
    rows = [[gates_above, buffers] + figures(values, mean) for (gates_above, buffers), values in sorted(by_depth.items())]
    table("Flops by depth from the port", ["gates", "buffers", "flops", "min", "mean", "max", "offset"], rows, output)

    # the tree builder's delay buffers
    by_delays = defaultdict(list)
    for sink in flops:
        by_delays[sink["delays"]].append(sink)
    rows = []
    for delays, group in sorted(by_delays.items()):
        gated = [sink for sink in group if sink["gate"] in gates]
        rows.append([delays, len({sink["gate"] for sink in group})] + figures([s["arrival"] for s in group], mean)
                    + [f"{statistics.fmean(gates[s['gate']][0] for s in gated):.1f}" if gated else "-",
                       f"{statistics.fmean(s['arrival'] - gates[s['gate']][0] for s in gated):.1f}" if gated else "-"])
    table("Flops by the tree builder's delay buffers above them (gate = mean gate CLK arrival, after = mean"
          " arrival after the gate)",
          ["delay buffers", "branches", "flops", "min", "mean", "max", "offset", "gate", "after"], rows, output)

    # wires from the gate and from the driving buffer
    def distance_bin(value):
        for low, high in zip(DISTANCE_BINS, DISTANCE_BINS[1:] + [None]):
            if high is None or value < high:
                return f"{low}-{high}" if high else f"{low} and over"

    rows = []
    for name, key, delay in (("gate to flop", "gate_distance", lambda s: s["arrival"] - gates[s["gate"]][0]),
                             ("driver to flop", "driver_distance", lambda s: s["wire"])):
        binned = defaultdict(list)
        for sink in flops:
            if sink[key] is not None:
                binned[distance_bin(sink[key])].append(sink)
        for low in DISTANCE_BINS:
            label_bin = distance_bin(low)
            group = binned.get(label_bin, [])
            if group:
                rows.append([name, label_bin, len(group), f"{statistics.fmean(delay(s) for s in group):.1f}",
                             f"{max(delay(s) for s in group):.1f}",
                             f"{statistics.fmean(s['arrival'] for s in group) - mean:+.1f}"])
    table("Flops by wire length in um (delay = arrival after the gate's CLK, or after the driver's output)",
          ["from", "um", "flops", "mean delay", "max delay", "offset"], rows, output)

    # the spread's ends
    rows = []
    for end, pick in (("early", min), ("late", max)):
        edge = pick(arrivals)
        near = Counter(sink["gate"] for sink in flops if abs(sink["arrival"] - edge) <= END_WINDOW)
        for gate, count in near.most_common():
            values = [sink["arrival"] for sink in by_branch[gate]]
            rows.append([end, branch(gate), count, len(values), f"{pick(values):.1f}",
                         f"{statistics.fmean(values) - mean:+.1f}"])
    table(f"Branches holding flops within {END_WINDOW:.0f} ps of each end",
          ["end", "branch", "near the end", "flops", "extreme", "branch offset"], rows, output)

    early_order = sorted(by_branch, key=lambda gate: min(s["arrival"] for s in by_branch[gate]))
    late_order = sorted(by_branch, key=lambda gate: -max(s["arrival"] for s in by_branch[gate]))
    rows = []
    for count in range(4):
        left_out = set(early_order[:count]) | set(late_order[:count])
        values = [sink["arrival"] for sink in flops if sink["gate"] not in left_out]
        if values:
            rows.append([count, f"{max(values) - min(values):.1f}", f"{min(values):.1f}", f"{max(values):.1f}",
                         ", ".join(branch(gate) for gate in early_order[:count] + late_order[:count]) or "-"])
    table("Spread with the most extreme branches at each end left out",
          ["each end", "spread", "min", "max", "left out"], rows, output)

    # hold buffers
    combinations = Counter("+".join(classes) for _, classes, _ in holds)
    rows = [[combination, count] for combination, count in combinations.most_common()]
    table(f"Hold buffers (hold<N>) by the endpoint classes behind them: {len(holds)} in all",
          ["classes", "buffers"], rows, output)
    reach = Counter(name for _, classes, _ in holds for name in classes)
    only = Counter(classes[0] for _, classes, _ in holds if len(classes) == 1)
    rows = [[HOLD_CLASSES[name], reach[name], only[name]] for name in HOLD_CLASSES]
    table("Hold buffers serving each class", ["class", "reaching it", "reaching it alone"], rows, output)
    reach = Counter(instance for _, _, instances in holds for instance in instances)
    only = Counter(instances[0] for _, classes, instances in holds if len(instances) == 1 and len(classes) == 1)
    offsets = {sink["pin"].rsplit("/", 1)[0]: sink["arrival"] + (inside if sink["kind"] == "partition" else 0) - mean
               for sink in sinks if sink["kind"] in ("sram", "partition")}
    rows = [[instance, reach[instance], only[instance], f"{offsets[instance]:+.1f}"] for instance in sorted(offsets)]
    table("Hold buffers reaching each SRAM and partition (offset = its clocking against the flops' mean)",
          ["instance", "reaching it", "reaching it alone", "offset"], rows, output)
    return len(flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", nargs="?", help="top database (.odb)")
    parser.add_argument("--spef", help="extracted parasitics; without it, wires are estimated from placement")
    parser.add_argument("--sdc", default="constraints/coati_sme/func.sdc")
    parser.add_argument("--partition-lib", default="build/views/coati_matcher_SS.lib")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--records", help="summarize these records instead of measuring")
    parser.add_argument("--label", help="name of the output files")
    parser.add_argument("--out", required=True, help="output folder")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    if arguments.records:
        records = arguments.records
        label = arguments.label or os.path.splitext(os.path.basename(records))[0]
        if not os.path.isfile(records):
            fail(f"no records file {records}")
    else:
        if not arguments.database:
            fail("give a database or --records")
        if not os.path.isfile(arguments.database):
            fail(f"no database {arguments.database}")
        label = arguments.label or os.path.splitext(os.path.basename(arguments.database))[0]
        records = os.path.join(arguments.out, f"{label}.records")
        if os.path.exists(records):
            os.remove(records)
        measure(arguments, records, os.path.join(arguments.out, f"{label}.log"))

    sinks, gates, holds, tree, inside = parse(records)
    say(f"{len(sinks)} sinks, {len(gates)} gates and {len(holds)} hold buffers read from {records}")
    with open(os.path.join(arguments.out, f"{label}_sinks.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["unit"] + SINK_FIELDS)
        writer.writeheader()
        for sink in sinks:
            writer.writerow(dict(sink, unit=unit(sink["pin"])))
    source = arguments.database or records
    parasitics = arguments.spef or "estimated from placement"
    with open(os.path.join(arguments.out, f"{label}.txt"), "w") as output:
        count = summarize(sinks, gates, holds, tree, inside, f"{source} at SS, parasitics {parasitics}", output)
    say(f"done: {count} flops, tables in {arguments.out}/{label}.txt")


if __name__ == "__main__":
    main()
