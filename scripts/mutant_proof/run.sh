#!/usr/bin/env bash
# ==============================================================================
# run.sh  Model check of an instrumented copy
# ==============================================================================
set -uo pipefail

# run.sh NAME COPY OUT_DIR TIMEOUT TOP PROPERTY ENGINE
if [ $# -ne 7 ]; then
  echo "usage: run.sh NAME COPY OUT_DIR TIMEOUT TOP PROPERTY pdr|induction" >&2
  exit 2
fi
name=$1
copy=$2
out_dir=$3
limit=$4
top=$5
property=$6
engine=$7
script_dir=$(dirname "$0")

fail() {
  echo "mutant_proof: FAIL $name: $*"
  exit 1
}

# Tools and inputs
for tool in yosys yosys-abc timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -f "$copy" ] || fail "$copy is missing"
[[ "$limit" =~ ^[1-9][0-9]*$ ]] || fail "time-out '$limit' is not a number of seconds"
[[ "$engine" =~ ^(pdr|induction)$ ]] || fail "engine '$engine' is neither pdr nor induction"
mkdir -p "$out_dir"
model=$out_dir/$name.aig
model_log=$out_dir/$name.model.log
check_log=$out_dir/$name.$engine.log
rm -f "$model" "$check_log"

# AIGER model
MUTANT_RTL=$copy MUTANT_TOP=$top MUTANT_PROPERTY=$property MUTANT_AIGER=$model \
  yosys -q -l "$model_log" -c "$script_dir/model.tcl" > /dev/null 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$model" ]; then
  grep -m 3 'ERROR' "$model_log" || tail -3 "$model_log"
  fail "model build ended with status $status"
fi

# Model check
# ABC stops itself at the limit and reports the property undecided. The
# outer limit only catches a hang, so it is a little longer. Induction
# proves the property from the state of one cycle, after a bounded check
# of the first eight cycles from the start.
start=$SECONDS
case $engine in
  pdr)       commands="pdr -v -T $limit" ;;
  induction) commands="bmc3 -F 8 -T $limit; ind -F 2 -T $limit" ;;
esac
timeout $((limit + 30)) yosys-abc -c "read $model; strash; print_stats; $commands" > "$check_log" 2>&1
status=$?
seconds=$((SECONDS - start))
[ $status -eq 124 ] && fail "no answer within $((limit + 30)) s"
[ $status -eq 0 ] || { tail -3 "$check_log"; fail "model check ended with status $status after $seconds s"; }

# Verdict
log_text=$(sed 's/\x1b\[[0-9;]*m//g' "$check_log")
size=$(grep -m 1 -o 'i/o = *[0-9]*/ *[0-9]* *lat = *[0-9]*' <<< "$log_text" | tr -s ' ')
outputs=$(sed -n 's#^i/o = [0-9]*/ \([0-9]*\) .*#\1#p' <<< "$size")
flops=$(sed -n 's/.*lat = \([0-9]*\)$/\1/p' <<< "$size")
[ "$outputs" = 1 ] || fail "the model has '${outputs}' outputs, 1 expected"
frame=$(sed -n 's/^Output 0 of miter .* was asserted in frame \([0-9]*\)\..*/\1/p' <<< "$log_text")
[ -z "$frame" ] || fail "counterexample in frame $frame, after $seconds s"

if [ "$engine" = induction ]; then
  grep -q '^No output asserted in 8 frames\.' <<< "$log_text" || { tail -3 "$check_log"; fail "the first 8 cycles were not checked"; }
  grep -q '^Networks are equivalent\.' <<< "$log_text" || fail "not inductive, or undecided, after $seconds s"
  echo "mutant_proof: PASS $name: property proved by induction in $seconds s over $flops flops"
  exit 0
fi

verdicts=$(grep -c '^Property proved\.\|^Output 0 of miter .* was asserted in frame [0-9]*\.\|^Property UNDECIDED\.' \
  <<< "$log_text")
[ "$verdicts" = 1 ] || { tail -3 "$check_log"; fail "$verdicts verdicts in $check_log, 1 expected"; }
grep -q '^Property UNDECIDED\.' <<< "$log_text" && fail "undecided after $seconds s"

clauses=$(sed -n 's/^Verification of invariant with \([0-9]*\) clauses was successful\..*/\1/p' <<< "$log_text")
[ -n "$clauses" ] || fail "the invariant was not verified"
echo "mutant_proof: PASS $name: property proved in $seconds s, invariant of $clauses clauses over $flops flops"
