#!/bin/sh
# ============================================================================
# run.sh  -  build the testbench with Verilator and run its tests
# ============================================================================

set -e
cd "$(dirname "$0")/.."

build=${BUILD:-build/tb}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
tests=${*:-"workload gaps flags resets config tap clamps bist_reset tails sparse scale_edge late_edges"}
cases=${CASES:-tests/cases}

# Build
#
# The kit's pad models declare the pad pin inout, which Verilator reads as a
# drive on the chip's inputs, so ASSIGNIN is waived.
mkdir -p $build
verilator --binary --timing --timescale 1ns/1ps -j 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN \
    -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module cpmd_tb --Mdir $build/obj -o cpmd_tb \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $kit/sg13g2_io/verilog/sg13g2_io.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    rtl/*.v tb/cpmd_tb.sv > $build/build.log 2>&1 || { grep "%Error" $build/build.log | head -20; exit 1; }

# Runs
#
# ARGS adds plusargs to every run, for example +verilator+rand+reset+2 for a
# random start.
status=0
total=0
for test in $tests; do
    log=$build/$test.log
    start=$(date +%s.%N)
    $build/obj/cpmd_tb +test=$test +cases=$cases $ARGS +period_ns=7.5 > $log 2>&1 || true
    end=$(date +%s.%N)
    seconds=$(echo "$end - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    verdict=$(grep -v "^FIGURE\|^SIGNOFF\|^- \|^$" $log | tail -1)
    printf "%-10s %6.1f s  %s\n" $test $seconds "$verdict"
    grep "^FIGURE" $log | sed 's/^/           /'
    [ "$verdict" = "BENCH PASS" ] || status=1
done
printf "%-10s %6.1f s\n" total $total
exit $status
