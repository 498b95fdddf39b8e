# Flux-ramp demodulator build

include tools/flow.mk

.PHONY: all synth-partition floorplan-partition place-partition congestion-partition route-partition gds-partition \
	views-partition FORCE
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

# Merge a level's final DEF with the GDS files that its flow settings list
# Each cell is read once, from the first file that defines it.
# $(1) settings, $(2) flow folder, $(3) design, $(4) output, $(5) log, $(6) further flow variables
merge_gds = { $(call orfs,$(1),$(2),do-klayout_tech do-klayout $(6)) > $(5) 2>&1 \
	  || { tail -n 30 $(5); false; }; } && \
	files="$$($(call orfs,$(1),$(2),print-GDS_FILES $(6)) | sed -n 's/^GDS_FILES: //p')" && \
	{ test -n "$$files" || { echo "merge: the flow settings list no GDS files"; false; }; } && \
	{ klayout -b -r scripts/merge_gds.py -rd tech_file=$(2)/objects/ihp-sg13g2/$(3)/base/klayout.lyt \
	  -rd def_file=$(2)/results/ihp-sg13g2/$(3)/base/6_final.def -rd design=$(3) -rd gds_files="$$files" \
	  -rd output=$(4) >> $(5) 2>&1 || { tail -n 20 $(5); false; }; } && \
	grep -h "^merge:" $(5)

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
	$(addprefix $(PARTITION_FLOW)/,tracks.tcl fastroute.tcl scan_swap.tcl io.tcl floorplan.tcl pdn.tcl pdn_finish.tcl),$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/place/inputs.sha,$(PARTITION_FLOW)/place.mk \
	$(addprefix $(PARTITION_FLOW)/,fastroute.tcl scan_stitch.tcl spares.tcl),$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/def_inputs.sha,$(PARTITION_FLOW)/write_def.tcl $(PARTITION_FLOW)/picture.tcl,$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/timing_inputs.sha,$(PARTITION_SDC) $(PARTITION_FLOW)/timing.tcl $(PARTITION_FLOW)/corner.tcl $(PARTITION_FLOW)/kit_vias.tcl,$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/cells_inputs.sha,$(PARTITION_FLOW)/cells.tcl,$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/checks_inputs.sha,$(PARTITION_FLOW)/check_route.tcl,$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/place/congestion_inputs.sha,$(PARTITION_SDC) \
	$(addprefix $(PARTITION_FLOW)/,congestion.tcl fastroute.tcl corner.tcl),$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/cts/inputs.sha,$(PARTITION_FLOW)/cts.mk $(PARTITION_SDC) tools/flow.mk \
	$(addprefix $(PARTITION_FLOW)/,cts_macros.tcl macro_clocks.tcl post_cts.tcl),$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/grt/inputs.sha,$(PARTITION_FLOW)/route.mk $(PARTITION_SDC) \
	$(addprefix $(PARTITION_FLOW)/,fastroute.tcl pre_global_route.tcl post_global_route.tcl),$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/route/inputs.sha,$(PARTITION_FLOW)/route.mk $(PARTITION_FLOW)/pre_detail_route.tcl tools/flow.mk,$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/eco/inputs.sha,$(PARTITION_SDC) \
	$(addprefix $(PARTITION_FLOW)/,eco.tcl corner.tcl kit_vias.tcl fastroute.tcl),$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/final/inputs.sha,$(PARTITION_FLOW)/finish.mk $(PARTITION_FLOW)/fill.json,$(VERSIONS)))
$(eval $(call digest,$(PARTITION)/final/merge_inputs.sha,$(PARTITION_CONFIG) scripts/merge_gds.py,$(VERSIONS) $(shell klayout -v)))
$(eval $(call digest,$(PARTITION)/final/fill_inputs.sha,$(PARTITION_FLOW)/fill_gds.py,$(VERSIONS) $(shell klayout -v)))
$(eval $(call digest,$(PARTITION)/final/picture_inputs.sha,$(PARTITION_FLOW)/picture_gds.py,$(shell klayout -v)))
$(eval $(call digest,$(PARTITION)/final/density_inputs.sha,$(PARTITION_FLOW)/density.sh,$(shell klayout -v)))
$(eval $(call digest,$(PARTITION)/views/inputs.sha,$(PARTITION_SDC) $(PARTITION_FLOW)/views.tcl $(PARTITION_FLOW)/corner.tcl $(PARTITION_FLOW)/kit_vias.tcl,$(VERSIONS)))

synth-partition: $(PARTITION)/synth/flux_partition.odb
floorplan-partition: $(PARTITION)/floorplan/flux_partition.def
place-partition: $(PARTITION)/place/flux_partition.def $(PARTITION)/place/timing.txt $(PARTITION)/place/cells.txt
congestion-partition: $(PARTITION)/place/congestion.txt
route-partition: $(PARTITION)/route/flux_partition.odb $(PARTITION)/route/cells.txt $(PARTITION)/route/checks.txt \
	$(PARTITION)/route/timing.func.slow.txt $(PARTITION)/route/timing.func.fast.txt
gds-partition: $(PARTITION)/final/flux_partition.gds $(PARTITION)/final/flux_partition.def $(PARTITION)/final/checks.txt \
	$(PARTITION)/final/flux_partition.png \
	$(PARTITION)/final/density.txt $(addprefix $(PARTITION)/final/timing.,$(addsuffix .txt,func.slow func.typ func.fast \
	mbist.slow scan_shift.slow scan_shift.fast))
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
	$(call orfs,$(PARTITION_CONFIG),$(PARTITION_ORFS),do-place $(PARTITION_ROUTER)) > $(PARTITION)/place/orfs.log 2>&1 \
	  || { tail -n 30 $(PARTITION)/place/orfs.log; false; }
	cp $(PARTITION_RESULTS)/scan_chains.txt $(@D)/scan_chains.txt
	cp $(PARTITION_RESULTS)/3_place.odb $@

# Clock tree, memory clocks and repair against the tree
$(PARTITION)/cts/flux_partition.odb: $(PARTITION)/place/flux_partition.odb $(PARTITION)/cts/inputs.sha
	@echo "flow: clock tree"
	cp $< $(PARTITION_RESULTS)/3_place.odb
	$(call orfs,$(PARTITION_CONFIG),$(PARTITION_ORFS),do-cts $(PARTITION_ROUTER)) > $(@D)/orfs.log 2>&1 \
	  || { tail -n 30 $(@D)/orfs.log; false; }
	@grep -h "^macro clocks:" $(@D)/orfs.log
	cp $(PARTITION_RESULTS)/4_cts.odb $@

# Global route with repair and antenna diodes
$(PARTITION)/grt/flux_partition.odb: $(PARTITION)/cts/flux_partition.odb $(PARTITION)/grt/inputs.sha
	@echo "flow: global route"
	cp $< $(PARTITION_RESULTS)/4_cts.odb
	$(call orfs,$(PARTITION_CONFIG),$(PARTITION_ORFS),do-grt $(PARTITION_ROUTER)) > $(@D)/orfs.log 2>&1 \
	  || { tail -n 30 $(@D)/orfs.log; false; }
	cp $(PARTITION_RESULTS)/5_1_grt.odb $@

# Decap, detailed route with antenna repair, and fill cells
$(PARTITION)/route/flux_partition.odb: $(PARTITION)/grt/flux_partition.odb $(PARTITION)/route/inputs.sha
	@echo "flow: detailed route"
	cp $< $(PARTITION_RESULTS)/5_1_grt.odb
	$(call orfs,$(PARTITION_CONFIG),$(PARTITION_ORFS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(PARTITION_ROUTER),$(ROUTE_THREADS)) \
	  > $(@D)/orfs.log 2>&1 || { tail -n 30 $(@D)/orfs.log; false; }
	@grep -h "^decap:" $(@D)/orfs.log
	cp $(PARTITION_RESULTS)/5_route.odb $@

# Write a stage's database as DEF, with a picture of it
# The routed layout is drawn from its GDS instead, small and with its signal
# metals.
$(PARTITION)/%/flux_partition.def: $(PARTITION)/%/flux_partition.odb $(PARTITION)/def_inputs.sha
	@echo "flow: DEF and picture of $*"
	$(call route_script,$(PARTITION_FLOW)/write_def.tcl,$(PARTITION)/$*/write_def.log,DATABASE=$< DEF=$@)
	$(if $(filter final,$*),,$(call picture,$@,$(PARTITION)/$*/flux_partition.png,$(PARTITION)/$*/picture.log))

# Report placed timing at the slow corner
$(PARTITION)/place/timing.txt: $(PARTITION)/place/flux_partition.odb $(PARTITION)/timing_inputs.sha
	@echo "flow: placed timing"
	$(call route_script,$(PARTITION_FLOW)/timing.tcl,$(PARTITION)/place/timing.log,DATABASE=$< REPORT=$@ CORNER=slow)
	@grep -E "^(worst|total|hold)" $@

# Report routed timing of one mode at one corner, as timing.MODE.CORNER.txt
define routed_timing
$(PARTITION)/$(1)/timing.%.txt: $(PARTITION)/$(1)/flux_partition.odb $(PARTITION)/timing_inputs.sha
	@echo "flow: timing of $$(basename $$*) at $$(subst .,,$$(suffix $$*)), $(1)"
	$$(call route_script,$(PARTITION_FLOW)/timing.tcl,$$(@:.txt=.log),DATABASE=$$< REPORT=$$@ \
	  MODE=$$(basename $$*) CORNER=$$(subst .,,$$(suffix $$*)) PARASITICS=extracted)
	@grep -E "^(worst|total|hold)" $$@
endef
$(foreach stage,route final,$(eval $(call routed_timing,$(stage))))

# Count the cells of a stage
$(PARTITION)/%/cells.txt: $(PARTITION)/%/flux_partition.odb $(PARTITION)/cells_inputs.sha
	$(call route_script,$(PARTITION_FLOW)/cells.tcl,$(PARTITION)/$*/cells.log,DATABASE=$< REPORT=$@)
	@cat $@

# Check the wires, antennas and placement of a routed stage
$(PARTITION)/%/checks.txt: $(PARTITION)/%/flux_partition.odb $(PARTITION)/checks_inputs.sha
	@echo "flow: routing checks of $*"
	$(call route_script,$(PARTITION_FLOW)/check_route.tcl,$(PARTITION)/$*/checks.log,DATABASE=$< REPORT=$@)
	@cat $@

# Route the placement globally to see its congestion
$(PARTITION)/place/congestion.txt: $(PARTITION)/place/flux_partition.odb $(PARTITION)/place/congestion_inputs.sha
	@echo "flow: global-route congestion"
	$(call route_script,$(PARTITION_FLOW)/congestion.tcl,$(PARTITION)/place/congestion.log,DATABASE=$< REPORT=$@ \
	  CORNER=slow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5)
	@grep -h "GRT-9010\|GRT-9011" $(PARTITION)/place/congestion.log; cat $@

# Load ECO on the extracted wires of the routed partition
$(PARTITION)/eco/flux_partition.odb: $(PARTITION)/route/flux_partition.odb $(PARTITION)/eco/inputs.sha
	@echo "flow: load ECO"
	$(call route_script,$(PARTITION_FLOW)/eco.tcl,$(@D)/eco.log,DATABASE=$< OUTPUT=$@.new WORK=$(@D) CORNER=slow)
	@grep -h "^eco:" $(@D)/eco.log
	mv $@.new $@

# Metal fill and final database
# The platform sets its own fill rules over those of the settings, so the
# partition's rules file is given on the command line.
$(PARTITION)/final/flux_partition.odb: $(PARTITION)/eco/flux_partition.odb $(PARTITION)/final/inputs.sha
	@echo "flow: metal fill and final database"
	cp $< $(PARTITION_RESULTS)/5_route.odb
	$(call orfs,$(PARTITION_CONFIG),$(PARTITION_ORFS),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	  FILL_CONFIG=$(PARTITION_FLOW)/fill.json) > $(@D)/orfs.log 2>&1 || { tail -n 30 $(@D)/orfs.log; false; }
	cp $(PARTITION_RESULTS)/6_final.odb $@

# Merge the final DEF with the cells' GDS
$(PARTITION)/final/merged.gds: $(PARTITION)/final/flux_partition.odb $(PARTITION)/final/merge_inputs.sha
	@echo "flow: GDS merge"
	@$(call merge_gds,$(PARTITION_CONFIG),$(PARTITION_ORFS),flux_partition,$(@D)/merging.gds,$(@D)/merge.log)
	mv $(@D)/merging.gds $@

# Add the fill that the database leaves out
$(PARTITION)/final/flux_partition.gds: $(PARTITION)/final/merged.gds $(PARTITION)/final/fill_inputs.sha
	@echo "flow: GDS fill"
	python3 $(PARTITION_FLOW)/fill_gds.py $(@D)/merged.gds $@.new > $(@D)/fill.log 2>&1 || { tail -n 20 $(@D)/fill.log; false; }
	mv $@.new $@

# Draw the finished layout
$(PARTITION)/final/flux_partition.png: $(PARTITION)/final/flux_partition.gds $(PARTITION)/final/picture_inputs.sha
	python3 $(PARTITION_FLOW)/picture_gds.py $< $@ > $(@D)/picture.log 2>&1 || { tail -n 20 $(@D)/picture.log; false; }

# Run the kit's density rules on the filled GDS
$(PARTITION)/final/density.txt: $(PARTITION)/final/flux_partition.gds $(PARTITION)/final/density_inputs.sha
	@echo "flow: density rules"
	$(PARTITION_FLOW)/density.sh $< $(@D)/density $@ > $(@D)/density.log 2>&1 || { tail -n 20 $@; false; }
	@cat $@

# Abstract and timing views of the routed partition, one corner a session
$(PARTITION)/views/flux_partition.lef: $(PARTITION)/final/flux_partition.odb $(PARTITION)/views/inputs.sha
	@echo "flow: views"
	$(foreach corner,slow typ fast,$(call route_script,$(PARTITION_FLOW)/views.tcl,$(@D)/$(corner).log,DATABASE=$< VIEWS=$(@D) CORNER=$(corner)) &&) true

FORCE:

# Top level
-include flow/flux_readout/rules.mk

# Landing checks
include scripts/checks.mk
include scripts/handoff.mk
include scripts/layout_checks.mk
include tests/gate_checks.mk
include tools/equivalence.mk
