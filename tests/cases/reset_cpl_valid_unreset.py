# ============================================================================
# reset_cpl_valid_unreset.py : completion valid register without its reset
# ============================================================================

# The reset of cpl_valid_q is taken out of a copy of rtb_completion.sv. With
# cpl_ready low after the release, the register is never loaded and keeps
# its unknown power-up value, which the reset check must report.
import re
import sys

path = sys.argv[1]
with open(path) as source:
    lines = source.readlines()

reset_line = re.compile(r"^\s*cpl_valid_q\s*<=\s*1'b0;\s*$")
kept = [line for line in lines if not reset_line.match(line)]
if len(lines) - len(kept) != 1:
    sys.exit(f"{path}: expected one reset of cpl_valid_q, found {len(lines) - len(kept)}")

with open(path, "w") as target:
    target.writelines(kept)
print(f"Removed the reset of cpl_valid_q from {path}")
