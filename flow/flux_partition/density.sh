#!/usr/bin/env bash
# Density rules of the kit on a GDS
# Words: GDS, run folder, summary.
set -euo pipefail
gds=$1
run=$2
summary=$3
mkdir -p "$run"

echo "density: $gds"
status=0
python3 "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py" --path="$gds" --topcell=flux_partition \
  --density_only --density_thr=4 --run_dir="$run" > "$run/run.log" 2>&1 || status=$?

# Keep the table of densities and the broken rules
{
  grep -o "[A-Za-z0-9]* *Density % = .*" "$run/run.log" || true
  python3 - "$run" <<'PY'
import collections, glob, re, sys
markers = collections.Counter()
for path in glob.glob(f"{sys.argv[1]}/*.lyrdb"):
    markers.update(re.findall(r"<category>'?([^<']*)'?</category>", open(path).read()))
print("density markers " + (", ".join(f"{rule} {count}" for rule, count in sorted(markers.items())) or "none"))
PY
} > "$summary"
exit $status
