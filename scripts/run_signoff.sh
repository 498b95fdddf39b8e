#!/usr/bin/env bash
# Whole sign-off of both levels, release 1.0 and the ECO of release 1.1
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

# Two sign-off runs and the checks share the machine, so each run gets a
# fixed share of the cores
SIGNOFF_CORES=${SIGNOFF_CORES:-7}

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

eco_signoff() {
  signoff_level partition_eco signoff/flux_partition_eco.toml
  signoff_level top_eco signoff/flux_readout_eco.toml
}

# Run the timed polarity run at both corners side by side
# The ECO source is in place from the step before, so the two makes build
# nothing; each corner writes a folder of its own. Both makes write the
# same digest file of the ECO source first, so the second starts a minute
# after the first, once the first is in its simulation.
polarity_both_corners() {
  make eco-check-polarity-timed ECO_POLARITY_CORNERS=fast > "$logs/eco_polarity_timed_fast.log" 2>&1 &
  local fast=$!
  sleep 60
  make eco-check-polarity-timed ECO_POLARITY_CORNERS=slow > "$logs/eco_polarity_timed_slow.log" 2>&1
  local slow_status=$?
  wait "$fast"
  local fast_status=$?
  echo "fast corner: exit $fast_status"; tail -n 5 "$logs/eco_polarity_timed_fast.log"
  echo "slow corner: exit $slow_status"; tail -n 5 "$logs/eco_polarity_timed_slow.log"
  [ "$fast_status" -eq 0 ] && [ "$slow_status" -eq 0 ]
}

# Rebuild both levels to GDS and the hand-off views
step flow make place-partition gds-partition views-partition place-top gds-top handoff-1.0

# Sign off both levels of release 1.0 in the background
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

# Release 1.1: the ECO on the released partition, and the top that holds it
step eco_flow make eco-source eco-partition eco-synth-partition eco-gds-top
start_chain eco_signoff eco_signoff
step eco_model python3 build/eco/src/model/test_flux_model.py
step eco_handoff make handoff
step eco_scan_shift make eco-check-scan-shift
step eco_mbist_netlist make eco-check-mbist-netlist
step eco_mbist_netlist_timed make eco-check-mbist-netlist-timed
step eco_polarity_timed polarity_both_corners
step eco_four_state_netlist make eco-check-four-state-netlist
step eco_equivalence make eco-equiv-partition

# The layout checks read the sign-off runs' drop analysis
join_chain release_signoff
step layout_checks make check-layout
join_chain eco_signoff
step eco_layout_checks make eco-check-layout

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
