#!/usr/bin/env bash
#------------------------------------------------------------------------------
# handshake.sh  Runs tb/handshake/handshake_tb.v at five clock pairs, three seeds each
#------------------------------------------------------------------------------
# Usage: handshake.sh --rtl-root DIR --build DIR
# Fails unless every run ends with "HANDSHAKE PASS" and a count line with no failed check.
set -uo pipefail

rtl_root=.
build=build/handshake/run
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl-root) rtl_root=$2; shift 2 ;;
        --build)    build=$2; shift 2 ;;
        *) echo "handshake.sh: unknown argument $1"; exit 2 ;;
    esac
done

for tool in iverilog vvp; do
    command -v $tool > /dev/null || { echo "handshake.sh: $tool not found"; exit 1; }
done
mkdir -p "$build"

sources="$rtl_root/rtl/ahb_registers.v $rtl_root/rtl/config_crossing.v $rtl_root/rtl/synchronizer.v"
sources="$sources $rtl_root/rtl/reset_synchronizer.v"
if ! iverilog -g2012 -s handshake_tb -o "$build/handshake.vvp" tb/handshake/handshake_tb.v $sources \
        > "$build/compile.log" 2>&1; then
    cat "$build/compile.log"
    echo "handshake.sh: compile failed"
    exit 1
fi

# core_clk and hclk periods (ns): the rated pair, and pairs with hclk fast against core_clk
pairs="0.8888:2.5 3:2 1.5:1 0.888:0.5 6:2.95"
status=0
runs=0
for pair in $pairs; do
    core=${pair%%:*}
    hclk=${pair##*:}
    for seed in 1 2 3; do
        log="$build/core${core}_hclk${hclk}_seed${seed}.log"
        phase=$(awk -v s=$seed -v h=$hclk 'BEGIN { printf "%.3f", h * s / 3.7 }')
        vvp -n "$build/handshake.vvp" +core_ns=$core +hclk_ns=$hclk +phase_ns=$phase +seed=$seed > "$log" 2>&1
        runs=$((runs + 1))
        if grep -q "^HANDSHAKE PASS" "$log" && grep -q "^[0-9]* passed, 0 failed" "$log"; then
            echo "PASS core_clk $core ns, hclk $hclk ns, seed $seed: $(grep ' passed, ' "$log")"
        else
            echo "FAIL core_clk $core ns, hclk $hclk ns, seed $seed ($log):"
            grep -E "^FAIL|passed, " "$log" | head -8
            status=1
        fi
    done
done
if [ $status -ne 0 ]; then
    echo "handshake: a hold rule was broken"
    exit 1
fi
echo "handshake: $runs runs passed"
