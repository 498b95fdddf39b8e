# Hand-off views and the whole sign-off

.PHONY: handoff signoff check-handoff-lef check-handoff-lef-bad

HANDOFF := build/handoff
HANDOFF_CORNERS := slow typ fast

# Collect the views that an integrator of the top needs
# The timing views, wires and stand-alone constraints of both levels come
# from handoff-timing, since the top's netlist instantiates the partition.
handoff: gds-top check-gds-cells check-handoff-lef
	@echo "handoff: views of the top"
	@mkdir -p $(HANDOFF)/flux_partition $(HANDOFF)/constraints
	@rm -f $(addprefix $(HANDOFF)/constraints/,$(notdir $(TOP_SDC)))
	$(call route_script,flow/flux_readout/handoff_views.tcl,$(HANDOFF)/views.log,\
	  DATABASE=$(TOP)/route/flux_readout.odb OUT=$(HANDOFF))
	@$(MAKE) --no-print-directory handoff-timing
	cp $(TOP)/final/flux_readout.gds $(HANDOFF)/
	cp $(PARTITION)/final/flux_partition.gds $(PARTITION)/final/flux_partition.def $(HANDOFF)/flux_partition/
	cp $(TOP_VIEWS)/flux_partition.lef $(HANDOFF)/flux_partition/
	$(call route_script,tools/write_netlist.tcl,$(HANDOFF)/partition_netlist.log,\
	  DATABASE=$(PARTITION)/final/flux_partition.odb NETLIST=$(HANDOFF)/flux_partition/flux_partition.v)
	@cd $(HANDOFF) && find . -type f ! -name '*.log' ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST) files in $(HANDOFF)"

# Write the top's abstract from its final database
$(HANDOFF)/flux_readout.lef: $(TOP)/final/flux_readout.gds flow/flux_readout/handoff_lef.tcl
	@mkdir -p $(@D)
	$(call route_script,flow/flux_readout/handoff_lef.tcl,$(HANDOFF)/lef.log,DATABASE=$(TOP)/final/flux_readout.odb LEF=$@)

# Hold the abstract's pins and obstructions to the final DEF and GDS
# Each rail has five taps on TopMetal2 (Top-level floorplan, Power grid).
HANDOFF_LEF_CHECK := build/checks/handoff_lef
handoff_lef = python3 scripts/check_handoff_lef.py --lef $(1) --def $(TOP)/final/flux_readout.def \
	--gds $(TOP)/final/flux_readout.gds --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	--layer-map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --taps 5 --tap-layer TopMetal2 > $(2); \
	status=$$?; cat $(2); exit $$status

check-handoff-lef: $(HANDOFF)/flux_readout.lef
	@mkdir -p $(HANDOFF_LEF_CHECK)
	@$(call handoff_lef,$<,$(HANDOFF_LEF_CHECK)/report.txt)

# Feed an abstract whose first signal pin is moved by one site, which must fail
check-handoff-lef-bad: $(HANDOFF)/flux_readout.lef
	@mkdir -p $(HANDOFF_LEF_CHECK)/bad
	awk '/^  PIN / && $$2 != "VDD" && $$2 != "VSS" && !done { pin = 1 } \
	  pin && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; pin = 0; done = 1 } { print }' $< \
	  > $(HANDOFF_LEF_CHECK)/bad/moved_pin.lef
	@$(call handoff_lef,$(HANDOFF_LEF_CHECK)/bad/moved_pin.lef,$(HANDOFF_LEF_CHECK)/bad/report.txt)

# Rebuild both levels to GDS and run the sign-off command and the own checks
signoff:
	bash scripts/run_signoff.sh

include scripts/handoff_timing.mk
