# Layout checks across both levels

.PHONY: check-layout check-flat-timing check-die check-die-outline-bad check-flat-ir check-gds-cells \
	check-flat-timing-bad check-die-bad check-flat-ir-bad check-markers-bad check-gds-cells-bad

FLAT_TIMING := build/checks/flat_timing
DIE_FIGURES := build/checks/die
FLAT_IR := build/checks/flat_ir
FLAT_MODES := func mbist scan_shift
FLAT_CORNERS := slow fast

# Name the built layouts by their full path
# The flow's rules match these files only by their paths under build/, so a
# check never starts the flow, and a missing layout stops make at once.
CHECK_PARTITION := $(abspath build/flux_partition)
CHECK_TOP := $(abspath build/flux_readout)
CHECK_PARTITION_RUN ?= build/signoff/partition
CHECK_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECK_LEFS := $(CHECK_TECH_LEF) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(CHECK_PARTITION)/views/flux_partition.lef

# Run every check, each to its end
check-layout:
	@status=0; for check in check-flat-timing check-die check-flat-ir check-gds-cells; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; \
	echo "layout checks: $$([ $$status = 0 ] && echo passed || echo FAILED)"; exit $$status

# Write each level's netlist from its final database, with the top's wires
# The flow's own netlist of the top leaves out the antenna diodes, whose pins
# the extracted wires name.
$(FLAT_TIMING)/flux_partition.v: $(CHECK_PARTITION)/final/flux_partition.odb scripts/flat_netlist.tcl
	@mkdir -p $(@D)
	$(call route_script,scripts/flat_netlist.tcl,$(@D)/flux_partition.log,DATABASE=$< NETLIST=$@)

$(FLAT_TIMING)/flux_readout.v $(FLAT_TIMING)/flux_readout.spef &: $(CHECK_TOP)/final/flux_readout.odb \
  scripts/flat_netlist.tcl
	@mkdir -p $(FLAT_TIMING)
	$(call route_script,scripts/flat_netlist.tcl,$(FLAT_TIMING)/flux_readout.log,DATABASE=$< \
	  NETLIST=$(FLAT_TIMING)/flux_readout.v SPEF=$(FLAT_TIMING)/flux_readout.spef)

FLAT_INPUTS := $(FLAT_TIMING)/flux_partition.v $(FLAT_TIMING)/flux_readout.v $(FLAT_TIMING)/flux_readout.spef

# Time one mode at one corner: $(1) mode, $(2) corner, $(3) the partition's SPEF, $(4) report
flat_session = $(call route_script,scripts/flat_timing.tcl,$(basename $(4)).log,MODE=$(1) CORNER=$(2) \
	TOP_NETLIST=$(FLAT_TIMING)/flux_readout.v TOP_SPEF=$(FLAT_TIMING)/flux_readout.spef \
	PARTITION_NETLIST=$(FLAT_TIMING)/flux_partition.v PARTITION_SPEF=$(3) REPORT=$(4))

# Time one mode with the partition's wires of one corner, print the report
# and keep a miss in status: $(1) mode, $(2) corner
flat_check = echo "flat timing: $(1) at the $(2) corner"; \
	{ $(call flat_session,$(1),$(2),$(CHECK_PARTITION)/final/timing.func.$(2).spef,$(FLAT_TIMING)/timing.$(1).$(2).txt) \
	  && cat $(FLAT_TIMING)/timing.$(1).$(2).txt; } || status=1;

# Time the flat design in every mode at both corners
# The partition's SPEF files come from its timing reports, so one that is
# older than its database stops the check.
check-flat-timing: $(FLAT_INPUTS)
	@$(foreach corner,$(FLAT_CORNERS),test $(CHECK_PARTITION)/final/timing.func.$(corner).spef \
	  -nt $(CHECK_PARTITION)/final/flux_partition.odb \
	  || { echo "flat timing: no $(corner) SPEF of the partition newer than its database"; exit 1; };)
	@status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_check,$(mode),$(corner)))) \
	echo "flat timing: $$([ $$status = 0 ] && echo passed || echo FAILED)"; exit $$status

# Feed the partition's SPEF cut short after 100 nets, which must fail
check-flat-timing-bad: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_TIMING)/bad
	awk '/^\*D_NET/ && ++nets > 100 {exit} {print}' $(CHECK_PARTITION)/final/timing.func.slow.spef \
	  > $(FLAT_TIMING)/bad/cut_short.spef
	$(call flat_session,func,slow,$(FLAT_TIMING)/bad/cut_short.spef,$(FLAT_TIMING)/bad/timing.func.slow.txt)

# Measure the die, the channels, and the partition's decap and spares
DIE_INPUTS := $(CHECK_TOP)/place/flux_readout.def $(CHECK_TOP)/final/flux_readout.def \
  $(CHECK_PARTITION)/final/flux_partition.def
die_figures = python3 scripts/die_figures.py --top $(wordlist 1,2,$(DIE_INPUTS)) --partition $(1) --lef $(CHECK_LEFS) \
	> $(2); status=$$?; cat $(2); exit $$status

check-die: $(DIE_INPUTS)
	@mkdir -p $(DIE_FIGURES)
	@$(call die_figures,$(CHECK_PARTITION)/final/flux_partition.def,$(DIE_FIGURES)/figures.txt)

# Feed a partition whose decap cells stand as fill cells, which must fail
check-die-bad: $(DIE_INPUTS)
	@mkdir -p $(DIE_FIGURES)/bad
	sed 's/ sg13g2_decap_\([48]\) / sg13g2_fill_\1 /' $(CHECK_PARTITION)/final/flux_partition.def \
	  > $(DIE_FIGURES)/bad/flux_partition.def
	@$(call die_figures,$(DIE_FIGURES)/bad/flux_partition.def,$(DIE_FIGURES)/bad/figures.txt)

# Feed a top whose die is stretched by a tenth in x, which must fail on its
# area and aspect
check-die-outline-bad: $(DIE_INPUTS)
	@mkdir -p $(DIE_FIGURES)/outline_bad
	awk '$$1 == "DIEAREA" { $$7 = int($$7 * 1.1) } { print }' $(CHECK_TOP)/final/flux_readout.def \
	  > $(DIE_FIGURES)/outline_bad/flux_readout.def
	@if python3 scripts/die_figures.py --top $(DIE_FIGURES)/outline_bad/flux_readout.def \
	  --partition $(CHECK_PARTITION)/final/flux_partition.def --lef $(CHECK_LEFS) > $(DIE_FIGURES)/outline_bad/figures.txt; \
	  then echo "the die check passed a stretched die"; exit 1; fi
	@grep "FAIL  die" $(DIE_FIGURES)/outline_bad/figures.txt
	@test $$(grep -c "FAIL  die" $(DIE_FIGURES)/outline_bad/figures.txt) -eq 2

# Run the sign-off drop analysis of the top
# A run whose drop misses the top's own limit still serves, so only a run
# that ends without a verdict stops here. The run prints passed items too,
# so that the drop lines stand in its log whether they pass or not. The
# configuration sets the span of the workload that gives the power, so a
# change to it redoes the run.
$(FLAT_IR)/top/report.json: $(CHECK_TOP)/final/flux_readout.def $(abspath $(CHECK_PARTITION_RUN))/report.json \
  signoff/flux_readout.toml
	@mkdir -p $(FLAT_IR)
	@echo "flat ir: the top's drop analysis, some minutes"
	signoff run signoff/flux_readout.toml --only ir -v -j $(THREADS) --out $(@D) > $(FLAT_IR)/top.log 2>&1 \
	  || grep -q "^SIGNOFF FAIL" $(FLAT_IR)/top.log || { tail -n 20 $(FLAT_IR)/top.log; false; }
	@grep -h "drop/" $(FLAT_IR)/top.log

# Add the partitions' TopMetal1 leg to both levels' drops
flat_ir = python3 scripts/flat_ir.py --top-run $(FLAT_IR)/top --partition-run $(1) \
	--partition-lef $(CHECK_PARTITION)/views/flux_partition.lef --tech-lef $(CHECK_TECH_LEF) > $(2); \
	status=$$?; cat $(2); exit $$status

check-flat-ir: $(FLAT_IR)/top/report.json
	@$(call flat_ir,$(CHECK_PARTITION_RUN),$(FLAT_IR)/figures.txt)

# Feed a partition run whose VDD analysis stops before its result, which must fail
check-flat-ir-bad: $(FLAT_IR)/top/report.json
	@mkdir -p $(FLAT_IR)/bad/ir $(FLAT_IR)/bad/power
	cp $(CHECK_PARTITION_RUN)/ir/VSS.log $(FLAT_IR)/bad/ir/
	cp $(CHECK_PARTITION_RUN)/power/instances.tsv $(FLAT_IR)/bad/power/
	sed '/Worstcase IR drop/,$$d' $(CHECK_PARTITION_RUN)/ir/VDD.log > $(FLAT_IR)/bad/ir/VDD.log
	@$(call flat_ir,$(FLAT_IR)/bad,$(FLAT_IR)/bad/figures.txt)

# Feed the marker count a report that holds one marker, which must fail
# The report is written here in the report database's own form, so this
# target needs no layout.
check-markers-bad:
	@mkdir -p build/checks/markers
	printf '%s\n' '<?xml version="1.0" encoding="utf-8"?>' '<report-database>' \
	  ' <categories><category><name>M1.b</name></category></categories>' \
	  ' <cells><cell><name>flux_readout</name></cell></cells>' \
	  ' <items><item><category>M1.b</category><cell>flux_readout</cell><multiplicity>1</multiplicity>' \
	  '  <values><value>edge-pair: (1,1;1,2)/(1.1,1;1.1,2)</value></values></item></items>' \
	  '</report-database>' > build/checks/markers/one_marker.lyrdb
	python3 scripts/marker_summary.py build/checks/markers/one_marker.lyrdb

# Compare the cells of both levels' GDS with the kit's GDS files
GDS_CELLS := build/checks/gds_cells
GDS_CELLS_KIT_1P := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
gds_cells = python3 scripts/check_gds_cells.py $(1) --top $(2) \
	--cells $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	--memories $(GDS_CELLS_KIT_1P) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
	> $(3) || status=1; cat $(3);

check-gds-cells: $(CHECK_TOP)/final/flux_readout.gds $(CHECK_PARTITION)/final/flux_partition.gds
	@mkdir -p $(GDS_CELLS)
	@status=0; \
	$(call gds_cells,$(CHECK_PARTITION)/final/flux_partition.gds,flux_partition,$(GDS_CELLS)/flux_partition.txt) \
	$(call gds_cells,$(CHECK_TOP)/final/flux_readout.gds,flux_readout,$(GDS_CELLS)/flux_readout.txt) \
	echo "gds cells of both levels: $$([ $$status = 0 ] && echo passed || echo FAILED)"; exit $$status

# Feed the top's GDS with the single-port memory's GDS added once more, as
# the flow's stock merge did, which must fail
check-gds-cells-bad: $(CHECK_TOP)/final/flux_readout.gds
	@mkdir -p $(GDS_CELLS)/bad
	python3 scripts/gds_add_again.py $< $(GDS_CELLS_KIT_1P) $(GDS_CELLS)/bad/doubled.gds
	@status=0; $(call gds_cells,$(GDS_CELLS)/bad/doubled.gds,flux_readout,$(GDS_CELLS)/bad/flux_readout.txt) exit $$status

# Report how far each port's net reaches into the die
# A report for the run records, not a check: the views' port arcs are
# judged against flat timing by check-model.
.PHONY: report-port-wires
report-port-wires:
	@mkdir -p build/checks/port_wires
	@$(call route_script,scripts/port_wires.tcl,build/checks/port_wires/report.log,\
	  DATABASE=$(CHECK_TOP)/final/flux_readout.odb REPORT=build/checks/port_wires/report.txt)
	@cat build/checks/port_wires/report.txt

# Report the current into each supply tap from the flat drop run's top analysis
# A report for the integration notes, read after check-flat-ir.
.PHONY: report-tap-currents
report-tap-currents:
	@$(foreach net,VDD VSS,python3 scripts/tap_currents.py --def $(CHECK_TOP)/final/flux_readout.def --net $(net) \
	  --currents $(FLAT_IR)/top/ir/$(net).current.csv &&) true
