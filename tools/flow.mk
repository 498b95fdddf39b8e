# Tool calls of the flow

SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
THREADS := 4
# Detailed routing takes eight, which a machine of 15 cores has idle
ROUTE_THREADS := 8

# Synthesize: $(1) top, $(2) SDC, $(3) netlist, $(4) RTL files
# The SDC sources signoff's port-budget helper, which lies outside the
# project, so its folder is named as readable.
synthesize = $(SYNTHESIS) tools/synthesis.tcl $(1) $(2) $(3) $(4) \
	> $(dir $(3))synthesis.log 2>&1 || { tail -n 30 $(dir $(3))synthesis.log; false; }

# Run the stock flow with the router in place of OpenROAD
# A fourth argument sets the thread count, which detailed routing raises.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(ROUTER) YOSYS_EXE=$(shell command -v yosys) NUM_CORES=$(or $(4),$(THREADS)) \
	DESIGN_CONFIG=$(1) WORK_HOME=$(2) $(3)

# Run a router script: $(1) script, $(2) log, then variables for it
route_script = env $(3) $(ROUTER) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -n 30 $(2); false; }

# Versions that the results depend on
tool_versions = $(shell $(SYNTHESIS) --version) $(shell $(ROUTER) -version)

# Router settings of the partition
# CTS_ARGS takes the place of the flow's own tree options, so the cluster
# limit that the kit's fanout limit of 8 needs is given again. The router's
# tree builder spends skew on data paths unless -max_skew bounds it.
# PNR_AIM has every step time the paths as sign-off will, which on long
# wires at the slow corner read up to 0.3 ns worse than the router's own
# estimate.
PARTITION_ROUTER := CTS_ARGS="-sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.2" PNR_AIM=1
