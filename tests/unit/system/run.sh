#!/usr/bin/env bash
# Build and run the system unit testbenches
set -euo pipefail

cd "$(dirname "$0")/../../.."
build=build/system/unit
mkdir -p "$build"

sources=(
    rtl/lib/synchronizer.sv
    rtl/lib/reset_tree.sv
    rtl/ahb_regs.sv
    rtl/reg_bridge.sv
    rtl/core_regs.sv
    rtl/ring_pipe.sv
    tests/unit/system/system_regs_tb.sv
)

# lint the top with every design source, at both lane counts
design_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
for lanes in 3 4; do
    echo "linting aalst_enc with LANES=$lanes"
    # shellcheck disable=SC2086
    verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -GLANES=$lanes --top-module aalst_enc \
        $design_files rtl/lib/models/ICGx1_ASAP7_75t_R.sv rtl/mem/models/*.v > "$build/lint_$lanes.log" 2>&1 \
        || { cat "$build/lint_$lanes.log"; echo "FAIL: lint with LANES=$lanes"; exit 1; }
done

echo "building system_lib_tb"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module system_lib_tb --Mdir "$build/lib" \
    rtl/lib/models/ICGx1_ASAP7_75t_R.sv rtl/mem/models/fakeram_256x64.v rtl/mem/models/fakeram7_128x64.v \
    rtl/mem/models/fakeregfile_64x64.v rtl/lib/clock_gate.sv rtl/lib/synchronizer.sv rtl/lib/reset_tree.sv \
    rtl/mem/sram_256x64.sv rtl/mem/sram_128x64.sv rtl/mem/regfile_64x64.sv \
    tests/unit/system/system_lib_tb.sv > "$build/lib_build.log" 2>&1 \
    || { cat "$build/lib_build.log"; echo "FAIL: build"; exit 1; }

status=0
echo "running system_lib_tb"
"$build/lib/Vsystem_lib_tb" | tee "$build/lib_run.log" | grep -E "^(test|FAIL|PASS)" || true
grep -q "^PASS system_lib_tb" "$build/lib_run.log" || status=1

echo "building system_regs_tb"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module system_regs_tb --Mdir "$build/regs" "${sources[@]}" > "$build/regs_build.log" 2>&1 \
    || { cat "$build/regs_build.log"; echo "FAIL: build"; exit 1; }

for periods in "+core_period=1.0 +fab_period=2.0" "+core_period=1.0 +fab_period=1.937" "+core_period=0.983 +fab_period=2.11"; do
    echo "running system_regs_tb $periods"
    # shellcheck disable=SC2086
    "$build/regs/Vsystem_regs_tb" $periods +verilator+seed+7 | tee "$build/regs_run.log" | grep -E "^(test|FAIL|PASS|ring|fabric)" || true
    grep -q "^PASS system_regs_tb" "$build/regs_run.log" || status=1
done

echo "building aalst_enc_regs_tb"
# shellcheck disable=SC2086
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module aalst_enc_regs_tb --Mdir "$build/top" \
    rtl/lib/models/ICGx1_ASAP7_75t_R.sv rtl/mem/models/*.v $design_files \
    tests/unit/system/aalst_enc_regs_tb.sv > "$build/top_build.log" 2>&1 \
    || { cat "$build/top_build.log"; echo "FAIL: build"; exit 1; }

for fab_period in 2.0 1.937 2.11; do
    echo "running aalst_enc_regs_tb +fab_period=$fab_period"
    "$build/top/Vaalst_enc_regs_tb" "+fab_period=$fab_period" +period_ns=1.0 | tee "$build/top_run.log" \
        | grep -E "^(test|BENCH|fabric|ring)" || true
    if grep -q "BENCH FAIL" "$build/top_run.log" || ! grep -q "^BENCH PASS" "$build/top_run.log"; then
        status=1
    fi
done

if [ "$status" -eq 0 ]; then
    echo "PASS: system unit tests"
else
    echo "FAIL: system unit tests"
fi
exit "$status"
