#!/usr/bin/env bash
# MBIST of the final netlists
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "MBIST NETLIST FAIL: $*"
  exit 1
}

usage="tools/mbist_netlist.sh [--fault]"
fault=0
case "${1:-}" in
  "") ;;
  --fault) fault=1 ;;
  *) fail "usage: $usage" ;;
esac

partition_database=${PARTITION_DATABASE:-build/flux_partition/final/flux_partition.odb}
partition_verilog=${partition_database%.odb}.v
top_netlist=${TOP_NETLIST:-build/flux_readout/final/flux_readout.v}
out=build/gatecheck/mbist_netlist
[ $fault -eq 1 ] && out=build/gatecheck/mbist_netlist_fault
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
for file in "${kit_files[@]}" "$top_netlist"; do
  [ -f "$file" ] || fail "missing $file"
done

# Take the partition's netlist beside its final database, or write it from the database
# A Verilog file older than the database is stale, so it is written again.
partition_netlist=$out/flux_partition.v
if [ -f "$partition_verilog" ] && ! [ "$partition_verilog" -ot "$partition_database" ]; then
  cp "$partition_verilog" "$partition_netlist" || fail "cannot copy $partition_verilog"
  echo "mbist netlist: partition netlist $partition_verilog"
else
  [ -f "$partition_database" ] || fail "missing $partition_database"
  command -v laypnr >/dev/null || fail "laypnr is not on PATH"
  env DATABASE="$partition_database" NETLIST="$partition_netlist" \
    laypnr -no_init -threads 4 -exit tools/write_netlist.tcl > "$out/write_netlist.log" 2>&1 \
    || { tail -n 20 "$out/write_netlist.log"; fail "cannot write the netlist of $partition_database"; }
  echo "mbist netlist: partition netlist written from $partition_database"
fi
cp "$top_netlist" "$out/flux_readout.v" || fail "cannot copy $top_netlist"
top_netlist=$out/flux_readout.v

# Stick one read data bit of the event FIFO's macro in a copy of the top
# Only MBIST_FAIL bit 28 should then be set.
if [ $fault -eq 1 ]; then
  python3 tests/mbist_netlist/stick_bit.py "$top_netlist" u_event_fifo.u_memory.u_macro A_DOUT 5 1 \
    "$out/flux_readout.stuck.v" || fail "cannot write the copy with a stuck bit"
  top_netlist=$out/flux_readout.stuck.v
fi

# Write the file list
list=$out/mbist.f
echo "-DFUNCTIONAL" > "$list"
for file in "${kit_files[@]}" "$top_netlist" "$partition_netlist" \
  tests/mbist_netlist/macro_watch.sv tests/mbist_netlist/mbist_netlist_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
  echo "$file" >> "$list"
done
echo "mbist netlist: file list $list"

# Run the bench
# The cells' specify blocks are left out, so the kit's cells run at zero delay.
log=$out/mbist.log
start=$SECONDS
poppy sim -f "$list" --top mbist_netlist_tb -nospecify --threads 4 --build-threads 4 --cache "$out/cache" \
  2>&1 | tee "$log"
status=${PIPESTATUS[0]}
echo "mbist netlist: simulator ended after $((SECONDS - start)) s with exit code $status, log $log"

# Judge the run
if [ "$status" -eq 0 ] && grep -qx "MBIST netlist check passed" "$log" && ! grep -q "^ERROR" "$log"; then
  echo "MBIST NETLIST PASS"
  exit 0
fi
reason=$(grep -m1 -o "MBIST netlist check failed: .*" "$log" | sed 's/^MBIST netlist check failed: //')
[ -n "$reason" ] || reason=$(grep -m1 -iE "error|fatal" "$log")
[ -n "$reason" ] || reason="simulator exited with code $status and no verdict"
fail "$reason"
