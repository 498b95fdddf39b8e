# Equivalence checks of release 1.1

.PHONY: eco-equiv-partition eco-equiv-partition-bad

# The patched RTL, the stages of its synthesis and the ECO layout
ECO_EQUIV := $(ECO)/equivalence
ECO_EQUIV_SYNTH := $(ECO)/flux_partition/synth/flux_partition.v
ECO_EQUIV_LAYOUT := $(ECO)/flux_partition/final/flux_partition.odb
ECO_EQUIV_SETTINGS := EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_DIR=$(ECO_EQUIV) \
	EQUIV_FILE_LIST=$(ECO_SOURCE)/designs/flux_partition.json EQUIV_STAGES=$(ECO_EQUIV_SYNTH:.v=.stages)

# Prove the ECO synthesis and the ECO layout against the patched RTL, and the layout against the synthesis
# All three checks run even if one fails.
eco-equiv-partition: $(ECO_SOURCE)/designs/flux_partition.json $(ECO_EQUIV_SYNTH)
	@status=0; \
	$(ECO_EQUIV_SETTINGS) tools/equivalence.sh partition $(ECO_EQUIV_SYNTH) synth || status=1; \
	$(ECO_EQUIV_SETTINGS) tools/equivalence.sh partition $(ECO_EQUIV_LAYOUT) layout || status=1; \
	$(ECO_EQUIV_SETTINGS) EQUIV_GOLDEN=$(ECO_EQUIV_SYNTH) tools/equivalence.sh partition $(ECO_EQUIV_LAYOUT) \
	  layout_synth || status=1; \
	exit $$status

# Turn the exclusive OR of the ECO into an OR in a copy of its layout netlist
# POLARITY at 1 then fires on a slope above the threshold as well. Against the
# RTL the checker must find the difference, which took 261 s, so it gets a
# longer budget, where running out would end as no answer. Between the
# netlists it names the OR but gives no answer (exit 2), since the free
# spare registers have no partner, so both must name the OR as the suspect.
ECO_EQUIV_BAD_BUDGET ?= 900
eco-equiv-partition-bad: ECO_EQUIV_SETTINGS += EQUIV_BUDGET=$(ECO_EQUIV_BAD_BUDGET)
eco-equiv-partition-bad: $(ECO_SOURCE)/designs/flux_partition.json $(ECO_EQUIV_SYNTH)
	@mkdir -p $(ECO_EQUIV)/bad
	python3 tests/eco/break_spare.py $(ECO_EQUIV_LAYOUT:.odb=.v) eco_trigger_flip sg13g2_xor2_1 \
	  $(ECO_EQUIV)/bad/flux_partition.v --cell-type sg13g2_or2_1
	@if $(ECO_EQUIV_SETTINGS) tools/equivalence.sh partition $(ECO_EQUIV)/bad/flux_partition.v layout_bad; then \
	  echo "the equivalence check passed an OR in place of the exclusive OR"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(ECO_EQUIV)/flux_partition/layout_bad/eqcheck.out
	@grep -q "diagnosis: suspect: _44242_ (sg13g2_or2_1)" $(ECO_EQUIV)/flux_partition/layout_bad/eqcheck.out
	@if $(ECO_EQUIV_SETTINGS) EQUIV_GOLDEN=$(ECO_EQUIV_SYNTH) tools/equivalence.sh partition \
	  $(ECO_EQUIV)/bad/flux_partition.v layout_synth_bad; then \
	  echo "the netlist comparison passed an OR in place of the exclusive OR"; exit 1; fi
	@grep -q "diagnosis: suspect: _44242_ (sg13g2_or2_1)" $(ECO_EQUIV)/flux_partition/layout_synth_bad/eqcheck.out
	@echo "equivalence checks failed on the OR, as they should"
