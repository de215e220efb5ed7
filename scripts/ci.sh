#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, keep its log, and count it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/   | /'
  fi
}

# Find every tool that the checks use
step tools bash -c 'for tool in make python3 verilator signoff openroad; do command -v $tool || { echo "missing: $tool"; exit 1; }; done; make --no-print-directory tools-present'

# Function at both levels: lock, design, bench, and at the top coverage and
# mutants, which take longest and run beside the layout steps
echo "== function_top: started in the background"
function_start=$SECONDS
signoff run signoff/csir_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top \
  > build/ci/function_top.log 2>&1 &
function_top=$!
step function_part signoff run signoff/csir_part.toml --only lock,design,bench --out build/signoff/ci_part

# Directed testbench of resets and clock crossings at the top's ports
step reset_ports make --no-print-directory reset-ports-check

# Layout of the partition through placement, with its own checks
step synth make --no-print-directory synth-part synth-top
step place make --no-print-directory part-place
step floorplan_check make --no-print-directory check-floorplan-part
step equivalence make --no-print-directory equiv-part-placed

# Constraints and taps of both levels before routing
step early_part signoff run signoff/csir_part.toml --early build/csir_part/3_place.def --out build/signoff/ci_early_part
step early_top signoff run signoff/csir_top.toml --early build/csir_top/1_synth.v --out build/signoff/ci_early_top

# Collect the background step
if wait $function_top; then
  passed=$((passed + 1))
  echo "== function_top: pass ($((SECONDS - function_start)) s)"
else
  failed=$((failed + 1))
  failures+=("function_top")
  echo "== function_top: FAIL, last lines of build/ci/function_top.log:"
  tail -n 15 build/ci/function_top.log | sed 's/^/   | /'
fi

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
