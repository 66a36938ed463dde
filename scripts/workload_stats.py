#!/usr/bin/env python3
"""Walk counts and payload bit changes of the engine's bench runs, from RTL traces"""

import argparse
import collections
import json
import os
import re
import sys

import power_ratios

LEVEL = "coati_sme"
LANES = 8
MIN_CYCLES = 200

LANE = r"\.dut\.g_column\[\d\]\.u_matcher\.g_lane\[\d\]\.u_lane\."
FEEDER = r"\.dut\.g_column\[\d\]\.g_lane\[\d\]\.u_feeder\."

# enables and walks, counted per core_clk cycle: label, signal, most per cycle
COUNTS = [("Level 0 SRAM enables, all lanes", LANE + r"u_root\.read_enable$", LANES)]
COUNTS += [(f"Level {level} SRAM enables, all lanes", LANE + rf"g_level\[{level}\]\.u_stage\.read_enable$", LANES)
           for level in range(1, 6)]
COUNTS += [("Walks leaving the gathering pipelines, all lanes", LANE + r"u_gather\.leave$", LANES),
           ("Hand-off arbiter, walks accepted", r"\.dut\.u_handoff_arbiter\.walk_valid$", 1)]
COUNTS += [(f"Deep level {6 + level} walks", rf"\.dut\.g_deep\[{level}\]\.u_level\.walk_in_valid$", 1)
           for level in range(4)]
COUNTS += [("Records written into the egress FIFO", r"\.dut\.fifo_write$", 1)]

# registers that hold payload bytes or node indices: label, signal, bits taken
REGISTERS = [
    ("Ingress capture register, tdata", r"\.dut\.u_ingress\.captured$", (0, 64)),
    ("Ingress skid head, tdata", r"\.dut\.u_ingress\.head$", (0, 64)),
    ("Ingress beat register", r"\.dut\.u_ingress\.beat_data$", (0, 64)),
    ("Lane feeder beat slots", FEEDER + r"g_slot\[\d\]\.data$", (0, 64)),
    ("Lane feeder output byte", FEEDER + r"lane_in_data$", (0, 8)),
    ("Lane input byte", LANE + r"u_input\.input_byte$", (0, 8)),
    ("Level 1 broadcast byte", LANE + r"u_input\.broadcast_byte$", (0, 8)),
    ("Level 2 to 5 and gathering byte", LANE + r"u_input\.deep_byte$", (0, 8)),
    ("Root table read, node index", LANE + r"u_root\.word$", (0, 8)),
]
REGISTERS += [(f"Level {level} stage node index", LANE + rf"g_level\[{level}\]\.u_stage\.node$", (0, 8))
              for level in range(1, 6)]

# Gathering stage s holds the s bytes gathered so far, so stage 0 holds none.
REGISTERS += [(f"Gathering stage {stage} bytes", LANE + rf"u_gather\.g_stage\[{stage}\]\.walk_bytes$", (0, 8 * stage))
              for stage in (1, 2)]
REGISTERS += [(f"Deep level {6 + level} stage bytes", rf"\.dut\.g_deep\[{level}\]\.u_level\.stage_bytes$", None)
              for level in range(4)]

# An RTL that feeds every level from one broadcast byte has only one of these
# two registers. The missing one is listed as absent, and every other
# register must be in the trace.
MAY_BE_ABSENT = {"Level 1 broadcast byte", "Level 2 to 5 and gathering byte"}


def say(message):
    print(f"workload_stats: {message}", flush=True)


def fail(message):
    print(f"workload_stats: FAIL {message}", flush=True)
    sys.exit(1)


# trace reading

class Group:
    def __init__(self, label, limit=None, bits=None):
        self.label = label
        self.limit = limit
        self.bits = bits
        self.codes = []
        self.total = 0
        self.at_limit = 0
        self.changes = None
        self.previous = {}
        self.steps = 0

    def count(self, values):
        found = 0
        for code, _, _ in self.codes:
            value = values.get(code, "x")
            if "x" in value or "z" in value:
                fail(f"{self.label}: unknown value in the trace")
            found += value.count("1")
        self.total += found
        self.at_limit += found >= self.limit

    def toggle(self, values):
        if self.changes is None:
            self.changes = [collections.Counter() for _ in self.codes]
        for index, (code, low, high) in enumerate(self.codes):
            value = values.get(code)
            earlier = self.previous.get(code)
            if value is not None and earlier is not None:
                for position in range(low, high):
                    now, before = value[-1 - position], earlier[-1 - position]
                    if now != before and "x" not in (now, before):
                        self.changes[index][position] += 1
            self.previous[code] = value
        self.steps += 1


def read_trace(path):
    """Counts and bit changes of every group, sampled before each rising core_clk edge"""
    counts = [Group(label, limit=limit) for label, _, limit in COUNTS]
    registers = [Group(label, bits=bits) for label, _, bits in REGISTERS]
    patterns = [re.compile(signal) for _, signal, _ in COUNTS] + [re.compile(signal) for _, signal, _ in REGISTERS]
    groups = counts + registers
    widths = {}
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
                code = words[3]
                widths[code] = int(words[2])
                if full.endswith(".dut.core_clk"):
                    clock = code
                for group, pattern in zip(groups, patterns):
                    if pattern.search(full) and code not in [entry[0] for entry in group.codes]:
                        low, high = group.bits or (0, int(words[2]))
                        group.codes.append((code, low, high))
            elif words[0] == "$enddefinitions":
                break
        if clock is None:
            fail(f"{path} has no dut.core_clk")
        for group in groups:
            if group.codes:
                continue
            if group.label not in MAY_BE_ABSENT:
                fail(f"no signal for '{group.label}' in {path}")
            say(f"{group.label}: no such register in {path}, listed as absent")
        wanted = {code for group in groups for code, _, _ in group.codes} | {clock}

        values = {}
        pending = []
        rising = False
        cycles = 0

        def settle():
            nonlocal cycles
            if rising:
                cycles += 1
                for group in counts:
                    group.count(values)
                for group in registers:
                    group.toggle(values)
            for code, value in pending:
                values[code] = value.rjust(widths[code], "0" if value[0] in "01" else value[0])

        for line in handle:
            if line[0] == "#":
                settle()
                pending = []
                rising = False
                continue
            if line[0] in "01xz":
                code, value = line[1:].strip(), line[0]
            elif line[0] == "b":
                value, code = line[1:].split()
            else:
                continue
            if code in wanted:
                if code == clock and value == "1" and values.get(clock) == "0":
                    rising = True
                pending.append((code, value))
        settle()
    if cycles < MIN_CYCLES:
        fail(f"{path} holds {cycles} core_clk cycles, too few to count")
    lanes = len(counts[0].codes)
    if lanes != LANES:
        fail(f"{path} traces {lanes} root stages, {LANES} expected")

    rows = []
    for group in counts:
        rows.append({"label": group.label, "kind": "count", "limit": group.limit, "mean": group.total / cycles,
                     "at_limit": group.at_limit / cycles})
    for group in registers:
        if not group.codes:
            rows.append({"label": group.label, "kind": "absent"})
            continue
        bits = sum(high - low for _, low, high in group.codes)
        steps = group.steps - 1
        changes = sum(sum(counter.values()) for counter in group.changes)
        per_position = collections.Counter()
        for (_, low, _), counter in zip(group.codes, group.changes):
            for position, number in counter.items():
                per_position[position - low] += number
        width = group.codes[0][2] - group.codes[0][1]
        lowest = min(per_position.get(position, 0) for position in range(width)) / (len(group.codes) * steps)
        rows.append({"label": group.label, "kind": "register", "registers": len(group.codes), "bits": bits,
                     "mean": changes / (bits * steps), "lowest_bit": lowest})
    return cycles, rows


# bench runs

def build(out, flow_home):
    folder = os.path.join(out, "bench")
    os.makedirs(folder, exist_ok=True)
    files, _ = power_ratios.design_files(LEVEL)
    cells = os.path.join(folder, "cells.v")
    power_ratios.write_cell_models(flow_home, {"ICGx1_ASAP7_75t_R"}, cells)
    srams = power_ratios.write_sram_models(power_ratios.LEVELS[LEVEL]["srams"], folder)
    harness = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_harness.cpp")

    # Verilator 5.046 stops on this bench with tracing unless gate optimisation is off.
    say(f"building the RTL bench with a trace in {folder}")
    command = (["verilator", "--cc", "--exe", "--build", "--trace-vcd", "-fno-gate"] + power_ratios.VERILATOR_FLAGS +
               ["--top-module", power_ratios.LEVELS[LEVEL]["bench_top"], "--prefix", "Vbench",
                "--Mdir", os.path.join(folder, "obj"), "-o", "bench"] +
               files + [cells] + srams + [power_ratios.LEVELS[LEVEL]["bench"], harness])
    power_ratios.run(command, os.path.join(folder, "build.log"), timeout=3600)
    return os.path.join(folder, "obj", "bench")


def trace_run(binary, out, name, test, cases):
    """One run untraced to find its window, then again traced inside it"""
    extra = [f"+case_dir={cases.rstrip('/')}/"] if cases else []
    say(f"{name}: +test={test}{' from ' + cases if cases else ''}, finding the window")

    # trace the first nanosecond only, since the harness fails a run that never reaches its window
    scratch = os.path.join(out, f"{name}_window.vcd")
    text = power_ratios.run_bench(binary, test, os.path.join(out, f"{name}_window.log"),
                                  extra + ["+power_from_ps=0", "+power_to_ps=1000",
                                           "+power_scope=coati_sme_tb.dut", f"+power_file={scratch}"])
    os.remove(scratch)
    start, end = power_ratios.window(LEVEL, "full", text)
    vcd = os.path.join(out, f"{name}.vcd")
    say(f"{name}: tracing from {start} ns to {end} ns")
    text = power_ratios.run_bench(binary, test, os.path.join(out, f"{name}.log"),
                                  extra + [f"+power_from_ps={start * 1000}", f"+power_to_ps={end * 1000}",
                                           "+power_scope=coati_sme_tb.dut", f"+power_file={vcd}"])
    if "power_harness: window traced" not in text:
        fail(f"{name}: the run traced no window")
    throughput = re.search(r"^FIGURE bytes_per_cycle (\S+)", text, re.M)
    return vcd, (start, end), float(throughput.group(1)) if throughput else None


# tables

def tables(results):
    names = list(results)
    lines = []
    body = []
    for index, first in enumerate(results[names[0]]["rows"]):
        cells = []
        for name in names:
            row = results[name]["rows"][index]
            if row["kind"] == "count":
                cells.append(f"{row['mean']:.3f} ({100 * row['at_limit']:.1f}%)")
            elif row["kind"] == "absent":
                cells.append("absent")
            else:
                cells.append(f"{row['mean']:.3f} ({row['lowest_bit']:.3f})")
        lines.append(f"{first['label']:52} " + " ".join(f"{cell:>18}" for cell in cells))
        body.append([first["label"]] + cells)
    header = "".join(f" {name:>18}" for name in names)
    text = (f"{'per core_clk cycle':52}{header}\n" + "\n".join(lines) + "\n"
            "counts: mean (cycles at the maximum); registers: changes per bit and cycle (lowest bit)")
    absent = sorted({row["label"] for result in results.values() for row in result["rows"] if row["kind"] == "absent"})
    if absent:
        text += "\nabsent: no such register in the RTL, so not measured: " + ", ".join(absent)
    rst = [".. list-table:: Enables, walks and bit changes per core_clk cycle, from the RTL traces",
           "   :header-rows: 1", ""]
    for row in [["Count or register"] + names] + body:
        rst.append("   * - " + row[0])
        rst.extend(f"     - {cell}" for cell in row[1:])
    return text, "\n".join(rst) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--earlier", help="folder holding an earlier sme_workload case to compare")
    parser.add_argument("--out", default="build/checks/workload_stats")
    parser.add_argument("--reuse", action="store_true", help="count the traces already in --out")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    runs = []
    if args.earlier:
        runs.append(("Earlier workload", "earlier", "workload", args.earlier))
    runs += [("Full load", "full", "workload", None), ("Random payload", "random", "random_payload", None)]
    for _, _, _, cases in runs:
        if cases and not os.path.isfile(os.path.join(cases, "ingress.hex")):
            fail(f"{cases} holds no ingress.hex")

    binary = None if args.reuse else build(args.out, args.flow_home)
    earlier = {}
    summary = os.path.join(args.out, "workload_stats.json")
    if args.reuse and os.path.isfile(summary):
        with open(summary) as handle:
            earlier = json.load(handle)
    results = {}
    for label, name, test, cases in runs:
        if args.reuse:
            vcd = os.path.join(args.out, f"{name}.vcd")
            if not os.path.isfile(vcd):
                fail(f"{vcd} is missing")
            window = earlier.get(label, {}).get("window_ns")
            throughput = earlier.get(label, {}).get("bytes_per_cycle")
        else:
            vcd, window, throughput = trace_run(binary, args.out, name, test, cases)
        say(f"{name}: reading {vcd}")
        cycles, rows = read_trace(vcd)
        say(f"{name}: {cycles} core_clk cycles")
        results[label] = {"run": f"+test={test}", "cases": cases or f"tests/cases/sme_{test}",
                          "window_ns": window, "bytes_per_cycle": throughput, "cycles": cycles, "rows": rows}

    text, rst = tables(results)
    print()
    print(text)
    print()
    with open(os.path.join(args.out, "workload_stats.txt"), "w") as handle:
        handle.write(text + "\n")
    with open(os.path.join(args.out, "workload_stats.rst"), "w") as handle:
        handle.write(rst)
    with open(summary, "w") as handle:
        json.dump(results, handle, indent=2)
    say(f"tables in {args.out}: workload_stats.txt, workload_stats.rst, workload_stats.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
