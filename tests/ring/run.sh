#!/bin/bash
#------------------------------------------------------------------------------
# run.sh  Build and run the eight-engine ring simulation
#------------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tb/ring
jobs=${JOBS:-4}
seeds=${SEEDS:-"1 2 3"}
cd "$root"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
helpers="tb/ahb_master.sv tb/tile_source.sv tb/tile_sink.sv"
models="models/fakeram_256x128.v models/ICGx1_ASAP7_75t_R.v"

passed=0
failed=0

for depth in 4 6; do
    folder=$build/skid$depth
    mkdir -p "$folder"

    # build
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
            -j "$jobs" --build-jobs "$jobs" --top-module ring_tb -GSKID_DEPTH=$depth \
            $models $rtl $helpers tests/ring/ring_tb.sv \
            -Mdir "$folder/obj" -o ring_tb > "$folder/build.log" 2>&1; then
        echo "SKID_DEPTH $depth: build failed, see $folder/build.log"
        failed=$((failed + 1))
        continue
    fi

    # runs
    for seed in $seeds; do
        log=$folder/seed$seed.log
        "$folder/obj/ring_tb" +seed=$seed > "$log" 2>&1
        verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
        figure=$(grep -h "FIGURE ring_gather_cycles" "$log" | awk '{print $3}')
        if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
            passed=$((passed + 1))
            echo "SKID_DEPTH $depth seed $seed: pass, gather ${figure:-?} cycles"
        else
            failed=$((failed + 1))
            echo "SKID_DEPTH $depth seed $seed: FAIL, see $log"
            grep -h "BENCH FAIL" "$log" | head -5
        fi
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
