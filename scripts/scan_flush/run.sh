#!/usr/bin/env bash
# ==============================================================================
# run.sh  Scan flush of a stitched netlist
# ==============================================================================
set -uo pipefail

# run.sh NETLIST CHAIN_REPORT LOG [MODEL...]
# SCAN_SIM holds the simulator command, up to the files.
if [ $# -lt 3 ]; then
  echo "usage: run.sh NETLIST CHAIN_REPORT LOG [MODEL...]" >&2
  exit 2
fi
netlist=$1
report=$2
log=$3
shift 3
models=("$@")
bench="$(dirname "$0")/scan_flush_tb.sv"

fail() {
  echo "scan_flush: FAIL $*"
  exit 1
}

[ -n "${SCAN_SIM:-}" ] || fail "no simulator command in SCAN_SIM"
for file in "$netlist" "$report" "$bench" "${models[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Chain lengths from the stitching report, one line a chain
lengths=$(grep -E '^scan: chain +[0-9]+ +[a-z]+ +[0-9]+ flops$' "$report" \
  | awk '{ print $3, $5 }' | sort -n -u)
chains=$(echo "$lengths" | grep -c . || true)
[ "$chains" -eq 16 ] || fail "$report gives $chains chain lengths, not 16"
[ "$(echo "$lengths" | awk '{ print $1 }' | tr '\n' ' ')" = "0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 " ] \
  || fail "$report does not give chains 0 to 15 once each"
total=$(echo "$lengths" | awk '{ sum += $2 } END { print sum }')

# Every scan flop of the netlist must be on a chain.
flops=$(grep -c -E '^ *sky130_fd_sc_hd__s(e)?df[a-z]+_[0-9]+ ' "$netlist" || true)
[ "$flops" -eq "$total" ] || fail "the netlist has $flops scan flops, the chains hold $total"

plusargs=$(echo "$lengths" | awk '{ printf "+length%d=%d ", $1, $2 }')
mkdir -p "$(dirname "$log")"
# shellcheck disable=SC2086
$SCAN_SIM "${models[@]}" "$netlist" "$bench" $plusargs > "$log" 2>&1
status=$?
grep '^scan_flush: FAIL' "$log"
last=$(grep '^scan_flush: ' "$log" | tail -1)
if [ $status -ne 0 ] || [[ "$last" != "scan_flush: PASS 16 chains"* ]]; then
  [ -n "$last" ] || tail -5 "$log"
  fail "simulation of $netlist ended with status $status"
fi
echo "$last"
