# flux_readout layout settings

here := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
root := $(abspath $(here)/../..)

# Design
export DESIGN_NAME = flux_readout
export DESIGN_NICKNAME = flux_readout
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT = base
export SDC_FILE = $(root)/constraints/flux_readout_flow.sdc
export SYNTH_NETLIST_FILES = $(root)/build/flux_readout/synth/flux_readout.v

# Macros
# PARTITION_VIEWS may point elsewhere for a trial with other views of the
# partition, as long as the file names stay.
export PARTITION_VIEWS ?= $(root)/build/flux_partition/views
PARTITION_GDS ?= $(root)/build/flux_partition/final/flux_partition.gds
sram := RM_IHPSG13_1P_256x64_c2_bm_bist
sram_ref := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(sram_ref)/lef/$(sram).lef \
                         $(PARTITION_VIEWS)/flux_partition.lef
export ADDITIONAL_LIBS = $(sram_ref)/lib/$(sram)_typ_1p20V_25C.lib \
                         $(PARTITION_VIEWS)/flux_partition_typ.lib
export ADDITIONAL_GDS = $(sram_ref)/gds/$(sram).gds \
                        $(PARTITION_GDS)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(sram_ref)/lib/$(sram)_slow_1p08V_125C.lib \
                        $(PARTITION_VIEWS)/flux_partition_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(sram_ref)/lib/$(sram)_fast_1p32V_m55C.lib \
                        $(PARTITION_VIEWS)/flux_partition_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Die and core
# Two partitions side by side with the channel between them, two rows of
# them with the spine between, the partition halo all round and a margin to
# the die edge. Widths count in sites (0.48 um) and heights in rows
# (3.78 um from the die origin), so that the macros and the rows share one
# grid.
site_w := 0.48
row_h := 3.78
margin_x := 5.28
margin_y := 11.34
channel_w := 39.84
spine_h := 321.30
export MACRO_PLACE_HALO = 20.16 22.68
export RTLMP_ARGS = -halo_width 0 -halo_height 0

partition_size := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(PARTITION_VIEWS)/flux_partition.lef 2>/dev/null)
floorplan_box := $(shell echo $(partition_size) $(site_w) $(row_h) $(margin_x) $(margin_y) \
    $(channel_w) $(spine_h) $(MACRO_PLACE_HALO) | \
  awk '{ w = $$3 * int(($$1 + $$3 - 0.001) / $$3); h = $$4 * int(($$2 + $$4 - 0.001) / $$4); \
         cw = 2 * w + 2 * $$9 + $$7; ch = 2 * h + 2 * $$10 + $$8; \
         printf "%.2f %.2f %.2f %.2f %.2f %.2f", $$5, $$6, $$5 + cw, $$6 + ch, \
           2 * $$5 + cw, 2 * $$6 + ch }')
export CORE_AREA = $(wordlist 1,4,$(floorplan_box))
export DIE_AREA = 0 0 $(wordlist 5,6,$(floorplan_box))

# Cells kept out of repair
# Every flop the layout adds or resizes stays in the one family that has a
# scan twin.
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1 \
                         sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
                         sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 \
                         sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8

# Wire values of every step
export LAYER_PARASITICS_FILE = $(here)/layer_rc.tcl

# Floorplan
export POST_FLOORPLAN_TCL = $(here)/scan_swap.tcl
export MAKE_TRACKS = $(here)/tracks.tcl
export MACRO_PLACEMENT_TCL = $(here)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(here)/io.tcl
export PDN_TCL = $(here)/pdn.tcl
export POST_PDN_TCL = $(here)/pdn_finish.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export REMOVE_ABC_BUFFERS = 1

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(here)/scan_stitch.tcl
export POST_RESIZE_TCL = $(here)/place_repair.tcl
export SETUP_SLACK_MARGIN = 0.0

# Hold repair keeps 0.15 ns in hand
# The shift paths between the APB and the core registers lost up to
# 0.08 ns from global to detailed routing.
export HOLD_SLACK_MARGIN = 0.15
export SKIP_REPORT_METRICS = 0

# Clock tree
# The trunk from the clock pin to the partitions is built by script, and
# the tree builder adds the register trees below its roots. Repair after
# the tree runs in the hook, once the constraints are read against it.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(here)/cts_trunk.tcl
export POST_CTS_TCL = $(here)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = $(here)/layout.sdc

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(here)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(here)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1

# Detailed route and finish
# Repair runs once more on the extracted wires after the first route, and
# the same hook places the fill cells, so the flow's own fill step is left
# empty. Decap cells break the kit's rule M1.b, so only plain fill cells
# are used. Metal and active fill go into the GDS after the merge.
export POST_DETAIL_ROUTE_TCL = $(here)/post_detail_route.tcl
export FILL_CELLS =
export USE_FILL = 0
