#!/usr/bin/env python3
# Copy of a GDS with another GDS added to its cells

import sys

import klayout.db as db

source, extra, target = sys.argv[1:4]

# Read both into one layout, which adds a cell's shapes to those of the
# cell of the same name already read
layout = db.Layout()
layout.read(source)
layout.read(extra)
layout.write(target)
print(f"gds add again: {extra} added to {source}, written to {target}")
