# Landing checks and sign-off

.PHONY: check signoff-function

# Run every landing check, as CI does
check:
	bash scripts/run_checks.sh

# Run the function group of the sign-off command on both levels
signoff-function:
	signoff run signoff/flux_partition.toml --only lock,design,bench --out build/signoff/partition_function
	signoff run signoff/flux_readout.toml --only lock,design,bench --out build/signoff/top_function
