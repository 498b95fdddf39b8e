#!/usr/bin/env bash
# Four-state reset check
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

usage="tools/four_state.sh rtl [REPLACEMENT.sv...] | netlist NETLIST.v... | final [--fault] (and +PLUSARG for the bench)"
mode=${1:-}
[ $# -gt 0 ] && shift
case "$mode" in
  rtl | netlist | final) ;;
  *) fail "usage: $usage" ;;
esac

# Split plusargs from files
plusargs=()
files=()
fault=0
for word in "$@"; do
  case "$word" in
    +*) plusargs+=("$word") ;;
    --fault) fault=1 ;;
    *) files+=("$word") ;;
  esac
done
[ $fault -eq 0 ] || [ "$mode" = final ] || fail "--fault needs final; usage: $usage"
[ ${#files[@]} -eq 0 ] || [ "$mode" != final ] || fail "final takes no files; usage: $usage"

out=build/four_state
[ "$mode" = final ] && out=${GATECHECK_DIR:-build/gatecheck}/four_state
[ $fault -eq 1 ] && out=${out}_fault
seed=${SEED:-1}
bench=tests/four_state/four_state_tb.sv
mkdir -p "$out" || fail "cannot make $out"

# Find the simulator and the kit
command -v poppy >/dev/null || fail "poppy is not on PATH"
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

# Take the design files from design.json, or the netlists as given
# In RTL mode a replacement stands in for the listed file of the same name.
design_files=()
if [ "$mode" = rtl ]; then
  command -v python3 >/dev/null || fail "python3 is not on PATH"
  listed=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list of design.json"
  for replacement in "${files[@]}"; do
    [ -f "$replacement" ] || fail "missing replacement $replacement"
    grep -q "/$(basename "$replacement")\$" <<<"$listed" \
      || fail "$replacement replaces no file of design.json"
  done
  while read -r file; do
    for replacement in "${files[@]}"; do
      [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
    done
    design_files+=("$file")
  done <<<"$listed"
elif [ "$mode" = netlist ]; then
  [ ${#files[@]} -gt 0 ] || fail "no netlist given; usage: $usage"
  design_files=("${files[@]}")
else
  partition_database=${PARTITION_DATABASE:-build/flux_partition/final/flux_partition.odb}
  partition_verilog=${PARTITION_NETLIST:-${partition_database%.odb}.v}
  top_netlist=${TOP_NETLIST:-build/flux_readout/final/flux_readout.v}
  [ -f "$top_netlist" ] || fail "missing $top_netlist"

  # Take the partition's netlist as given, or beside its final database, or write it from the database
  # A Verilog file older than the database is stale, so it is written again.
  partition_netlist=$out/flux_partition.v
  if [ -n "${PARTITION_NETLIST:-}" ]; then
    [ -f "$partition_verilog" ] || fail "missing $partition_verilog"
    cp "$partition_verilog" "$partition_netlist" || fail "cannot copy $partition_verilog"
    echo "four-state: partition netlist $partition_verilog, as given"
  elif [ -f "$partition_verilog" ] && ! [ "$partition_verilog" -ot "$partition_database" ]; then
    cp "$partition_verilog" "$partition_netlist" || fail "cannot copy $partition_verilog"
    echo "four-state: partition netlist $partition_verilog"
  else
    [ -f "$partition_database" ] || fail "missing $partition_database"
    command -v laypnr >/dev/null || fail "laypnr is not on PATH"
    env DATABASE="$partition_database" NETLIST="$partition_netlist" \
      laypnr -no_init -threads 4 -exit tools/write_netlist.tcl > "$out/write_netlist.log" 2>&1 \
      || { tail -n 20 "$out/write_netlist.log"; fail "cannot write the netlist of $partition_database"; }
    echo "four-state: partition netlist written from $partition_database"
  fi
  cp "$top_netlist" "$out/flux_readout.v" || fail "cannot copy $top_netlist"
  top_netlist=$out/flux_readout.v

  # Cut the reset of the MBIST controller's done flop in a copy of the top
  # The flop holds its value until a run ends, so mbist_done should stay unknown.
  if [ $fault -eq 1 ]; then
    command -v python3 >/dev/null || fail "python3 is not on PATH"
    python3 tests/four_state/cut_reset.py "$top_netlist" 'u_mbist_controller.done$_DFFE_PP0P_' \
      "$out/flux_readout.cut.v" || fail "cannot write the copy with a cut reset"
    top_netlist=$out/flux_readout.cut.v
  fi
  design_files=("$top_netlist" "$partition_netlist")
fi

# Write the file list
list=$out/$mode.f
echo "-DFUNCTIONAL" > "$list" || fail "cannot write $list"
for file in "${kit_files[@]}" "${design_files[@]}" "$bench"; do
  [ -f "$file" ] || fail "missing $file"
  echo "$file" >> "$list"
done
echo "four-state: $mode with ${#design_files[@]} design files, seed $seed, file list $list"

# Run the bench
# The cells' specify blocks are left out, so the kit's cells run at zero delay in both modes.
log=$out/$mode.log
start=$SECONDS
poppy sim -f "$list" --top four_state_tb --seed "$seed" -nospecify \
  --threads 4 --build-threads 4 --cache "$out/cache" "${plusargs[@]}" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
echo "four-state: simulator ended after $((SECONDS - start)) s with exit code $status, log $log"

# Judge the run
# A pass needs the bench's verdict and a clean log, because a design assertion may report
# without ending the run.
if [ "$status" -eq 0 ] && grep -qx "four-state check passed" "$log" && ! grep -q "^ERROR" "$log"; then
  echo "FOUR-STATE PASS"
  exit 0
fi
reason=$(grep -m1 -o "four-state check failed: .*" "$log" | sed 's/^four-state check failed: //')
[ -n "$reason" ] || reason=$(grep -m1 -iE "error|fatal" "$log")
[ -n "$reason" ] || reason="simulator exited with code $status and no verdict"
fail "$reason"
