#!/usr/bin/env python3
"""Point the design files of a patched copy at the copy's own sources."""
import json
import os
import sys

work, final = sys.argv[1], sys.argv[2]

# Rewrite each design file in place
for name in ["design.json", "designs/flux_partition.json", "designs/flux_readout.json"]:
    path = os.path.join(work, name)
    if not os.path.exists(path):
        continue
    design = json.load(open(path))
    copied = lambda file: os.path.join(final, file) if os.path.exists(os.path.join(work, file)) else file
    design["files"] = [copied(file) for file in design["files"]]
    design["bench"]["files"] = [copied(file) for file in design["bench"]["files"]]
    design["model"] = copied(design["model"])
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco: {name} reads {sum(file.startswith(final) for file in design['files'])} patched-copy sources")
