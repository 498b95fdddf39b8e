# Timing views, wires and stand-alone constraints of the hand-off, and their checks

.PHONY: handoff-timing check-handoff-sdc check-handoff-sdc-bad check-model check-model-bad

HANDOFF_MODES := func scan_shift mbist
HANDOFF_PARTITION := $(HANDOFF)/flux_partition

# Name the final databases by their full path
# As for the layout checks, no rule of the flow matches them, so these
# targets never start the flow.
HANDOFF_TOP_DB := $(abspath build/flux_readout/final/flux_readout.odb)
HANDOFF_PARTITION_DB := $(abspath build/flux_partition/final/flux_partition.odb)

HANDOFF_TOP_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/flux_readout_$(corner).spef)
HANDOFF_PARTITION_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION)/flux_partition_$(corner).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/flux_readout_$(corner).lib \
  $(HANDOFF_PARTITION)/flux_partition_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/constraints/flux_readout_$(mode)_$(corner).sdc))

handoff-timing: $(HANDOFF_TOP_SPEFS) $(HANDOFF_PARTITION_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDCS)

# Extract each level's final wires once and write them at every corner
$(HANDOFF_TOP_SPEFS) &: $(HANDOFF_TOP_DB) flow/flux_readout/handoff_wires.tcl
	@mkdir -p $(HANDOFF)
	$(call route_script,flow/flux_readout/handoff_wires.tcl,$(HANDOFF)/wires_top.log,\
	  DATABASE=$< STEM=$(HANDOFF)/flux_readout)
	@grep -h "^handoff wires:" $(HANDOFF)/wires_top.log

$(HANDOFF_PARTITION_SPEFS) &: $(HANDOFF_PARTITION_DB) flow/flux_readout/handoff_wires.tcl
	@mkdir -p $(HANDOFF_PARTITION)
	$(call route_script,flow/flux_readout/handoff_wires.tcl,$(HANDOFF)/wires_partition.log,\
	  DATABASE=$< STEM=$(HANDOFF_PARTITION)/flux_partition)
	@grep -h "^handoff wires:" $(HANDOFF)/wires_partition.log

# Write the partition's timing view of a corner on those wires
$(HANDOFF_PARTITION)/flux_partition_%.lib: $(HANDOFF_PARTITION)/flux_partition_%.spef $(HANDOFF_PARTITION_DB) \
  flow/flux_readout/handoff_partition.tcl flow/flux_partition/corner.tcl $(PARTITION_SDC)
	$(call route_script,flow/flux_readout/handoff_partition.tcl,$(HANDOFF)/partition_$*.log,\
	  DATABASE=$(HANDOFF_PARTITION_DB) SPEF=$< OUT=$(HANDOFF_PARTITION) CORNER=$*)
	@grep -h "^handoff partition: wrote" $(HANDOFF)/partition_$*.log

# Write the top's timing view of a corner, one router session a corner
$(HANDOFF)/flux_readout_%.lib: $(HANDOFF)/flux_readout_%.spef $(HANDOFF_PARTITION)/flux_partition_%.lib \
  flow/flux_readout/handoff_timing.tcl $(TOP_SDC)
	$(call route_script,flow/flux_readout/handoff_timing.tcl,$(HANDOFF)/timing_$*.log,\
	  DATABASE=$(HANDOFF_TOP_DB) SPEF=$< VIEWS=$(HANDOFF_PARTITION) OUT=$(HANDOFF) CORNER=$*)
	@grep -h "^handoff timing: wrote" $(HANDOFF)/timing_$*.log

# Write the stand-alone constraints of one mode at one corner
# $(1) mode, $(2) corner
define handoff_sdc
$(HANDOFF)/constraints/flux_readout_$(1)_$(2).sdc: $(HANDOFF)/flux_readout_$(2).spef \
  $(HANDOFF_PARTITION)/flux_partition_$(2).lib flow/flux_readout/handoff_constraints.tcl $(TOP_SDC)
	@mkdir -p $$(@D)
	$$(call route_script,flow/flux_readout/handoff_constraints.tcl,$$(@:.sdc=.log),DATABASE=$(HANDOFF_TOP_DB) \
	  SPEF=$(HANDOFF)/flux_readout_$(2).spef VIEWS=$(HANDOFF_PARTITION) MODE=$(1) CORNER=$(2) OUT=$$@)
	@grep -h "^handoff constraints: [a-z_]* at " $$(@:.sdc=.log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# Read a mode's constraints at a corner and write each port's slack
# $(1) level, $(2) corner, $(3) constraints, $(4) report, then further variables
port_slacks = { $(call route_script,scripts/port_slacks.tcl,$(basename $(4)).log,LEVEL=$(1) CORNER=$(2) SDC=$(3) \
	REPORT=$(4) $(5)); }

# Compare the stand-alone constraints with the project's, port by port
# Both are read on the final database with the hand-off wires. Inputs must
# time exactly alike, and outputs and clock ports never looser.
HANDOFF_SDC_CHECK := build/checks/handoff_sdc
resolution = $(call port_slacks,layout,$(2),$(3),$(HANDOFF_SDC_CHECK)/$(4)_$(1)_$(2).tsv,\
	DATABASE=$(HANDOFF_TOP_DB) TOP_SPEF=$(HANDOFF)/flux_readout_$(2).spef \
	PARTITION_LIB=$(HANDOFF_PARTITION)/flux_partition_$(2).lib)
resolution_check = echo "handoff sdc: $(1) at the $(2) corner"; \
	{ $(call resolution,$(1),$(2),constraints/flux_readout_$(1).sdc,project) \
	  && $(call resolution,$(1),$(2),$(HANDOFF)/constraints/flux_readout_$(1)_$(2).sdc,handoff) \
	  && python3 scripts/compare_ports.py resolved --label "$(1) $(2)" --sdc $(HANDOFF)/constraints/flux_readout_$(1)_$(2).sdc \
	    $(HANDOFF_SDC_CHECK)/project_$(1)_$(2).tsv $(HANDOFF_SDC_CHECK)/handoff_$(1)_$(2).tsv; } || status=1;

# Read constraints in OpenSTA with nothing but the kit's libraries and the hand-off views
# $(1) constraints, $(2) corner, $(3) report
standalone = CORNER=$(2) SDC=$(1) REPORT=$(3) NETLIST=$(HANDOFF)/flux_readout.v SPEF=$(HANDOFF)/flux_readout_$(2).spef \
	PARTITION_LIB=$(HANDOFF_PARTITION)/flux_partition_$(2).lib sta -no_init -exit scripts/handoff_sdc_check.tcl \
	> $(basename $(3)).log 2>&1; status=$$?; grep -h "^handoff sdc\|^FAIL\|commands, setup" $(basename $(3)).log; \
	exit $$status

check-handoff-sdc: $(HANDOFF_TOP_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF)/flux_readout.v
	@mkdir -p $(HANDOFF_SDC_CHECK)
	@status=0; $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call resolution_check,$(mode),$(corner)) \
	  ( $(call standalone,$(HANDOFF)/constraints/flux_readout_$(mode)_$(corner).sdc,$(corner),$(HANDOFF_SDC_CHECK)/standalone_$(mode)_$(corner).txt) ) \
	  || status=1;)) \
	echo "handoff sdc: $$([ $$status = 0 ] && echo passed || echo FAILED)"; exit $$status

# Feed the stand-alone reading the project's own constraints, which must fail
check-handoff-sdc-bad: $(HANDOFF_TOP_SPEFS) $(HANDOFF_LIBS) $(HANDOFF)/flux_readout.v
	@mkdir -p $(HANDOFF_SDC_CHECK)/bad
	@$(call standalone,constraints/flux_readout_func.sdc,slow,$(HANDOFF_SDC_CHECK)/bad/standalone_func_slow.txt)

# Compare the top's timing view with flat timing, port by port, at each corner
# Both read the hand-off netlists and wires, and the hand-off constraints
# of the functional mode with a fixed input transition in place of the
# board's driver, and again with the driver that the constraints give the
# inputs; both readings are held to the clock uncertainty.
MODEL_CHECK := build/checks/model
MODEL_INPUTS := $(HANDOFF)/flux_readout.v $(HANDOFF_PARTITION)/flux_partition.v $(HANDOFF_TOP_SPEFS) \
  $(HANDOFF_PARTITION_SPEFS) $(HANDOFF_LIBS) $(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/constraints/flux_readout_func_$(corner).sdc)
model_level = $(call port_slacks,$(1),$(2),$(3),$(4),TOP_NETLIST=$(HANDOFF)/flux_readout.v \
	PARTITION_NETLIST=$(HANDOFF_PARTITION)/flux_partition.v TOP_SPEF=$(HANDOFF)/flux_readout_$(2).spef \
	PARTITION_SPEF=$(HANDOFF_PARTITION)/flux_partition_$(2).spef MODEL_LIB=$(strip $(5)))
# $(1) corner, $(2) constraints, $(3) stem of the results, $(4) model, $(5) further options of the comparison
model_compare = $(call model_level,flat,$(1),$(2),$(3).flat.tsv) \
	&& $(call model_level,model,$(1),$(2),$(3).model.tsv,$(4)) \
	&& python3 scripts/compare_ports.py model $(3).flat.tsv $(3).model.tsv --sdc $(2) $(5)
model_check = echo "model: $(1) corner"; \
	{ python3 scripts/compare_ports.py arcs $(HANDOFF)/constraints/flux_readout_func_$(1).sdc $(MODEL_CHECK)/arcs_$(1).sdc \
	  && $(call model_compare,$(1),$(MODEL_CHECK)/arcs_$(1).sdc,$(MODEL_CHECK)/arcs_$(1),$(HANDOFF)/flux_readout_$(1).lib,\
	    --label "$(1) port arcs" --table $(MODEL_CHECK)/arcs_$(1).txt) \
	  && python3 scripts/compare_ports.py arcs --keep-drivers $(HANDOFF)/constraints/flux_readout_func_$(1).sdc \
	    $(MODEL_CHECK)/driven_$(1).sdc \
	  && $(call model_compare,$(1),$(MODEL_CHECK)/driven_$(1).sdc,$(MODEL_CHECK)/driven_$(1),\
	    $(HANDOFF)/flux_readout_$(1).lib,--label "$(1) with the board driver"); } || status=1;

check-model: $(MODEL_INPUTS)
	@mkdir -p $(MODEL_CHECK)
	@status=0; $(foreach corner,$(HANDOFF_CORNERS),$(call model_check,$(corner))) \
	echo "model: $$([ $$status = 0 ] && echo passed || echo FAILED)"; exit $$status

# Feed the slow comparison the fast corner's view, which must fail
check-model-bad: $(MODEL_INPUTS)
	@mkdir -p $(MODEL_CHECK)/bad
	python3 scripts/compare_ports.py arcs $(HANDOFF)/constraints/flux_readout_func_slow.sdc $(MODEL_CHECK)/bad/arcs_slow.sdc
	@$(call model_compare,slow,$(MODEL_CHECK)/bad/arcs_slow.sdc,$(MODEL_CHECK)/bad/arcs_slow,\
	  $(HANDOFF)/flux_readout_fast.lib,--label "slow with the fast view")
