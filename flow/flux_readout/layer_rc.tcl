# Wire and via values of the layout steps

# Take the platform's wire values and the kit's via resistance
# The platform gives Via1 to Via4 a tenth of the kit's resistance, so the
# steps that time the clock tree read its long branches too fast.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source [file join [file dirname [info script]] .. flux_partition kit_vias.tcl]
