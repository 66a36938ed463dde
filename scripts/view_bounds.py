#!/usr/bin/env python3
"""Paths into the partitions: the top on the partitions' views against flat timing

The top's flow and sign-off time a path into a partition with the
partition's view, whose setup and hold arcs state the margin at each input.
This check reads, for every input pin of every partition copy that has a
setup or hold arc in the view, the worst hold and setup slack through it in
two sessions of scripts/flat_timing.tcl: the top on the views (scope views)
and flat timing (scope flat). It fails where the view reads a slack better
than flat timing does, where a pin is missing from either table or has no
slack, and on any line that it cannot read.

A pin that a top input port reaches is set aside and listed. The port's
delays count from the mean clock arrival of the registers that a session
sees, the top's own in the views session and all of them in flat timing,
so such a path starts at a different time in each (scan_in paths 4.5 to
4.9 ps later on the views in the build of commit baf0ae5).
"""
import argparse
import csv
import re
import sys


class BoundError(Exception):
    pass


def arc_pins(path):
    """Input pins of the view with a setup or hold arc"""
    pins = set()
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            found = re.match(r'\s*pin\("([^"]+)"\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if found and found.group(1) in ("hold_rising", "setup_rising"):
                if pin is None:
                    raise BoundError(f"{path}:{number}: check arc outside a pin")
                pins.add(pin)
    if not pins:
        raise BoundError(f"{path} has no setup or hold arc")
    return pins


def slack(text, where):
    if text == "INF":
        return None
    try:
        return float(text)
    except ValueError:
        raise BoundError(f"{where}: unparsed slack {text!r}") from None


def table(path):
    """{pin: (hold, setup, port_fed)} from a ports table of scripts/flat_timing.tcl"""
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["pin", "hold_ps", "setup_ps", "port_fed"]:
            raise BoundError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 4 or row[3] not in ("0", "1"):
                raise BoundError(f"{path}:{number}: unparsed line {row}")
            where = f"{path}:{number}"
            rows[row[0]] = (slack(row[1], where), slack(row[2], where), row[3] == "1")
    if not rows:
        raise BoundError(f"{path} lists no pin")
    return rows


def compare(view_lib, flat_path, views_path, label):
    pins = arc_pins(view_lib)
    flat = table(flat_path)
    views = table(views_path)
    copies = sorted({name.rsplit("/", 1)[0] for name in flat})
    if len(copies) != 4:
        raise BoundError(f"{flat_path}: expected 4 partition copies, found {copies}")
    problems = []
    worst = {"hold": None, "setup": None}
    compared = 0
    aside = []
    for copy in copies:
        for pin in sorted(pins):
            name = f"{copy}/{pin}"
            if name not in flat or name not in views:
                problems.append(f"{name} is missing from the {'flat' if name not in flat else 'views'} table")
                continue
            if flat[name][2] != views[name][2]:
                problems.append(f"{name} is reached from a top input port in one table only")
                continue
            if flat[name][2]:
                aside.append(name)
                continue
            for index, check in enumerate(("hold", "setup")):
                flat_slack, view_slack = flat[name][index], views[name][index]
                if flat_slack is None or view_slack is None:
                    problems.append(f"{name} has no {check} slack in the {'flat' if flat_slack is None else 'views'} table")
                    continue
                better = view_slack - flat_slack
                if worst[check] is None or better > worst[check][0]:
                    worst[check] = (better, name, flat_slack, view_slack)
                if better > 0:
                    problems.append(f"{name}: {check} {view_slack:.1f} ps on the view, {flat_slack:.1f} ps flat")
            compared += 1
    for check in ("hold", "setup"):
        if worst[check] is not None:
            better, name, flat_slack, view_slack = worst[check]
            print(f"view_bounds: {label}: {check}: the view reads at most {better:+.1f} ps against flat timing, "
                  f"at {name} ({view_slack:.1f} ps on the view, {flat_slack:.1f} ps flat)")
    print(f"view_bounds: {label}: {compared} input pins with check arcs compared")
    if aside:
        print(f"view_bounds: {label}: {len(aside)} set aside, reached from a top input port: {' '.join(aside)}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", required=True, help="the partition's Liberty view at the corner")
    parser.add_argument("--flat", required=True, help="ports table of the flat session")
    parser.add_argument("--views", required=True, help="ports table of the views session")
    parser.add_argument("--label", required=True, help="mode and corner, for the messages")
    args = parser.parse_args()
    try:
        problems = compare(args.view, args.flat, args.views, args.label)
    except (BoundError, OSError) as error:
        print(f"view_bounds: {args.label}: FAIL ({error})")
        return 1
    for problem in problems[:20]:
        print(f"view_bounds: {args.label}: {problem}")
    if len(problems) > 20:
        print(f"view_bounds: {args.label}: and {len(problems) - 20} more")
    if problems:
        print(f"view_bounds: {args.label}: FAIL ({len(problems)} checks read better on the view or were not compared)")
        return 1
    print(f"view_bounds: {args.label}: PASS (no input reads better on the view than in flat timing)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
