# Gate-level checks of the final netlists

.PHONY: check-scan-shift check-scan-shift-timed check-scan-shift-fault check-mbist-netlist check-mbist-netlist-fault
.PHONY: check-mbist-netlist-timed check-mbist-netlist-timed-fault check-four-state-netlist check-four-state-netlist-fault

MBIST_CORNERS ?= fast slow

check-scan-shift:
	tools/scan_shift.sh

check-scan-shift-timed:
	tools/scan_shift.sh --timed

check-mbist-netlist:
	tools/mbist_netlist.sh

# Run every corner, also after one has failed
check-mbist-netlist-timed:
	@status=0; for corner in $(MBIST_CORNERS); do CORNER=$$corner tools/mbist_netlist.sh --timed || status=1; done; \
	  exit $$status

check-four-state-netlist:
	tools/four_state.sh final

# Run each check on a broken copy, which it must fail
# The scan copy drops one flop from the partition's chain 1 and ties a link
# of top chain 6 low. The MBIST copy sticks one read data bit of the event
# FIFO, which is bit 28 of MBIST_FAIL.
check-scan-shift-fault:
	@if tools/scan_shift.sh --fault; then echo "the scan shift check passed a broken netlist"; exit 1; fi
	@awk '/^chain  1:/ && $$6 + 0 == $$4 - 1 {found = 1} END {exit !found}' build/gatecheck/scan_shift_fault/partition.log
	@awk '/^chain +(1|5|9|13):/ && $$6 + 0 == $$4 - 1 {short++} /^chain  6:/ && $$6 == "none," {cut = 1} \
	  END {exit !(short == 4 && cut)}' build/gatecheck/scan_shift_fault/top.log
	@echo "scan shift check failed on the broken netlists, as it should"

check-mbist-netlist-fault:
	@if tools/mbist_netlist.sh --fault; then echo "the MBIST check passed a stuck bit"; exit 1; fi
	@grep -q "register run: STATUS = 0000000., MBIST_FAIL = 10000000, mbist_done 1, mbist_fail 1" \
	  build/gatecheck/mbist_netlist_fault/mbist.log
	@grep -q "pin run: STATUS = 0000000., MBIST_FAIL = 10000000, mbist_done 1, mbist_fail 1" \
	  build/gatecheck/mbist_netlist_fault/mbist.log
	@echo "MBIST check failed on the stuck bit, as it should"

# The timed copy delays bit 0 of the MBIST address by a cycle, so every macro fails in both runs
check-mbist-netlist-timed-fault:
	@if CORNER=slow tools/mbist_netlist.sh --timed --fault; then echo "the timed MBIST check passed a slow wire"; exit 1; fi
	@grep -q "register run: STATUS = 0000000e, MBIST_FAIL = 3fffffff, mbist_done 1, mbist_fail 1" \
	  build/gatecheck/mbist_netlist_timed_slow_fault/mbist.log
	@grep -q "pin run: STATUS = 0000000e, MBIST_FAIL = 3fffffff, mbist_done 1, mbist_fail 1" \
	  build/gatecheck/mbist_netlist_timed_slow_fault/mbist.log
	@echo "timed MBIST check failed on the slow wire, as it should"

# The four-state copy cuts the reset of the MBIST controller's done flop
check-four-state-netlist-fault:
	@if tools/four_state.sh final --fault; then echo "the four-state check passed a flop without reset"; exit 1; fi
	@grep -q "four-state check failed: mbist_done is x" build/gatecheck/four_state_fault/final.log
	@echo "four-state check failed on the cut reset, as it should"
