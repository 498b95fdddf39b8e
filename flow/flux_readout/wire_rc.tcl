# Wire parasitics for repair on the global routes

# Raise the capacitance of the signal layers by half over the kit's figures
# The spine's long wires run side by side, so their extracted capacitance
# came out 1.2 times the kit's estimate at the median and 1.8 times at the
# 90th percentile (2,789 nets over 200 um). Repair on the kit's figures left
# weak gates on such wires that failed setup by 0.7 ns once extracted.
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 2.53682E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.74248E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 2.49681E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.28615E-04
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.59608E-04
