# Setup repair after placement sizing

# Repair setup before legalization
# Hold waits for the clock tree, since the clocks are still ideal here.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
