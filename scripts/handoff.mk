# Hand-off views and the whole sign-off

.PHONY: handoff signoff

HANDOFF := build/handoff
HANDOFF_CORNERS := slow typ fast

# Collect the views that an integrator of the top needs
# The timing views, wires and stand-alone constraints of both levels come
# from handoff-timing, since the top's netlist instantiates the partition.
handoff: gds-top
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

# Rebuild both levels to GDS and run the sign-off command and the own checks
signoff:
	bash scripts/run_signoff.sh

include scripts/handoff_timing.mk
