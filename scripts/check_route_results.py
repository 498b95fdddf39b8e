#!/usr/bin/env python3
"""Routed results of both levels against the pending list."""

import re
import sys
from pathlib import Path

# Routed reports of each level
LEVELS = {
    "flux_partition": {
        "checks": "build/flux_partition/final/checks.txt",
        "timing": sorted(Path("build/flux_partition/final").glob("timing.*.*.txt")) if Path("build/flux_partition/final").is_dir() else [],
    },
    "flux_readout": {
        "checks": "build/flux_readout/route/checks.txt",
        "timing": [Path("build/flux_readout/route/timing.txt")],
    },
}


def read_pending():
    rows = {}
    path = Path("signoff/pending")
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.partition(" ")
                rows[key] = reason.strip()
    return rows


def slacks(path):
    """Yield (mode_corner, kind, slack) from a timing summary."""
    text = path.read_text()
    found = []
    # summary of one mode and corner a file: timing.MODE.CORNER.txt
    match = re.match(r"timing\.(\w+)\.(\w+)\.txt$", path.name)
    if match:
        for kind in ("setup", "hold"):
            value = re.search(rf"(?:worst {kind} slack|{kind} worst slack)\s+(-?[\d.]+)", text)
            if not value:
                raise ValueError(f"{path}: no {kind} slack")
            found.append((f"{match[1]}_{match[2]}", kind, float(value[1])))
        return found
    # one line a mode and corner
    for line in text.splitlines():
        row = re.match(r"(\w+)\s+(\w+)\s+setup worst\s+(-?[\d.]+) ns.*hold worst\s+(-?[\d.]+) ns", line)
        if row:
            found.append((f"{row[1]}_{row[2]}", "setup", float(row[3])))
            found.append((f"{row[1]}_{row[2]}", "hold", float(row[4])))
    if not found:
        raise ValueError(f"{path}: no slack lines")
    return found


def main():
    pending = read_pending()
    misses = []
    errors = []
    for level, files in LEVELS.items():
        print(f"{level}:")
        checks = Path(files["checks"])
        if not checks.exists():
            errors.append(f"{level}: {checks} is missing")
        else:
            text = checks.read_text()
            for label, key in (("router rule markers", "router_drc"), ("signal nets with pins and no wire", "unrouted_nets"),
                               ("antenna violations", "antenna")):
                value = re.search(rf"^{label} (\d+)", text, re.M)
                if not value:
                    errors.append(f"{level}: no '{label}' line in {checks}")
                    continue
                print(f"  {label}: {value[1]}")
                if int(value[1]):
                    misses.append((f"{level}_{key}", f"{label} {value[1]}"))
        if not files["timing"]:
            errors.append(f"{level}: no timing report")
        for path in files["timing"]:
            if not Path(path).exists():
                errors.append(f"{level}: {path} is missing")
                continue
            try:
                for scene, kind, slack in slacks(Path(path)):
                    print(f"  {scene} {kind} worst slack {slack:+.3f} ns")
                    if slack < 0:
                        misses.append((f"{level}_{kind}_{scene}", f"{kind} slack {slack:+.3f} ns at {scene}"))
            except ValueError as fault:
                errors.append(str(fault))

    failed = list(errors)
    for key, text in misses:
        if key in pending:
            print(f"  listed  {key}: {text} ({pending[key]})")
        else:
            failed.append(f"{key}: {text}, not in signoff/pending")
    seen = {key for key, _ in misses}
    for key in pending:
        if re.match(r"flux_(partition|readout)_(router_drc|unrouted_nets|antenna|setup|hold)", key) and key not in seen:
            print(f"  note: {key} is listed in signoff/pending but passes in this run")
    for text in failed:
        print(f"FAIL {text}")
    print("route results: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
