# Tool calls of the flow

SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
THREADS := 4

# Synthesize: $(1) top, $(2) SDC, $(3) netlist, $(4) RTL files
# The SDC sources signoff's port-budget helper, which lies outside the
# project, so its folder is named as readable.
synthesize = $(SYNTHESIS) tools/synthesis.tcl $(1) $(2) $(3) $(4) \
	> $(dir $(3))synthesis.log 2>&1 || { tail -n 30 $(dir $(3))synthesis.log; false; }

# Run the stock flow with the router in place of OpenROAD
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(ROUTER) YOSYS_EXE=$(shell command -v yosys) NUM_CORES=$(THREADS) \
	DESIGN_CONFIG=$(1) WORK_HOME=$(2) $(3)

# Run a router script: $(1) script, $(2) log, then variables for it
route_script = env $(3) $(ROUTER) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -n 30 $(2); false; }

# Versions that the results depend on
tool_versions = $(shell $(SYNTHESIS) --version) $(shell $(ROUTER) -version)
