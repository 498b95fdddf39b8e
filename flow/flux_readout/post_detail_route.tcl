# Repair on the extracted wires

# Read the layout's modes and time them on the extracted wires
# Estimates on the global routes miss the coupling of the spine's long
# wires, which extraction shows. The wires reach the timer through a SPEF
# file, as in the stage reports.
source [file join [file dirname [info script]] modes.tcl]
define_process_corner -ext_model_index 0 X
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
  read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
}
extract_for_timing
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then route what the repair changed
# Setup keeps a margin here, since a session of one corner, as at sign-off,
# read paths from the partitions up to 0.16 ns worse than this one.
set ::env(SETUP_SLACK_MARGIN) 0.25
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args

# Cure the antennas of the new wires
if {[check_antennas]} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$::all_args
}

# Time the result on its own extraction
extract_for_timing
report_worst_slack -max
report_worst_slack -min
