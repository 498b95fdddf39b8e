# Top build rules

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top final-top gds-top check-floorplan-top drc-top \
  drc-extra-top antenna-strict-top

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
TOP_PARTITION_GDS ?= build/flux_partition/final/flux_partition.gds
TOP_ORFS_VARIABLES = PARTITION_VIEWS=$(abspath $(TOP_VIEWS)) PARTITION_GDS=$(abspath $(TOP_PARTITION_GDS)) \
  SDC_FILE=$(abspath $(TOP_FLOW_SDC))

# Route on a fixed thread count, so that runs repeat exactly
TOP_ROUTE_THREADS ?= $(ROUTE_THREADS)

TOP_KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

$(eval $(call digest,$(TOP)/synth/inputs.sha,design.json $(TOP_RTL) $(TOP_SDC) $(TOP_PARTITION_LEF) \
	$(TOP_PARTITION_LIBS) tools/synthesis.tcl tools/flow.mk,$(TOP_VERSIONS)))
$(eval $(call digest,$(TOP)/floorplan/inputs.sha,$(TOP_CONFIG) tools/flow.mk $(TOP_SDC) $(TOP_PARTITION_LEF) \
	$(TOP_PARTITION_LIBS) $(addprefix $(TOP_FLOW)/,tracks.tcl scan_swap.tcl floorplan.tcl io.tcl pdn.tcl pdn_finish.tcl layer_rc.tcl) $(PARTITION_FLOW)/kit_vias.tcl,$(TOP_VERSIONS)))
$(eval $(call digest,$(TOP)/place/inputs.sha,$(TOP_CONFIG) $(addprefix $(TOP_FLOW)/,scan_stitch.tcl place_repair.tcl),$(TOP_VERSIONS)))
$(eval $(call digest,$(TOP)/def_inputs.sha,$(TOP_FLOW)/write_def.tcl,$(TOP_VERSIONS)))
$(eval $(call digest,$(TOP)/place/timing_inputs.sha,$(TOP_SDC) $(TOP_PARTITION_LIBS) $(TOP_FLOW)/timing.tcl,$(TOP_VERSIONS)))
$(eval $(call digest,$(TOP)/image_inputs.sha,$(TOP_PARTITION_LEF) $(TOP_FLOW)/image.tcl,$(TOP_VERSIONS)))
$(eval $(call digest,$(TOP)/cts/inputs.sha,$(TOP_CONFIG) tools/flow.mk $(TOP_SDC) $(TOP_PARTITION_LIBS) \
	$(addprefix $(TOP_FLOW)/,cts_trunk.tcl clock_common.tcl clock_balance.tcl post_cts.tcl modes.tcl layout.sdc layout_scan_shift.sdc),$(TOP_VERSIONS)))
$(eval $(call digest,$(TOP)/grt/inputs.sha,$(TOP_CONFIG) tools/flow.mk \
	$(addprefix $(TOP_FLOW)/,pre_global_route.tcl post_global_route.tcl modes.tcl wire_rc.tcl layout.sdc layout_scan_shift.sdc),$(TOP_VERSIONS)))
$(eval $(call digest,$(TOP)/route/inputs.sha,$(TOP_CONFIG) tools/flow.mk \
	$(addprefix $(TOP_FLOW)/,post_detail_route.tcl clock_trim.tcl clock_common.tcl extraction.tcl modes.tcl layout.sdc layout_scan_shift.sdc) $(PARTITION_FLOW)/kit_vias.tcl,$(TOP_VERSIONS)))
$(eval $(call digest,$(TOP)/final/db_inputs.sha,$(TOP_CONFIG) tools/flow.mk $(TOP_PARTITION_LEF),$(TOP_VERSIONS)))
$(eval $(call digest,$(TOP)/final/inputs.sha,$(TOP_CONFIG) tools/flow.mk $(TOP_PARTITION_LEF) $(TOP_PARTITION_GDS) \
	scripts/merge_gds.py $(addprefix $(TOP_FLOW)/,fill.py image.tcl),$(TOP_VERSIONS)))
$(eval $(call digest,$(TOP)/timing_inputs.sha,$(TOP_SDC) $(TOP_PARTITION_LIBS) \
	$(addprefix $(TOP_FLOW)/,stage_timing.tcl clock_report.tcl clock_common.tcl extraction.tcl layer_rc.tcl) $(PARTITION_FLOW)/kit_vias.tcl,$(TOP_VERSIONS)))

synth-top: $(TOP)/synth/flux_readout.v
floorplan-top: $(TOP)/floorplan/flux_readout.def
place-top: $(TOP)/place/flux_readout.def $(TOP)/place/timing.txt $(TOP)/layout.png
cts-top: $(TOP)/cts/flux_readout.odb $(TOP)/cts/clock.txt $(TOP)/cts/timing.txt
grt-top: cts-top $(TOP)/grt/flux_readout.odb $(TOP)/grt/timing.txt
route-top: grt-top $(TOP)/route/flux_readout.odb $(TOP)/route/timing.txt $(TOP)/route/clock.txt
final-top: route-top $(TOP)/final/flux_readout.odb
gds-top: final-top $(TOP)/final/flux_readout.gds $(TOP)/final/flux_readout.png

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
	@grep -h "^scan stitch:" $(@D)/orfs.log | tail -n 1
	cp $(TOP_RESULTS)/scan_chains.txt $(@D)/scan_chains.txt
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

# Time a stage in each mode and corner, summary lines first
# $(1) stage, $(2) database, $(3) parasitics
top_timing = $(foreach mode,func scan_shift,$(foreach corner,slow fast,\
	$(call route_script,$(TOP_FLOW)/stage_timing.tcl,$(TOP)/$(1)/timing_$(mode)_$(corner).log,DATABASE=$(2) \
	  MODE=$(mode) CORNER=$(corner) PARASITICS=$(3) VIEWS=$(TOP_VIEWS) REPORT=$(TOP)/$(1)/timing_$(mode)_$(corner).txt) &&)) \
	{ head -qn 1 $(TOP)/$(1)/timing_*_*.txt; tail -qn +2 $(TOP)/$(1)/timing_*_*.txt; } > $(TOP)/$(1)/timing.txt && \
	head -qn 1 $(TOP)/$(1)/timing_*_*.txt

# Clock tree, balanced against the partitions' own latency, and repair
$(TOP)/cts/flux_readout.odb: $(TOP)/place/flux_readout.odb $(TOP)/cts/inputs.sha
	@echo "flow: top clock tree"
	cp $< $(TOP_RESULTS)/3_place.odb
	$(call orfs,$(TOP_CONFIG),$(TOP_ORFS),do-cts $(TOP_ORFS_VARIABLES)) \
	  > $(@D)/orfs.log 2>&1 || { tail -n 30 $(@D)/orfs.log; false; }
	@grep -h "^cts trunk:\|^clock balance: [^t]" $(@D)/orfs.log
	cp $(TOP_RESULTS)/4_cts.odb $@

$(TOP)/cts/clock.txt: $(TOP)/cts/flux_readout.odb $(TOP)/timing_inputs.sha
	@echo "flow: top clock figures"
	$(call route_script,$(TOP_FLOW)/clock_report.tcl,$(TOP)/cts/clock.log,DATABASE=$< REPORT=$@ VIEWS=$(TOP_VIEWS) \
	  PARASITICS=placement)
	@cat $@

$(TOP)/cts/timing.txt: $(TOP)/cts/flux_readout.odb $(TOP)/timing_inputs.sha
	@echo "flow: top timing behind the tree"
	@$(call top_timing,cts,$<,placement)

# Global route with antenna diodes at the partitions' edges, repair and
# antenna repair
$(TOP)/grt/flux_readout.odb: $(TOP)/cts/flux_readout.odb $(TOP)/grt/inputs.sha
	@echo "flow: top global route"
	cp $< $(TOP_RESULTS)/4_cts.odb
	$(call orfs,$(TOP_CONFIG),$(TOP_ORFS),do-grt $(TOP_ORFS_VARIABLES)) \
	  > $(@D)/orfs.log 2>&1 || { tail -n 30 $(@D)/orfs.log; false; }
	@grep -h "^pre global route:\|GRT-0096\|GRT-0097\|Total\s*[0-9]\|ANT-" $(@D)/orfs.log | tail -n 8
	cp $(TOP_RESULTS)/5_1_grt.odb $@

$(TOP)/grt/timing.txt: $(TOP)/grt/flux_readout.odb $(TOP)/timing_inputs.sha
	@echo "flow: top timing on the global routes"
	@$(call top_timing,grt,$<,global_routing)

# Detailed route and fill cells
$(TOP)/route/flux_readout.odb: $(TOP)/grt/flux_readout.odb $(TOP)/route/inputs.sha
	@echo "flow: top detailed route on $(TOP_ROUTE_THREADS) threads"
	cp $< $(TOP_RESULTS)/5_1_grt.odb
	$(call orfs,$(TOP_CONFIG),$(TOP_ORFS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  $(TOP_ORFS_VARIABLES) NUM_CORES=$(TOP_ROUTE_THREADS)) \
	  > $(@D)/orfs.log 2>&1 || { tail -n 30 $(@D)/orfs.log; false; }
	@grep -h "DRT-0199\|DRT-0198\|violations" $(@D)/orfs.log | tail -n 3
	cp $(TOP_RESULTS)/5_route.odb $@

$(TOP)/route/clock.txt: $(TOP)/route/flux_readout.odb $(TOP)/timing_inputs.sha
	@echo "flow: top clock figures on extracted wires"
	$(call route_script,$(TOP_FLOW)/clock_report.tcl,$(TOP)/route/clock.log,DATABASE=$< REPORT=$@ VIEWS=$(TOP_VIEWS) \
	  PARASITICS=extraction)
	@cat $@

$(TOP)/route/timing.txt: $(TOP)/route/flux_readout.odb $(TOP)/timing_inputs.sha
	@echo "flow: top timing on extracted wires"
	@$(call top_timing,route,$<,extraction)

# Final database, DEF and netlist
# The DEF and netlist are written with the database, so they share its rule.
$(TOP)/final/flux_readout.odb: $(TOP)/route/flux_readout.odb $(TOP)/final/db_inputs.sha
	@echo "flow: top final database"
	cp $< $(TOP_RESULTS)/5_route.odb
	$(call orfs,$(TOP_CONFIG),$(TOP_ORFS),do-finish $(TOP_ORFS_VARIABLES)) \
	  > $(@D)/orfs.log 2>&1 || { tail -n 30 $(@D)/orfs.log; false; }
	cp $(TOP_RESULTS)/6_final.def $(@D)/flux_readout.def
	cp $(TOP_RESULTS)/6_final.v $(@D)/flux_readout.v
	cp $(TOP_RESULTS)/6_final.odb $@

# The GDS merged with the memories and partitions, then metal and active fill
# The settings list the kit's GDS files ahead of the partition's, so its
# copies of kit cells are skipped in the merge. The merge reads the final
# DEF that the flow folder keeps beside the database.
$(TOP)/final/flux_readout.gds: $(TOP)/final/flux_readout.odb $(TOP)/final/inputs.sha
	@echo "flow: top GDS"
	@test -f $(TOP_PARTITION_GDS) || { echo "no partition GDS at $(TOP_PARTITION_GDS)"; false; }
	@$(call merge_gds,$(TOP_CONFIG),$(TOP_ORFS),flux_readout,$(@D)/merged.gds,$(@D)/merge.log,$(TOP_ORFS_VARIABLES))
	klayout -b -r $(TOP_FLOW)/fill.py -rd input=$(@D)/merged.gds -rd output=$(@D)/filled.gds \
	  -rd design=flux_readout > $(@D)/fill.log 2>&1 || { tail -n 20 $(@D)/fill.log; false; }
	@grep -h "^fill:" $(@D)/fill.log
	mv $(@D)/filled.gds $@

# Draw the routed top
$(TOP)/final/flux_readout.png: $(TOP)/final/flux_readout.gds $(TOP)/image_inputs.sha
	@echo "flow: top routed picture"
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP)/final/flux_readout.def IMAGE_PNG=$@ IMAGE_RESOLUTION=4.0 \
	  IMAGE_LEFS="$(TOP_KIT_LEFS) $(TOP_PARTITION_LEF)" \
	  openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(TOP)/final/image.log 2>&1 \
	  || { tail -n 20 $(TOP)/final/image.log; false; }

# Run the kit's DRC deck on the merged GDS
# The main rules and the density rules take about 50 minutes on four
# workers. The extra rules are left out, as at a release of this size.
drc-top: $(TOP)/final/flux_readout.gds
	@echo "flow: kit's DRC deck on the top GDS"
	python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$< --topcell=flux_readout \
	  --run_dir=$(TOP)/final/drc --mp=$(THREADS) --density_thr=1 --disable_extra_rules > $(TOP)/final/drc.log 2>&1 \
	  || { grep -h "Violated rules" $(TOP)/final/drc.log; false; }

# Run the kit's extra rules (its maximal deck: slits, filler, latch-up and
# recommended rules) on the merged GDS, apart from the main rules
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
drc-extra-top: $(TOP)/final/flux_readout.gds
	@echo "flow: kit's extra DRC rules on the top GDS"
	@mkdir -p $(TOP)/final/extra
	klayout -b -r $(KIT_DRC)/rule_decks/sg13g2_maximal.drc -rd input=$(abspath $<) -rd topcell=flux_readout \
	  -rd report=$(abspath $(TOP)/final/extra/extra.lyrdb) -rd log=$(abspath $(TOP)/final/extra/extra.log) \
	  -rd threads=$(THREADS) -rd run_mode=deep > $(TOP)/final/extra/klayout.log 2>&1 \
	  || { tail -n 20 $(TOP)/final/extra/klayout.log; false; }
	python3 scripts/marker_summary.py $(TOP)/final/extra/extra.lyrdb

# Run a stricter reading of the kit's antenna deck on the merged GDS
# The kit's deck passes a gate whose net reaches a diode at all, even when
# only a higher metal joins them, so a gate next to a partition's edge can
# pass with the diode beyond the edge. This reading counts a diode only on
# the net's own layers. The deck is rewritten at run time from the kit's.
antenna-strict-top: $(TOP)/final/flux_readout.gds
	@echo "flow: stricter antenna reading of the top GDS"
	@mkdir -p $(TOP)/final/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)/rule_decks'|" \
	  $(KIT_DRC)/rule_decks/antenna.drc > $(TOP)/final/antenna/strict.drc
	@test $$(diff $(KIT_DRC)/rule_decks/antenna.drc $(TOP)/final/antenna/strict.drc | grep -c '^>') -eq 4 \
	  || { echo "antenna: the kit's deck no longer has the lines that the stricter reading rewrites"; false; }
	klayout -b -r $(TOP)/final/antenna/strict.drc -rd input=$(abspath $<) -rd topcell=flux_readout \
	  -rd report=$(abspath $(TOP)/final/antenna/antenna.lyrdb) -rd log=$(abspath $(TOP)/final/antenna/antenna.log) \
	  -rd threads=$(THREADS) -rd run_mode=deep > $(TOP)/final/antenna/klayout.log 2>&1 \
	  || { tail -n 20 $(TOP)/final/antenna/klayout.log; false; }
	python3 scripts/marker_summary.py $(TOP)/final/antenna/antenna.lyrdb

# Read the top's supply grid with a fixed power in each partition
# A trial measurement, quicker than sign-off's drop analysis and without its
# workload; see the supply-grid run record.
GRID_TRIAL_POWER_MW ?= 113.6
GRID_TRIAL_DATABASE ?= $(TOP)/final/flux_readout.odb
.PHONY: grid-trial-top
grid-trial-top:
	@mkdir -p $(TOP)/grid_trial
	$(call route_script,$(TOP_FLOW)/grid_trial.tcl,$(TOP)/grid_trial/trial.log,DATABASE=$(GRID_TRIAL_DATABASE) \
	  VIEWS=$(TOP_VIEWS) POWER_MW=$(GRID_TRIAL_POWER_MW) REPORT=$(TOP)/grid_trial/report.txt)
	@cat $(TOP)/grid_trial/report.txt
