#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
logs=build/checks
mkdir -p "$logs"

# Run one named step, keep its log, and count the outcome
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
    tail -n 40 "$logs/$name.log"
  fi
}

# Run a sign-off step and insist on its verdict line
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c "signoff $* | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'"
}

# Start a sign-off step beside the flow, and count it when it ends
declare -A pids
declare -A starts
begin_signoff() {
  local name=$1
  shift
  echo "=== $name: started beside the flow: signoff $*"
  starts[$name]=$SECONDS
  bash -c "signoff $* | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'" >"$logs/$name.log" 2>&1 &
  pids[$name]=$!
}

finish() {
  local name=$1
  if wait "${pids[$name]}"; then
    passed=$((passed + 1))
    echo "=== $name: passed, $((SECONDS - ${starts[$name]})) s after its start"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED, last lines of $logs/$name.log and of its sign-off log:"
    tail -n 40 "$logs/$name.log"
  fi
}

step model python3 model/test_flux_model.py
step four_state tools/four_state.sh rtl

# Run the benches while the flow builds, since they share nothing with it
begin_signoff partition_function run signoff/flux_partition.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_partition_function
begin_signoff top_function run signoff/flux_readout.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function

step flow make place-partition gds-partition views-partition place-top route-top final-top
finish partition_function
finish top_function

signoff_step partition_early run signoff/flux_partition.toml --early build/flux_partition/place/flux_partition.def --out build/signoff/ci_partition_early
signoff_step top_early run signoff/flux_readout.toml --early build/flux_readout/place/flux_readout.def --out build/signoff/ci_top_early

step floorplan_check make check-floorplan-top

step route_results make check-route

step scan_shift make check-scan-shift
step mbist_netlist make check-mbist-netlist
step equivalence make equiv-partition equiv-top EQUIV_PARTITION_NETLIST=build/flux_partition/final/flux_partition.odb EQUIV_TOP_NETLIST=build/flux_readout/route/flux_readout.odb

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
