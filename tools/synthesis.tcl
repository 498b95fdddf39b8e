# Synthesis with gatesyn
# Words: top, SDC, netlist, then the RTL files. A hardened block comes before
# the files as -block NAME LIBERTY LEF, and stays an instance of its views.

lassign $argv top sdc netlist
set sources {}
set blocks {}
for {set word 3} {$word < [llength $argv]} {incr word} {
  if {[lindex $argv $word] eq "-block"} {
    lappend blocks {*}[lrange $argv $word+1 $word+3]
    incr word 3
  } else {
    lappend sources [lindex $argv $word]
  }
}
set reports [file join [file dirname $netlist] $top]
set_thread_count 4

# Read the slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach {block liberty lef} $blocks {
  read_liberty $liberty
}

# Take wires from the technology rather than a wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach {block liberty lef} $blocks {
  read_lef $lef
}

# Bar cells that the layout adds or that have no scan twin
# Flops map to sg13g2_dfrbpq only, so each one swaps for its sg13g2_sdfrbpq
# twin after the floorplan. Clock gates, the clock mux and delay cells come
# only where the RTL instantiates them or hold repair adds them.
set_dont_use {
  sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach {block liberty lef} $blocks {
  read_rtl -blackbox $block
}
read_slang -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Keep the clock-gate and clock-mux cells as instantiated
set clock_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_mux2_*"]
puts "keeping [llength $clock_cells] clock cells"
if {[llength $clock_cells]} {
  set_dont_touch $clock_cells
}

# Keep the inner stages as hints for the equivalence check
# The folder is cleared first, so that no stage of an earlier run stays
# among the hints. The stages leave the netlist as it is.
set stages $reports.stages
file delete -force $stages
synthesize -stages $stages
report_results > $reports.results.txt
report_cell_usage > $reports.cells.txt
report_checks -path_count 20 > $reports.paths.txt
report_memories > $reports.memories.txt
write_netlist $netlist
