# Release 1.1: the released top with the ECO partition

.PHONY: handoff eco-gds-top eco-check-layout eco-check-flat-timing eco-check-die eco-check-flat-ir eco-check-gds-cells \
	eco-handoff eco-check-handoff-lef eco-check-model eco-check-handoff-sdc

ECO_TOP := $(ECO)/flux_readout
ECO_TOP_ORFS := $(ECO_TOP)/orfs
ECO_TOP_RESULTS := $(ECO_TOP_ORFS)/results/ihp-sg13g2/flux_readout/base
ECO_CHECKS := $(ECO)/checks
ECO_HANDOFF := $(ECO)/handoff
ECO_PARTITION_RUN := build/signoff/partition_eco

# Name the released top and the ECO partition by their full path
# No rule matches these paths, so the targets below never start the flow of
# either level, and a missing layout stops make at once.
ECO_TOP_RELEASE := $(abspath build/flux_readout)
ECO_TOP_PARTITION := $(abspath $(ECO)/flux_partition)
ECO_TOP_VIEWS := $(ECO_TOP_PARTITION)/views
ECO_TOP_FLOW_VARIABLES := PARTITION_VIEWS=$(ECO_TOP_VIEWS) \
  PARTITION_GDS=$(ECO_TOP_PARTITION)/final/flux_partition.gds SDC_FILE=$(abspath $(TOP_FLOW_SDC))

$(eval $(call digest,$(ECO_TOP)/final/inputs.sha,$(TOP_CONFIG) tools/flow.mk $(ECO)/flux_partition/views/flux_partition.lef \
	$(ECO)/flux_partition/final/flux_partition.gds scripts/merge_gds.py $(TOP_FLOW)/fill.py,$(TOP_VERSIONS) $(shell klayout -v)))
$(eval $(call digest,$(ECO_TOP)/image_inputs.sha,$(ECO)/flux_partition/views/flux_partition.lef $(TOP_FLOW)/image.tcl,))

eco-gds-top: $(ECO_TOP)/final/flux_readout.odb $(ECO_TOP)/final/flux_readout.gds $(ECO_TOP)/final/flux_readout.png

# Copy the released top, whose layout release 1.1 keeps
# The die check reads the placed DEF too, for the starting utilization.
ECO_TOP_FILES := final/flux_readout.odb final/flux_readout.def final/flux_readout.v place/flux_readout.def
$(addprefix $(ECO_TOP)/,$(ECO_TOP_FILES)) &: $(addprefix $(ECO_TOP_RELEASE)/,$(ECO_TOP_FILES))
	@echo "eco: released top copied"
	@mkdir -p $(ECO_TOP)/final $(ECO_TOP)/place
	$(foreach file,$(ECO_TOP_FILES),cp $(ECO_TOP_RELEASE)/$(file) $(ECO_TOP)/$(file) &&) true

# Merge the released top's final DEF with the ECO partition's GDS, then fill
# The merge reads the final DEF from the flow folder, so a copy of it stands
# there. The settings take the partition's views and GDS from the variables.
$(ECO_TOP)/final/flux_readout.gds: $(ECO_TOP)/final/flux_readout.def $(ECO_TOP)/final/inputs.sha
	@echo "eco: top GDS"
	@$(foreach file,views/flux_partition.lef final/flux_partition.gds,test -f $(ECO_TOP_PARTITION)/$(file) \
	  || { echo "eco: no $(ECO_TOP_PARTITION)/$(file)"; exit 1; };)
	@mkdir -p $(ECO_TOP_RESULTS)
	cp $< $(ECO_TOP_RESULTS)/6_final.def
	@$(call merge_gds,$(TOP_CONFIG),$(ECO_TOP_ORFS),flux_readout,$(@D)/merged.gds,$(@D)/merge.log,$(ECO_TOP_FLOW_VARIABLES))
	klayout -b -r $(TOP_FLOW)/fill.py -rd input=$(@D)/merged.gds -rd output=$(@D)/filled.gds \
	  -rd design=flux_readout > $(@D)/fill.log 2>&1 || { tail -n 20 $(@D)/fill.log; false; }
	@grep -h "^fill:" $(@D)/fill.log
	mv $(@D)/filled.gds $@

# Draw the top with the ECO partition's abstract
$(ECO_TOP)/final/flux_readout.png: $(ECO_TOP)/final/flux_readout.gds $(ECO_TOP)/image_inputs.sha
	@echo "eco: top routed picture"
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_TOP)/final/flux_readout.def IMAGE_PNG=$@ IMAGE_RESOLUTION=4.0 \
	  IMAGE_LEFS="$(TOP_KIT_LEFS) $(ECO_TOP_VIEWS)/flux_partition.lef" \
	  openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(@D)/image.log 2>&1 \
	  || { tail -n 20 $(@D)/image.log; false; }

# Run a release check on the ECO layouts, with its results under build/eco
# A folder that the rules here write to as well is given by its full path,
# so that a release rule and one of these never name the same file.
# $(1) targets, $(2) further variables or options
eco_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) \
	CHECK_PARTITION=$(ECO_TOP_PARTITION) CHECK_TOP=$(abspath $(ECO_TOP)) CHECK_PARTITION_RUN=$(ECO_PARTITION_RUN) \
	FLAT_TIMING=$(ECO_CHECKS)/flat_timing DIE_FIGURES=$(ECO_CHECKS)/die FLAT_IR=$(abspath $(ECO_CHECKS))/flat_ir \
	GDS_CELLS=$(ECO_CHECKS)/gds_cells HANDOFF=$(ECO_HANDOFF) HANDOFF_LEF_CHECK=$(ECO_CHECKS)/handoff_lef \
	HANDOFF_SDC_CHECK=$(ECO_CHECKS)/handoff_sdc MODEL_CHECK=$(ECO_CHECKS)/model \
	HANDOFF_TOP_DB=$(abspath $(ECO_TOP))/final/flux_readout.odb \
	HANDOFF_PARTITION_DB=$(ECO_TOP_PARTITION)/final/flux_partition.odb $(2)

# Run every layout check, each to its end
eco-check-layout:
	@status=0; for check in eco-check-flat-timing eco-check-die eco-check-flat-ir eco-check-gds-cells; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; \
	echo "eco layout checks: $$([ $$status = 0 ] && echo passed || echo FAILED)"; exit $$status

eco-check-flat-timing: $(ECO_TOP)/final/flux_readout.odb
	@$(call eco_make,check-flat-timing)

eco-check-die: $(ECO_TOP)/final/flux_readout.def $(ECO_TOP)/place/flux_readout.def
	@$(call eco_make,check-die)

eco-check-gds-cells: $(ECO_TOP)/final/flux_readout.gds
	@$(call eco_make,check-gds-cells)

# Run the sign-off drop analysis of the top of release 1.1
# The release's rule runs the release configuration, so this one stands
# beside it with the configuration of release 1.1. As there, a run whose
# drop misses the top's own limit still serves.
$(ECO_CHECKS)/flat_ir/top/report.json: $(ECO_TOP)/final/flux_readout.def $(ECO_PARTITION_RUN)/report.json \
  signoff/flux_readout_eco.toml
	@mkdir -p $(ECO_CHECKS)/flat_ir
	@echo "eco: the top's drop analysis, some minutes"
	signoff run signoff/flux_readout_eco.toml --only ir -v -j $(THREADS) --out $(@D) > $(ECO_CHECKS)/flat_ir/top.log 2>&1 \
	  || grep -q "^SIGNOFF FAIL" $(ECO_CHECKS)/flat_ir/top.log || { tail -n 20 $(ECO_CHECKS)/flat_ir/top.log; false; }
	@grep -h "drop/" $(ECO_CHECKS)/flat_ir/top.log

# The release's rule for the drop run is held off, since the run above
# stands in its place.
eco-check-flat-ir: $(ECO_CHECKS)/flat_ir/top/report.json
	@$(call eco_make,check-flat-ir,-o $(abspath $(ECO_CHECKS))/flat_ir/top/report.json)

# Write the hand-off views of the current release, 1.1
# The views of release 1.0 come first under build/handoff, since the ECO
# starts from its layout; those of release 1.1 then stand under
# build/eco/handoff.
handoff: handoff-1.0
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-source eco-partition eco-handoff
	@echo "handoff: release 1.1 views in $(ECO_HANDOFF), release 1.0 views in $(HANDOFF)"

# Collect the hand-off views of release 1.1, as the release's handoff does
# The top's netlist, LEF and wires come from its final database, which
# release 1.1 keeps.
eco-handoff: eco-gds-top eco-check-gds-cells eco-check-handoff-lef
	@echo "eco: hand-off views"
	@mkdir -p $(ECO_HANDOFF)/flux_partition $(ECO_HANDOFF)/constraints
	@rm -f $(addprefix $(ECO_HANDOFF)/constraints/,$(notdir $(TOP_SDC)))
	$(call route_script,$(TOP_FLOW)/handoff_views.tcl,$(ECO_HANDOFF)/views.log,\
	  DATABASE=$(ECO_TOP)/final/flux_readout.odb OUT=$(ECO_HANDOFF))
	@$(call eco_make,handoff-timing)
	cp $(ECO_TOP)/final/flux_readout.gds $(ECO_HANDOFF)/
	cp $(ECO_TOP_PARTITION)/final/flux_partition.gds $(ECO_TOP_PARTITION)/final/flux_partition.def \
	  $(ECO_TOP_VIEWS)/flux_partition.lef $(ECO_HANDOFF)/flux_partition/
	$(call route_script,tools/write_netlist.tcl,$(ECO_HANDOFF)/partition_netlist.log,\
	  DATABASE=$(ECO_TOP_PARTITION)/final/flux_partition.odb NETLIST=$(ECO_HANDOFF)/flux_partition/flux_partition.v)
	@cd $(ECO_HANDOFF) && find . -type f ! -name '*.log' ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "eco: $$(wc -l < $(ECO_HANDOFF)/MANIFEST) files in $(ECO_HANDOFF)"
	@status=0; for check in eco-check-model eco-check-handoff-sdc; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; \
	echo "eco hand-off checks: $$([ $$status = 0 ] && echo passed || echo FAILED)"; exit $$status

# Write the top's abstract and hold it to the ECO top's DEF and GDS
# The release's rules name the top's folder as TOP, which points here at
# the ECO top. Its GDS is made above, so the release's rule for it is held
# off.
eco-check-handoff-lef: $(ECO_TOP)/final/flux_readout.gds $(ECO_TOP)/final/flux_readout.odb
	@$(call eco_make,check-handoff-lef,TOP=$(abspath $(ECO_TOP)) -o $(abspath $(ECO_TOP))/final/flux_readout.gds)

eco-check-model:
	@$(call eco_make,check-model)

eco-check-handoff-sdc:
	@$(call eco_make,check-handoff-sdc)
