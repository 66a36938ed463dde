"""Clock-to-output spread of the hand-off views"""

import argparse
import csv
import os
import re
import sys

CORNERS = ["FF", "TT", "SS"]


def read_arrivals(path):
    """Each output's earliest and latest arrival in ps, None where it has no timed path."""
    ports = []
    with open(path) as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["port", "earliest_ps", "latest_ps"]:
        raise ValueError(f"{path}: unexpected header {rows[:1]}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 3:
            raise ValueError(f"{path}:{number}: unparsed line {row}")
        port, earliest, latest = row
        if earliest == "" and latest == "":
            ports.append((port, None))
            continue
        early, late = float(earliest), float(latest)
        if late < early:
            raise ValueError(f"{path}:{number}: latest {late} before earliest {early}")
        ports.append((port, (early, late)))
    if not ports:
        raise ValueError(f"{path}: no outputs")
    return ports


def groups(ports):
    """Outputs by bus name, in file order."""
    found = {}
    for port, times in ports:
        found.setdefault(re.sub(r"\[\d+\]$", "", port), []).append(times)
    return found


def table(level, corner, ports):
    lines = [f".. list-table:: {level}, {corner} view: arrival at the outputs, ps",
             "   :header-rows: 1", "",
             "   * - Outputs", "     - Bits", "     - Earliest", "     - Latest",
             "     - Largest spread of one bit"]
    for name, values in groups(ports).items():
        timed = [value for value in values if value]
        if timed:
            cells = [f"{min(early for early, _ in timed):.1f}", f"{max(late for _, late in timed):.1f}",
                     f"{max(late - early for early, late in timed):.1f}"]
        else:
            cells = ["no timed path"] * 3
        lines.append(f"   * - ``{name}``")
        lines += [f"     - {len(values)}"] + [f"     - {cell}" for cell in cells]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="the hand-off folder, with one folder for each level")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    args = parser.parse_args()

    lines = []
    for level in ["coati_matcher", "coati_sme"]:
        for corner in CORNERS:
            path = os.path.join(args.handoff, level, f"{level}_{corner}.arrivals.csv")
            print(f"arrival_gaps: reading {path}")
            ports = read_arrivals(path)
            lines += table(level, corner, ports)
            spread = max(late - early for _, times in ports if times for early, late in [times])
            print(f"arrival_gaps: {level} {corner}: {len(ports)} outputs, largest spread {spread:.1f} ps")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"arrival_gaps: tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
