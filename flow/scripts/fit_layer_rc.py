#!/usr/bin/env python3
# ============================================================================
# fit_layer_rc.py : per-layer wire capacitance fitted to an extraction
# ============================================================================
"""Fits each routing layer's capacitance per micron to the extracted nets of
a routed design: every net's total capacitance in a SPEF file against its
routed length on each layer in the DEF. Several SPEF files may be given, one
column each."""

import argparse
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def def_lengths(path):
    """Routed length per layer (um) and via count of every net."""
    lengths = {}
    vias = {}
    scale = None
    in_nets = False
    name = None
    layer = None
    last = None
    token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|\bNEW\b|\bROUTED\b|\bFIXED\b|\bCOVER\b|\bRECT\b\s*\([^)]*\)|\bM\d\b|\bVIA\w*|;")
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                lengths[name] = dict.fromkeys(LAYERS, 0.0)
                vias[name] = 0
                layer = None
                last = None
                continue
            if name is None:
                continue
            for match in token.finditer(stripped):
                text = match.group(0)
                if text in ("NEW", "ROUTED", "FIXED", "COVER"):
                    layer = None
                    last = None
                elif re.fullmatch(r"M\d", text):
                    layer = text
                    last = None
                elif text.startswith("VIA"):
                    vias[name] += 1
                elif text.startswith("RECT") or text == ";":
                    continue
                elif match.group(1) is not None:
                    x = match.group(1)
                    y = match.group(2)
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    if last is not None and layer in lengths[name]:
                        lengths[name][layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                    last = (x, y)
    return lengths, vias


def spef_caps(path):
    """Total capacitance (fF) of every net in a SPEF file."""
    names = {}
    caps = {}
    unit = 1.0
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, label = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[label.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].replace("\\", "")
                    continue
                if parts and parts[0] in ("*PORTS", "*D_NET"):
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()[:3]
                caps[names.get(key, key).replace("\\", "")] = float(total) * unit
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--min-length", type=float, default=30.0)
    parser.add_argument("spef", nargs="+", help="label=path")
    args = parser.parse_args()

    lengths, vias = def_lengths(args.def_file)
    lengths = {name.replace("\\", ""): value for name, value in lengths.items()}
    vias = {name.replace("\\", ""): value for name, value in vias.items()}
    columns = []
    for item in args.spef:
        label, _, path = item.partition("=")
        columns.append((label, spef_caps(path)))

    nets = [name for name in lengths
            if sum(lengths[name].values()) >= args.min_length
            and all(name in caps for _, caps in columns)]
    if not nets:
        sys.exit("no net is both routed and extracted")
    used = [layer for layer in LAYERS if any(lengths[name][layer] > 0 for name in nets)]
    matrix = numpy.array([[lengths[name][layer] for layer in used] + [vias[name]] for name in nets])

    print(f"{len(nets)} nets of at least {args.min_length:.0f} um")
    header = f"{'layer':6}" + "".join(f"{label + ' fF/um':>18}" for label, _ in columns)
    print(header)
    fits = []
    for label, caps in columns:
        target = numpy.array([caps[name] for name in nets])
        solution, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
        fits.append(solution)
    for index, layer in enumerate(used + ["via"]):
        print(f"{layer:6}" + "".join(f"{fit[index]:18.4f}" for fit in fits))


if __name__ == "__main__":
    main()
