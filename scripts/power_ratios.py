#!/usr/bin/env python3
"""Standard-cell power ratios from gate-level bench runs"""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys

KIT_LIBRARY = "platforms/asap7/lib/NLDM"
KIT_GROUPS = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120")]
FLAVOURS = ["RVT", "LVT", "SLVT"]
SRAM_POWER_MW = {"fakeram_256x64": 1.5, "fakeram7_256x32": 1.0, "fakeram7_2048x39": 3.0}
LIMITS = {"idle": 0.15, "random": 0.40}
MIN_ANNOTATED = 0.95
THREADS = 2

# bench, runs and window rules of each level
LEVELS = {
    "coati_matcher": {
        "design": "designs/coati_matcher.json",
        "bench": "tb/coati_matcher_tb.sv",
        "bench_top": "coati_matcher_tb",
        "clock": "core_clk",
        "runs": {"full": "workload", "random": "random", "idle": "workload"},
        "srams": ["fakeram7_256x32", "fakeram_256x64"],
        "note": "The partition's bench has no idle run, so idle is the quiet end of its workload run,\n"
                "  and its random run holds its outputs back at random, unlike the engine's random payload.",
    },
    "coati_sme": {
        "design": "design.json",
        "bench": "tb/coati_sme_tb.sv",
        "bench_top": "coati_sme_tb",
        "clock": "core_clk",
        "runs": {"full": "workload", "random": "random_payload", "idle": "idle"},
        "srams": ["fakeram7_256x32", "fakeram_256x64", "fakeram7_2048x39"],
        "note": "",
    },
}


def say(message):
    print(f"power_ratios: {message}", flush=True)


def fail(message):
    print(f"power_ratios: FAIL {message}", flush=True)
    sys.exit(1)


def run(command, log, cwd=None, timeout=None):
    """Run a command into a log, and fail with its tail if it fails"""
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode:
        with open(log) as handle:
            print("".join(handle.readlines()[-30:]))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# Liberty cells as Verilog

def liberty_groups(text, kind):
    """Name and body of each group of one kind at the top of a text"""
    groups = []
    depth = 0
    start = None
    name = None
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{|[{}]")
    for match in pattern.finditer(text):
        token = match.group(0)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0 and start is not None:
                groups.append((name, text[start:match.start()]))
                start = None
        else:
            if depth == 0:
                name = match.group(1).strip()
                start = match.end()
            depth += 1
    return groups


def top_level(body):
    """The body of a group with its nested groups removed"""
    out = []
    depth = 0
    last = 0
    for match in re.finditer(r"[{}]", body):
        if match.group(0) == "{":
            if depth == 0:
                out.append(body[last:match.start()])
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                last = match.end()
    if depth == 0:
        out.append(body[last:])
    return "".join(out)


def attribute(body, name):
    found = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", top_level(body))
    return found.group(1).strip() if found else None


def expression(function):
    """A Liberty function as a Verilog expression"""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if text.strip() in ("0", "1"):
        return "1'b" + text.strip()
    return text


def edge(expression_text):
    """Edge and signal that make a Liberty condition true"""
    text = expression_text.strip()
    if text.startswith("!"):
        return "negedge", text[1:].strip()
    return "posedge", text


def cell_model(name, body):
    """A zero-delay Verilog module of one Liberty cell"""
    pins = {}
    for pin, pin_body in liberty_groups(body, "pin"):
        pins[pin] = {"direction": attribute(pin_body, "direction"),
                     "function": attribute(pin_body, "function"),
                     "state": attribute(pin_body, "state_function")}
    ports = [pin for pin, info in pins.items() if info["direction"] in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin]['direction']} {pin};")

    # Integrated clock gates hold the enable in a latch that is open while
    # the clock is low.
    if attribute(body, "clock_gating_integrated_cell"):
        lines.append("  reg IQ;")
        lines.append("  always_latch if (!CLK) IQ = ENA | SE;")
        lines.append("  assign GCLK = CLK & IQ;")
        lines.append("endmodule")
        return "\n".join(lines)

    for state, state_body in liberty_groups(body, "ff"):
        first, second = (part.strip() for part in state.split(","))
        clock_edge, clock = edge(attribute(state_body, "clocked_on"))
        next_state = expression(attribute(state_body, "next_state"))
        clear = attribute(state_body, "clear")
        preset = attribute(state_body, "preset")
        events = [f"{clock_edge} {clock}"]
        branches = []
        if clear:
            clear_edge, clear_pin = edge(clear)
            events.append(f"{clear_edge} {clear_pin}")
            branches.append(f"if ({expression(clear)}) {first} <= 1'b0;")
        if preset:
            preset_edge, preset_pin = edge(preset)
            events.append(f"{preset_edge} {preset_pin}")
            branches.append(f"if ({expression(preset)}) {first} <= 1'b1;")
        branches.append(f"{first} <= {next_state};")
        lines.append(f"  reg {first};")
        lines.append(f"  wire {second} = ~{first};")
        lines.append(f"  always @({' or '.join(events)}) {' else '.join(branches)}")
    for state, state_body in liberty_groups(body, "latch"):
        first, second = (part.strip() for part in state.split(","))
        lines.append(f"  reg {first};")
        lines.append(f"  wire {second} = ~{first};")
        lines.append(f"  always_latch if ({expression(attribute(state_body, 'enable'))}) "
                     f"{first} = {expression(attribute(state_body, 'data_in'))};")

    for pin in ports:
        function = pins[pin]["function"] or pins[pin]["state"]
        if pins[pin]["direction"] == "output" and function:
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def kit_libraries(flow_home, corner, flavour):
    folder = os.path.join(flow_home, KIT_LIBRARY)
    names = []
    for group, date in KIT_GROUPS:
        base = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib"
        path = os.path.join(folder, base)
        names.append(path if os.path.exists(path) else path + ".gz")
    return names


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_cell_models(flow_home, used, path):
    """Models of the kit cells that the netlists use, from the RVT typical Liberty"""
    bodies = {}
    for library in kit_libraries(flow_home, "TT", "RVT"):
        _, text = liberty_groups(read_text(library), "library")[0]
        for name, body in liberty_groups(text, "cell"):
            bodies[name] = body
    physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
    written = set()
    with open(path, "w") as handle:
        for cell in sorted(used):
            flavour = re.match(r".*_ASAP7_75t_(R|L|SL)$", cell)
            if not flavour:
                continue
            base = cell[:flavour.start(1)] + "R"
            if base in bodies:
                model = cell_model(base, bodies[base]).replace(base, cell, 1)
            elif physical.match(cell):
                model = f"module {cell} ();\nendmodule"
            else:
                fail(f"no Liberty cell for {cell}")
            handle.write(model + "\n\n")
            written.add(cell)
    return written


# SRAM models

def write_sram_models(names, folder):
    """The project's SRAM models, holding their read data while disabled.

    The verification models put random bits on the read data in every cycle
    without an enable. A macro holds its last read, and the random bits would
    toggle every compare behind a quiet SRAM."""
    paths = []
    for name in names:
        source = os.path.join("sim", f"{name}.sv")
        with open(source) as handle:
            text = handle.read()
        held, count = re.subn(r"rd_out\s*<=\s*[^;]*\$urandom[^;]*;", "rd_out <= rd_out;", text)
        if count != 1:
            fail(f"{source} has {count} random read lines, 1 expected")
        path = os.path.join(folder, f"{name}_held.sv")
        with open(path, "w") as handle:
            handle.write(held)
        paths.append(path)
    return paths


# netlists

def netlist_cells(path):
    """Top module and the cell names that a netlist instantiates"""
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if not modules:
        fail(f"no module in {path}")
    cells = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M))
    cells -= {"module", "input", "output", "wire", "assign", "inout", "reg"}
    return modules, cells


def design_files(level):
    """Packages of the level's sources, which the bench imports"""
    with open(LEVELS[level]["design"]) as handle:
        files = json.load(handle)["files"]
    packages = []
    for path in files:
        with open(path) as handle:
            if re.search(r"^\s*package\s", handle.read(), re.M):
                packages.append(path)
    return files, packages


# bench runs

VERILATOR_FLAGS = ["--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(THREADS),
                   "--build-jobs", str(THREADS)]


def build_rtl_bench(level, folder, cells, srams):
    """The bench on the RTL, to find each run's window"""
    files, _ = design_files(level)
    binary = os.path.join(folder, "rtl", "bench")
    say(f"building the bench on the RTL in {os.path.dirname(binary)}")
    command = (["verilator", "--binary"] + VERILATOR_FLAGS +
               ["--top-module", LEVELS[level]["bench_top"], "--Mdir", os.path.dirname(binary), "-o", "bench"] +
               files + [cells] + srams + [LEVELS[level]["bench"]])
    run(command, os.path.join(folder, "rtl_build.log"), timeout=3600)
    return binary


def build_gate_bench(level, folder, netlists, cells, srams):
    """The bench on the netlists, traced inside a window by the harness"""
    _, packages = design_files(level)
    build = os.path.join(folder, "gates")
    say(f"building the bench on {', '.join(netlists)} in {build}")
    harness = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_harness.cpp")
    # Cell scopes named with a leading underscore are traced only with
    # --trace-underscore, and read_vcd needs every one of them. With tracing
    # on, Verilator 5.046 stops on the engine's bench with an internal error
    # in V3Localize unless its gate optimisation is off.
    command = (["verilator", "--cc", "--exe", "--build", "--trace-vcd", "--trace-underscore", "-fno-gate"] +
               VERILATOR_FLAGS +
               ["--top-module", LEVELS[level]["bench_top"], "--prefix", "Vbench", "--Mdir", build, "-o", "bench"] +
               packages + netlists + [cells] + srams + [LEVELS[level]["bench"], harness])
    run(command, os.path.join(folder, "gate_build.log"), timeout=7200)
    return os.path.join(build, "bench")


def run_bench(binary, test, log, extra=()):
    command = [binary, f"+test={test}", "+period_ns=1.0"] + list(extra)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=7200)
        except subprocess.TimeoutExpired:
            fail(f"bench run +test={test} ran past 7200 s, see {log}")
    with open(log) as handle:
        text = handle.read()
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        print(text[-3000:])
        fail(f"bench run +test={test} did not pass, see {log}")
    if result.returncode:
        print(text[-3000:])
        fail(f"bench run +test={test} exited with {result.returncode}, see {log}")
    return text


def figure(pattern, text, convert=int):
    found = re.search(pattern, text, re.M)
    if not found:
        fail(f"the bench printed no line like '{pattern}'")
    return convert(found.group(1))


def summary_lines(text):
    return [line for line in text.splitlines() if re.match(r"(FIGURE|summary|SUMMARY)\b", line)]


def window(level, kind, text):
    """Start and end of the steady part of a run, in ns

    The matcher's bench reports cycles. A stream runs from the first offered
    byte to the end of the stream, and the bench ends on a quiet stretch
    after the last item. The engine's bench reports its active span in ns,
    which is the quiet tail in its idle run."""
    if level == "coati_matcher":
        with open(LEVELS[level]["bench"]) as handle:
            quiet = figure(r"QUIET_CYCLES\s*=\s*(\d+)", handle.read())
        last = figure(r"^summary test=\S+ (\d+) cycles", text)
        span = figure(r"^all items arrived, (\d+) cycles", text)
        ended = figure(r"^stream ended at cycle (\d+)", text)
        run_end = last - quiet
        if kind == "idle":
            start, end = run_end + 4, last - 1
        else:
            start, end = run_end - span, ended
    else:
        start = figure(r"^FIGURE active_start_ns (\S+)", text, float)
        end = figure(r"^FIGURE active_end_ns (\S+)", text, float)
    if kind != "idle" or level != "coati_matcher":
        margin = max(20, 0.1 * (end - start))
        start, end = start + margin, end - margin
    start, end = int(round(start)), int(round(end))
    if end - start < 40:
        fail(f"the {kind} window is {end - start} ns long, too short to measure")
    return start, end


# activity files

VCD_COMMANDS = {"$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"}
SCALAR_VALUES = set("01xXzZuU")


def clean_activity(kind, path):
    """Leave the bench's real variables out of an activity file, in place.

    OpenSTA's read_vcd has no case for a real value change, so it takes the
    identifier code after the value for a statement of its own. A code that
    begins with '#' stops it with "Error: stoll", and one that begins with a
    value character is read as a change of another variable. No real drives
    a pin, so the reals are dropped. Every other line must parse, or the
    check fails."""
    temporary = path + ".clean"

    def refuse(number, message):
        os.remove(temporary)
        fail(f"{kind}: {path} line {number}: {message}")

    reals = set()
    codes = set()
    dropped = 0
    number = 0
    with open(path) as source, open(temporary, "w") as target:
        # declarations
        for number, line in enumerate(source, 1):
            fields = line.split()
            if fields[:1] == ["$enddefinitions"]:
                target.write(line)
                break
            if "$var" in fields:
                if fields[0] != "$var" or fields[-1] != "$end" or len(fields) not in (6, 7):
                    refuse(number, f"unparsed declaration '{line.strip()}'")
                if fields[1] in ("real", "realtime"):
                    reals.add(fields[3])
                    continue
                codes.add(fields[3])
            target.write(line)
        else:
            refuse(number, "no $enddefinitions")
        if reals & codes:
            refuse(number, f"identifier code {sorted(reals & codes)[0]} is both a real and a wire")

        # value changes
        for number, line in enumerate(source, number + 1):
            tokens = line.split()
            kept = []
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token[0] == "#":
                    if not token[1:].isdigit():
                        refuse(number, f"bad time '{token}'")
                    kept.append(token)
                elif token[0] in SCALAR_VALUES:
                    if token[1:] not in codes:
                        refuse(number, f"change of an undeclared variable '{token}'")
                    kept.append(token)
                elif token[0] in "bBrR":
                    if index + 1 == len(tokens):
                        refuse(number, f"value '{token}' without an identifier code")
                    code = tokens[index + 1]
                    index += 1
                    if token[0] in "rR" and code in reals:
                        dropped += 1
                    elif token[0] in "bB" and code in codes:
                        kept += [token, code]
                    else:
                        refuse(number, f"change of an undeclared variable '{token} {code}'")
                elif token in VCD_COMMANDS:
                    kept.append(token)
                else:
                    refuse(number, f"unparsed token '{token}'")
                index += 1
            if kept or not tokens:
                target.write(" ".join(kept) + "\n")
    os.replace(temporary, path)
    misread = sum(1 for code in reals if code[0] in SCALAR_VALUES or code[0] in "#bB")
    say(f"{kind}: left {len(reals)} real variables and {dropped} of their changes out of {path}, "
        f"{misread} of them with a code that read_vcd takes for a time or a change; {len(codes)} codes kept")


# power of one window

def report_power(args, level, netlists, spefs, copies, activity, log):
    flow_home = args.flow_home
    libraries = []
    for flavour in FLAVOURS:
        libraries += kit_libraries(flow_home, "TT", flavour)
    libraries += [os.path.join(flow_home, KIT_LIBRARY, f"{name}.lib") for name in LEVELS[level]["srams"]]
    environment = dict(os.environ,
                       POWER_LIBERTY=" ".join(libraries),
                       POWER_NETLISTS=" ".join(netlists),
                       POWER_TOP=level,
                       POWER_SDC=f"constraints/{level}/func.sdc",
                       POWER_CLOCK=LEVELS[level]["clock"],
                       POWER_SPEF=" ".join(f"{path} {spef}" for path, spef in spefs),
                       POWER_ACTIVITY=activity,
                       POWER_SCOPE=f"{LEVELS[level]['bench_top']}/dut",
                       POWER_SRAMS=" ".join(LEVELS[level]["srams"]),
                       POWER_COPIES=" ".join(copies))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_report.tcl")
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    with open(log) as handle:
        text = handle.read()
    if result.returncode or "power_report: done" not in text:
        print(text[-3000:])
        fail(f"OpenSTA did not finish, see {log}")

    # groups in watts
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        found = re.search(r"^" + name + r"\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not found:
            fail(f"no {name} row in the power report, see {log}")
        groups[name] = [float(value) for value in found.groups()]
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        fail(f"no activity annotation counts, see {log}")
    wires = None
    if spefs:
        unannotated_drivers = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
        partial_drivers = re.search(r"^Found (\d+) partially unannotated drivers", text, re.M)
        nets = re.search(r"^power_report: nets (\d+)", text, re.M)
        if not unannotated_drivers or not partial_drivers or not nets:
            fail(f"no parasitic annotation counts, see {log}")
        wires = (int(unannotated_drivers.group(1)) + int(partial_drivers.group(1)), int(nets.group(1)))
    bare = [(place, kind, connection, int(count)) for place, kind, connection, count in
            re.findall(r"^power_report: unannotated (\S+) (\S+) (\S+) (\d+)", text, re.M)]
    srams = re.findall(r"^power_report: sram (\S+) (\S+) (\S+) (\S+)", text, re.M)
    copy_power = {name: float(watts) for name, watts in re.findall(r"^power_report: copy (\S+) (\S+)", text, re.M)}
    if sorted(copy_power) != sorted(copies):
        fail(f"power of {len(copy_power)} partition copies reported, {len(copies)} expected, see {log}")
    return {"groups": groups, "copies": copy_power, "wires": wires, "bare": bare,
            "annotated": int(annotated.group(1)),
            "pins": int(annotated.group(1)) + int(unannotated.group(1)),
            "srams": [(name, cell, float(duty), origin) for name, cell, duty, origin in srams]}


def bare_drivers(rows):
    """Drivers without parasitics by kind, as one line"""
    kinds = {"port": "ports", "sram": "SRAM outputs", "tie": "tie cells", "clock": "clock cells",
             "cell": "other cells"}
    connections = {"open": "with no net", "unloaded": "on nets without loads", "loaded": "on nets with loads"}
    totals = {}
    for _, kind, connection, count in rows:
        totals[(kind, connection)] = totals.get((kind, connection), 0) + count
    parts = [f"{kinds.get(kind, kind)} {connections.get(connection, connection)} {count}"
             for (kind, connection), count in sorted(totals.items(), key=lambda item: -item[1])]
    copies = sum(count for place, _, _, count in rows if place == "copy")
    loaded = sum(count for _, _, connection, count in rows if connection == "loaded")
    if copies:
        parts.append(f"in the partition copies {copies}")
    parts.append(f"on nets with loads {loaded}")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the level's netlist")
    parser.add_argument("--partition", help="the partition's netlist, for the top")
    parser.add_argument("--spef", help="the level's own parasitics")
    parser.add_argument("--partition-spef", help="the partition's parasitics, read at each copy")
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--reuse", action="store_true", help="take the activity files already in --out")
    parser.add_argument("--idle-limit", type=float, default=LIMITS["idle"])
    parser.add_argument("--random-limit", type=float, default=LIMITS["random"])
    parser.add_argument("--min-annotated", type=float, default=MIN_ANNOTATED)
    parser.add_argument("--report-only", action="store_true",
                        help="state the ratios against the limits without failing on them")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for tool in ("verilator", "sta"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")

    # netlists of the level
    modules, cells = netlist_cells(args.netlist)
    level = "coati_sme" if "coati_sme" in modules else "coati_matcher"
    if level not in modules:
        fail(f"{args.netlist} holds {' '.join(modules)}, not a level of the engine")
    netlists = [args.netlist]
    if level == "coati_sme":
        if not args.partition:
            fail("the top needs --partition with the partition's netlist")
        partition_modules, partition_cells = netlist_cells(args.partition)
        if "coati_matcher" not in partition_modules:
            fail(f"{args.partition} holds no coati_matcher")
        netlists.append(args.partition)
        cells |= partition_cells
    say(f"level {level}, netlists {' '.join(netlists)}")

    # parasitics, where they are
    spefs = []
    if args.spef:
        if not os.path.exists(args.spef):
            fail(f"no parasitics at {args.spef}")
        spefs.append((".", args.spef))
    copies = []
    if level == "coati_sme":
        with open(args.netlist) as handle:
            copies = [copy.lstrip("\\") for copy in
                      re.findall(r"^\s*coati_matcher\s+(\\\S+|\w+)\s*\(", handle.read(), re.M)]
        if not copies:
            fail(f"{args.netlist} has no coati_matcher instance")
        say(f"partition copies {' '.join(copies)}")
    if args.partition_spef:
        if not os.path.exists(args.partition_spef):
            fail(f"no parasitics at {args.partition_spef}")
        spefs += [(copy, args.partition_spef) for copy in copies]
    unextracted = [] if args.spef else [level]
    if level == "coati_sme" and not args.partition_spef:
        unextracted.append("coati_matcher")
    for name in unextracted:
        say(f"no parasitics for {name}: its wires count no capacitance, only its pins")
    for path, spef in spefs:
        say(f"parasitics {spef} at {path}")

    # runs and windows
    runs = LEVELS[level]["runs"]
    activity = {kind: os.path.join(args.out, f"{kind}.vcd") for kind in runs}
    windows = {}
    if args.reuse:
        with open(os.path.join(args.out, "windows.json")) as handle:
            windows = {kind: tuple(span) for kind, span in json.load(handle).items()}
        for kind, path in activity.items():
            if not os.path.exists(path):
                fail(f"--reuse, but {path} is missing")
        say("reusing the activity files in " + args.out)
    else:
        cell_file = os.path.join(args.out, "cells.v")
        say("writing cell models from the typical Liberty")
        write_cell_models(args.flow_home, cells | {"ICGx1_ASAP7_75t_R"}, cell_file)
        srams = write_sram_models(LEVELS[level]["srams"], args.out)
        rtl_bench = build_rtl_bench(level, args.out, cell_file, srams)
        gate_bench = build_gate_bench(level, args.out, netlists, cell_file, srams)
        for kind, test in runs.items():
            say(f"{kind}: +test={test} on the RTL")
            rtl_text = run_bench(rtl_bench, test, os.path.join(args.out, f"{kind}_rtl.log"))
            start, end = window(level, kind, rtl_text)
            windows[kind] = (start, end)
            say(f"{kind}: window {start} ns to {end} ns, on the netlist")
            gate_text = run_bench(gate_bench, test, os.path.join(args.out, f"{kind}_gates.log"),
                                  [f"+power_from_ps={start * 1000}", f"+power_to_ps={end * 1000}",
                                   f"+power_scope={LEVELS[level]['bench_top']}.dut",
                                   f"+power_file={activity[kind]}"])
            if "power_harness: window traced" not in gate_text:
                fail(f"{kind}: the window was not traced")
            if summary_lines(gate_text) != summary_lines(rtl_text):
                fail(f"{kind}: the netlist's run ends unlike the RTL's, so the window does not fit:\n  " +
                     "\n  ".join(summary_lines(gate_text)))
        with open(os.path.join(args.out, "windows.json"), "w") as handle:
            json.dump(windows, handle)

    # drop the bench's reals before OpenSTA reads the files
    for kind, path in activity.items():
        clean_activity(kind, path)

    # power of each window
    results = {}
    failures = []
    for kind in runs:
        say(f"{kind}: power at the typical corner")
        result = report_power(args, level, netlists, spefs, copies, activity[kind],
                              os.path.join(args.out, f"{kind}_power.log"))
        results[kind] = result
        share = result["annotated"] / max(1, result["pins"])
        say(f"{kind}: activity on {result['annotated']} of {result['pins']} pins ({100 * share:.1f}%)")
        if share < args.min_annotated:
            failures.append(f"{kind}: activity covers {100 * share:.1f}% of the pins, under {100 * args.min_annotated:.0f}%")
        if result["wires"]:
            short, nets = result["wires"]
            say(f"{kind}: {short} of {nets} nets' drivers lack parasitics, in full or in part")
            say(f"{kind}: without parasitics, {bare_drivers(result['bare'])}")
            if not unextracted and short > (1 - args.min_annotated) * nets:
                failures.append(f"{kind}: {short} of {nets} nets lack parasitics")
        missing = [name for name, _, _, origin in result["srams"] if origin != "vcd"]
        if missing:
            failures.append(f"{kind}: no enable activity on {len(missing)} SRAMs, first {missing[0]}")

    # standard cells, and the SRAM estimate beside them
    print()
    print(f"{'run':8} {'test':16} {'window ns':>16} {'seq mW':>9} {'comb mW':>9} {'clock mW':>9} "
          f"{'cells mW':>9} {'SRAM mW*':>9}")
    summary = {"level": level, "netlists": netlists, "parasitics": [spef for _, spef in spefs],
               "unextracted": unextracted, "runs": {}}
    for kind, result in results.items():
        groups = result["groups"]
        cells_mw = 1000 * (groups["Sequential"][3] + groups["Combinational"][3] + groups["Clock"][3] + groups["Pad"][3])
        sram_mw = sum(SRAM_POWER_MW[cell] * duty for _, cell, duty, _ in result["srams"])
        summary["runs"][kind] = {"test": runs[kind], "window_ns": windows[kind], "cells_mw": cells_mw,
                                 "sram_estimate_mw": sram_mw,
                                 "sequential_mw": 1000 * groups["Sequential"][3],
                                 "combinational_mw": 1000 * groups["Combinational"][3],
                                 "clock_mw": 1000 * groups["Clock"][3],
                                 "annotated_pins": result["annotated"], "pins": result["pins"],
                                 "unannotated_drivers": {" ".join(row[:3]): row[3] for row in result["bare"]},
                                 "activity": activity[kind]}
        span = f"{windows[kind][0]}-{windows[kind][1]}"
        print(f"{kind:8} {runs[kind]:16} {span:>16} {1000 * groups['Sequential'][3]:9.3f} "
              f"{1000 * groups['Combinational'][3]:9.3f} {1000 * groups['Clock'][3]:9.3f} {cells_mw:9.3f} {sram_mw:9.3f}")
    print(f"* SRAM power is an estimate: the requirement's figure for each macro, scaled by its enable duty.")
    for name in unextracted:
        print(f"  No parasitics were read for {name}, so its wire capacitance is left out.")
    if LEVELS[level]["note"]:
        print("  " + LEVELS[level]["note"])
    print()

    # Each partition copy draws its standard cells and its own SRAMs'
    # estimate, which the top's grid analysis takes at the copy's pins.
    summary["copies"] = {}
    for copy, watts in results["full"]["copies"].items():
        srams = sum(SRAM_POWER_MW[cell] * duty for name, cell, duty, _ in results["full"]["srams"]
                    if name.replace("\\", "").split("/")[0] == copy)
        summary["copies"][copy] = watts + srams / 1000
        say(f"full: {copy} draws {1000 * watts:.3f} mW in standard cells and {srams:.3f} mW in SRAMs*")

    # ratios against their limits
    full = summary["runs"]["full"]["cells_mw"]
    if full <= 0:
        failures.append("full-load standard-cell power is zero")
        full = float("nan")
    for kind, limit in (("idle", args.idle_limit), ("random", args.random_limit)):
        ratio = summary["runs"][kind]["cells_mw"] / full
        summary[f"{kind}_ratio"] = ratio
        verdict = "ok" if ratio <= limit else "over"
        if args.report_only:
            verdict += ", for reading only"
        elif not ratio <= limit:
            verdict = "FAIL"
            failures.append(f"{kind} power is {100 * ratio:.1f}% of full load, over {100 * limit:.0f}%")
        print(f"{kind} / full load: {100 * ratio:.1f}% (limit {100 * limit:.0f}%) {verdict}")
        if args.report_only and ratio != ratio:
            failures.append(f"{kind} ratio is not a number")
    with open(os.path.join(args.out, "power_ratios.json"), "w") as handle:
        json.dump(summary, handle, indent=2)

    for failure in failures:
        print(f"power_ratios: FAIL {failure}")
    if failures:
        print("power_ratios: FAIL")
    elif args.report_only:
        print("power_ratios: measured, for reading only")
    else:
        print("power_ratios: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
