#!/usr/bin/env python3
"""Static IR drop maps of one level at full load"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_ratios import FLAVOURS, SRAM_POWER_MW, kit_libraries, read_text  # noqa: E402

LOAD_FACTOR = 1.25
LIMIT_PCT = 3.0
SOURCE_SIZE_UM = 1.0
PIN_SIZE_UM = 0.032
PIXELS = 200
COLOURS = [(0.0, (0.10, 0.10, 0.55)), (0.25, (0.00, 0.45, 1.00)), (0.5, (0.10, 0.80, 0.45)),
           (0.75, (1.00, 0.85, 0.00)), (1.0, (0.85, 0.05, 0.05))]
EMPTY = (0.93, 0.93, 0.93)


def say(message):
    print(f"ir_map: {message}", flush=True)


def fail(message):
    print(f"ir_map: FAIL {message}", flush=True)
    sys.exit(1)


def supply_volts(flow_home):
    """Nominal supply of the typical corner"""
    sequential = [path for path in kit_libraries(flow_home, "TT", "RVT") if "_SEQ_" in path]
    text = read_text(sequential[0])
    found = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not found:
        fail("no nom_voltage in the typical Liberty")
    return float(found.group(1))


def feed_points(configuration):
    """[power] sources of a sign-off configuration and the files it includes"""
    with open(configuration, "rb") as handle:
        settings = tomllib.load(handle)
    points = {}
    for net, net_points in settings.get("power", {}).get("sources", {}).items():
        points.setdefault(net, []).extend(net_points)
    included = settings.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        for net, net_points in feed_points(path).items():
            points.setdefault(net, []).extend(net_points)
    return points


def write_sources(configuration, out, volts):
    """A voltage source file for each net from the sign-off feed points

    PDNSim feeds a net only on its top layer, at squares of a given size, so
    each feed point becomes a 1 um square there."""
    sources = feed_points(configuration)
    files = {}
    for net in ("VDD", "VSS"):
        points = sources.get(net, [])
        if not points:
            continue
        layers = sorted({layer for layer, _, _ in points})
        if len(layers) > 1:
            fail(f"{net} has feed points on {' and '.join(layers)}, but PDNSim feeds one layer")
        path = os.path.join(out, f"{net}.vsrc")
        with open(path, "w") as handle:
            for layer, x, y in points:
                handle.write(f"{x},{y},{SOURCE_SIZE_UM},{volts if net == 'VDD' else 0.0}\n")
        files[net] = path
        say(f"{net}: {len(points)} feed points on {layers[0]} from {configuration}")
    return files


def pin_draw(run, out, volts):
    """Where a partition's own sign-off run drew its current from its pins

    Each net's current file lists the segments of the partition's grid. Its
    supply pins are its highest layer, so every segment from a pin node down
    to a lower layer carries current out of the pins at that node."""
    with open(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    run_mw = report["figures"]["power_mw"]
    draw = {"master": report["top"], "run_mw": run_mw, "nets": {}}
    for net in ("VDD", "VSS"):
        path = os.path.join(run, "ir", f"{net}.current.csv")
        log = os.path.join(run, "ir", f"{net}.log")
        for needed in (path, log):
            if not os.path.exists(needed):
                fail(f"no {needed} in the partition's run")
        with open(path) as handle:
            rows = list(csv.reader(handle))
        if not rows or rows[0][:1] != ["Node0 Layer"]:
            fail(f"{path} has no current header")
        layers = {row[0] for row in rows[1:]} | {row[3] for row in rows[1:]}
        pin_layer = max(layers, key=lambda name: int(name[1:]))
        points = {}
        for row in rows[1:]:
            if (row[0] == pin_layer) == (row[3] == pin_layer):
                continue
            at = (row[1], row[2]) if row[0] == pin_layer else (row[4], row[5])
            points[at] = points.get(at, 0.0) + float(row[6])
        total_mw = 1000 * volts * sum(points.values())
        if abs(total_mw - run_mw) > 0.01 * run_mw:
            fail(f"{net} draws {total_mw:.3f} mW at the {pin_layer} pins in {path}, not the run's {run_mw:.3f} mW")
        with open(log) as handle:
            found = re.search(r"Worstcase IR drop: (\S+) V", handle.read())
        if not found:
            fail(f"no worst drop in {log}")
        table = os.path.join(out, f"{net}.pins.csv")
        with open(table, "w") as handle:
            for (x, y), amps in points.items():
                handle.write(f"{x},{y},{amps:.6e}\n")
        draw["nets"][net] = {"table": table, "points": len(points), "layer": pin_layer,
                             "own_mv": 1000 * float(found.group(1))}
        say(f"{net}: {draw['master']} draws {total_mw:.3f} mW at {len(points)} points on {pin_layer}, "
            f"its own worst drop {1000 * float(found.group(1)):.3f} mV ({run})")

    # one small block for each net, with a pin on the pin layer, to draw the current
    lef = os.path.join(out, "pins.lef")
    with open(lef, "w") as handle:
        handle.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n')
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            layer = draw["nets"][net]["layer"]
            handle.write(f"MACRO ir_pin_{net}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n"
                         f"  SIZE {PIN_SIZE_UM} BY {PIN_SIZE_UM} ;\n  PIN {net}\n    DIRECTION INOUT ;\n"
                         f"    USE {use} ;\n    PORT\n      LAYER {layer} ;\n"
                         f"        RECT 0 0 {PIN_SIZE_UM} {PIN_SIZE_UM} ;\n    END\n  END {net}\nEND ir_pin_{net}\n\n")
        handle.write("END LIBRARY\n")
    draw["lef"] = lef
    return draw


def colour(value):
    """A colour of the scale for a value from 0 to 1"""
    for (low, low_colour), (high, high_colour) in zip(COLOURS, COLOURS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(a + (b - a) * share for a, b in zip(low_colour, high_colour))
    return COLOURS[-1][1]


def read_layout(path):
    die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] == "macro":
                macros.append((fields[1], [float(value) for value in fields[3:7]]))
    return die, macros


def drop_grid(path, net, volts, die, macros):
    """Worst drop in each pixel of the die in mV at the scaled load, NaN where no cell is near

    PDNSim draws each macro's current at one node, joined to all its supply
    pins, so a macro's drop is kept apart from the cells' and left off the
    map. Points where a partition's current is drawn at its pins are mapped
    with the cells, and their worst drop is kept for each copy."""
    left, bottom, right, top = die
    pitch = max(right - left, top - bottom) / PIXELS
    columns = max(1, int((right - left) / pitch + 0.5))
    rows = max(1, int((top - bottom) / pitch + 0.5))
    grid = numpy.full((rows, columns), numpy.nan)
    xs, ys, drops = [], [], []
    macro_names = {name for name, _ in macros}
    macro_drops = {}
    pin_drops = {}
    cell_mv = None
    cells = 0
    with open(path) as handle:
        for record in csv.DictReader(handle):
            voltage = float(record["Voltage"])
            drop = 1000 * LOAD_FACTOR * (volts - voltage if net == "VDD" else voltage)
            if record["Instance"] in macro_names:
                macro_drops[record["Instance"]] = max(drop, macro_drops.get(record["Instance"], 0.0))
                continue
            if record["Instance"].startswith("ir_pin_"):
                copy = int(record["Instance"].split("_")[2])
                pin_drops[copy] = max(drop, pin_drops.get(copy, 0.0))
            else:
                cell_mv = drop if cell_mv is None else max(cell_mv, drop)
                cells += 1
            xs.append(float(record["X location"]))
            ys.append(float(record["Y location"]))
            drops.append(drop)
    if cell_mv is None:
        fail(f"{path} holds no cell voltage")
    column = numpy.clip(((numpy.array(xs) - left) / pitch).astype(int), 0, columns - 1)
    row = numpy.clip(((numpy.array(ys) - bottom) / pitch).astype(int), 0, rows - 1)
    values = numpy.array(drops)
    filled = numpy.full((rows, columns), -numpy.inf)
    numpy.maximum.at(filled, (row, column), values)

    # Fill a pixel without a cell from its neighbours, so that rows of small
    # cells read as an area. Pixels without a cell nearby stay empty.
    padded = numpy.pad(filled, 1, constant_values=-numpy.inf)
    spread = numpy.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                        for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    grid[spread > -numpy.inf] = spread[spread > -numpy.inf]
    grid[filled > -numpy.inf] = filled[filled > -numpy.inf]
    return grid, pitch, cells, cell_mv, macro_drops, pin_drops


def draw(png, grid, pitch, die, macros, title, scale_top):
    """The map as a PNG: drop colours over the die, macro outlines, title and scale"""
    import klayout.db as db
    import klayout.lay as lay

    left, bottom, right, top = die
    width, height = right - left, top - bottom
    size = max(width, height)
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("IR")
    frames = layout.layer(1, 0)
    texts = layout.layer(2, 0)
    cell.shapes(frames).insert(db.DBox(left, bottom, right, top))
    for _, box in macros:
        cell.shapes(frames).insert(db.DBox(*box))

    # title above the die, scale to its right
    generator = db.TextGenerator.default_generator()

    def text(line, x, y, height):
        region = generator.text(line, layout.dbu, height / generator.dheight())
        cell.shapes(texts).insert(region.moved(db.Point(int(x / layout.dbu), int(y / layout.dbu))))

    line_height = 0.022 * size
    for index, line in enumerate(reversed(title)):
        text(line, left, top + 0.03 * size + index * 1.6 * line_height, line_height)
    bar_left = right + 0.04 * size
    bar_width = 0.04 * size
    bar_bottom = bottom + 0.1 * height
    bar_height = 0.8 * height
    cell.shapes(frames).insert(db.DBox(bar_left, bar_bottom, bar_left + bar_width, bar_bottom + bar_height))
    for share in (0.0, 0.25, 0.5, 0.75, 1.0):
        text(f"{share * scale_top:.3g} mV", bar_left + 1.4 * bar_width, bar_bottom + share * bar_height - line_height / 2,
             line_height)

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, solid in ((frames, False), (texts, True)):
        info = layout.get_info(layer)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@{index + 1}"
        props.frame_color = 0x202020
        props.fill_color = 0x202020
        props.dither_pattern = 0 if solid else 1
        view.insert_layer(view.end_layers(), props)

    # drop colours, with grey where no cell is
    rows, columns = grid.shape
    channels = ([], [], [])
    for row in range(rows):
        for column in range(columns):
            value = grid[row, column]
            shade = EMPTY if numpy.isnan(value) else colour(min(1.0, value / scale_top))
            for channel, part in zip(channels, shade):
                channel.append(part)
    placement = db.DCplxTrans(pitch, 0, False, db.DVector(left, bottom))
    view.insert_image(lay.Image(columns, rows, placement, *channels))
    steps = 64
    bar_pitch = bar_height / steps
    bar_columns = max(1, round(bar_width / bar_pitch))
    bar = ([], [], [])
    for step in range(steps):
        for _ in range(bar_columns):
            for channel, part in zip(bar, colour(step / (steps - 1))):
                channel.append(part)
    bar_placement = db.DCplxTrans(bar_pitch, 0, False, db.DVector(bar_left, bar_bottom))
    view.insert_image(lay.Image(bar_columns, steps, bar_placement, *bar))

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    title_width = max(len(line) for line in title) * line_height * generator.dwidth() / generator.dheight() * 1.25
    frame = db.DBox(left - 0.03 * size, bottom - 0.03 * size,
                    max(bar_left + 1.4 * bar_width + 8 * line_height, left + title_width) + 0.03 * size,
                    top + 0.06 * size + len(title) * 1.6 * line_height)
    view.zoom_box(frame)
    picture_width = 900
    view.save_image(png, picture_width, max(1, round(picture_width * frame.height() / frame.width())))
    say(f"wrote {png}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="the level's final database")
    parser.add_argument("--power", required=True, help="power_ratios.json of the level's run")
    parser.add_argument("--signoff", help="the level's sign-off configuration, for [power] sources")
    parser.add_argument("--spef", help="the level's own parasitics")
    parser.add_argument("--png", required=True, help="picture prefix: PREFIX_vdd.png and PREFIX_vss.png")
    parser.add_argument("--out", default="build/checks/ir")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--partition-run", help="the partition's own sign-off run: its current is drawn where that "
                                                "run drew it from the pins, and its own drop is added at each copy")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for path in (args.odb, args.power):
        if not os.path.exists(path):
            fail(f"no {path}")

    with open(args.power) as handle:
        power = json.load(handle)
    level = power["level"]
    full = power["runs"]["full"]
    if not os.path.exists(full["activity"]):
        fail(f"no full-load activity at {full['activity']}")
    volts = supply_volts(args.flow_home)
    say(f"{level}: {args.odb}, activity {full['activity']}, supply {volts} V")

    # feed points: the sign-off sources, else the block pins
    sources = write_sources(args.signoff, args.out, volts) if args.signoff else {}
    if level == "coati_sme" and len(sources) < 2:
        fail(f"the top needs [power] sources for VDD and VSS in {args.signoff}")
    if not sources:
        say("fed at the block pins of each net")

    # partitions at their pins as their own run drew the current, else at
    # the power their copies drew in the level's run
    pins = pin_draw(args.partition_run, args.out, volts) if args.partition_run else None
    copies = {} if pins else power.get("copies", {})
    instance_power = " ".join(f"{name} {watts}" for name, watts in copies.items())

    libraries = []
    for flavour in FLAVOURS:
        libraries += kit_libraries(args.flow_home, "TT", flavour)
    environment = dict(os.environ,
                       IR_LIBERTY=" ".join(libraries),
                       IR_DB=args.odb,
                       IR_SDC=f"constraints/{level}/func.sdc",
                       IR_SPEF=args.spef or "",
                       IR_SCOPE=f"{level}_tb/dut",
                       IR_ACTIVITY=full["activity"],
                       IR_SRAM_POWER=" ".join(f"{name} {milliwatts / 1000}" for name, milliwatts in SRAM_POWER_MW.items()),
                       IR_INSTANCE_POWER=instance_power,
                       IR_SOURCES_VDD=sources.get("VDD", ""),
                       IR_SOURCES_VSS=sources.get("VSS", ""),
                       IR_PIN_MASTER=pins["master"] if pins else "",
                       IR_PIN_LEF=pins["lef"] if pins else "",
                       IR_PIN_POINTS_VDD=pins["nets"]["VDD"]["table"] if pins else "",
                       IR_PIN_POINTS_VSS=pins["nets"]["VSS"]["table"] if pins else "",
                       IR_VOLTS=str(volts),
                       IR_OUT=args.out)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_map.tcl")
    log = os.path.join(args.out, "ir_map.log")
    say(f"analysing the grid, log in {log}")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    with open(log) as handle:
        text = handle.read()
    if result.returncode or "ir_map: done" not in text:
        print(text[-3000:])
        fail(f"OpenROAD did not finish, see {log}")

    # the tool's own worst drop of each net
    reports = re.findall(r"Net\s+: (\S+).*?Total power\s+: (\S+) W.*?Worstcase IR drop: (\S+) V", text, re.S)
    if len(reports) != 2:
        fail(f"expected two IR reports in {log}, found {len(reports)}")
    die, macros = read_layout(os.path.join(args.out, "layout.txt"))
    copy_names = {}
    if pins:
        with open(os.path.join(args.out, "pin_copies.txt")) as handle:
            for line in handle:
                index, name = line.split()
                copy_names[int(index)] = name.replace("\\", "")
    limit_pct = LIMIT_PCT / LOAD_FACTOR
    limit_mv = limit_pct / 100 * volts * 1000
    failures = []
    results = {}
    for net, total, worst in reports:
        grid, pitch, count, cell_mv, macro_drops, pin_drops = drop_grid(os.path.join(args.out, f"{net}.csv"), net,
                                                                        volts, die, macros)
        worst_mv = float(worst) * 1000 * LOAD_FACTOR
        worst_pct = 100 * worst_mv / 1000 / volts
        cell_pct = 100 * cell_mv / 1000 / volts
        macro_mv = max(macro_drops.values(), default=0.0)
        results[net] = {"worst_mv": worst_mv, "worst_pct": worst_pct, "cell_mv": cell_mv, "cell_pct": cell_pct,
                        "macro_mv": macro_drops, "total_w": float(total) * LOAD_FACTOR}
        say(f"{net}: {LOAD_FACTOR} x full load, {float(total) * LOAD_FACTOR * 1000:.2f} mW, PDNSim's worst node "
            f"{worst_mv:.2f} mV ({worst_pct:.2f}% of {volts} V)")
        say(f"{net}: worst at {count} cells {cell_mv:.3f} mV ({cell_pct:.3f}%), at {len(macro_drops)} macro nodes "
            f"{macro_mv:.3f} mV")
        for name, drop in sorted(macro_drops.items()):
            shown = name.replace("\\", "")
            say(f"{net}:   {shown} {drop:.3f} mV")

        # Each copy's drop at its pins and inside it add. The check is at
        # full load, where the specification's limit is 2.4%.
        if pins:
            if sorted(pin_drops) != sorted(copy_names):
                fail(f"{net}: {len(pin_drops)} of {len(copy_names)} partition copies have a drop at their pins")
            inside_mv = pins["nets"][net]["own_mv"]
            results[net]["partition_mv"] = {}
            for index, scaled_mv in sorted(pin_drops.items()):
                name = copy_names[index]
                pin_mv = scaled_mv / LOAD_FACTOR
                total_mv = pin_mv + inside_mv
                results[net]["partition_mv"][name] = {"pins": pin_mv, "inside": inside_mv}
                say(f"{net}: full load, {name} {pin_mv:.3f} mV at its pins and {inside_mv:.3f} mV inside, "
                    f"{total_mv:.3f} mV or {100 * total_mv / 1000 / volts:.3f}% (limit {limit_pct:.1f}%)")
                if total_mv > limit_mv:
                    failures.append(f"{net} at {name}: {total_mv:.3f} mV over {limit_mv:.3f} mV at full load")
            for label, scaled_mv in [("a cell", cell_mv)] + [(name.replace("\\", ""), value)
                                                             for name, value in macro_drops.items()]:
                if scaled_mv / LOAD_FACTOR > limit_mv:
                    failures.append(f"{net} at {label}: {scaled_mv / LOAD_FACTOR:.3f} mV over {limit_mv:.3f} mV "
                                    f"at full load")
        # The kit's font has no colon or percent sign.
        title = [f"{level}  {net}  static IR drop at {LOAD_FACTOR} x full-load power, typical corner, {volts} V",
                 "Estimate, since the SRAMs have no power views and each is taken at a fixed figure times its enable duty",
                 f"Worst at a cell {cell_mv:.3f} mV or {cell_pct:.3f} percent, fed at "
                 + ("the bumps" if net in sources else "the block pins") + ", grey where no cell is near",
                 f"Each macro draws its current at one node, which is left off the map, worst {macro_mv:.3f} mV"]
        scale_top = max(cell_mv, 1e-6)
        if pins:
            worst_pin_mv = max(pin_drops.values())
            title[2] = title[2].replace(", grey", f", at a partition pin {worst_pin_mv:.3f} mV, grey")
            title[3] = (f"Partitions draw their own run's current at their pins, each SRAM at one node, "
                        f"which is left off the map, worst {macro_mv:.3f} mV")
            scale_top = max(scale_top, worst_pin_mv)
        draw(f"{args.png}_{net.lower()}.png", grid, pitch, die, macros, title, scale_top)
    with open(os.path.join(args.out, "ir_map.json"), "w") as handle:
        json.dump({"level": level, "odb": args.odb, "load_factor": LOAD_FACTOR, "volts": volts, "nets": results},
                  handle, indent=2)
    print("ir_map: both maps written")
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        return 1
    if pins:
        say(f"pass: every partition copy, cell and macro within {limit_pct:.1f}% at full load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
