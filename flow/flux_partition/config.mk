# Partition layout settings

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = flux_partition
export DESIGN_NICKNAME = flux_partition

# Synthesis
export SYNTH_NETLIST_FILES = build/flux_partition/synth/flux_partition.v
export SDC_FILE = constraints/flux_partition_flow.sdc

# Corners, with the macros' views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
                         $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                         $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
export ADDITIONAL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

# Cells kept out of repair
# The layout keeps one flop family, so every flop has a scan twin.
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1 \
                         sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
                         sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 \
                         sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8

# Floorplan
export DIE_AREA = 0 0 1815.36 1186.92
export CORE_AREA = 10.08 11.34 1805.28 1175.58
export MAKE_TRACKS = flow/flux_partition/tracks.tcl
export FASTROUTE_TCL = flow/flux_partition/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/flux_partition/scan_swap.tcl
export IO_CONSTRAINTS = flow/flux_partition/io.tcl
export MACRO_PLACEMENT_TCL = flow/flux_partition/floorplan.tcl
export PDN_TCL = flow/flux_partition/pdn.tcl
export POST_PDN_TCL = flow/flux_partition/pdn_finish.tcl

# Leave the macro halos to the floorplan's own blockages
export MACRO_PLACE_HALO = 0 0

# Pins and routing layers
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Settings of the later stages
include flow/flux_partition/place.mk
include flow/flux_partition/cts.mk
include flow/flux_partition/route.mk
include flow/flux_partition/finish.mk
