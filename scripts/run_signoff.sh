#!/usr/bin/env bash
# Whole sign-off of both levels
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
logs=build/signoff_logs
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

# Run the sign-off command on one level; only SIGNOFF PASS passes
# A release run applies the release bars, under which nothing may stay open,
# and compares its figures with runs/signoff.csv. SIGNOFF_RECORD=1 writes
# this run's figures to that file instead, without the release bars, since
# the command takes the two apart.
signoff_level() {
  local name=$1 config=$2
  local mode=--release
  [ "${SIGNOFF_RECORD:-0}" = 1 ] && mode=--record
  step "$name" bash -c "signoff run $config $mode -j $SIGNOFF_CORES --out build/signoff/$name | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PASS'"
}

# The sign-off runs share the machine with the checks, so each run gets a
# fixed share of the cores
SIGNOFF_CORES=${SIGNOFF_CORES:-10}

# Run a chain of steps in the background, beside the checks that make runs
# in the foreground. The chain counts its own outcomes and leaves them in a
# file, which join_chain adds to the totals; a chain that leaves no tally
# counts as failed. Sign-off runs call no make, so only one make runs at a
# time on the build folder.
declare -A chain_pids
start_chain() {
  local name=$1
  shift
  (
    passed=0
    failed=0
    failures=()
    "$@"
    echo "$passed $failed ${failures[*]}" > "$logs/$name.tally"
  ) &
  chain_pids[$name]=$!
}

join_chain() {
  local name=$1 chain_passed chain_failed chain_failures
  wait "${chain_pids[$name]}"
  if read -r chain_passed chain_failed chain_failures < "$logs/$name.tally"; then
    passed=$((passed + chain_passed))
    failed=$((failed + chain_failed))
    # shellcheck disable=SC2206
    failures+=($chain_failures)
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Sign off the partition, then the top, which reads the partition's report
release_signoff() {
  signoff_level partition signoff/flux_partition.toml
  signoff_level top signoff/flux_readout.toml
}

# Rebuild both levels to GDS and the hand-off views
step flow make place-partition gds-partition views-partition place-top gds-top handoff

# Sign off both levels in the background
start_chain release_signoff release_signoff

# Own checks that need no sign-off run
step model python3 model/test_flux_model.py
step four_state tools/four_state.sh rtl
step floorplan_check make check-floorplan-top
step route_results make check-route
step scan_shift make check-scan-shift
step mbist_netlist make check-mbist-netlist
step mbist_netlist_timed make check-mbist-netlist-timed
step four_state_netlist make check-four-state-netlist
step handoff_timing make check-model check-handoff-sdc
step equivalence make equiv-partition equiv-top EQUIV_PARTITION_NETLIST=build/flux_partition/final/flux_partition.odb EQUIV_TOP_NETLIST=build/flux_readout/route/flux_readout.odb

# The layout checks read the sign-off runs' drop analysis
join_chain release_signoff
step layout_checks make check-layout

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
