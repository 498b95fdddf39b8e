# Flux-ramp demodulator build

include tools/flow.mk

.PHONY: all synth-partition floorplan-partition place-partition congestion-partition views-partition FORCE
all: place-partition

# Keep a digest of a stage's inputs
# A stage is redone only when the content of its inputs changes, not their
# dates, so a fresh clone reuses the results under build/. Every prerequisite
# that is a source file therefore goes through a digest.
# $(1) digest, $(2) files, $(3) further words
define digest
$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Replace a result only when it differs
keep_if_same = if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# Draw a DEF with the open router, which renders without a window
picture = QT_QPA_PLATFORM=offscreen DEF=$(1) IMAGE=$(2) openroad -no_init -exit flow/flux_partition/picture.tcl > $(3) 2>&1 \
	|| { tail -n 20 $(3); false; }

# Partition
PARTITION := build/flux_partition
PARTITION_FLOW := flow/flux_partition
PARTITION_CONFIG := $(PARTITION_FLOW)/config.mk
PARTITION_ORFS := $(PARTITION)/orfs
PARTITION_RESULTS := $(PARTITION_ORFS)/results/ihp-sg13g2/flux_partition/base
PARTITION_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/flux_partition.json"))["files"]))')
PARTITION_SDC := $(sort $(wildcard constraints/flux_partition_*.sdc))
VERSIONS := $(tool_versions)

$(eval $(call digest,$(PARTITION)/synth/inputs.sha,designs/flux_partition.json $(PARTITION_RTL) $(PARTITION_SDC) tools/synthesis.tcl tools/flow.mk,$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/synth/flow_inputs.sha,$(PARTITION_CONFIG) tools/flow.mk,$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/floorplan/inputs.sha,$(PARTITION_CONFIG) $(PARTITION_SDC) \
	$(addprefix $(PARTITION_FLOW)/,tracks.tcl fastroute.tcl scan_swap.tcl io.tcl floorplan.tcl pdn.tcl),$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/place/inputs.sha,$(PARTITION_CONFIG) $(PARTITION_FLOW)/fastroute.tcl,$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/def_inputs.sha,$(PARTITION_FLOW)/write_def.tcl $(PARTITION_FLOW)/picture.tcl,$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/place/timing_inputs.sha,$(PARTITION_SDC) $(PARTITION_FLOW)/timing.tcl $(PARTITION_FLOW)/corner.tcl,$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/place/cells_inputs.sha,$(PARTITION_FLOW)/cells.tcl,$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/place/congestion_inputs.sha,$(PARTITION_SDC) \
	$(addprefix $(PARTITION_FLOW)/,congestion.tcl fastroute.tcl corner.tcl),$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/views/inputs.sha,$(PARTITION_SDC) $(PARTITION_FLOW)/views.tcl $(PARTITION_FLOW)/corner.tcl,$(VERSIONS)))

synth-partition: $(PARTITION)/synth/flux_partition.odb
floorplan-partition: $(PARTITION)/floorplan/flux_partition.def
place-partition: $(PARTITION)/place/flux_partition.def $(PARTITION)/place/timing.txt $(PARTITION)/place/cells.txt
congestion-partition: $(PARTITION)/place/congestion.txt
views-partition: $(PARTITION)/views/flux_partition.lef

# Synthesize with the layout's constraints
# A netlist that comes out the same keeps its date, and the stamp records the
# run, so the stages after it are not redone.
$(PARTITION)/synth/synthesis.stamp: $(PARTITION)/synth/inputs.sha
	@echo "synthesis: flux_partition"
	$(call synthesize,flux_partition,constraints/flux_partition_flow.sdc,$(@D)/flux_partition.v.new,$(PARTITION_RTL))
	@$(call keep_if_same,$(@D)/flux_partition.v)
	@grep -h "FLOW-040" $(@D)/synthesis.log
	@touch $@

$(PARTITION)/synth/flux_partition.v: $(PARTITION)/synth/synthesis.stamp ;

# Load the netlist into the stock flow
$(PARTITION)/synth/flux_partition.odb: $(PARTITION)/synth/flux_partition.v $(PARTITION)/synth/flow_inputs.sha
	@echo "flow: netlist into the database"
	$(call orfs,$(PARTITION_CONFIG),$(PARTITION_ORFS),do-yosys do-1_synth) > $(PARTITION)/synth/orfs.log 2>&1 \
	  || { tail -n 30 $(PARTITION)/synth/orfs.log; false; }
	cp $(PARTITION_RESULTS)/1_synth.odb $@

# Floorplan, scan swap, macros, pins and grid
$(PARTITION)/floorplan/flux_partition.odb: $(PARTITION)/synth/flux_partition.odb $(PARTITION)/floorplan/inputs.sha
	@echo "flow: floorplan"
	$(call orfs,$(PARTITION_CONFIG),$(PARTITION_ORFS),do-floorplan) > $(PARTITION)/floorplan/orfs.log 2>&1 \
	  || { tail -n 30 $(PARTITION)/floorplan/orfs.log; false; }
	cp $(PARTITION_RESULTS)/2_floorplan.odb $@

# Global and detailed placement
$(PARTITION)/place/flux_partition.odb: $(PARTITION)/floorplan/flux_partition.odb $(PARTITION)/place/inputs.sha
	@echo "flow: placement"
	$(call orfs,$(PARTITION_CONFIG),$(PARTITION_ORFS),do-place) > $(PARTITION)/place/orfs.log 2>&1 \
	  || { tail -n 30 $(PARTITION)/place/orfs.log; false; }
	cp $(PARTITION_RESULTS)/3_place.odb $@

# Write a stage's database as DEF, with a picture of it
$(PARTITION)/%/flux_partition.def: $(PARTITION)/%/flux_partition.odb $(PARTITION)/def_inputs.sha
	@echo "flow: DEF and picture of $*"
	$(call route_script,$(PARTITION_FLOW)/write_def.tcl,$(PARTITION)/$*/write_def.log,DATABASE=$< DEF=$@)
	$(call picture,$@,$(PARTITION)/$*/flux_partition.png,$(PARTITION)/$*/picture.log)

# Report placed timing at the slow corner
$(PARTITION)/place/timing.txt: $(PARTITION)/place/flux_partition.odb $(PARTITION)/place/timing_inputs.sha
	@echo "flow: placed timing"
	$(call route_script,$(PARTITION_FLOW)/timing.tcl,$(PARTITION)/place/timing.log,DATABASE=$< REPORT=$@ CORNER=slow)
	@grep -E "^(worst|total|hold)" $@

# Count the placed cells
$(PARTITION)/place/cells.txt: $(PARTITION)/place/flux_partition.odb $(PARTITION)/place/cells_inputs.sha
	$(call route_script,$(PARTITION_FLOW)/cells.tcl,$(PARTITION)/place/cells.log,DATABASE=$< REPORT=$@)
	@cat $@

# Route the placement globally to see its congestion
$(PARTITION)/place/congestion.txt: $(PARTITION)/place/flux_partition.odb $(PARTITION)/place/congestion_inputs.sha
	@echo "flow: global-route congestion"
	$(call route_script,$(PARTITION_FLOW)/congestion.tcl,$(PARTITION)/place/congestion.log,DATABASE=$< REPORT=$@ \
	  CORNER=slow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5)
	@grep -h "GRT-9010\|GRT-9011" $(PARTITION)/place/congestion.log; cat $@

# Abstract and timing views of the placed partition, one corner a session
$(PARTITION)/views/flux_partition.lef: $(PARTITION)/place/flux_partition.odb $(PARTITION)/views/inputs.sha
	@echo "flow: views"
	$(foreach corner,slow typ fast,$(call route_script,$(PARTITION_FLOW)/views.tcl,$(@D)/$(corner).log,DATABASE=$< VIEWS=$(@D) CORNER=$(corner)) &&) true

FORCE:

# Top level
-include flow/flux_readout/rules.mk

# Landing checks
include scripts/checks.mk
