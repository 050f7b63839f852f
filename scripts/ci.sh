#!/usr/bin/env bash
# Landing checks
#
# Two lanes run side by side: the function lane (models, benches, workloads) and the flow lane (the
# bank through its views, then the top through placement). Each step's verdict goes into a results
# file, since the lanes are subshells, and every step runs so that every failure shows.
set -u

cd "$(dirname "$0")/.."

mkdir -p build/ci
results=build/ci/results.txt
: > "${results}"

# Run one step and record it
step() {
  local name=$1
  shift
  echo "ci: ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    echo "pass ${name}" >> "${results}"
    echo "ci: ${name} passed in $((SECONDS - start)) s"
  else
    echo "FAIL ${name}" >> "${results}"
    echo "ci: ${name} FAILED in $((SECONDS - start)) s"
  fi
}

function_lane() {
  # Check the reference model and that its generated cases are current
  step model python3 model/test_amo_model.py

  # Judge the function, coverage and mutants of the top, and the bank where it stands
  step function-top signoff run signoff/salinas_amo.toml --only lock,design,bench,coverage,mutants --out build/ci/function-top -j 6
  step function-bank signoff run signoff/amo_bank.toml --only lock,design,bench,coverage --out build/ci/function-bank -j 6

  # Run the sustained workload with ORDER_ENTRIES at both ends of its accepted range
  step workload-entries make workload-entries

  # Simulate the resets in four states, with a read that meets the assertion of rst_n
  step reset-four-state make reset-four-state

  # Hold the parks of the refill load and the hold-back case to their listed figures
  step park-contention make park-contention
}

flow_lane() {
  # Take the bank through global placement and hold it to its floorplan and scan targets
  step flow-bank make ci-flow

  # Prove the placed bank equal to its RTL
  step equivalence-bank make equiv-layout

  # Hold each level's constraints to the limits, the bank on its placed layout
  step early-bank signoff run signoff/amo_bank.toml --early build/amo_bank/results/asap7/amo_bank/base/3_place.def --out build/ci/early-bank
  step bank-views make views

  # Hold the routed bank's clock network to the clock-path slew limit
  step clock-slew-bank make clock-slew-amo_bank
  step synth-top make synth-salinas_amo
  step early-top signoff run signoff/salinas_amo.toml --early build/salinas_amo/synth/salinas_amo.v --out build/ci/early-top

  # Place the top with the bank views and hold it to its floorplan targets
  step flow-top make place-salinas_amo check-salinas_amo
}

start=$SECONDS
function_lane > >(sed -u 's/^/[function] /') 2>&1 &
function_pid=$!
flow_lane > >(sed -u 's/^/[flow] /') 2>&1 &
flow_pid=$!
wait "${function_pid}" "${flow_pid}"
sleep 1

passed=$(grep -c '^pass ' "${results}")
failed=$(grep -c '^FAIL ' "${results}")
# Six steps in the function lane and eight in the flow lane; a step that never reported fails
expected=14
if [ $((passed + failed)) -ne "${expected}" ]; then
  echo "ci: FAIL, $((passed + failed)) of ${expected} steps reported"
  failed=$((failed + expected - passed - failed))
fi
if [ "${failed}" -gt 0 ]; then
  echo "ci: failed:$(grep '^FAIL ' "${results}" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "ci: both lanes in $((SECONDS - start)) s"
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
