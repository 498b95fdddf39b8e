# Extracted wires for timing

# Extract once, then read the wires at each corner's capacitance
# Sign-off takes 1.12 times the extracted capacitance at the slow corner
# and 0.88 times at the fast one, as the SPEF file's capacitance unit.
# Scenes maps each scene to its scale; an empty scene name reads the file
# for all of them.
proc read_extraction {base scenes} {
  define_process_corner -ext_model_index 0 X
  source flow/flux_partition/kit_vias.tcl
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $base.spef
  set channel [open $base.spef]
  set text [read $channel]
  close $channel
  dict for {scene scale} $scenes {
    set name $base.[expr {$scene eq "" ? "all" : $scene}].spef
    set channel [open $name w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $channel
    if {$scene eq ""} {
      read_spef $name
    } else {
      read_spef -corner $scene $name
    }
  }
}
