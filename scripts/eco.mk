# Release 1.1: the trigger polarity ECO on the released partition

.PHONY: eco-source

ECO := build/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json $(wildcard designs/*.json) $(shell find rtl tb model tests -type f | sort)

$(eval $(call digest,$(ECO)/source_inputs.sha,$(ECO_COPIED) $(ECO_PATCHES) scripts/eco_designs.py,))

# Apply the patches to a copy of the frozen sources
# The design files of the copy name its own sources, so that the sign-off
# configurations of release 1.1 read the patched RTL and bench.
$(ECO_SOURCE)/designs/flux_partition.json: $(ECO)/source_inputs.sha
	@echo "eco: patched sources"
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r --parents $(ECO_COPIED) $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE).new -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_designs.py $(ECO_SOURCE).new $(ECO_SOURCE)
	mv $(ECO_SOURCE).new $(ECO_SOURCE)

eco-source: $(ECO_SOURCE)/designs/flux_partition.json
