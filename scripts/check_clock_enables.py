#!/usr/bin/env python3
"""Partition clock-enable check"""

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

GATE_CELL = "ICGx1_ASAP7_75t_R"
SCAN_ENABLE = "scan_en"

# Only the pins matter here. The cells stay black boxes, and their outputs
# become free variables of the proofs, as register outputs do.
STUBS = """\
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule

(* blackbox *)
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in,
                       input clk, input ce_in);
endmodule

(* blackbox *)
module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in,
                        input clk, input ce_in);
endmodule
"""
SRAM_CLOCK_PIN = "clk"
SRAM_ENABLE_PIN = "ce_in"

ELABORATE = """\
read_slang --top {top} {files}
hierarchy -top {top}
proc
flatten
dffunmap
opt_clean
check -assert
write_rtlil {out}/flat.il
write_json {out}/flat.json
"""

SHOWN_NONZERO = 12

# name, decimal, hexadecimal and binary columns of a sat model
MODEL_ROW = re.compile(r"^(.*?)\s+\S+\s+\S+\s+([01xz]+)$")


def plain(signal):
    """Signal text as the sat model prints it, without escapes and spaces"""
    return re.sub(r"[\\\s{},]", "", signal)


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def say(message):
    print(f"check_clock_enables: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    raise SystemExit(1)


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            design = json.load(handle)
        if top not in design["modules"]:
            fail(f"yosys wrote no module {top}")
        module = design["modules"][top]
        self.blackboxes = {name for name, body in design["modules"].items()
                           if "blackbox" in body.get("attributes", {})}
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.wires = {name: net["bits"] for name, net in module["netnames"].items()}
        self.names = {}
        for name, bits in self.wires.items():
            if "," in name or " " in name:
                continue
            for index, bit in enumerate(bits):
                self.names.setdefault(bit, []).append((name, index))

        # comb drivers, the cone stops at registers and black boxes
        self.drivers = {}
        for name, cell in self.cells.items():
            if cell["type"] == "$dff" or cell["type"] in self.blackboxes:
                continue
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.drivers[bit] = name

        # names of the free variables
        self.leaf_names = {}
        for name, port in self.ports.items():
            self.leaf_names.update((bit, name) for bit in port["bits"])
        for name, cell in self.cells.items():
            if cell["type"] == "$dff":
                outputs = [(self.register_name(name), cell["connections"]["Q"])]
            elif cell["type"] in self.blackboxes:
                outputs = [(self.signal(bits), bits) for pin, bits in cell["connections"].items()
                           if cell["port_directions"][pin] == "output"]
            else:
                continue
            for signal, bits in outputs:
                self.leaf_names.update((bit, signal) for bit in bits)

    def bit_name(self, bit):
        if isinstance(bit, str):
            return f"1'{bit}"
        if bit not in self.names:
            fail(f"no net name for bit {bit}")
        public = [entry for entry in self.names[bit] if not entry[0].startswith("$")]
        name, index = max(public or self.names[bit], key=lambda entry: (entry[0].count("."), -len(entry[0])))
        return name if len(self.wires[name]) == 1 else f"{name}[{index}]"

    def top_name(self, bit):
        """Shortest public name of a net, for messages"""
        public = [name for name, _ in self.names.get(bit, []) if not name.startswith("$")]
        return min(public, key=lambda name: (name.count("."), len(name))) if public else self.bit_name(bit)

    def signal(self, bits):
        """Name of a signal as yosys parses it, most significant bit first"""
        whole = [name for name, wire in self.wires.items() if wire == bits and not name.startswith("$")]
        if whole:
            return max(whole, key=lambda name: (name.count("."), -len(name)))
        return ",".join(self.bit_name(bit) for bit in reversed(bits))

    def register_name(self, cell_name):
        cell = self.cells[cell_name]
        declared = cell_name.split("$")[-1]
        if self.wires.get(declared) == cell["connections"]["Q"]:
            return declared
        return self.signal(cell["connections"]["Q"])

    def cone(self, bits):
        """Inputs, register outputs and black-box outputs that a signal depends on"""
        seen = set()
        leaves = set()
        pending = [bit for bit in bits if not isinstance(bit, str)]
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit not in self.drivers:
                leaves.add(bit)
                continue
            cell = self.cells[self.drivers[bit]]
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    pending.extend(bit for bit in cell["connections"][pin] if not isinstance(bit, str))

        # show each leaf once, by its port, register or black-box pin
        shown = []
        for bit in sorted(leaves):
            if bit not in self.leaf_names:
                name = self.bit_name(bit)
                self.leaf_names[bit] = name if name in self.wires else name[:name.rindex("[")]
            shown.append(self.leaf_names[bit])
        return list(dict.fromkeys(shown))


def elaborate(args, out):
    with open(args.design) as handle:
        design = json.load(handle)
    files = [os.path.join(REPOSITORY, path) for path in design["files"]]
    for replacement in args.rtl or []:
        matches = [index for index, path in enumerate(files)
                   if os.path.basename(path) == os.path.basename(replacement)]
        if len(matches) != 1:
            fail(f"{replacement} replaces no file of {args.design}")
        say(f"reading {replacement} in place of {design['files'][matches[0]]}")
        files[matches[0]] = os.path.abspath(replacement)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"missing {missing}")

    stubs = os.path.join(out, "cell_stubs.sv")
    with open(stubs, "w") as handle:
        handle.write(STUBS)
    script = os.path.join(out, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(ELABORATE.format(top=design["top"], files=" ".join(files + [stubs]), out=out))

    say(f"elaborating {design['top']} from {len(files)} files with yosys")
    log = os.path.join(out, "elaborate.log")
    try:
        run = subprocess.run([args.yosys, "-q", "-l", log, "-s", script], capture_output=True, text=True,
                             timeout=args.timeout)
    except FileNotFoundError:
        fail(f"no {args.yosys} on PATH")
    except subprocess.TimeoutExpired:
        fail(f"elaboration ran longer than {args.timeout} s")
    if run.returncode:
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]), end="")
        fail(f"yosys stopped with code {run.returncode}, log in {log}")
    return design


def find_checks(netlist, design):
    clock_port = design["clocks"][0]["port"]
    for port in [clock_port, SCAN_ENABLE]:
        if port not in netlist.ports or len(netlist.ports[port]["bits"]) != 1:
            fail(f"{design['top']} has no one-bit port {port}")
    clock = netlist.ports[clock_port]["bits"][0]

    # find the gates and the one on the clock port
    gates = sorted(name for name, cell in netlist.cells.items() if cell["type"] == GATE_CELL)
    if not gates:
        fail(f"no {GATE_CELL} found")
    top_gates = [name for name in gates if netlist.cells[name]["connections"]["CLK"] == [clock]]
    if len(top_gates) != 1:
        fail(f"{len(top_gates)} gates on {clock_port}, expected one partition gate")
    partition_gate = top_gates[0]
    bypass = [name for name, cell in netlist.cells.items() if name != partition_gate
              and any(clock in bits for bits in cell["connections"].values())]
    if bypass:
        say(f"{len(bypass)} cells take {clock_port} itself, outside the partition gate: {', '.join(sorted(bypass))}")

    # Every register must be a plain flip-flop, because only those are cut.
    state = sorted(f"{name} ({cell['type']})" for name, cell in netlist.cells.items()
                   if cell["type"] != "$dff" and cell["type"] not in netlist.blackboxes
                   and re.match(r"\$(.*dff.*|.*dlatch.*|sr|mem.*|anyinit)$", cell["type"]))
    if state:
        fail(f"state elements of unhandled type: {', '.join(state[:5])}")
    partition_cell = netlist.cells[partition_gate]
    partition_clock = partition_cell["connections"]["GCLK"][0]
    partition_enable = netlist.signal(partition_cell["connections"]["ENA"])
    say(f"{len(gates)} clock gates, partition gate {partition_gate} on {clock_port}, "
        f"enable {partition_enable}, output {netlist.top_name(partition_clock)}")

    # index the loads of every net
    loads = {}
    for name, cell in netlist.cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "output":
                for bit in bits:
                    loads.setdefault(bit, []).append((name, pin))

    # Walk the gate tree from the clock port. Depth counts the gates between
    # the clock port and a clock pin, so the partition gate is at depth 0.
    depth = {partition_gate: 0}
    parent = {}
    children = {name: [] for name in gates}
    pending = [partition_gate]
    while pending:
        gate = pending.pop(0)
        for name, pin in loads.get(netlist.cells[gate]["connections"]["GCLK"][0], []):
            if netlist.cells[name]["type"] == GATE_CELL and pin == "CLK" and name not in depth:
                depth[name] = depth[gate] + 1
                parent[name] = gate
                children[gate].append(name)
                pending.append(name)
    unhandled = []
    for name in gates:
        if name not in depth:
            source = netlist.top_name(netlist.cells[name]["connections"]["CLK"][0])
            unhandled.append(f"gate {name} is clocked by {source}, which no gate on {clock_port} drives")
    levels = [sum(value == level for value in depth.values()) for level in range(max(depth.values()) + 1)]
    shown = [count(levels[0], "gate") + " at depth 0"] + [f"{number} at depth {level}"
                                                        for level, number in enumerate(levels) if level]
    say(f"gate tree from {clock_port}: {', '.join(shown)}")

    # every gate implies the gate that clocks it
    checks = []
    for name in sorted(parent):
        cell = netlist.cells[name]
        above = netlist.cells[parent[name]]
        enable = netlist.signal(cell["connections"]["ENA"])
        checks.append({"kind": "gate", "name": name, "note": f"depth {depth[name]}, clocked by {parent[name]}",
                       "set": [(enable, "1'1")], "prove": [(netlist.signal(above["connections"]["ENA"]), "1'1")],
                       "cone": cell["connections"]["ENA"] + above["connections"]["ENA"]})

    # A register on a gate that clocks no other gate loads on that gate's
    # enable by design, and its D may differ from Q while the gate is shut.
    # Only registers beside other gates must hold.
    leaf_registers = 0
    for gate in sorted(depth, key=lambda name: (depth[name], name)):
        gate_cell = netlist.cells[gate]
        gated_clock = gate_cell["connections"]["GCLK"][0]
        gate_enable = netlist.signal(gate_cell["connections"]["ENA"])
        note = f"depth {depth[gate] + 1}, clocked by {gate}"
        registers = 0
        srams = 0
        for name, pin in sorted(loads.get(gated_clock, [])):
            cell = netlist.cells[name]
            if cell["type"] == GATE_CELL and pin == "CLK":
                continue
            if cell["type"] == "$dff" and pin == "CLK":
                registers += 1
                if not children[gate]:
                    leaf_registers += 1
                    continue
                data = cell["connections"]["D"]
                state = cell["connections"]["Q"]
                register = netlist.register_name(name)
                checks.append({"kind": "register", "name": register,
                               "note": f"{len(state)} bit{'s' if len(state) > 1 else ''}, {note}",
                               "set": [(gate_enable, "1'0")],
                               "prove": [(netlist.signal(data), register)],
                               "cone": data + state + gate_cell["connections"]["ENA"]})
            elif (cell["type"] in netlist.blackboxes and pin == SRAM_CLOCK_PIN
                  and SRAM_ENABLE_PIN in cell["connections"]):
                srams += 1
                enable = cell["connections"][SRAM_ENABLE_PIN]
                checks.append({"kind": "sram", "name": name, "note": f"{cell['type']} enable, {note}",
                               "set": [(gate_enable, "1'0")], "prove": [(netlist.signal(enable), "1'0")],
                               "cone": enable + gate_cell["connections"]["ENA"]})
            else:
                unhandled.append(f"clock load {name} ({cell['type']}) pin {pin} on the output of {gate} "
                                 "is neither a gate, a register nor an SRAM")
        if children[gate]:
            say(f"{gate} at depth {depth[gate]} clocks {count(len(children[gate]), 'gate')}, "
                f"{count(registers, 'register')} and {count(srams, 'SRAM')}")
    for port, body in netlist.ports.items():
        if body["direction"] == "output":
            for gate in depth:
                if netlist.cells[gate]["connections"]["GCLK"][0] in body["bits"]:
                    unhandled.append(f"output port {port} carries the output of {gate}")
    branches = sum(bool(below) for below in children.values())
    return checks, unhandled, {"branches": branches, "leaf registers": leaf_registers}


def selection(netlist, signals):
    """Input cone of some signals, as a yosys selection"""
    wires = []
    for signal in signals:
        for part in signal.split(","):
            if part.startswith("1'"):
                continue
            if part not in netlist.wires:
                part = part[:part.rindex("[")]
            wires.append(part)

    # Brackets are patterns in a selection, so each one matches any character.
    patterns = [f"w:{wire.replace('[', '?').replace(']', '?')}" for wire in dict.fromkeys(wires)]
    return " ".join(patterns + ["%u"] * (len(patterns) - 1) + ["%ci*"])


def prove(args, out, netlist, checks):
    removed = " ".join(f"t:{cell_type}" for cell_type in sorted(netlist.blackboxes) + ["$dff"])
    lines = [f"read_rtlil {out}/flat.il",
             "# cut registers and black boxes, so that their outputs are free",
             f"delete {removed}"]
    for index, check in enumerate(checks):
        assumed = [(SCAN_ENABLE, "1'0")] + check["set"]
        watched = [lhs for lhs, _ in assumed + check["prove"]]
        watched += [rhs for _, rhs in check["prove"] if not rhs.startswith("1'")]
        cone = selection(netlist, watched)
        assume = " ".join(f"-set {lhs} {rhs}" for lhs, rhs in assumed)
        goal = " ".join(f"-prove {lhs} {rhs}" for lhs, rhs in check["prove"])
        shown = " ".join(f"-show {signal}" for signal in dict.fromkeys(watched + netlist.cone(check["cone"])))

        # A proof is taken only where its assumption can hold at all.
        lines.append(f"log CHECK {index} assumption")
        lines.append(f"sat -timeout {args.proof_timeout} {assume} {cone}")
        lines.append(f"log CHECK {index} proof")
        lines.append(f"sat -timeout {args.proof_timeout} {assume} {goal} {shown} {cone}")
    lines.append("log CHECK done")
    script = os.path.join(out, "prove.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    say(f"proving {len(checks)} implications with {SCAN_ENABLE} at 0 and every register free")
    log_path = os.path.join(out, "prove.log")
    started = time.monotonic()
    current = None
    phase = None
    model = False
    done = False
    try:
        process = subprocess.Popen([args.yosys, "-s", script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
    except FileNotFoundError:
        fail(f"no {args.yosys} on PATH")
    timer = threading.Timer(args.timeout, process.kill)
    timer.start()
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            text = line.strip()
            if text.startswith("CHECK "):
                if current is not None and phase == "proof":
                    report(checks[current])
                fields = text.split()
                done = fields[1] == "done"
                current = None if done else int(fields[1])
                phase = None if done else fields[2]
                model = False
                continue
            if current is None:
                continue
            check = checks[current]
            if phase == "assumption":
                if "SAT solving finished - model found" in text:
                    check["assumption"] = "holds"
                elif "SAT solving finished - no model found" in text:
                    check["assumption"] = "never"
                elif "Interrupted SAT solver: TIMEOUT!" in text:
                    check["assumption"] = "undecided"
            elif "SAT proof finished - no model found: SUCCESS!" in text:
                check["proof"] = "PASS"
            elif "SAT proof finished - model found: FAIL!" in text:
                check["proof"] = "FAIL"
            elif "Interrupted SAT solver: TIMEOUT!" in text:
                check["proof"] = "UNDECIDED"
            elif text.startswith("Signal Name"):
                model = True
                check["model"] = {}
            elif model and text and not text.startswith("---"):
                row = MODEL_ROW.match(text)
                if row:
                    check["model"][plain(row.group(1))] = row.group(2)
    process.wait()
    timer.cancel()
    if time.monotonic() - started > args.timeout:
        fail(f"proofs ran longer than {args.timeout} s, log in {log_path}")
    if process.returncode or not done:
        fail(f"yosys stopped with code {process.returncode} before every proof ended, log in {log_path}")
    say(f"proofs took {time.monotonic() - started:.1f} s, log in {log_path}")


def report(check):
    assumption = check.get("assumption")
    result = check.get("proof", "UNPARSED")
    if assumption == "never":
        result = "VACUOUS"
    elif assumption != "holds":
        result = "UNPARSED" if assumption is None else "UNDECIDED"
    check["result"] = result
    say(f"{result} {check['kind']} {check['name']} ({check['note']})")
    if result == "VACUOUS":
        say("  the assumption never holds, so the proof says nothing")
    if result != "FAIL":
        return
    model = check.get("model", {})
    if not model:
        check["result"] = "UNPARSED"
        say("  no counterexample in the log")
        return
    for lhs, _ in check["set"]:
        say(f"  {lhs} = {model.get(plain(lhs), '?')}")
    for lhs, rhs in check["prove"]:
        if rhs.startswith("1'"):
            say(f"  {lhs} = {model.get(plain(lhs), '?')}")
        else:
            say(f"  D = {model.get(plain(lhs), '?')}, Q = {model.get(plain(rhs), '?')}")
    watched = {plain(lhs) for lhs, _ in check["set"] + check["prove"]} | {plain(rhs) for _, rhs in check["prove"]}
    nonzero = [(name, value) for name, value in model.items() if name not in watched and set(value) - {"0"}]
    say(f"  counterexample, {len(model) - len(watched & set(model))} free nets in the cone, "
        f"{len(nonzero)} not all zero:")
    for name, value in nonzero[:SHOWN_NONZERO]:
        say(f"    {name} = {int(value, 2):#x}" if set(value) <= {"0", "1"} else f"    {name} = {value}")
    if len(nonzero) > SHOWN_NONZERO:
        say(f"    and {len(nonzero) - SHOWN_NONZERO} more in the log")


def main():
    parser = argparse.ArgumentParser(description="Prove that the partition clock gate drops no edge that a "
                                                 "register or SRAM takes")
    parser.add_argument("design", nargs="?", default=os.path.join(REPOSITORY, "designs", "coati_matcher.json"))
    parser.add_argument("--rtl", action="append", metavar="FILE",
                        help="read FILE in place of the design file of the same name")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "build", "checks", "clock_enables"))
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each yosys run")
    parser.add_argument("--proof-timeout", type=int, default=30, help="seconds for each proof")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    design = elaborate(args, out)
    netlist = Netlist(os.path.join(out, "flat.json"), design["top"])
    checks, unhandled, tree = find_checks(netlist, design)
    for load in unhandled:
        say(f"FAIL {load}")
    counts = {kind: sum(check["kind"] == kind for check in checks) for kind in ["gate", "register", "sram"]}
    clocks = "clocks" if tree["branches"] == 1 else "clock"
    say(f"{counts['gate']} gates below another gate, {count(counts['register'], 'register')} on the "
        f"{count(tree['branches'], 'gate')} that {clocks} gates, {counts['sram']} SRAMs on a gate, "
        f"{tree['leaf registers']} registers on leaf gates need no proof")
    prove(args, out, netlist, checks)

    # summary
    failed = [check for check in checks if check["result"] != "PASS"]
    say(f"{len(checks) - len(failed)} of {len(checks)} implications proved, {len(failed)} not, "
        f"{len(unhandled)} unhandled clock loads")
    if failed or unhandled:
        for check in failed:
            say(f"  {check['result']} {check['kind']} {check['name']}")
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
