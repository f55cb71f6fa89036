#!/usr/bin/env bash
# ============================================================================
# bench_streams.sh : registered or case bench runs at a chosen STREAMS
# ============================================================================
set -euo pipefail

# Usage: scripts/bench_streams.sh STREAMS [THREADS] [CASE]
# from the project's root, results in build/bench_streams/streams_STREAMS
# CASE is a bench case file tests/cases/bench_NAME.sv with a task run_NAME,
# which the bench copy includes as +test=NAME. Its runs, one plusarg line
# each in bench_NAME.runs, replace the registered ones, and the results go
# to streams_STREAMS_NAME.
streams=${1:?usage: scripts/bench_streams.sh STREAMS [THREADS] [CASE]}
threads=${2:-3}
case_file=${3:-}
root=$(pwd)
out_dir=$root/build/bench_streams/streams_$streams
run_seconds=${RUN_SECONDS:-900}
if [ -n "$case_file" ]; then
    case_file=$root/$case_file
    case_name=$(basename "$case_file" .sv)
    case_test=${case_name#bench_}
    out_dir=${out_dir}_$case_test
    if [ ! -f "$case_file" ] || [ ! -f "${case_file%.sv}.runs" ]; then
        echo "no case file $case_file with its run list"
        exit 2
    fi
fi

if [ ! -f design.json ] || [ ! -f tb/cholet_rtb_tb.sv ]; then
    echo "run from the project's root"
    exit 2
fi
rm -rf "$out_dir"
mkdir -p "$out_dir/sources" "$out_dir/runs"

# Files and runs as registered
design_field() {
    python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))' "$1"
}
rtl_files=$(design_field '" ".join(d["files"])')
bench_files=$(design_field '" ".join(d["bench"]["files"])')
bench_top=$(design_field 'd["bench"]["top"]')
period_ns=$(design_field 'd["clocks"][0]["period_ns"]')
design_field '"\n".join(d["bench"]["plusargs"])' > "$out_dir/plusargs.txt"
if [ -n "$case_file" ]; then
    grep -v -E '^\s*(#|$)' "${case_file%.sv}.runs" > "$out_dir/plusargs.txt"
fi

# SRAM models
# The kit's fakeram models OR each write into the old word, which the macros
# do not, so the write is made a plain store as in the sign-off bench.
for macro in fakeram_256x128 fakeram_256x64; do
    sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$FLOW_HOME/platforms/asap7/verilog/$macro.v" \
        > "$out_dir/sources/$macro.v"
    if grep -q '| (mem\[addr_in\])' "$out_dir/sources/$macro.v"; then
        echo "FAIL the write of $macro.v was not corrected"
        exit 1
    fi
done

# Clock gate cell
# The kit's model of the gate is a primitive with timing-check wires, which
# Verilator does not run, so the gate's latch function stands in for it.
cat > "$out_dir/sources/clock_gate_cell.sv" <<'MODEL'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

# Bench copy with the stream count
# The bench learns STREAMS from the ID register, so only the instance of the
# top level takes the parameter. The committed bench is left as it is.
bench_copy=()
for file in $bench_files; do
    if [ "$(basename "$file")" = "$bench_top.sv" ]; then
        sed "s/^  cholet_rtb dut (/  cholet_rtb #(.STREAMS($streams)) dut (/" "$file" > "$out_dir/sources/$bench_top.sv"
        if [ "$(grep -c "cholet_rtb #(.STREAMS($streams)) dut (" "$out_dir/sources/$bench_top.sv")" != 1 ]; then
            echo "FAIL no single instance of cholet_rtb found in $file"
            exit 1
        fi
        if [ -n "$case_file" ]; then
            # Case tasks at the end of the module, and a test of the case's name
            awk -v include_file="$case_file" -v test="$case_test" '
                /^endmodule/ { printf "`include \"%s\"\n\n", include_file }
                { print }
                /^      "stress": +run_stress\(\);$/ { printf "      \"%s\": run_%s();\n", test, test }
            ' "$out_dir/sources/$bench_top.sv" > "$out_dir/sources/case_top.sv"
            mv "$out_dir/sources/case_top.sv" "$out_dir/sources/$bench_top.sv"
            if [ "$(grep -c "^.include \"$case_file\"" "$out_dir/sources/$bench_top.sv")" != 1 ] ||
               [ "$(grep -c "\"$case_test\": run_$case_test();" "$out_dir/sources/$bench_top.sv")" != 1 ]; then
                echo "FAIL the case $case_name was not added to the bench copy"
                exit 1
            fi
        fi
        bench_copy+=("$out_dir/sources/$bench_top.sv")
    else
        bench_copy+=("$root/$file")
    fi
done

# Verilator build
# Options as in the sign-off command's bench build
rtl_paths=()
for file in $rtl_files; do
    rtl_paths+=("$root/$file")
done
echo "STREAMS $streams: building the bench in $out_dir/obj"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out_dir/obj" --cc --main --exe \
    --prefix Vbench --top-module "$bench_top" -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -I"$root/model" -I"$root/tb" -I"$root/rtl" -I"$root" \
    "$out_dir/sources/fakeram_256x128.v" "$out_dir/sources/fakeram_256x64.v" \
    "$out_dir/sources/clock_gate_cell.sv" "${rtl_paths[@]}" "${bench_copy[@]}" \
    > "$out_dir/build.log" 2>&1 || { grep -m5 %Error "$out_dir/build.log"; exit 1; }
make -s -C "$out_dir/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    > "$out_dir/compile.log" 2>&1 || { tail -20 "$out_dir/compile.log"; exit 1; }

# Runs
# A run passes as in the sign-off command: its last line is BENCH PASS, with
# no BENCH FAIL, $error or failed assertion. A time-out fails. Verilator's
# report after $finish is not the bench's output, so it is left out of the
# last line.
summary=$out_dir/summary.txt
printf "%-22s %-6s %-9s %-8s %-8s %s\n" run result cycles latency seconds figures > "$summary"
failed=0
while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log=$out_dir/runs/$name.log
    start=$(date +%s)
    status=0
    timeout "$run_seconds" prlimit --fsize=50000000 --core=0 --stack=1000000000 "$out_dir/obj/bench" \
        +verilator+seed+1 $plusargs +period_ns="$period_ns" > "$log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    if [ "$status" = 0 ] && [ "$(grep -v -E '^\s*$|^- (.*: Verilog \$finish$|S i m u l a t i o n|Verilator: )' "$log" | tail -1)" = "BENCH PASS" ] \
        && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|\[[0-9.]+ *[a-z]*s\] %Error' "$log"; then
        result=PASS
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    [ "$status" = 124 ] && result=TIMEOUT
    cycles=$(sed -n 's/^run .*: \([0-9]*\) core cycles,.*/\1/p' "$log" | tail -1)
    latency=$(awk '$1 == "FIGURE" && $2 == "replay_latency_cycles" { value = $3 } END { print value }' "$log")
    figures=$(awk '$1 == "FIGURE" && $2 ~ /^throughput_/ { sub(/^throughput_/, "", $2); sub(/_pct$/, "", $2);
                   printf "%s%s=%s", sep, $2, $3; sep = " " }' "$log")
    printf "%-22s %-6s %-9s %-8s %-8s %s\n" "$name" "$result" "${cycles:-.}" "${latency:-.}" "$seconds" \
        "${figures:-.}" | tee -a "$summary"
    grep -m3 -E 'BENCH FAIL|%Error|Assertion failed|stopped after a failure' "$log" | sed 's/^/    /' | tee -a "$summary" || true
    if [ -n "$case_file" ]; then
        grep '^RATE' "$log" | sed 's/^/    /' | tee -a "$summary" || true
    fi
done < "$out_dir/plusargs.txt"

echo "STREAMS $streams: $failed of $(grep -c . "$out_dir/plusargs.txt") runs failed; summary in $summary"
[ "$failed" = 0 ]
