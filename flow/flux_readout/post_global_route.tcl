# Antenna repair on the global routes

# Keep a margin under the ratios, since detailed routes come out longer
repair_antennas -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
