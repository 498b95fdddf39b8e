# Top build rules

.PHONY: synth-top floorplan-top place-top check-floorplan-top

TOP := build/flux_readout
TOP_FLOW := flow/flux_readout
TOP_CONFIG := $(TOP_FLOW)/config.mk
TOP_ORFS := $(TOP)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/ihp-sg13g2/flux_readout/base
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC := $(sort $(wildcard constraints/flux_readout_*.sdc))
TOP_FLOW_SDC ?= constraints/flux_readout_flow.sdc
TOP_VERSIONS := $(or $(VERSIONS),$(tool_versions))

# Views of the partition
# Another folder of views can stand in for a trial, with the same file names.
TOP_VIEWS ?= build/flux_partition/views
TOP_PARTITION_LEF := $(TOP_VIEWS)/flux_partition.lef
TOP_PARTITION_LIBS := $(TOP_VIEWS)/flux_partition_slow.lib $(TOP_VIEWS)/flux_partition_fast.lib
TOP_ORFS_VARIABLES = PARTITION_VIEWS=$(abspath $(TOP_VIEWS)) SDC_FILE=$(abspath $(TOP_FLOW_SDC))

TOP_KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

$(eval $(call digest,$(TOP)/synth/inputs.sha,design.json $(TOP_RTL) $(TOP_SDC) $(TOP_PARTITION_LEF) \
	$(TOP_PARTITION_LIBS) tools/synthesis.tcl tools/flow.mk,$(TOP_VERSIONS)))
$(eval $(call digest,$(TOP)/floorplan/inputs.sha,$(TOP_CONFIG) tools/flow.mk $(TOP_SDC) $(TOP_PARTITION_LEF) \
	$(TOP_PARTITION_LIBS) $(addprefix $(TOP_FLOW)/,tracks.tcl scan_swap.tcl floorplan.tcl io.tcl pdn.tcl pdn_finish.tcl),$(TOP_VERSIONS)))
$(eval $(call digest,$(TOP)/place/inputs.sha,$(TOP_CONFIG) $(TOP_FLOW)/place_repair.tcl,$(TOP_VERSIONS)))
$(eval $(call digest,$(TOP)/def_inputs.sha,$(TOP_FLOW)/write_def.tcl,$(TOP_VERSIONS)))
$(eval $(call digest,$(TOP)/place/timing_inputs.sha,$(TOP_SDC) $(TOP_PARTITION_LIBS) $(TOP_FLOW)/timing.tcl,$(TOP_VERSIONS)))
$(eval $(call digest,$(TOP)/image_inputs.sha,$(TOP_PARTITION_LEF) $(TOP_FLOW)/image.tcl,$(TOP_VERSIONS)))

synth-top: $(TOP)/synth/flux_readout.v
floorplan-top: $(TOP)/floorplan/flux_readout.def
place-top: $(TOP)/place/flux_readout.def $(TOP)/place/timing.txt $(TOP)/layout.png

# Synthesize with the partition as a macro
# A netlist that comes out the same keeps its date, and the stamp records the
# run, so the stages after it are not redone.
$(TOP)/synth/synthesis.stamp: $(TOP)/synth/inputs.sha
	@echo "synthesis: flux_readout"
	$(call synthesize,flux_readout,$(TOP_FLOW_SDC),$(@D)/flux_readout.v.new,\
	  -block flux_partition $(TOP_VIEWS)/flux_partition_slow.lib $(TOP_PARTITION_LEF) $(TOP_RTL))
	@$(call keep_if_same,$(@D)/flux_readout.v)
	@grep -h "FLOW-040" $(@D)/synthesis.log
	@touch $@

$(TOP)/synth/flux_readout.v: $(TOP)/synth/synthesis.stamp ;

# Load the netlist into the stock flow, then floorplan, scan swap, macros,
# pins and grid
$(TOP)/floorplan/flux_readout.odb: $(TOP)/synth/flux_readout.v $(TOP)/floorplan/inputs.sha
	@echo "flow: top floorplan"
	$(call orfs,$(TOP_CONFIG),$(TOP_ORFS),do-yosys do-1_synth do-floorplan $(TOP_ORFS_VARIABLES)) \
	  > $(@D)/orfs.log 2>&1 || { tail -n 30 $(@D)/orfs.log; false; }
	@grep -h "^floorplan:\|^io: [0-9]* pins placed\|^pdn\|PSM-0040\|^scan swap:" $(@D)/orfs.log
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# Global placement, sizing, setup repair and detailed placement
$(TOP)/place/flux_readout.odb: $(TOP)/floorplan/flux_readout.odb $(TOP)/place/inputs.sha
	@echo "flow: top placement"
	$(call orfs,$(TOP_CONFIG),$(TOP_ORFS),do-place $(TOP_ORFS_VARIABLES)) \
	  > $(@D)/orfs.log 2>&1 || { tail -n 30 $(@D)/orfs.log; false; }
	cp $(TOP_RESULTS)/3_place.odb $@

# Write a stage's database as DEF
$(TOP)/%/flux_readout.def: $(TOP)/%/flux_readout.odb $(TOP)/def_inputs.sha
	@echo "flow: top DEF of $*"
	$(call route_script,$(TOP_FLOW)/write_def.tcl,$(TOP)/$*/write_def.log,DATABASE=$< DEF=$@)

# Report placed timing at the slow corner
$(TOP)/place/timing.txt: $(TOP)/place/flux_readout.odb $(TOP)/place/timing_inputs.sha
	@echo "flow: top placed timing"
	$(call route_script,$(TOP_FLOW)/timing.tcl,$(TOP)/place/timing.log,DATABASE=$< REPORT=$@ CORNER=slow VIEWS=$(TOP_VIEWS))
	@grep -E "^(worst|total|hold)" $@

# Draw the placed top
$(TOP)/layout.png: $(TOP)/place/flux_readout.def $(TOP)/image_inputs.sha
	@echo "flow: top picture"
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=3.5 \
	  IMAGE_LEFS="$(TOP_KIT_LEFS) $(TOP_PARTITION_LEF)" \
	  openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(TOP)/image.log 2>&1 \
	  || { tail -n 20 $(TOP)/image.log; false; }

# Check both levels' placed floorplans
# The partition's placed DEF is read as it stands, so this target never
# starts the partition's own flow.
check-floorplan-top: $(TOP)/place/flux_readout.def
	python3 scripts/check_floorplan.py \
	  --top $(TOP)/place/flux_readout.def --top-config $(TOP_CONFIG) \
	  --partition build/flux_partition/place/flux_partition.def --partition-config flow/flux_partition/config.mk \
	  --lef $(TOP_KIT_LEFS) $(TOP_PARTITION_LEF) \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
