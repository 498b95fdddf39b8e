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
  step "$name" bash -c "signoff run $config $mode --out build/signoff/$name | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PASS'"
}

# Rebuild both levels to GDS and the hand-off views
step flow make place-partition gds-partition views-partition place-top gds-top handoff

# Sign off the partition, then the top that holds it
signoff_level partition signoff/flux_partition.toml
signoff_level top signoff/flux_readout.toml

# Own checks
step model python3 model/test_flux_model.py
step four_state tools/four_state.sh rtl
step floorplan_check make check-floorplan-top
step route_results make check-route
step layout_checks make check-layout
step scan_shift make check-scan-shift
step mbist_netlist make check-mbist-netlist
step mbist_netlist_timed make check-mbist-netlist-timed
step four_state_netlist make check-four-state-netlist
step handoff_timing make check-model check-handoff-sdc
step equivalence make equiv-partition equiv-top EQUIV_PARTITION_NETLIST=build/flux_partition/final/flux_partition.odb EQUIV_TOP_NETLIST=build/flux_readout/route/flux_readout.odb

# Release 1.1: the ECO on the released partition, and the top that holds it
step eco_flow make eco-source eco-partition eco-synth-partition eco-gds-top
signoff_level partition_eco signoff/flux_partition_eco.toml
signoff_level top_eco signoff/flux_readout_eco.toml
step eco_model python3 build/eco/src/model/test_flux_model.py
step eco_layout_checks make eco-check-layout
step eco_handoff make eco-handoff
step eco_scan_shift make eco-check-scan-shift
step eco_mbist_netlist make eco-check-mbist-netlist
step eco_mbist_netlist_timed make eco-check-mbist-netlist-timed
step eco_polarity_timed make eco-check-polarity-timed
step eco_four_state_netlist make eco-check-four-state-netlist
step eco_equivalence make eco-equiv-partition

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
