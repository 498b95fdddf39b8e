#!/usr/bin/env bash
# Equivalence check against the RTL
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "EQUIVALENCE FAIL: $*"
  exit 1
}

usage="tools/equivalence.sh partition|top NETLIST.v|DATABASE.odb RUN"
level=${1:-}
netlist=${2:-}
run=${3:-}
[ -n "$netlist" ] && [ -n "$run" ] || fail "usage: $usage"
budget=${EQUIV_BUDGET:-300}
golden=${EQUIV_GOLDEN:-}
threads=4

# Settings of each level
# The partition's event queue reads past the end of its ring, which no state
# after reset reaches, so an x of its RTL may take any value. The top keeps
# x free.
case "$level" in
  partition)
    top=flux_partition
    file_list=${EQUIV_FILE_LIST:-designs/flux_partition.json}
    clocks="'core_clk'"
    golden_x=dont_care
    stages=${EQUIV_STAGES-build/flux_partition/synth/flux_partition.stages}
    ;;
  top)
    top=flux_readout
    file_list=${EQUIV_FILE_LIST:-design.json}
    clocks="'core_clk', 'pclk'"
    golden_x=free
    stages=${EQUIV_STAGES-}
    ;;
  *) fail "usage: $usage" ;;
esac

# Take a netlist as the golden in place of the RTL
# A netlist holds the kit's cells and no x, and the synthesis stages lead
# from the RTL, so they are no hints here. Synthesis keeps every register
# under its own name and polarity, so the registers of two netlists are
# paired one to one.
claim="mode: replace"
if [ -n "$golden" ]; then
  golden_x=free
  stages=
  claim="registers: paired"
fi

# Find the tools and the kit
for tool in gatesyn eqcheck python3; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$(readlink -f "$PDK_ROOT")/ihp-sg13g2/libs.ref
libraries=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# Check the inputs
[ -f "$file_list" ] || fail "missing file list $file_list"
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$file_list") \
  || fail "cannot read the file list of $file_list"
for file in "${libraries[@]}" "${sources[@]}" "$netlist" $golden; do
  [ -f "$file" ] || fail "missing $file"
done
if [ -n "$stages" ]; then
  [ -f "$stages/ladder.txt" ] || fail "missing synthesis stages $stages (synthesize again)"
fi

# Work in the resolved folder
# The checker refuses paths through symbolic links and inputs in its own
# folder, so the inputs lie one folder below it.
folder=${EQUIV_DIR:-build/equivalence}/$top/$run
mkdir -p "$folder" || fail "cannot make $folder"
work=$(readlink -f "$folder")
inputs=$work/inputs
rm -rf "$inputs" "$work"/eqcheck.* "$work"/report.json "$work/job.yaml"
mkdir -p "$inputs" || fail "cannot make $inputs"
if [ -n "$golden" ]; then
  echo "equivalence: $top netlist $golden against $netlist"
else
  echo "equivalence: $top RTL (${#sources[@]} files of $file_list) against $netlist"
fi
echo "equivalence: scan_en held at 0, scan_out left out, clocks $clocks, golden x $golden_x, budget $budget s"

# Write the netlist of a layout database
if [[ "$netlist" == *.odb ]]; then
  command -v laypnr >/dev/null || fail "laypnr is not on PATH"
  written=$work/$top.v
  env DATABASE="$netlist" NETLIST="$written" laypnr -no_init -threads $threads -exit tools/write_netlist.tcl \
    > "$work/write_netlist.log" 2>&1 || { tail -n 20 "$work/write_netlist.log"; fail "cannot write the netlist of $netlist"; }
  echo "equivalence: netlist written from the database to $written"
  netlist=$written
fi

# Write the reference from the RTL
options=()
for library in "${libraries[@]}"; do
  options+=(--lib "$library")
done
[ "$level" = top ] && options+=(--blackbox flux_partition)
gatesyn ref --top $top "${options[@]}" --remove-port scan_out --threads $threads \
  --findings "$inputs/reference.findings" -o "$inputs/reference.v" "${sources[@]}" > "$work/reference.log" 2>&1 \
  || { tail -n 20 "$work/reference.log"; fail "cannot write the reference"; }
echo "equivalence: reference written, findings of x: $(grep -c '^x ' "$inputs/reference.findings")"

# Copy the netlist without the scan outputs
# At the top the partitions' scan inputs are tied low in both designs, so
# that the chains that the layout stitches through them are not compared.
# The partition's own check shows that these inputs change none of its
# other outputs while scan_en is low.
ties=()
[ "$level" = top ] && ties=(--tie-input flux_partition.scan_in --boxes "$inputs/reference.v.boxes")
python3 tools/equivalence_copy.py "$netlist" "$inputs/netlist.v" --top $top --drop-output scan_out "${ties[@]}" \
  || fail "cannot copy the netlist"
if [ "$level" = top ]; then
  python3 tools/equivalence_copy.py "$inputs/reference.v" "$inputs/reference_tied.v" --top $top "${ties[@]}" \
    && mv "$inputs/reference_tied.v" "$inputs/reference.v" || fail "cannot tie the reference's box pins"
fi

# Copy the golden netlist as the candidate is copied
design1="'inputs/reference.v', 'inputs/reference.v.boxes'"
coarse_cells=true
if [ -n "$golden" ]; then
  python3 tools/equivalence_copy.py "$golden" "$inputs/golden.v" --top $top --drop-output scan_out "${ties[@]}" \
    || fail "cannot copy the golden netlist"
  design1="'inputs/golden.v', 'inputs/reference.v.boxes'"
  coarse_cells=false
fi

# Give the synthesis stages as hints
hints=
if [ -n "$stages" ]; then
  cp -r "$stages" "$inputs/stages" || fail "cannot copy $stages"
  hints="hints: ['inputs/stages']"
fi

# Write the job
# The pulse rule is off, because the top has two clocks and the partition's
# flops that reset to 1 hold the complement, for which the rule finds no
# partner.
kit_libraries=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF || fail "cannot write the job"
input_paths:
  - [$design1]
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${kit_libraries%, }]
$claim
golden_x: $golden_x
coarse_cells: $coarse_cells
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
$hints
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Run the checker
start=$SECONDS
(cd "$work" && eqcheck --config job.yaml) 2>&1 | tee "$work/eqcheck.out" | grep --line-buffered "search is at work"
status=${PIPESTATUS[0]}
echo "equivalence: checker ended after $((SECONDS - start)) s with exit code $status, log $work/eqcheck.out"

# List the registers that the checker paired under other names
if [ -n "$golden" ] && [ -f "$work/report.json" ]; then
  python3 -c '
import json, sys
registers = json.load(open(sys.argv[1])).get("registers")
if not registers:
    sys.exit(0)
unpaired = registers.get("unpaired") or ["?", "?"]
print("equivalence: registers paired %s, unpaired %s in the golden and %s in the netlist, renamed %s"
      % (registers.get("paired"), unpaired[0], unpaired[1], registers.get("renamed_count")))
for golden, candidate in registers.get("renamed", []):
    print("equivalence: register %s paired with %s" % (golden, candidate))' "$work/report.json" \
    || fail "cannot read $work/report.json"
fi

# Judge the run
verdict=$(grep -m1 -o "Verdict: .*" "$work/eqcheck.out")
[ -n "$verdict" ] || verdict="no verdict, exit code $status"
if [ "$status" -eq 0 ]; then
  echo "EQUIVALENCE PASS: $top $run, $verdict"
  exit 0
fi
grep -h "Found difference\|diagnosis:" "$work/eqcheck.out" | head -n 12
fail "$top $run, $verdict"
