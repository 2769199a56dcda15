#!/bin/sh
# Build the front-end unit testbench and run every case under several stall patterns
set -e
cd "$(dirname "$0")/../../.."
out=build/front_end
mkdir -p $out
lanes=${LANES:-4}
for c in groups repeats random_small mixed collide long worst; do
    python3 tests/unit/front_end/parse_golden.py $c $out/cases/$c
done
echo "building testbench, LANES=$lanes"
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    -GLANES=$lanes --top-module front_end_tb -Mdir $out/obj_$lanes \
    tests/unit/front_end/front_end_tb.sv rtl/front_end.sv rtl/ingress.sv rtl/hasher.sv \
    rtl/head_table.sv rtl/match_lane.sv rtl/bank_xbar.sv rtl/selector.sv \
    rtl/mem/sram_256x64.sv rtl/mem/models/fakeram_256x64.v > $out/build_$lanes.log 2>&1 || { tail -30 $out/build_$lanes.log; exit 1; }
failed=0
for c in ${CASES:-groups repeats random_small mixed collide long worst}; do
    for stalls in "0 0" "30 0" "0 40" "50 50" "10 80"; do
        set -- $stalls
        seed=$(( $1 * 7 + $2 + 3 ))
        result=$($out/obj_$lanes/Vfront_end_tb +case=$out/cases/$c +stall_in=$1 +stall_out=$2 +seed=$seed | grep -E '^(PASS|FAIL|ERROR|front_end_tb: [0-9]+ residuals)' | tail -4)
        echo "$c stalls $1/$2: $(echo "$result" | tr '\n' ' ')"
        echo "$result" | grep -q '^PASS' || failed=1
    done
done
[ $failed = 0 ] && echo "ALL PASS" || { echo "SOME FAILED"; exit 1; }
