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

echo "building system_regs_tb"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module system_regs_tb --Mdir "$build/regs" "${sources[@]}" > "$build/regs_build.log" 2>&1 \
    || { cat "$build/regs_build.log"; echo "FAIL: build"; exit 1; }

status=0
for periods in "+core_period=1.0 +fab_period=2.0" "+core_period=1.0 +fab_period=1.937" "+core_period=0.983 +fab_period=2.11"; do
    echo "running system_regs_tb $periods"
    # shellcheck disable=SC2086
    "$build/regs/Vsystem_regs_tb" $periods +verilator+seed+7 | tee "$build/regs_run.log" | grep -E "^(test|FAIL|PASS|ring|fabric)" || true
    grep -q "^PASS system_regs_tb" "$build/regs_run.log" || status=1
done

if [ "$status" -eq 0 ]; then
    echo "PASS: system unit tests"
else
    echo "FAIL: system unit tests"
fi
exit "$status"
