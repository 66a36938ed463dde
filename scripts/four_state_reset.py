#!/usr/bin/env python3
"""Four-state reset check of a partition netlist"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import SRAM_MODELS, cell_models, read_netlist  # noqa: E402

CONTROLS = ["lane_in_ready", "lane_in_idle", "report_valid", "handoff_valid"]
PERIOD_NS = 1


def say(message):
    print(f"four_state_reset: {message}", flush=True)


def testbench(path, top, ports, reset_cycles, after_cycles):
    lines = ["`timescale 1ns/10ps", f"module {top}_reset_tb;"]
    connections = []
    for name, (direction, bits) in ports.items():
        width = f"[{bits - 1}:0] " if bits > 1 else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("  integer cycle;")
    lines.append(f"  always #{PERIOD_NS / 2} core_clk = ~core_clk;")
    lines.append("  initial begin")
    lines.append("    core_clk = 0;")
    for name, (direction, bits) in ports.items():
        if direction == "input" and name != "core_clk":
            lines.append(f"    {name} = 0;")
    lines.append(f"    for (cycle = 0; cycle < {reset_cycles + after_cycles}; cycle = cycle + 1) begin")
    lines.append("      @(negedge core_clk);")
    lines.append(f"      rst_n = (cycle >= {reset_cycles});")
    lines.append(f'      $display("cycle %0d rst_n %b {" ".join(f"{name} %b" for name in CONTROLS)}", '
                 f'cycle, rst_n, {", ".join(CONTROLS)});')
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--after-cycles", type=int, default=16)
    parser.add_argument("--out", default="build/backend/four_state_reset")
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    say(f"reading {args.netlist}")
    top, ports, instances = read_netlist(args.netlist)
    absent = [name for name in CONTROLS + ["rst_n", "core_clk"] if name not in ports]
    if absent:
        raise SystemExit(f"four_state_reset: FAIL netlist has no port {absent}")
    models, _ = cell_models(args.out, flow_home)

    bench = os.path.join(args.out, "reset_tb.v")
    testbench(bench, top, ports, args.reset_cycles, args.after_cycles)
    binary = os.path.join(args.out, "reset.vvp")
    say(f"compiling with Icarus, reset for {args.reset_cycles} cycles, {args.after_cycles} after")
    build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", f"{top}_reset_tb", bench,
                            args.netlist, models] + SRAM_MODELS, capture_output=True, text=True)
    if build.returncode:
        print(build.stdout + build.stderr)
        raise SystemExit("four_state_reset: FAIL netlist does not compile")
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    rows = [line for line in run.stdout.splitlines() if line.startswith("cycle ")]
    if run.returncode or len(rows) != args.reset_cycles + args.after_cycles:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        raise SystemExit(f"four_state_reset: FAIL simulation gave {len(rows)} cycles")

    # Every control output must be known from the second reset cycle on,
    # once the synchronous reset has met a clock edge.
    unknown = 0
    for row in rows:
        fields = row.split()
        cycle = int(fields[1])
        values = dict(zip(fields[2::2], fields[3::2]))
        bad = [name for name in CONTROLS if re.search(r"[xz]", values[name])]
        if cycle >= 1 and bad:
            unknown += 1
            say(f"cycle {cycle} (rst_n {values['rst_n']}): unknown {', '.join(f'{name}={values[name]}' for name in bad)}")
    first = dict(zip(rows[-1].split()[2::2], rows[-1].split()[3::2]))
    say("last cycle: " + ", ".join(f"{name}={first[name]}" for name in CONTROLS))
    print(f"four_state_reset: {'FAIL' if unknown else 'PASS'} ({unknown} cycles with an unknown control output)")
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main())
