#!/bin/bash
# Back-end unit testbenches: tokenizer, histogram, token_spill and the chain on every model case.
# Usage: tests/unit/back_end/run_back_end.sh  (from the repository root; scratch goes to build/back_end)
set -u
cd "$(dirname "$0")/../../.."
build=build/back_end
unit=tests/unit/back_end
models="rtl/lib/clock_gate.sv rtl/lib/models/ICGx1_ASAP7_75t_R.sv rtl/mem/sram_256x64.sv
        rtl/mem/models/fakeram_256x64.v rtl/mem/regfile_64x64.sv rtl/mem/models/fakeregfile_64x64.v"
flags="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style"
failures=0
runs=0
mkdir -p $build

# compile one bench
compile() {
    local top=$1
    shift
    echo "build $top"
    if ! verilator $flags --top-module $top -Mdir $build/$top $unit/$top.sv "$@" $models > $build/$top.build.log 2>&1; then
        echo "FAIL build of $top, see $build/$top.build.log"
        exit 1
    fi
}

# run one bench and keep its verdict; a run passes only on a last line of BENCH PASS
run() {
    local name=$1
    shift
    runs=$((runs + 1))
    "$@" > $build/run.log 2>&1
    local last
    last=$(grep -v '^- ' $build/run.log | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "ERROR" $build/run.log; then
        echo "PASS $name"
    else
        echo "FAIL $name"
        grep -E "ERROR|FAIL" $build/run.log | head -5
        failures=$((failures + 1))
    fi
}

compile tokenizer_tb rtl/tokenizer.sv
compile histogram_tb rtl/histogram.sv
compile token_spill_tb rtl/token_spill.sv
compile back_end_tb rtl/tokenizer.sv rtl/histogram.sv rtl/token_spill.sv

# tokenizer on random steps under several stall patterns
for seed in 1 2 3; do
    python3 $unit/gen_tokenizer.py $build/tokenizer_$seed $seed || exit 1
    for stalls in "0 0 0" "30 30 30" "0 70 10" "0 10 70" "60 0 0"; do
        set -- $stalls
        run "tokenizer seed $seed stalls $stalls" $build/tokenizer_tb/Vtokenizer_tb +dir=$build/tokenizer_$seed \
            +stall_step=$1 +stall_hist=$2 +stall_rec=$3 +verilator+seed+$seed
    done
done

# the tokenizer bench must reject a wrong expectation
rm -rf $build/tokenizer_bad
cp -r $build/tokenizer_1 $build/tokenizer_bad
python3 - $build/tokenizer_bad/records.hex <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().split()
index = next(i for i, line in enumerate(lines) if int(line, 16) & 3 in (1, 2))
lines[index] = f"{int(lines[index], 16) ^ 4:026x}"
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
print(f"corrupted record {index}")
PYTHON
runs=$((runs + 1))
if $build/tokenizer_tb/Vtokenizer_tb +dir=$build/tokenizer_bad 2>&1 | grep -q "BENCH FAIL"; then
    echo "PASS tokenizer bench rejects a corrupted record"
else
    echo "FAIL tokenizer bench accepted a corrupted record"
    failures=$((failures + 1))
fi

# histogram directed sequence
for seed in 1 2; do
    run "histogram seed $seed" $build/histogram_tb/Vhistogram_tb +verilator+seed+$seed
done

# token_spill under AXI back-pressure and record gaps
for stalls in "0 0 0 0" "20 20 20 6" "60 10 10 3" "10 80 80 20" "0 0 70 0" "0 90 0 40"; do
    set -- $stalls
    run "token_spill stalls $stalls" $build/token_spill_tb/Vtoken_spill_tb +stall_rec=$1 +stall_req=$2 \
        +stall_data=$3 +response_delay=$4
done

# chain on the parse steps of every model case
for folder in tests/cases/*/; do
    case_name=$(basename $folder)
    if [ ! -f $folder/params.hex ]; then
        echo "$case_name is a bad input of a project check, not a model case"
        continue
    fi
    python3 $unit/gen_back_end.py $folder $build/chain/$case_name || exit 1
    for stalls in "0 0 0 0" "20 40 40 10"; do
        set -- $stalls
        run "chain $case_name stalls $stalls" $build/back_end_tb/Vback_end_tb +dir=$build/chain/$case_name \
            +stall_step=$1 +stall_req=$2 +stall_data=$3 +response_delay=$4
    done
done

echo "back-end unit runs: $((runs - failures)) of $runs passed"
[ $failures -eq 0 ]
