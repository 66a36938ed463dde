#!/usr/bin/env python3
"""Cell counts of both levels at each accepted LOCAL_LEVELS."""

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "cell_counts"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
NLDM = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LIBS = {
    "SEQ": "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "SIMPLE": "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "AO": "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "OA": "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "INVBUF": "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
}
MACROS = """\
(* blackbox *) module fakeram_256x64(output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_256x32(output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_2048x39(output [38:0] rd_out, input [10:0] addr_in, input we_in, input [38:0] wd_in, input clk, input ce_in); endmodule
"""


def unpack_libs():
    # unpack the slow-corner libraries once
    folder = BUILD / "libs"
    folder.mkdir(parents=True, exist_ok=True)
    for name, file in LIBS.items():
        target = folder / f"{name}.lib"
        if target.exists():
            continue
        source = NLDM / file
        if not source.exists():
            sys.exit(f"count_cells: missing library {source}")
        if file.endswith(".gz"):
            with open(target, "wb") as out:
                subprocess.run(["gunzip", "-c", str(source)], stdout=out, check=True)
        else:
            shutil.copy(source, target)
    (folder / "macros.v").write_text(MACROS)
    return folder


def synthesize(levels, top, files, libs):
    # synthesize one level with LOCAL_LEVELS replaced in a copy of the RTL
    work = BUILD / f"{top}_{levels}"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for file in files:
        text = (ROOT / file).read_text()
        if file.endswith("coati_pkg.sv"):
            text, count = re.subn(r"LOCAL_LEVELS = \d+;", f"LOCAL_LEVELS = {levels};", text)
            if count != 1:
                sys.exit("count_cells: LOCAL_LEVELS not found in the package")
        (work / Path(file).name).write_text(text)
    liberty = " ".join(f"-liberty {libs}/{name}.lib" for name in ("SIMPLE", "AO", "OA", "INVBUF"))
    names = " ".join(Path(file).name for file in files)
    script = [f"read_liberty -lib {libs}/{name}.lib" for name in LIBS]
    script += [f"read_verilog -lib {libs}/macros.v", f"read_slang {names} --top {top}"]
    script += [
        f"synth -top {top} -flatten",
        f"dfflibmap -liberty {libs}/SEQ.lib",
        f"abc {liberty}",
        "opt_clean",
        f"tee -o stat.txt stat {liberty} -liberty {libs}/SEQ.lib",
    ]
    (work / "count.ys").write_text("\n".join(script) + "\n")
    env = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", "yosys.log", "count.ys"], cwd=work, env=env,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        sys.exit(f"count_cells: yosys failed for {top} at {levels}, see {work}/yosys.log")
    stat = (work / "stat.txt").read_text()
    found = re.findall(r"^\s+(\d+)\s+\S+\s+cells$", stat, re.M)
    if not found:
        sys.exit(f"count_cells: no cell count in {work}/stat.txt")
    macros = sum(int(n) for n in re.findall(r"^\s+(\d+)\s+\S+\s+(?:fakeram\w*|coati_matcher)$", stat, re.M))
    return int(found[-1]) - macros


def main():
    libs = unpack_libs()
    top_files = json.loads((ROOT / "design.json").read_text())["files"]
    partition_files = json.loads((ROOT / "designs" / "coati_matcher.json").read_text())["files"]
    # read_slang elaborates the top flat, so the top's own count is the
    # flat count less four partitions
    print("LOCAL_LEVELS  coati_matcher  coati_sme flat  coati_sme own")
    for levels in (4, 5, 6):
        print(f"counting at LOCAL_LEVELS = {levels}", file=sys.stderr)
        partition = synthesize(levels, "coati_matcher", partition_files, libs)
        flat = synthesize(levels, "coati_sme", top_files, libs)
        print(f"{levels:12d}  {partition:13d}  {flat:14d}  {flat - 4 * partition:13d}")


if __name__ == "__main__":
    main()
