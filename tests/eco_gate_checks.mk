# Gate-level checks of release 1.1

.PHONY: eco-check-scan-shift eco-check-scan-shift-fault eco-check-mbist-netlist eco-check-mbist-netlist-fault
.PHONY: eco-check-mbist-netlist-timed eco-check-mbist-netlist-timed-fault eco-check-four-state-netlist
.PHONY: eco-check-four-state-netlist-fault eco-check-polarity-timed eco-check-polarity-timed-fault

# The top's netlist and database of release 1.0, with the ECO partition in all four places
ECO_GATECHECK := $(ECO)/gatecheck
ECO_GATE_FINAL := $(ECO)/flux_partition/final
ECO_GATE_SETTINGS := GATECHECK_DIR=$(ECO_GATECHECK) PARTITION_DATABASE=$(ECO_GATE_FINAL)/flux_partition.odb \
	PARTITION_VIEWS=$(ECO)/flux_partition/views TOP_NETLIST=build/flux_readout/final/flux_readout.v \
	TOP_DATABASE=build/flux_readout/final/flux_readout.odb

# The ECO stitches the polarity register into partition chain 2 and writes
# the partition's new chain listing; the top's listing is that of release 1.0
ECO_GATE_CHAINS := PARTITION_CHAINS=$(ECO_GATE_FINAL)/scan_chains.txt \
	TOP_CHAINS=build/flux_readout/place/scan_chains.txt

# The patched main bench, its runs and the corners of the timed runs
# The whole polarity run takes about an hour a corner with the layout's delays, so the
# targets run its register and decision parts, about 25 minutes, unless told
# ECO_BENCH_TEST=polarity.
ECO_BENCH_FILES := $(ECO_SOURCE)/tb/flux_bench_pkg.sv $(ECO_SOURCE)/tb/flux_readout_tb.sv
ECO_BENCH_TEST ?= polarity_registers,polarity_decisions
ECO_BENCH_PLUSARGS ?=
ECO_POLARITY_CORNERS ?= fast slow
ECO_POLARITY_FAULT_CORNER ?= fast

eco-check-scan-shift:
	$(ECO_GATE_SETTINGS) $(ECO_GATE_CHAINS) tools/scan_shift.sh

eco-check-mbist-netlist:
	$(ECO_GATE_SETTINGS) tools/mbist_netlist.sh

# Run every corner, also after one has failed
eco-check-mbist-netlist-timed:
	@status=0; for corner in $(MBIST_CORNERS); do \
	  $(ECO_GATE_SETTINGS) CORNER=$$corner tools/mbist_netlist.sh --timed || status=1; done; exit $$status

eco-check-four-state-netlist:
	$(ECO_GATE_SETTINGS) tools/four_state.sh final

# Run the patched bench's polarity test with the layout's delays
eco-check-polarity-timed: $(ECO_SOURCE)/designs/flux_partition.json
	@status=0; for corner in $(ECO_POLARITY_CORNERS); do \
	  $(ECO_GATE_SETTINGS) BENCH_FILES="$(ECO_BENCH_FILES)" BENCH_PLUSARGS="$(ECO_BENCH_PLUSARGS)" CORNER=$$corner \
	  tools/mbist_netlist.sh --timed --bench $(ECO_BENCH_TEST) || status=1; done; exit $$status

# Run each check on a broken copy, which it must fail
# The copies are those of the release's checks, made from the ECO netlists.
eco-check-scan-shift-fault:
	@if $(ECO_GATE_SETTINGS) $(ECO_GATE_CHAINS) tools/scan_shift.sh --fault; then \
	  echo "the scan shift check passed a broken ECO netlist"; exit 1; fi
	@awk '/^chain  1:/ && $$6 + 0 == $$4 - 1 {found = 1} END {exit !found}' $(ECO_GATECHECK)/scan_shift_fault/partition.log
	@awk '/^chain +(1|5|9|13):/ && $$6 + 0 == $$4 - 1 {short++} /^chain  6:/ && $$6 == "none," {cut = 1} \
	  END {exit !(short == 4 && cut)}' $(ECO_GATECHECK)/scan_shift_fault/top.log
	@echo "scan shift check failed on the broken ECO netlists, as it should"

eco-check-mbist-netlist-fault:
	@if $(ECO_GATE_SETTINGS) tools/mbist_netlist.sh --fault; then echo "the MBIST check passed a stuck bit"; exit 1; fi
	@grep -q "register run: STATUS = 0000000., MBIST_FAIL = 10000000, mbist_done 1, mbist_fail 1" \
	  $(ECO_GATECHECK)/mbist_netlist_fault/mbist.log
	@grep -q "pin run: STATUS = 0000000., MBIST_FAIL = 10000000, mbist_done 1, mbist_fail 1" \
	  $(ECO_GATECHECK)/mbist_netlist_fault/mbist.log
	@echo "MBIST check failed on the stuck bit of the ECO netlists, as it should"

eco-check-mbist-netlist-timed-fault:
	@if $(ECO_GATE_SETTINGS) CORNER=slow tools/mbist_netlist.sh --timed --fault; then \
	  echo "the timed MBIST check passed a slow wire"; exit 1; fi
	@grep -q "register run: STATUS = 0000000e, MBIST_FAIL = 3fffffff, mbist_done 1, mbist_fail 1" \
	  $(ECO_GATECHECK)/mbist_netlist_timed_slow_fault/mbist.log
	@grep -q "pin run: STATUS = 0000000e, MBIST_FAIL = 3fffffff, mbist_done 1, mbist_fail 1" \
	  $(ECO_GATECHECK)/mbist_netlist_timed_slow_fault/mbist.log
	@echo "timed MBIST check failed on the slow wire of the ECO delays, as it should"

eco-check-four-state-netlist-fault:
	@if $(ECO_GATE_SETTINGS) tools/four_state.sh final --fault; then \
	  echo "the four-state check passed a flop without reset"; exit 1; fi
	@grep -q "four-state check failed: mbist_done is x" $(ECO_GATECHECK)/four_state_fault/final.log
	@echo "four-state check failed on the cut reset in the ECO netlists, as it should"

# Tie the flip input of the exclusive OR that flips the trigger decision low
# in a copy of the ECO netlist
# The trigger then ignores POLARITY, so a partition at POLARITY 1 fires on rising pulses.
ECO_COMMA := ,
ECO_POLARITY_FAULT_LOG = $(ECO_GATECHECK)/polarity_fault/bench_$(subst $(ECO_COMMA),_,$(ECO_BENCH_TEST))_timed_$(ECO_POLARITY_FAULT_CORNER)/bench.log
eco-check-polarity-timed-fault: $(ECO_SOURCE)/designs/flux_partition.json $(ECO_GATE_FINAL)/flux_partition.v
	@mkdir -p $(ECO_GATECHECK)/polarity_fault
	python3 tests/eco/break_spare.py $(ECO_GATE_FINAL)/flux_partition.v eco_trigger_flip \
	  sg13g2_xor2_1 $(ECO_GATECHECK)/polarity_fault/flux_partition.v --tie 0
	@if $(ECO_GATE_SETTINGS) GATECHECK_DIR=$(ECO_GATECHECK)/polarity_fault \
	  PARTITION_NETLIST=$(ECO_GATECHECK)/polarity_fault/flux_partition.v BENCH_FILES="$(ECO_BENCH_FILES)" \
	  BENCH_PLUSARGS="$(ECO_BENCH_PLUSARGS)" CORNER=$(ECO_POLARITY_FAULT_CORNER) \
	  tools/mbist_netlist.sh --timed --bench $(ECO_BENCH_TEST); then \
	  echo "the timed polarity run passed a trigger that ignores POLARITY"; exit 1; fi
	@grep -q "^BENCH FAIL" $(ECO_POLARITY_FAULT_LOG)
	@grep -q "\] ERROR event .*, expected " $(ECO_POLARITY_FAULT_LOG)
	@echo "timed polarity run failed on the tied exclusive OR, as it should"
