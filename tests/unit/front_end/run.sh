#!/bin/sh
# Build the front-end unit testbench and check every case under several stall patterns
set -e
cd "$(dirname "$0")/../../.."
out=${OUT:-build/front_end}
mkdir -p $out
lanes=${LANES:-4}
own="groups tiny repeats random_small mixed collide long worst huge"
project="align3 distance edges groups hazards odd_rows repeats saturate second_image small sweep workload worst"
for c in $own; do
    python3 tests/unit/front_end/parse_golden.py $c $out/cases/$c
done
for c in $project; do
    python3 tests/unit/front_end/parse_golden.py --project-case $c $out/cases/project_$c
done
echo "building testbench, LANES=$lanes"
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    -GLANES=$lanes --top-module front_end_tb -Mdir $out/obj_$lanes \
    tests/unit/front_end/front_end_tb.sv rtl/front_end.sv rtl/ingress.sv rtl/hasher.sv \
    rtl/head_table.sv rtl/match_lane.sv rtl/bank_xbar.sv rtl/selector.sv \
    rtl/mem/sram_256x64.sv rtl/mem/models/fakeram_256x64.v \
    rtl/lib/clock_gate.sv rtl/lib/models/ICGx1_ASAP7_75t_R.sv > $out/build_$lanes.log 2>&1 || { tail -30 $out/build_$lanes.log; exit 1; }
failed=0
runs=0
check() {
    name=$1
    shift
    result=$($out/obj_$lanes/Vfront_end_tb "$@" | grep -E '^(PASS|FAIL|ERROR|front_end_tb: [0-9]+ residuals)' | tail -4 | tr '\n' ' ')
    runs=$((runs + 1))
    echo "$name: $result"
    echo "$result" | grep -q 'PASS' || failed=$((failed + 1))
}
cases="${CASES:-$(for c in $own; do printf '%s ' $c; done; for c in $project; do printf 'project_%s ' $c; done)}"
for c in $cases; do
    for stalls in "0 0" "30 0" "0 40" "50 50" "10 80" "85 0"; do
        set -- $stalls
        check "$c stalls $1/$2" +case=$out/cases/$c +stall_in=$1 +stall_out=$2 +seed=$(( $1 * 7 + $2 + 3 ))
    done
    check "$c bursts" +case=$out/cases/$c +burst +stall_in=5 +stall_out=5 +seed=9
done
for c in project_small project_groups mixed; do
    check "$c three passes" +case=$out/cases/$c +passes=3 +stall_in=20 +stall_out=20 +seed=4
    check "$c reset in pass" +case=$out/cases/$c +abort=150 +stall_in=20 +stall_out=20 +seed=5
done
echo "$runs runs, $failed failed"
[ $failed = 0 ] && echo "ALL PASS" || exit 1
