# ============================================================================
# sdf_derate.py : early and late derates folded into SDF delays
# ============================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--early", type=float, required=True)
parser.add_argument("--late", type=float, required=True)
parser.add_argument("--cells", default="", help="cell types with their own derates, as NAME:EARLY:LATE,...")
args = parser.parse_args()

own = {}
for entry in filter(None, args.cells.split(",")):
    name, early, late = entry.split(":")
    own[name] = (float(early), float(late))

triplet = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")
iopath = re.compile(r"\(IOPATH (\((?:posedge|negedge) [^()]+\)|\S+) (\S+) ((?:\([-0-9.:]*\) ?)+)\)")


def scale(line, early, late):
    def one(match):
        low, typical, high = match.groups()
        low = "%.3f" % (float(low) * early) if low else ""
        high = "%.3f" % (float(high) * late) if high else ""
        return "(%s:%s:%s)" % (low, typical, high)
    return triplet.sub(one, line)


# OpenSTA reads back no conditional IOPATH of the cells whose arcs carry a
# 'when', so every IOPATH between two pins of a cell becomes one, with the
# least early and the greatest late delay of each edge, as the timer takes
# them from the conditional arcs.
def merge(values, found):
    for edge, (low, _, high) in enumerate(triplet.findall(found)):
        if edge >= len(values):
            values.append([None, None])
        if low:
            values[edge][0] = float(low) if values[edge][0] is None else min(values[edge][0], float(low))
        if high:
            values[edge][1] = float(high) if values[edge][1] is None else max(values[edge][1], float(high))


def written(start, end, values, indent):
    edges = " ".join("(%s::%s)" % ("" if low is None else "%.3f" % low, "" if high is None else "%.3f" % high)
                     for low, high in values)
    return "%s(IOPATH %s %s %s)\n" % (indent, start, end, edges)


lines = []
paths = {}
cell_type = ""
scaled = 0


def flush(target):
    global scaled
    early, late = own.get(cell_type, (args.early, args.late))
    for line in lines:
        if isinstance(line, tuple):
            key, indent = line
            line = written(key[0], key[1], paths[key], indent)
            line = scale(line, early, late)
            scaled += 1
        elif "(INTERCONNECT" in line:
            line = scale(line, args.early, args.late)
            scaled += 1
        target.write(line)
    lines.clear()
    paths.clear()


with open(args.source) as source, open(args.target, "w") as target:
    pending = None
    for line in source:
        if line.strip().startswith("(CELL"):
            flush(target)
        found = re.search(r'\(CELLTYPE "([^"]+)"\)', line)
        if found:
            cell_type = found.group(1)
        if line.strip().startswith("(COND") and "(IOPATH" not in line:
            pending = line
            continue
        match = iopath.search(line)
        if match:
            key = (match.group(1), match.group(2))
            indent = re.match(r"\s*", pending if pending else line).group(0)
            if key not in paths:
                paths[key] = []
                lines.append((key, indent))
            merge(paths[key], match.group(3))
            pending = None
            continue
        if pending:
            raise SystemExit("COND without IOPATH: %s" % pending.strip())
        lines.append(line)
    flush(target)
if not scaled:
    raise SystemExit("no delay found in %s" % args.source)
print("%d delay lines scaled" % scaled)
