#!/usr/bin/env bash
# Scan shift of the final netlists
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

usage="tools/scan_shift.sh [--fault | --timed]"
mode=${1:-plain}
case "$mode" in
  plain | --fault | --timed) mode=${mode#--} ;;
  *) fail "usage: $usage" ;;
esac

partition_database=${PARTITION_DATABASE:-build/flux_partition/final/flux_partition.odb}
partition_verilog=${PARTITION_NETLIST:-${partition_database%.odb}.v}
top_netlist=${TOP_NETLIST:-build/flux_readout/final/flux_readout.v}
partition_chains=${PARTITION_CHAINS:-build/flux_partition/place/scan_chains.txt}
top_chains=${TOP_CHAINS:-build/flux_readout/place/scan_chains.txt}
period_ns=${PERIOD_NS:-40}
corner=${CORNER:-fast}
gatecheck=${GATECHECK_DIR:-build/gatecheck}
out=$gatecheck/scan_shift
[ "$mode" = plain ] || out=$gatecheck/scan_shift_$mode
[ "$mode" = timed ] && out=$gatecheck/scan_shift_timed_$corner
mkdir -p "$out" || fail "cannot make $out"

# Find the simulator, the layout tool and the kit
command -v poppy >/dev/null || fail "poppy is not on PATH"
command -v python3 >/dev/null || fail "python3 is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_files=(
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
  "$memories/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$memories/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${kit_files[@]}" "$top_netlist" "$partition_chains" "$top_chains"; do
  [ -f "$file" ] || fail "missing $file"
done

# Take the partition's netlist as given, or beside its final database, or write it from the database
# A Verilog file older than the database is stale, so it is written again.
partition_netlist=$out/flux_partition.v
if [ -n "${PARTITION_NETLIST:-}" ]; then
  [ -f "$partition_verilog" ] || fail "missing $partition_verilog"
  cp "$partition_verilog" "$partition_netlist" || fail "cannot copy $partition_verilog"
  echo "scan shift: partition netlist $partition_verilog, as given"
elif [ -f "$partition_verilog" ] && ! [ "$partition_verilog" -ot "$partition_database" ]; then
  cp "$partition_verilog" "$partition_netlist" || fail "cannot copy $partition_verilog"
  echo "scan shift: partition netlist $partition_verilog"
else
  [ -f "$partition_database" ] || fail "missing $partition_database"
  command -v laypnr >/dev/null || fail "laypnr is not on PATH"
  env DATABASE="$partition_database" NETLIST="$partition_netlist" \
    laypnr -no_init -threads 4 -exit tools/write_netlist.tcl > "$out/write_netlist.log" 2>&1 \
    || { tail -n 20 "$out/write_netlist.log"; fail "cannot write the netlist of $partition_database"; }
  echo "scan shift: partition netlist written from $partition_database"
fi
cp "$top_netlist" "$out/flux_readout.v" || fail "cannot copy $top_netlist"
top_netlist_source=$top_netlist
top_netlist=$out/flux_readout.v

# Read the stitched lengths
partition_lengths=$(python3 tests/scan_shift/scan_chains.py lengths "$partition_chains") \
  || fail "cannot read $partition_chains"
top_lengths=$(python3 tests/scan_shift/scan_chains.py lengths "$partition_chains" "$top_chains") \
  || fail "cannot read $top_chains"

# Cut one link in a copy of each netlist
# The partition's chain 1 loses a flop, and top chain 6 is tied low in the top's own share.
if [ "$mode" = fault ]; then
  python3 tests/scan_shift/scan_chains.py cut "$partition_netlist" "$partition_chains" 1 700 \
    "$out/flux_partition.cut.v" --skip || fail "cannot cut the partition's chain"
  python3 tests/scan_shift/scan_chains.py cut "$top_netlist" "$top_chains" 6 70 \
    "$out/flux_readout.cut.v" || fail "cannot cut the top's chain"
  partition_netlist=$out/flux_partition.cut.v
  top_netlist=$out/flux_readout.cut.v
fi

# Write the delays of both levels at one corner and join them
# The fast corner is the default, because hold is what a slow shift clock can still miss.
sdf_options=()
if [ "$mode" = timed ]; then
  case "$corner" in
    fast) delays=min ;;
    slow) delays=max ;;
    *) fail "CORNER must be fast or slow, not $corner" ;;
  esac
  command -v laypnr >/dev/null || fail "laypnr is not on PATH"
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  views=${PARTITION_VIEWS:-build/flux_partition/views}
  top_database=${TOP_DATABASE:-${top_netlist_source%.v}.odb}
  for level in flux_partition flux_readout; do
    database=$partition_database
    [ $level = flux_readout ] && database=$top_database
    [ -f "$database" ] || fail "missing $database"
    env LEVEL=$level CORNER="$corner" DATABASE="$database" VIEWS="$views" SPEF="$out/$level.$corner.spef" \
      SDF="$out/$level.$corner.sdf" laypnr -no_init -threads 4 -exit tests/scan_shift/write_sdf.tcl \
      > "$out/$level.$corner.sdf.log" 2>&1 \
      || { tail -n 20 "$out/$level.$corner.sdf.log"; fail "cannot write the $corner SDF of $level"; }
  done
  mkdir -p "$out/joined" || fail "cannot make $out/joined"
  python3 tests/scan_shift/merge_sdf.py "$out/flux_readout.$corner.sdf" "$out/flux_partition.$corner.sdf" \
    "$out/joined" || fail "cannot join the SDF files"
  sdf_options=(-sdf "$delays:scan_shift_tb.dut=$out/joined/flux_readout.sdf")
  for partition in 0 1 2 3; do
    sdf_options+=(-sdf "$delays:scan_shift_tb.dut.u_partition_$partition=$out/joined/u_partition_$partition.sdf")
  done
  rm -f "$out/violations.txt"
  sdf_options+=(+neg_tchk -tchk_xgen -tchk_report "$out/violations.txt")
  echo "scan shift: $corner corner, $delays delays of the joined SDF"
fi

# Simulate one level and judge its log
# Without SDF the cells' specify blocks are left out, so the kit's cells run at zero delay.
failures=()
run_level() {
  local level=$1 bench=$2 top=$3 lengths=$4
  shift 4
  local list=$out/$level.f log=$out/$level.log start status timing=(-nospecify)
  [ "$mode" = timed ] && timing=("${sdf_options[@]}")
  echo "-DFUNCTIONAL" > "$list"
  for file in "${kit_files[@]}" "$@" tests/scan_shift/scan_stream.sv "$bench"; do
    [ -f "$file" ] || fail "missing $file"
    echo "$file" >> "$list"
  done
  echo "scan shift: $level, file list $list"
  start=$SECONDS
  # shellcheck disable=SC2086
  poppy sim -f "$list" --top "$top" "${timing[@]}" --threads 4 --build-threads 4 --cache "$out/cache" \
    +period_ns="$period_ns" $lengths 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  echo "scan shift: $level ended after $((SECONDS - start)) s with exit code $status, log $log"

  # Require every SDF file to match every cell, and no timing violation
  local reason=""
  if [ "$mode" = timed ]; then
    [ "$(grep -c '^\[sdf\].*(0 not found, 0 CELLTYPE mismatch).*parse errors 0' "$log")" -eq 5 ] \
      || reason="an SDF file did not match every cell"
    [ "$(grep -vc '^t' "$out/violations.txt" 2>/dev/null)" = 0 ] \
      || reason="timing violations, see $out/violations.txt"
  fi
  if [ -z "$reason" ] && [ "$status" -eq 0 ] && grep -qx "scan shift check passed" "$log" \
    && ! grep -q "^ERROR" "$log"; then
    return
  fi
  [ -n "$reason" ] || reason=$(grep -m1 -o "scan shift check failed: .*" "$log" | sed 's/^scan shift check failed: //')
  [ -n "$reason" ] || reason=$(grep -m1 -iE "error|fatal" "$log")
  [ -n "$reason" ] || reason="simulator exited with code $status and no verdict"
  failures+=("$level: $reason")
}

# Shift the partition alone and the top, or the top alone with delays
if [ "$mode" != timed ]; then
  run_level partition tests/scan_shift/partition_scan_tb.sv partition_scan_tb "$partition_lengths" \
    "$partition_netlist"
fi
run_level top tests/scan_shift/scan_shift_tb.sv scan_shift_tb "$top_lengths" \
  "$top_netlist" "$partition_netlist"

# Report
[ ${#failures[@]} -eq 0 ] || fail "$(printf '%s; ' "${failures[@]}" | sed 's/; $//')"
echo "SCAN SHIFT PASS"
