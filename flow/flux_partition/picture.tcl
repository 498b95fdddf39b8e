# Layout picture

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram/$macro.lef
}
read_def $::env(DEF)

# Show cells, macros, blockages and the top layers of the grid
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal5 TopMetal1} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -width 1600 $::env(IMAGE)
