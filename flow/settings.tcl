# DESIGN
set top fethiye_et
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set synth_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/synth/$top.synth.v"}]
# The layout is built and repaired at the faster grade's clock and signed off at both.
# FUNC_SDC names the mission's SDC for its stage report.
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/fethiye_et_1228_func.sdc"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES
set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/fakeram7_256x32.lef \
  $platform_dir/lef/fakeram_256x64.lef]
set lib_dir $platform_dir/lib/NLDM
set lib_files [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach vt {LVT SLVT RVT} {
  lappend lib_files \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend lib_files $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x64.lib
# RVT cells are placed by the leakage stage alone, so placement, the tree and every repair keep to
# LVT and SLVT, as synthesis does. The RVT Liberty still changes what those repairs choose: on the
# same netlist the ECO stage ended with 52,373 cells and 5.9% SLVT, against 52,861 cells and 9.1%
# without it.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}

# FLOORPLAN
set site asap7sc7p5t
set target_utilization 0.54
set frozen_outline {193.86 96.93}    ;# die width and height fixed at RTL freeze, um
set aspect_ratio 2.0                  ;# width over height
set core_margin 1.08
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# MACROS
set table_master fakeram7_256x32
set capture_master fakeram_256x64
set macro_halo 2.0
set table_channel 10.0                ;# between the two SRAMs of one lane
set table_start 0.2                   ;# share of the core width
set table_end 0.57
set capture_channel 40.0
set power_buffer_pattern {power|pwr|fb}
set envelope_buffer_pattern {env}
set channel_density 0.5               ;# partial blockage in the table channels
set relief_width 5.0                  ;# partial blockages east and west of each table pair, um
set relief_density 0.3

# PINS
set west_layer M4
set east_layer M4
set south_layer M5
set pin_pitch_tracks 8
set centre_pin_pitch_tracks 6

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set reserved_layer M7
set reserved_every 3                  ;# one track in three is kept for the top level
set clock_bottom_layer M4             ;# clock trunks, as the tree was estimated on M5
# Capacity given up in global routing. M2 and M3 give up more, since pin access fills them in
# detailed routing.
set layer_adjustments [list M2 0.5 M3 0.35 M4-$max_routing_layer 0.25]

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 10.8
set m6_width 0.288
set m6_pitch 10.8
set m8_width 1.6
set m9_width 1.6
set m9_pitch 10.8                     ;# one VSS and VDD pair
set m9_pair_spacing 1.2
set m9_offset 2.64                    ;# the outer straps 1.86 um inside the core's west and east edges
set stack_step 5                      ;# track groups from one V6-M7-V7 stack to the next
set stack_cuts 3
set stack_cut_pitch 0.08
set macro_m5_width 0.12
set macro_m5_pitch 2.16
set grid_volts 0.63                   ;# SS supply
# Sheet resistance of each metal and resistance of one cut, as the sign-off's drop analysis takes
# them. The platform's technology LEF gives none.
set grid_ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}

# SCAN
set scan_chains 16
set scan_enable_port scan_en
set scan_pclk_chains {15}             ;# chain 15 takes the APB registers
set scan_clock_ports {clk pclk}
set sync_pattern {(^|[./])(u_sync[^./]*|u_[^./]*_sync[^./]*|et_sync[^./]*)[./]|sync_stage}   ;# et_sync instances and their flops
set scan_buffer BUFx4_ASAP7_75t_L
set scan_fanout 24

# PLACEMENT
set place_density 0.62
set signal_rc_layers {M3 M4}
set clock_rc_layer M5

# PLACEMENT REPAIR
set setup_margin 0

# LEAKAGE
# A cell moves to the next slower flavour (SLVT to LVT, LVT to RVT) only where its worst setup
# slack at SS stays above the floor afterwards. The floor keeps room for a later metal-only fix
# through one spare AO22x1 (about 38 ps at SS) and a 12 um wire (about 11 ps).
set leakage_slack_floor 60            ;# ps
set slvt_cap 28.0                     ;# percent of the standard cells

# SPARE CELLS
# A 12 by 6 grid over the core puts a cluster within 11.2 um of every point, under the 12 um that
# a fix wire may run. Twelve more clusters sit on the grid's centres where the command, APB and
# correlator cells are densest, and the four clusters nearest the APB registers hold a pclk flop.
set spare_columns 12
set spare_rows 6
set spare_dense_clusters 12
set spare_dense_units {u_command u_apb_regs u_align.u_correlator}
set spare_pclk_unit u_apb_regs
set spare_pclk_clusters 4
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L
set spare_gate_kinds {
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  inv   INVx1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  icg   ICGx1_ASAP7_75t_L
}
set spare_base_cluster  {flop 1 nand2 2 nor2 2 inv 2 aoi22 1 oai22 1 xor2 1 ao22 1 buf 1}
set spare_dense_cluster {flop 2 nand2 3 nor2 3 inv 2 aoi22 1 oai22 1 xor2 1 ao22 1 buf 1}
set spare_reach 12.0                  ;# um from any placed cell to its nearest cluster
