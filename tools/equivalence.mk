# Equivalence checks

# Last netlist of each flow, as Verilog or as a layout database
EQUIV_PARTITION_NETLIST ?= build/flux_partition/place/flux_partition.odb
EQUIV_TOP_NETLIST ?= build/flux_readout/place/flux_readout.odb

# Wall-clock budget of one check in seconds
EQUIV_BUDGET ?= 300

.PHONY: equiv-partition equiv-top

# Prove the synthesized netlist and the layout's netlist of each level
# Both checks of a level run even if the first fails. The partition's
# synthesis is brought up to date first, because its stages are the hints.
equiv-partition: build/flux_partition/synth/flux_partition.v
	@status=0; \
	EQUIV_BUDGET=$(EQUIV_BUDGET) tools/equivalence.sh partition build/flux_partition/synth/flux_partition.v synth || status=1; \
	EQUIV_BUDGET=$(EQUIV_BUDGET) tools/equivalence.sh partition $(EQUIV_PARTITION_NETLIST) layout || status=1; \
	exit $$status

equiv-top:
	@status=0; \
	EQUIV_BUDGET=$(EQUIV_BUDGET) tools/equivalence.sh top build/flux_readout/synth/flux_readout.v synth || status=1; \
	EQUIV_BUDGET=$(EQUIV_BUDGET) tools/equivalence.sh top $(EQUIV_TOP_NETLIST) layout || status=1; \
	exit $$status
