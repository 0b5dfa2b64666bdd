#!/usr/bin/env bash
# ==============================================================================
# run.sh  Four-state reset check of RTL or a netlist
# ==============================================================================
set -uo pipefail

# run.sh NAME LOG FILE...
# XCHECK_SIM holds the simulator command, up to the files.
if [ $# -lt 3 ]; then
  echo "usage: run.sh NAME LOG FILE..." >&2
  exit 2
fi
name=$1
log=$2
shift 2
bench="$(dirname "$0")/xcheck_tb.sv"

fail() {
  echo "xcheck: FAIL $name: $*"
  exit 1
}

[ -n "${XCHECK_SIM:-}" ] || fail "no simulator command in XCHECK_SIM"
for file in "$@" "$bench"; do
  [ -f "$file" ] || fail "$file is missing"
done

mkdir -p "$(dirname "$log")"
# shellcheck disable=SC2086
$XCHECK_SIM "$@" "$bench" > "$log" 2>&1
status=$?
grep '^xcheck: FAIL' "$log" | sed "s/^xcheck: FAIL /xcheck: FAIL $name: /"
last=$(grep '^xcheck: ' "$log" | tail -1)
if [ $status -ne 0 ] || [[ "$last" != "xcheck: PASS "* ]]; then
  [ -n "$last" ] || tail -5 "$log"
  fail "simulation ended with status $status"
fi
echo "${last/xcheck: PASS /xcheck: PASS $name: }"
