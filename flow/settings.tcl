# PATHS
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform_dir $::env(PLATFORM_DIR) }
set design xsa
if {[info exists ::env(XSA_LEVEL)]} { set design $::env(XSA_LEVEL) }
set netlist_file build/$design/synth/$design.v
if {[info exists ::env(XSA_NETLIST)]} { set netlist_file $::env(XSA_NETLIST) }
set sdc_file constraints/xsa_flow.sdc
if {[info exists ::env(XSA_SDC)]} { set sdc_file $::env(XSA_SDC) }
set pnr_dir build/$design/pnr
if {[info exists ::env(XSA_PNR_DIR)]} { set pnr_dir $::env(XSA_PNR_DIR) }
set thread_count 4
if {[info exists ::env(XSA_THREADS)]} { set thread_count $::env(XSA_THREADS) }

# LIBRARIES
set lib_dir $platform_dir/lib/NLDM
set corner SS
set timing_corners {SS FF}
set vt_flavors {LVT SLVT}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master fakeram7_64x256
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}

# FLOORPLAN
set site asap7sc7p5t
set aspect_ratio 1.6
set start_utilization 0.53
set sram_names {u_sram_l0a u_sram_l0b u_sram_l1a u_sram_l1b u_sram_l2a u_sram_l2b u_sram_query}
set channel_width 20.0
set macro_halo 2.0
set keepout_size 20.0
set keepout_x_share 0.35
set keepout_y_share 0.60
set keepout_layers {M1 M2 M3 M4}
set access_layers {M5 M6 M7}
set access_size 1.152  ;# square over the keep-out centre, 24 M5 and 18 M6 and M7 tracks
# Least distance in um of the macro's shapes from the keep-out on M1 to M4 and from the
# access window on M5 to M7. A line end facing the edge needs 0.031 on M1 to M3, and a wide
# shape of the chip 0.072 on M4 to M7.
set edge_margins {M1 0.031 M2 0.031 M3 0.031 M4 0.072 M5 0.072 M6 0.072 M7 0.072}
set pin_layers_side {M4 M6}
set pin_layers_south {M5}
set south_pin_pitch 1.0
# The stream pins' plan was drawn on release 1.1's die, this wide in um. A wider die moves
# its east pins to the new edge.
set pin_plan_width 238.464
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_rule 30.0

# SPARE CELLS
# One cluster a grid point, in one row, kind and master in order. The first column's west
# edge meets the east edge of the south escape channel (139.75 um).
set spare_prefix u_spare
set spare_cells {inv INVx1 inv INVx2 buf BUFx2 buf BUFx2 nand NAND2x1 nand NAND2x2 nor NOR2x1 nor NOR2x2 ao AO21x1 oa OA21x2 sel AO22x1 xor XOR2x1 flop SDFHx1 tie TIELOx1 tie TIELOx1}
set spare_flavor ASAP7_75t_L
set spare_pitch {26.0 18.9}
set spare_first {13.15 9.45}  ;# centre of cluster 0_0
set spare_reach 10.0
set spare_register_reach 25.0
set spare_share_min 0.5  ;# percent of the standard-cell area
set spare_share_max 2.0

# POWER
set macro_pin_layer M4
set block_pin_layer M7
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300}
set m7_strap {-width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0}
set m6_m7_cut_pitch {0.078 0.078}

# SCAN
set flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(.*)$}
set scan_master_format SDFHx%s_ASAP7_75t_%s
set scan_chain_count 8
set scan_enable_port scan_en
set sync_pattern {*u_reset_sync*}
set scan_band_height 10.8
set scan_out_buffer BUFx2_ASAP7_75t_L

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# PLACEMENT
set place_density 0.62
set setup_margin 0
set max_utilization 80

# CLOCK TREE
set port_buffer BUFx2_ASAP7_75t_L
set clock_wire_layer M5
# BUFx16f keeps the tree of the power-priced netlist early enough for a chain ahead of
# the root to set the registers' mean (run r19).
set clock_buffers {BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 30
# The SRAM pins' late arrival at FF is to lie this far before the registers' mean, as
# derived in the architecture note for a bare register-to-pin write path, and no pin more
# than the second figure, which keeps the read path's hold at SS. The feed has a repeater
# about every sram_feed_step um, and shorter and longer feeds are tried too.
set sram_clock_offset_ff 60
set sram_clock_lead_max_ff 75
# The FF late arrival over the early one at the registers, 172.2 / 147.1 on release 1.1's
# final layout and 1.163 on release 2.0's.
set clock_late_over_early_ff 1.17
set sram_branch_buffers {BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set sram_feed_step 50
set cts_setup_margin 10
# The hold margin of the tree and global route lies above the ECO's by the worst drift from
# the global-route estimate to the extracted wires, -2.9 ps over the FF ends within 15 ps
# in run r08, so that the ECO has little left to pad.
set hold_margin 10

# GLOBAL ROUTE
set route_adjustments {M2-M7 0.25}
set route_timing_gate -20

# DETAILED ROUTE
set route_seed 0

# ECO
set eco_setup_margin 0
# The ECO pads hold to the sign-off target of +5 ps plus the gap between the flow's final
# extraction and the sign-off, which was -1.4 ps at worst over the register ends within
# 15 ps in run r11 (checks/hold_gap.py). SRAM pins read up to 7.6 ps lower at sign-off,
# but the SRAM branch leaves them 20 ps or more above the flow's worst.
set eco_hold_margin 7

# FINISH
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# VIEWS
set views_dir build/$design/views
if {[info exists ::env(XSA_VIEWS_DIR)]} { set views_dir $::env(XSA_VIEWS_DIR) }
set views_sdc constraints/xsa_func.sdc

# LEVEL
# What differs between the macros stands in the level's own file.
source [file join [file dirname [info script]] levels $design.tcl]
