#!/usr/bin/env bash
# ==============================================================================
# ci.sh  Integration steps with a pass and fail count
# ==============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

# One step: a name and a command, its output kept in build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  ($((SECONDS - start)) s)"
    tail -n 25 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

# A sign-off run passes when it ends in PASS, OPEN or PARTIAL
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out"
}

# Model and cases
step model        python3 model/test_model.py
step cases        python3 model/gen_cases.py --check

# Documents
step documents    bash -c 'for f in README.rst doc/*.rst runs/*.rst tools/README.rst; do python3 -m docutils --halt=warning "$f" /dev/null || exit 1; done'

# Function: lock, design, bench, coverage and mutants
step function     signoff_step build/ci/function signoff/lifou_smc.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}"

# Tests of the reset mends, each failing on the RTL before its mend
step mends        make test-mends

# Layout through global placement, then the floorplan and scan check
step flow         make ci-flow

# The last netlist of that flow against the RTL
step equivalence  make eq EQ_NETLIST=build/flow/global_place.v

# Constraints and taps on the placed design
step early        signoff_step build/ci/early signoff/lifou_smc.toml --early build/flow/global_place.def

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed:$failures"; exit 1; }
