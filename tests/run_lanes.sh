#!/bin/bash
# Builds the bench with its internal checks at LANES = 3, 4, 5 and 6, runs
# every bench run but the workload at each, and at LANES 4 also the run of
# 33,033 PRBs that takes prb_count past 32,768
set -uo pipefail
cd "$(dirname "$0")/.."

mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t runs < <(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    if "+test=workload" not in entry.split():
        print(entry)')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
if [ "${#runs[@]}" -eq 0 ] || [ "${#design_files[@]}" -eq 0 ] || [ "${#bench_files[@]}" -ne 1 ]; then
    echo "design.json lists no RTL files, no bench runs, or other than one bench file"
    exit 1
fi

failures=0
for lanes in 3 4 5 6; do
    build=build/bench/lanes_$lanes
    mkdir -p "$build"

    # The bench may not override parameters, so a copy of it does. The
    # internal checks are bound into the RTL's modules, which only an RTL
    # build has, so sign-off's bench leaves them out and this build adds them.
    sed "s/^endmodule\$/    defparam dut.LANES = $lanes;\n\nendmodule/" "${bench_files[0]}" > "$build/amalthea_ulbf_tb.sv"
    if ! grep -q "defparam dut.LANES = $lanes;" "$build/amalthea_ulbf_tb.sv" ||
       ! verilator --binary --timing -j 4 -Wno-fatal --top-module amalthea_ulbf_tb -Mdir "$build/obj" -o bench \
           "$build/amalthea_ulbf_tb.sv" tb/amalthea_ulbf_checks.sv "${design_files[@]}" tb/macros/*.v tb/cells/*.v \
           > "$build/build.log" 2>&1; then
        echo "LANES $lanes  build  FAIL (see $build/build.log)"
        failures=$((failures + 1))
        continue
    fi

    lane_runs=("${runs[@]}")
    if [ "$lanes" -eq 4 ]; then
        lane_runs+=("+test=prb_count +watchdog_us=2000")
    fi
    for run in "${lane_runs[@]}"; do
        name=$(echo "$run" | tr -d '+' | tr ' ' ',')
        log="$build/$name.log"
        start=$(date +%s%N)
        status=0
        timeout 300 "$build/obj/bench" $run +lanes="$lanes" +period_ns=0.941 > "$log" 2>&1 || status=$?
        milliseconds=$((($(date +%s%N) - start) / 1000000))
        last=$(grep -v '^- ' "$log" | tail -1)
        if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" &&
           grep -q '^internal checks: [0-9]* bound$' "$log"; then
            result=PASS
        else
            if grep -q 'BENCH FAIL' "$log"; then
                result="FAIL  $(grep -m1 'BENCH FAIL' "$log")"
            elif ! grep -q '^internal checks: [0-9]* bound$' "$log"; then
                result="FAIL  no internal checks bound; last line: $last"
            else
                result="FAIL  exit $status, last line: $last"
            fi
            failures=$((failures + 1))
        fi
        printf "LANES %d  %-55s %3d.%03d s  %s\n" "$lanes" "$name" $((milliseconds / 1000)) $((milliseconds % 1000)) "$result"
    done
done

if [ "$failures" -gt 0 ]; then
    echo "$failures failures"
    exit 1
fi
echo "all LANES runs pass"
