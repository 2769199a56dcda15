#!/bin/sh
# Build and run the coder unit testbench over every case and memory setting
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/coder"
cd "$root"
mkdir -p "$out"

echo "making cases"
python3 tests/unit/coder/make_coder_cases.py "$out/cases"

echo "building the testbench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module coder_tb \
    -Mdir "$out/obj" -o coder_tb \
    rtl/lib/models/ICGx1_ASAP7_75t_R.sv "${RAM_MODEL:-rtl/mem/models/fakeram7_128x64.v}" \
    rtl/lib/clock_gate.sv rtl/lib/reset_tree.sv rtl/mem/sram_128x64.sv \
    rtl/axi_master.sv rtl/ans_coder.sv tests/unit/coder/coder_tb.sv > "$out/build.log" 2>&1 \
    || { cat "$out/build.log"; echo "FAIL build"; exit 1; }

failed=0
run() {
    name="$1"; shift
    log="$out/run_$name.log"
    printf "run %-28s" "$name"
    if "$out/obj/coder_tb" "$@" > "$log" 2>&1 && grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        echo "pass $(grep FIGURE "$log" | head -n 1)"
    else
        echo "FAIL (see $log)"
        failed=1
    fi
}

for case in none empty single few mixed rawsweep errors; do
    run "${case}_fast" +case="$out/cases/$case" +latency=2 +stall=0 +seed=1
    run "${case}_slow" +case="$out/cases/$case" +latency=60 +stall=40 +seed=2
done
run full_latency20 +case="$out/cases/full" +latency=20 +stall=0 +seed=3
run full_latency40 +case="$out/cases/full" +latency=40 +stall=0 +seed=4
run full_stall30 +case="$out/cases/full" +latency=30 +stall=30 +seed=5
run mixed_write_stall90 +case="$out/cases/mixed" +latency=10 +stall=10 +wstall=90 +seed=6
run full_write_stall70 +case="$out/cases/full" +latency=20 +stall=0 +wstall=70 +seed=7
run mixed_address_first +case="$out/cases/mixed" +latency=5 +stall=20 +order=1 +seed=8
run mixed_data_first +case="$out/cases/mixed" +latency=5 +stall=20 +order=2 +seed=9
run mixed_client0 +case="$out/cases/mixed" +latency=8 +stall=25 +client0=1 +seed=10
run errors_client0 +case="$out/cases/errors" +latency=8 +stall=25 +client0=1 +order=2 +seed=11
run full_client0 +case="$out/cases/full" +latency=20 +stall=10 +client0=1 +seed=12
for at in 3 40 150 700; do
    run "mixed_reset_$at" +case="$out/cases/mixed" +latency=6 +stall=20 +reset_at=$at +seed=$at
done

printf "run %-28s" "spoiled_expectation"
if "$out/obj/coder_tb" +case="$out/cases/few" +corrupt=1 > "$out/run_spoiled.log" 2>&1 \
    && grep -q "BENCH FAIL" "$out/run_spoiled.log" && ! grep -q "^BENCH PASS$" "$out/run_spoiled.log"; then
    echo "pass (the testbench reports the spoiled word)"
else
    echo "FAIL (a spoiled expected image went unnoticed)"
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "coder unit tests FAILED"
    exit 1
fi
echo "coder unit tests passed"
