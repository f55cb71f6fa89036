#!/usr/bin/env bash
# ============================================================================
# power_tree_nets_dropped.sh : activity dump without the clock tree nets
# ============================================================================
set -euo pipefail

source_dump=$1
target_dump=$2

# The tree's buffers and nets are renamed so that they match nothing in
# the database, as in a dump simulated on the netlist before the tree.
zcat "$source_dump" \
    | awk '$1 == "$scope" && $3 ~ /^(clkbuf|clkload)/ { $3 = "dropped_" $3; buffers++ }
           $1 == "$var" && $5 ~ /^clknet_/             { $5 = "dropped_" $5; nets++ }
           { print }
           END { print buffers + 0, nets + 0 > "/dev/stderr" }' \
    2> "$target_dump.count" | gzip -1 > "$target_dump"

read -r buffers nets < "$target_dump.count"
rm -f "$target_dump.count"
if [ "$buffers" -eq 0 ]; then
    echo "FAIL $source_dump has no clock tree buffer to drop"
    exit 1
fi
echo "Dropped $buffers clock tree buffers and $nets clock tree nets from $source_dump"
