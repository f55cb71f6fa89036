# ============================================================================
# views_pin_wrong_side.py : abstract copy with one pin on the east edge
# ============================================================================

import re
import sys

source, target, pin = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
width = float(re.search(r"^\s*SIZE ([0-9.]+) BY", text, re.M).group(1))

# The pin's shapes are mirrored across the block, from the west edge to the east
block = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(pin), re.escape(pin)), text, re.M | re.S)
if not block:
    sys.exit("no pin %s in %s" % (pin, source))


def mirror(match):
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    return "RECT  %g %g %g %g ;" % (round(width - x2, 3), y1, round(width - x1, 3), y2)


moved = re.sub(r"RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", mirror, block.group(0))
if moved == block.group(0):
    sys.exit("pin %s has no shape to move" % pin)
open(target, "w").write(text[:block.start()] + moved + text[block.end():])
print("moved %s to the east edge in %s" % (pin, target))
