#!/usr/bin/env bash
# Landing checks
set -u

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# Run one step, count it, and keep going so that every failure shows
step() {
  local name=$1
  shift
  echo "ci: ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: ${name} passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="${failures} ${name}"
    echo "ci: ${name} FAILED in $((SECONDS - start)) s"
  fi
}

# Check the reference model and that its generated cases are current
step model python3 model/test_amo_model.py

# Judge the function, coverage and mutants of the top, and the bank where it stands
step function-top signoff run signoff/salinas_amo.toml --only lock,design,bench,coverage,mutants --out build/ci/function-top -j 8
step function-bank signoff run signoff/amo_bank.toml --only lock,design,bench,coverage --out build/ci/function-bank -j 8

# Run the sustained workload with ORDER_ENTRIES at both ends of its accepted range
step workload-entries make workload-entries

# Take the bank through global placement and hold it to its floorplan and scan targets
step flow-bank make ci-flow

# Prove the placed bank equal to its RTL
step equivalence-bank make equiv-layout

# Hold each level's constraints to the limits, the bank on its placed layout
step early-bank signoff run signoff/amo_bank.toml --early build/amo_bank/results/asap7/amo_bank/base/3_place.def --out build/ci/early-bank
step bank-views make views
step synth-top make synth-salinas_amo
step early-top signoff run signoff/salinas_amo.toml --early build/salinas_amo/synth/salinas_amo.v --out build/ci/early-top

# Place the top with the bank views and hold it to its floorplan targets
step flow-top make place-salinas_amo check-salinas_amo

if [ -n "${failures}" ]; then
  echo "ci: failed:${failures}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
