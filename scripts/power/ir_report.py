#!/usr/bin/env python3
# ============================================================================
# ir_report.py : static IR drop record from a sign-off run
# ============================================================================

import argparse
import csv
import json
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

RAILS = ("VDD", "VSS")
PIXEL_UM = 1.0
ZOOM = 2

# Colour ramp from no drop to the largest drop of either rail
RAMP = numpy.array([
    [0.00, 20, 30, 110],
    [0.25, 30, 110, 200],
    [0.50, 40, 180, 90],
    [0.75, 240, 210, 40],
    [1.00, 210, 30, 30],
])
EMPTY = (45, 45, 45)
FEED = (255, 255, 255)
WORST = (255, 0, 255)


def fail(text):
    print(f"FAIL {text}", file=sys.stderr)
    sys.exit(1)


def read_log(path):
    fields = {
        "supply_v": r"Supply voltage\s*:\s*(\S+) V",
        "worst_drop_v": r"Worstcase IR drop\s*:\s*(\S+) V",
        "average_drop_v": r"Average IR drop\s*:\s*(\S+) V",
        "percent": r"Percentage drop\s*:\s*(\S+) %",
        "power_w": r"Total power\s*:\s*(\S+) W",
        "max_current_a": r"Maximum current\s*:\s*(\S+) A",
    }
    if not os.path.exists(path):
        fail(f"{path} is missing")
    text = open(path).read()
    if "SCRIPT FINISHED" not in text:
        fail(f"{path} did not finish")
    values = {}
    for key, pattern in fields.items():
        match = re.search(pattern, text)
        if not match:
            fail(f"{path} has no line for {key}")
        values[key] = float(match.group(1))
    return values


def read_sources(path):
    text = open(path).read()
    match = re.search(r"set ::so::sources \[list (.*)\]\s*$", text, re.M)
    if not match:
        fail(f"{path} names no sources")
    return re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', match.group(1))


def read_macro_power(path):
    text = open(path).read()
    match = re.search(r"set ::so::watts \[list (.*)\]\s*$", text, re.M)
    if not match:
        fail(f"{path} gives no instance power")
    watts = {}
    for name, value in re.findall(r'"([^"]*u_macro)" "([^"]*)"', match.group(1)):
        watts[name.replace("\\", "")] = float(value)
    return watts


def read_nodes(path, supply):
    xs, ys, drops = [], [], []
    worst = None
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            x = float(row["X location"])
            y = float(row["Y location"])
            drop = abs(supply - float(row["Voltage"]))
            xs.append(x)
            ys.append(y)
            drops.append(drop)
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["Layer"], x, y)
    if not drops:
        fail(f"{path} holds no nodes")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops), worst


def read_die(def_path):
    if not os.path.exists(def_path):
        return None
    text = open(def_path).read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        return None
    scale = float(units.group(1))
    return tuple(float(value) / scale for value in area.groups()), scale


def colour(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    channels = [numpy.interp(fraction, RAMP[:, 0], RAMP[:, index]) for index in (1, 2, 3)]
    return numpy.stack(channels, axis=-1)


def rail_image(nodes, die, scale_v, feeds, worst):
    xs, ys, drops = nodes
    width = int(numpy.ceil((die[2] - die[0]) / PIXEL_UM))
    height = int(numpy.ceil((die[3] - die[1]) / PIXEL_UM))
    columns = numpy.clip(((xs - die[0]) / PIXEL_UM).astype(int), 0, width - 1)
    rows = numpy.clip(((die[3] - ys) / PIXEL_UM).astype(int), 0, height - 1)
    worst_bin = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst_bin, (rows, columns), drops)

    image = numpy.empty((height, width, 3))
    image[:] = EMPTY
    filled = worst_bin >= 0
    image[filled] = colour(worst_bin[filled] / scale_v)

    for x, y in feeds:
        column = int((x - die[0]) / PIXEL_UM)
        row = int((die[3] - y) / PIXEL_UM)
        for offset in range(-2, 3):
            for r, c in ((row + offset, column), (row, column + offset)):
                if 0 <= r < height and 0 <= c < width:
                    image[r, c] = FEED
    column = int((worst[3] - die[0]) / PIXEL_UM)
    row = int((die[3] - worst[4]) / PIXEL_UM)
    for r in range(row - 3, row + 4):
        for c in range(column - 3, column + 4):
            if 0 <= r < height and 0 <= c < width and max(abs(r - row), abs(c - column)) == 3:
                image[r, c] = WORST
    return image.repeat(ZOOM, axis=0).repeat(ZOOM, axis=1)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def table(headings, rows, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:{width}}" for text, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{text:{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="output folder of signoff run --only ir")
    parser.add_argument("--run", required=True, help="name of the run in the run table")
    parser.add_argument("--limits", default="signoff/cholet_rtb.limits.toml")
    parser.add_argument("--feed", default="signoff/cholet_rtb_feed.toml")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--image", required=True)
    args = parser.parse_args()

    ir_dir = os.path.join(args.out, "ir")
    report_path = os.path.join(args.out, "report.json")
    if not os.path.exists(report_path):
        fail(f"{report_path} is missing")
    report = json.load(open(report_path))
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{report_path} has no ir check")
    items = {item["name"]: item for item in check["items"]}

    limits = tomllib.load(open(args.limits, "rb"))
    limit_pct = float(limits["limits"]["ir_drop_pct"])
    estimates = limits["power"]["macro_mw"]
    feed_points = tomllib.load(open(args.feed, "rb"))["power"]["sources"]

    rails = {}
    for rail in RAILS:
        log = read_log(os.path.join(ir_dir, f"{rail}.log"))
        supply = log["supply_v"]
        voltage_file = os.path.join(ir_dir, f"{rail}.voltage.csv")
        if not os.path.exists(voltage_file):
            fail(f"{voltage_file} is missing")
        xs, ys, drops, worst = read_nodes(voltage_file, supply)
        item = items.get(f"drop/{rail}")
        if item is None:
            fail(f"{report_path} has no item drop/{rail}")
        sources = read_sources(os.path.join(ir_dir, f"{rail}.tcl"))
        if len(sources) != len(feed_points[rail]):
            fail(f"{rail}: {len(sources)} sources in the run, {len(feed_points[rail])} in {args.feed}")
        rails[rail] = dict(log=log, nodes=(xs, ys, drops), worst=worst, item=item, sources=sources)

    # Supply of the corner, from the VDD run
    volts = rails["VDD"]["log"]["supply_v"]
    power_w = rails["VDD"]["log"]["power_w"]
    watts = read_macro_power(os.path.join(ir_dir, "VDD.tcl"))

    die = read_die(os.path.join(args.out, "layout", "final.def"))
    if die is None:
        xs = numpy.concatenate([rails[rail]["nodes"][0] for rail in RAILS])
        ys = numpy.concatenate([rails[rail]["nodes"][1] for rail in RAILS])
        die_box = (0.0, 0.0, float(xs.max()), float(ys.max()))
    else:
        die_box = die[0]
    scale_v = max(rails[rail]["worst"][0] for rail in RAILS)

    images = []
    for rail in RAILS:
        feeds = [(point[1], point[2]) for point in feed_points[rail]]
        images.append(rail_image(rails[rail]["nodes"], die_box, scale_v, feeds, rails[rail]["worst"]))
    gap = numpy.full((6 * ZOOM, images[0].shape[1], 3), 255.0)
    bar = colour(numpy.tile(numpy.linspace(0.0, 1.0, images[0].shape[1]), (8 * ZOOM, 1)))
    os.makedirs(os.path.dirname(os.path.abspath(args.image)), exist_ok=True)
    write_png(args.image, numpy.concatenate([images[0], gap, images[1], gap, bar]))

    # Record
    title = f"Static IR drop, run {args.run}"
    image_link = os.path.relpath(os.path.abspath(args.image), os.path.dirname(os.path.abspath(args.rst)))
    lines = [
        f".. Generated by scripts/power/ir_report.py from the ir folder of run {args.run}; do not edit.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        f"The sign-off command's ir check solved the static drop of each rail of run {args.run}",
        f"on the final database, at the typical corner ({volts:.2f} V) and the workload's power,",
        f"with each rail fed at its M7 feed points. The check's verdict on the drop is",
        f"'{rails['VDD']['item']['status']}' for VDD and '{rails['VSS']['item']['status']}' for VSS.",
        "",
        "1 Drop per rail",
        "===============",
        "",
        "The table gives the worst static drop of each rail and where it lies.",
        "",
    ]
    rows = []
    for rail in RAILS:
        log = rails[rail]["log"]
        drop, instance, layer, x, y = rails[rail]["worst"]
        rows.append([
            rail, f"{limit_pct:g}%", f"{log['percent']:.2f}%", f"{log['worst_drop_v'] * 1e3:.1f} mV",
            f"{log['average_drop_v'] * 1e3:.2f} mV", f"{instance} ({layer})", f"{x:.2f}, {y:.2f}",
        ])
    lines += table(["rail", "limit", "drop", "worst", "average", "worst node", "at (um)"], rows,
                   [4, 5, 6, 8, 7, 30, 16])
    lines += ["", "The check's own lines read::", ""]
    for rail in RAILS:
        item = rails[rail]["item"]
        lines.append(f"   ir   {item['name']} {item['status']} {item['text']}")
    for note in check.get("notes", []):
        lines.append(f"   note {note}")

    current_ma = power_w / volts * 1e3
    count = len(feed_points["VDD"])
    xs = sorted({point[1] for point in feed_points["VDD"]})
    ys = sorted({point[2] for point in feed_points["VDD"]})
    pitch_x = xs[1] - xs[0] if len(xs) > 1 else 0.0
    pitch_y = ys[1] - ys[0] if len(ys) > 1 else 0.0
    lines += [
        "",
        "2 Feed points and current",
        "=========================",
        "",
        f"Each rail is fed at {count} points on M7, {len(xs)} columns of {len(ys)} at a pitch of",
        f"{pitch_x:g} x {pitch_y:g} um, from x = {xs[0]:.3f} um and y = {ys[0]:.3f} um for VDD. The points",
        f"are listed in ``signoff/cholet_rtb_feed.toml``, which the grid stage's report generates.",
        "The table gives the current that the rails carry.",
        "",
    ]
    rows = [
        ["power at the workload, macros included", f"{power_w * 1e3:.1f} mW"],
        [f"current per rail at {volts:.2f} V", f"{current_ma:.0f} mA"],
        ["mean current per feed point", f"{current_ma / count:.2f} mA"],
    ]
    for rail in RAILS:
        rows.append([f"largest segment current, {rail}", f"{rails[rail]['log']['max_current_a'] * 1e3:.2f} mA"])
    lines += table(["figure", "value"], rows, [40, 10])

    lines += [
        "",
        "3 Macro power",
        "=============",
        "",
        "For IR analysis the specification gives each SRAM macro an estimated power at 1 GHz",
        "(*cholet_rtb specification*, section *Power grid*), which the limits file states as",
        "``[power] macro_mw`` (``signoff/cholet_rtb.limits.toml``). The sign-off command adds it",
        "to each instance's own Liberty power at the workload. The table gives the estimate and",
        "the power that the check applied.",
        "",
    ]
    rows = []
    groups = {"fakeram_256x128": "u_payload_log", "fakeram_256x64": "u_record_log"}
    for master, unit in groups.items():
        applied = [value for name, value in watts.items() if name.startswith(unit + ".")]
        if not applied:
            fail(f"no power applied to the macros of {unit}")
        mean_mw = sum(applied) / len(applied) * 1e3
        rows.append([master, str(len(applied)), f"{float(estimates[master]):.1f} mW", f"{mean_mw:.2f} mW",
                     f"{sum(applied) * 1e3:.1f} mW"])
    lines += table(["macro", "count", "estimate", "applied, each", "applied, all"], rows, [16, 5, 8, 13, 12])
    lines += [
        "",
        "Both estimates are figures of the specification, not of a power view, so every drop in",
        "this record is an estimate too.",
    ]

    worst_pct = max(rails[rail]["log"]["percent"] for rail in RAILS)
    left_pct = limit_pct - worst_pct
    lines += [
        "",
        "4 Share of the limit",
        "====================",
        "",
        f"The limit is {limit_pct:g}% of the supply per rail, {limit_pct / 100 * volts * 1e3:.0f} mV at {volts:.2f} V. "
        f"The block's worse rail",
        f"drops {worst_pct:.2f}%, which leaves {left_pct:.2f}% ({left_pct / 100 * volts * 1e3:.1f} mV) "
        f"for any grid of the NIC top",
        "between the package's feed points and the block's M7 straps. A top's drop adds to the",
        "block's, so the top must stay within that remainder, or the limit must be split between",
        "the two levels and the block judged again against its part.",
        "",
        "5 Drop map",
        "==========",
        "",
        f"The picture is made from the per-node voltages of the check ({len(rails['VDD']['nodes'][2]):,} supply pins",
        f"a rail), with the largest drop in each {PIXEL_UM:g} um square. VDD is above and VSS below, north up.",
        f"The colour runs from blue (no drop) to red ({scale_v * 1e3:.1f} mV), as in the bar at the foot.",
        "White crosses mark the feed points and a magenta square the worst node. The grey",
        "areas are the SRAM macros, whose own supply pins show as dots.",
        "",
        f".. image:: {image_link}",
        "   :width: 100%",
        "",
        "6 Not covered",
        "=============",
        "",
        "The drop is static, at the typical corner and one workload. Current density is written",
        "by the check but not judged, and this record does not judge it either. Dynamic drop is",
        "not analysed.",
        "",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(args.rst)), exist_ok=True)
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines))
    print(f"Wrote {args.rst} and {args.image}")


if __name__ == "__main__":
    main()
