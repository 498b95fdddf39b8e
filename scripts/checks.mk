# Landing checks and sign-off

.PHONY: check signoff-function

# Run every landing check, as CI does
check:
	bash scripts/run_checks.sh

# Run the function group of the sign-off command on both levels
signoff-function:
	signoff run signoff/flux_partition.toml --only lock,design,bench --out build/signoff/partition_function
	signoff run signoff/flux_readout.toml --only lock,design,bench --out build/signoff/top_function

# Check the top's routed database as the partition's is checked
build/flux_readout/route/checks.txt: build/flux_readout/route/flux_readout.odb flow/flux_partition/check_route.tcl
	$(call route_script,flow/flux_partition/check_route.tcl,build/flux_readout/route/checks.log,DATABASE=$< REPORT=$@)

.PHONY: check-route
check-route: build/flux_readout/route/checks.txt
	python3 scripts/check_route_results.py
