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

# Partition of release 1.1
ECO_PARTITION := $(ECO)/flux_partition
ECO_FLOW := flow/flux_partition_eco
ECO_ORFS := $(ECO_PARTITION)/orfs
ECO_RESULTS := $(ECO_ORFS)/results/ihp-sg13g2/flux_partition/base
ECO_START := $(PARTITION)/final/flux_partition.odb
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
eco_sources = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: eco-partition eco-synth-partition

ECO_PATHS := $(foreach stage,before after,$(foreach corner,slow fast,$(ECO_PARTITION)/final/paths.$(stage).$(corner).txt))

$(eval $(call digest,$(ECO_PARTITION)/synth/inputs.sha,$(ECO)/source_inputs.sha $(PARTITION_SDC) tools/synthesis.tcl tools/flow.mk,$(VERSIONS)))
$(eval $(call digest,$(ECO_PARTITION)/plan_inputs.sha,$(ECO_FLOW)/find_nets.py tools/write_netlist.tcl,$(VERSIONS)))
$(eval $(call digest,$(ECO_PARTITION)/eco_inputs.sha,$(ECO_FLOW)/polarity.tcl $(PARTITION_FLOW)/fastroute.tcl \
	$(PARTITION_FLOW)/fill.json $(PARTITION_FLOW)/corner.tcl $(PARTITION_FLOW)/kit_vias.tcl constraints/flux_partition_func.sdc,$(VERSIONS)))

eco-synth-partition: $(ECO_PARTITION)/synth/flux_partition.v
eco-partition: $(ECO_PARTITION)/final/flux_partition.gds $(ECO_PARTITION)/final/flux_partition.v \
	$(ECO_PARTITION)/final/checks.txt $(ECO_PARTITION)/final/cells.txt $(ECO_PARTITION)/final/density.txt \
	$(ECO_PARTITION)/final/flux_partition.png $(ECO_PARTITION)/views/flux_partition.lef \
	$(addprefix $(ECO_PARTITION)/final/timing.,$(addsuffix .txt,func.slow func.typ func.fast mbist.slow \
	scan_shift.slow scan_shift.fast)) $(ECO_PARTITION)/final/spares.txt $(ECO_PATHS)

# Synthesize the patched RTL, the reference of the ECO's netlist
$(ECO_PARTITION)/synth/flux_partition.v: $(ECO_PARTITION)/synth/inputs.sha $(ECO_SOURCE)/designs/flux_partition.json
	@echo "eco: synthesis of the patched partition"
	$(call synthesize,flux_partition,constraints/flux_partition_flow.sdc,$@.new,\
	  $(call eco_sources,$(ECO_SOURCE)/designs/flux_partition.json))
	@grep -h "FLOW-040" $(@D)/synthesis.log
	@$(call keep_if_same,$@)

# Find the nets of the change in the released netlist
$(ECO_PARTITION)/plan.tcl: $(ECO_START) $(ECO_PARTITION)/plan_inputs.sha
	@echo "eco: nets of the change"
	@mkdir -p $(@D)
	$(call route_script,tools/write_netlist.tcl,$(@D)/start_netlist.log,DATABASE=$(ECO_START) NETLIST=$(@D)/start.v)
	python3 $(ECO_FLOW)/find_nets.py --netlist $(@D)/start.v --liberty $(ECO_LIBERTY) --output $@.new \
	  > $(@D)/plan.log 2>&1 || { cat $(@D)/plan.log; false; }
	@grep -h "^find nets: [a-z ]*:" $(@D)/plan.log
	mv $@.new $@

# Rewire the spares, route the touched nets and fill the metal again
$(ECO_PARTITION)/final/flux_partition.odb: THREADS := $(ROUTE_THREADS)
$(ECO_PARTITION)/final/flux_partition.odb: $(ECO_START) $(ECO_PARTITION)/plan.tcl $(ECO_PARTITION)/eco_inputs.sha \
	$(PARTITION)/place/flux_partition.odb $(PARTITION)/final/timing.func.slow.txt
	@echo "eco: spares rewired on the released partition"
	@mkdir -p $(@D)
	$(call route_script,$(ECO_FLOW)/polarity.tcl,$(@D)/eco.log,DATABASE=$(ECO_START) PLAN=$(ECO_PARTITION)/plan.tcl \
	  CORNER=slow SPEF=$(PARTITION)/final/timing.func.slow.spef \
	  REPORT=$(@D)/eco.txt WORK=$(@D) OUTPUT=$@.new CHAINS=$(PARTITION)/place/scan_chains.txt \
	  CHAINS_OUTPUT=$(@D)/scan_chains.txt)
	@cat $(@D)/eco.txt
	mv $@.new $@

# DEF, netlist and GDS of the ECO partition
$(ECO_PARTITION)/final/flux_partition.def: $(ECO_PARTITION)/final/flux_partition.odb $(PARTITION)/def_inputs.sha
	$(call route_script,$(PARTITION_FLOW)/write_def.tcl,$(@D)/write_def.log,DATABASE=$< DEF=$@)

$(ECO_PARTITION)/final/flux_partition.v: $(ECO_PARTITION)/final/flux_partition.odb
	$(call route_script,tools/write_netlist.tcl,$(@D)/write_netlist.log,DATABASE=$< NETLIST=$@)

$(ECO_PARTITION)/final/merged.gds: $(ECO_PARTITION)/final/flux_partition.def $(PARTITION)/final/merge_inputs.sha
	@echo "eco: GDS merge"
	@mkdir -p $(ECO_RESULTS)
	cp $< $(ECO_RESULTS)/6_final.def
	@$(call merge_gds,$(PARTITION_CONFIG),$(ECO_ORFS),flux_partition,$(@D)/merging.gds,$(@D)/merge.log)
	mv $(@D)/merging.gds $@

$(ECO_PARTITION)/final/flux_partition.gds: $(ECO_PARTITION)/final/merged.gds $(PARTITION)/final/fill_inputs.sha
	@echo "eco: GDS fill"
	python3 $(PARTITION_FLOW)/fill_gds.py $< $@.new > $(@D)/fill.log 2>&1 || { tail -n 20 $(@D)/fill.log; false; }
	mv $@.new $@

$(ECO_PARTITION)/final/flux_partition.png: $(ECO_PARTITION)/final/flux_partition.gds $(PARTITION)/final/picture_inputs.sha
	python3 $(PARTITION_FLOW)/picture_gds.py $< $@ > $(@D)/picture.log 2>&1 || { tail -n 20 $(@D)/picture.log; false; }

$(ECO_PARTITION)/final/density.txt: $(ECO_PARTITION)/final/flux_partition.gds $(PARTITION)/final/density_inputs.sha
	@echo "eco: density rules"
	$(PARTITION_FLOW)/density.sh $< $(@D)/density $@ > $(@D)/density.log 2>&1 || { tail -n 20 $@; false; }
	@cat $@

# Timing, checks and views, by the release's own scripts
$(ECO_PARTITION)/final/timing.%.txt: $(ECO_PARTITION)/final/flux_partition.odb $(PARTITION)/timing_inputs.sha
	@echo "eco: timing of $(basename $*) at $(subst .,,$(suffix $*))"
	$(call route_script,$(PARTITION_FLOW)/timing.tcl,$(@:.txt=.log),DATABASE=$< REPORT=$@ \
	  MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) PARASITICS=extracted)
	@grep -E "^(worst|total|hold)" $@

$(ECO_PARTITION)/final/cells.txt: $(ECO_PARTITION)/final/flux_partition.odb $(PARTITION)/cells_inputs.sha
	$(call route_script,$(PARTITION_FLOW)/cells.tcl,$(@D)/cells.log,DATABASE=$< REPORT=$@)
	@cat $@

$(ECO_PARTITION)/final/checks.txt: $(ECO_PARTITION)/final/flux_partition.odb $(PARTITION)/checks_inputs.sha
	@echo "eco: routing checks"
	$(call route_script,$(PARTITION_FLOW)/check_route.tcl,$(@D)/checks.log,DATABASE=$< REPORT=$@)
	@cat $@

$(ECO_PARTITION)/views/flux_partition.lef: $(ECO_PARTITION)/final/flux_partition.odb $(PARTITION)/views/inputs.sha
	@echo "eco: views"
	@mkdir -p $(@D)
	$(foreach corner,slow typ fast,$(call route_script,$(PARTITION_FLOW)/views.tcl,$(@D)/$(corner).log,DATABASE=$< VIEWS=$(@D) CORNER=$(corner)) &&) true

# Spares left after the change, and the changed paths before and after it
$(ECO_PARTITION)/final/spares.txt: $(ECO_PARTITION)/final/flux_partition.def $(PARTITION)/final/flux_partition.def \
	$(ECO_FLOW)/spare_reach.py
	python3 $(ECO_FLOW)/spare_reach.py $< --before $(PARTITION)/final/flux_partition.def > $@.new
	mv $@.new $@
	@cat $@


$(ECO_PARTITION)/final/paths.before.%.txt: $(PARTITION)/final/timing.func.%.txt $(ECO_FLOW)/paths.tcl
	$(call route_script,$(ECO_FLOW)/paths.tcl,$(@:.txt=.log),DATABASE=$(PARTITION)/final/flux_partition.odb \
	  SPEF=$(<:.txt=.spef) CORNER=$* MODE=func WORK=$(@D) REPORT=$@)
	@head -n 5 $@

$(ECO_PARTITION)/final/paths.after.%.txt: $(ECO_PARTITION)/final/timing.func.%.txt $(ECO_FLOW)/paths.tcl
	$(call route_script,$(ECO_FLOW)/paths.tcl,$(@:.txt=.log),DATABASE=$(ECO_PARTITION)/final/flux_partition.odb \
	  SPEF=$(<:.txt=.spef) CORNER=$* MODE=func WORK=$(@D) REPORT=$@)
	@head -n 6 $@

# The ECO's layout stage and its routing checks, as CI runs them
.PHONY: eco-route-partition
eco-route-partition: $(ECO_PARTITION)/final/checks.txt $(ECO_PARTITION)/final/cells.txt
