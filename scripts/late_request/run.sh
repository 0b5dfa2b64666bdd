#!/bin/bash
#==============================================================================
# run.sh  Reset runs with each FIFO's far request made late
#==============================================================================
# usage: run.sh BUILD_DIR LOG RTL_FILE...
# The bench's reset_min run, built with the bound module that delays the
# reset request at every FIFO half's synchronizer. It passes only on the
# bench's last line BENCH PASS.

set -u
build=$1
log=$2
shift 2

mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module lifou_smc_tb -Mdir "$build" -o sim \
    signoff/sram_model.v scripts/late_request/kit_cells.v "$@" \
    tb/lifou_smc_tb.sv tb/lifou_smc_tb_late_request.sv > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; echo "late_request: the bench did not build"; exit 1; }

"$build/sim" +test=reset_min +verilator+rand+reset+2 +verilator+seed+7 +period_ns=13.333 > "$log" 2>&1
status=$?
grep 'BENCH' "$log" | tail -3
# The simulator's own report lines, which start with "- ", follow the bench's
last=$(grep -v '^- ' "$log" | tail -1)
if test $status -ne 0 || grep -q 'BENCH FAIL' "$log" || test "$last" != "BENCH PASS"; then
    echo "late_request: FAIL, log in $log"
    exit 1
fi
echo "late_request: PASS"
