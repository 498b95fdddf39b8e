#!/usr/bin/env bash
# MBIST of the final netlists
set -u
cd "$(dirname "$0")/.."

check="MBIST NETLIST"
fail() {
  echo "$check FAIL: $*"
  exit 1
}

usage="tools/mbist_netlist.sh [--timed] [--fault | --bench TEST[,TEST...]]"
fault=0
timed=0
test_name=
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=1 ;;
    --timed) timed=1 ;;
    --bench)
      [ $# -gt 1 ] || fail "usage: $usage"
      test_name=$2
      shift
      ;;
    *) fail "usage: $usage" ;;
  esac
  shift
done
[ -z "$test_name" ] || [ $fault -eq 0 ] || fail "--fault and --bench exclude each other; usage: $usage"

# Pick the bench
# The main bench prints no release of its resets, so a watch bound into it does.
tag="mbist netlist"
bench_top=mbist_netlist_tb
bench_files=(tests/mbist_netlist/macro_watch.sv tests/mbist_netlist/mbist_netlist_tb.sv)
plusargs=()
passed="MBIST netlist check passed"
failed="MBIST netlist check failed: "
errors="^ERROR"
if [ -n "$test_name" ]; then
  check="BENCH NETLIST"
  tag="bench netlist"
  bench_top=flux_readout_tb
  read -r -a bench_files <<<"${BENCH_FILES:-tb/flux_bench_pkg.sv tb/flux_readout_tb.sv}"
  bench_files+=(tests/mbist_netlist/reset_watch.sv)
  read -r -a plusargs <<<"+test=$test_name ${BENCH_PLUSARGS:-}"
  passed="BENCH PASS"
  failed="BENCH FAIL: "
  errors="^ERROR\|\] ERROR "
fi

partition_database=${PARTITION_DATABASE:-build/flux_partition/final/flux_partition.odb}
partition_verilog=${PARTITION_NETLIST:-${partition_database%.odb}.v}
top_netlist=${TOP_NETLIST:-build/flux_readout/final/flux_readout.v}
corner=${CORNER:-fast}
gatecheck=${GATECHECK_DIR:-build/gatecheck}
out=$gatecheck/mbist_netlist
[ -n "$test_name" ] && out=$gatecheck/bench_${test_name//,/_}
[ $timed -eq 1 ] && out=${out}_timed_$corner
[ $fault -eq 1 ] && out=${out}_fault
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

# Take the partition's netlist as given, or beside its final database, or write it from the database
# A Verilog file older than the database is stale, so it is written again.
partition_netlist=$out/flux_partition.v
if [ -n "${PARTITION_NETLIST:-}" ]; then
  [ -f "$partition_verilog" ] || fail "missing $partition_verilog"
  cp "$partition_verilog" "$partition_netlist" || fail "cannot copy $partition_verilog"
  echo "$tag: partition netlist $partition_verilog, as given"
elif [ -f "$partition_verilog" ] && ! [ "$partition_verilog" -ot "$partition_database" ]; then
  cp "$partition_verilog" "$partition_netlist" || fail "cannot copy $partition_verilog"
  echo "$tag: partition netlist $partition_verilog"
else
  [ -f "$partition_database" ] || fail "missing $partition_database"
  command -v laypnr >/dev/null || fail "laypnr is not on PATH"
  env DATABASE="$partition_database" NETLIST="$partition_netlist" \
    laypnr -no_init -threads 4 -exit tools/write_netlist.tcl > "$out/write_netlist.log" 2>&1 \
    || { tail -n 20 "$out/write_netlist.log"; fail "cannot write the netlist of $partition_database"; }
  echo "$tag: partition netlist written from $partition_database"
fi
cp "$top_netlist" "$out/flux_readout.v" || fail "cannot copy $top_netlist"
top_netlist_source=$top_netlist
top_netlist=$out/flux_readout.v

# Stick one read data bit of the event FIFO's macro in a copy of the top
# Only MBIST_FAIL bit 28 should then be set.
if [ $fault -eq 1 ] && [ $timed -eq 0 ]; then
  python3 tests/mbist_netlist/stick_bit.py "$top_netlist" u_event_fifo.u_memory.u_macro A_DOUT 5 1 \
    "$out/flux_readout.stuck.v" || fail "cannot write the copy with a stuck bit"
  top_netlist=$out/flux_readout.stuck.v
fi

# Write the delays of both levels in the MBIST mode at one corner and join them
timing=(-nospecify)
if [ $timed -eq 1 ]; then
  case "$corner" in
    fast) delays=min ;;
    slow) delays=max ;;
    *) fail "CORNER must be fast or slow, not $corner" ;;
  esac
  command -v laypnr >/dev/null || fail "laypnr is not on PATH"
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  views=${PARTITION_VIEWS:-build/flux_partition/views}
  top_database=${TOP_DATABASE:-${top_netlist_source%.v}.odb}
  start=$SECONDS
  for level in flux_partition flux_readout; do
    database=$partition_database
    [ $level = flux_readout ] && database=$top_database
    [ -f "$database" ] || fail "missing $database"
    env LEVEL=$level MODE=mbist CORNER="$corner" DATABASE="$database" VIEWS="$views" \
      SPEF="$out/$level.$corner.spef" SDF="$out/$level.$corner.sdf" \
      laypnr -no_init -threads 4 -exit tests/scan_shift/write_sdf.tcl > "$out/$level.$corner.sdf.log" 2>&1 \
      || { tail -n 20 "$out/$level.$corner.sdf.log"; fail "cannot write the $corner SDF of $level"; }
  done
  rm -rf "$out/joined"
  mkdir -p "$out/joined" || fail "cannot make $out/joined"
  python3 tests/scan_shift/merge_sdf.py "$out/flux_readout.$corner.sdf" "$out/flux_partition.$corner.sdf" \
    "$out/joined" || fail "cannot join the SDF files"
  echo "$tag: SDF of both levels written and joined in $((SECONDS - start)) s"

  # Take out the checks of the scan data pins
  # Scan stays off through the run, so SCD selects nothing, but the kit's model checks it
  # whatever SCE holds. Where a chain passes from the APB domain to the core domain, SCD
  # changes at any time against the clock. The model's own zero limits stay in place.
  python3 tests/mbist_netlist/drop_scan_checks.py "$out/joined/flux_readout.sdf" "$out"/joined/u_partition_[0-3].sdf \
    || fail "cannot take out the scan data checks"

  # Slow one wire of the MBIST controller in a copy of the top's SDF
  # The wire into the D pin of bist_addr[0] gets 6 ns more, so the bit lands after the next
  # edge and is taken a cycle late, without a timing check seeing it. Every macro should fail.
  top_sdf=$out/joined/flux_readout.sdf
  if [ $fault -eq 1 ]; then
    python3 tests/mbist_netlist/slow_wire.py "$top_sdf" 'u_mbist_controller.bist_addr[0]$_DFFE_PP0P_' D 6.0 \
      "$out/joined/flux_readout.slow.sdf" || fail "cannot write the SDF copy with a slow wire"
    top_sdf=$out/joined/flux_readout.slow.sdf
  fi

  timing=(-sdf "$delays:$bench_top.dut=$top_sdf")
  for partition in 0 1 2 3; do
    timing+=(-sdf "$delays:$bench_top.dut.u_partition_$partition=$out/joined/u_partition_$partition.sdf")
  done
  # Let the timing checks report without setting X, and judge the report after the run
  # A synchronizer's first stage that goes X would spread it through the design, where a real
  # flop settles to 0 or 1.
  rm -f "$out/violations.txt"
  timing+=(+neg_tchk -tchk_report "$out/violations.txt")
  echo "$tag: $corner corner, $delays delays of the joined SDF"
fi

# Write the file list
run=mbist
[ -n "$test_name" ] && run=bench
list=$out/$run.f
echo "-DFUNCTIONAL" > "$list"
for file in "${kit_files[@]}" "$top_netlist" "$partition_netlist" "${bench_files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
  echo "$file" >> "$list"
done
echo "$tag: file list $list"

# Run the bench
# Without SDF the cells' specify blocks are left out, so the kit's cells run at zero delay.
log=$out/$run.log
start=$SECONDS
poppy sim -f "$list" --top $bench_top "${timing[@]}" --threads 4 --build-threads 4 --cache "$out/cache" \
  "${plusargs[@]}" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
echo "$tag: simulator ended after $((SECONDS - start)) s with exit code $status, log $log"

# Require every SDF file to match every cell
reason=""
if [ $timed -eq 1 ]; then
  [ "$(grep -c '^\[sdf\].*(0 not found, 0 CELLTYPE mismatch).*parse errors 0' "$log")" -eq 5 ] \
    || reason="an SDF file did not match every cell"
fi

# Judge the timing violations from the release of the resets on
# Rows before the release come from the X start settling through the logic while both resets
# are held. The first stage of a synchronizer takes asynchronous data, and both stages of a
# reset synchronizer see the raw reset, so their rows are counted but allowed.
if [ $timed -eq 1 ] && [ -z "$reason" ]; then
  release_ns=$(sed -n 's/^\[\([0-9.]*\) ns\] resets released$/\1/p' "$log" | head -n 1)
  if [ -z "$release_ns" ]; then
    reason="no release of the resets in $log"
  elif ! [ -f "$out/violations.txt" ]; then
    reason="no violation report $out/violations.txt"
  else
    # Take the spans in which the main bench holds a reset low
    # The bench asserts core_rst_n and presetn at any phase of the clocks, so a flop can see its
    # data change just before its edge where that data comes from flops that the reset clears.
    # Such rows are counted but allowed while the reset of the flop's own domain is low, the
    # core's for every flop but the APB bridge's.
    spans=/dev/null
    if [ -n "$test_name" ]; then
      spans=$out/resets.txt
      awk '/^\[[0-9.]+ ns\] (core_rst_n|presetn) [01xz]$/ {
          split($0, word, /[][ ]+/)
          time = word[2] * 1000
          if (word[5] != "1" && !(word[4] in start)) start[word[4]] = time
          if (word[5] == "1" && (word[4] in start)) { print word[4], start[word[4]], time; delete start[word[4]] }
        }
        END { for (name in start) print name, start[name], "end" }' "$log" > "$spans" \
        || fail "cannot read the resets of $log"
    fi
    summary=$(awk -F'\t' -v release="$release_ns" '
      function held(time, instance,    span, apb) {
        apb = instance ~ /\.u_apb_bridge\./
        for (span = 1; span <= spans; span++)
          if ((reset[span] == "presetn") == apb && time >= from[span] && (to[span] == "end" || time <= to[span]))
            return 1
        return 0
      }
      FILENAME == ARGV[1] { split($0, word, " "); spans++; reset[spans] = word[1]; from[spans] = word[2]
        to[spans] = word[3]; next }
      FNR == 1 { if ($1 != "t" || $2 != "instance" || $4 != "check") bad++; next }
      $1 !~ /^[0-9]+$/ || NF < 8 { bad++; next }
      $1 < release * 1000 { early++; next }
      $2 ~ /\.u_[a-z_]+_sync\.stage_1\$/ && $4 ~ /setup|hold/ { allowed++; next }
      $2 ~ /\.u_(core|apb)_reset\.stage_[12]\$/ && $4 ~ /recovery|removal|recrem/ { allowed++; next }
      held($1, $2) { in_reset++; next }
      { judged++; if (!first) first = $2 " " $4 " at " $1 " ps" }
      END { printf "%d %d %d %d %d %s\n", bad, early, allowed, in_reset, judged, first }' \
      "$spans" "$out/violations.txt")
    read -r unparsed early allowed in_reset judged first <<<"$summary"
    [[ "$unparsed $in_reset $judged" =~ ^[0-9]+\ [0-9]+\ [0-9]+$ ]] || fail "cannot read $out/violations.txt"
    held_text=""
    [ -n "$test_name" ] && held_text=", $in_reset while the reset of their domain was low"
    echo "$tag: timing violations $early before the release at $release_ns ns (not judged)," \
      "$allowed at synchronizers$held_text, $judged others"
    if [ "$unparsed" -gt 0 ]; then
      reason="$unparsed unparsed lines in $out/violations.txt"
    elif [ "$judged" -gt 0 ]; then
      reason="$judged timing violations, the first at $first, see $out/violations.txt"
    fi
  fi
fi
# Judge the bench
# The main bench prints each mismatch as an ERROR line after its time stamp.
if [ -z "$reason" ] && [ "$status" -eq 0 ] && grep -qx "$passed" "$log" && ! grep -q "$errors" "$log"; then
  echo "$check PASS"
  exit 0
fi
[ -n "$reason" ] || reason=$(grep -m1 -o "$failed.*" "$log" | sed "s/^$failed//")
if [ -n "$test_name" ] && grep -q "\] ERROR " "$log"; then
  reason="${reason:+$reason, }first $(grep -m1 -o "\] ERROR .*" "$log" | sed 's/^\] ERROR //')"
fi
[ -n "$reason" ] || reason=$(grep -m1 -iE "error|fatal" "$log")
[ -n "$reason" ] || reason="simulator exited with code $status and no verdict"
fail "$reason"
