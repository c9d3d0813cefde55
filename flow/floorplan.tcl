source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# READ
foreach lef $lef_files { read_lef $lef }
foreach lib $lib_files { read_liberty $lib }
read_verilog $synth_netlist
link_design $top
read_sdc $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DIE SIZE
# Flops still have their plain masters here, so they count at the area of the scan twin they become.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "scan twin $twin is not in the libraries" }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
# The outline is 2:1, and the core is the outline less its margin. Solved from
# (a h - 2 m) (h - 2 m) = core_target for the die height h.
set margin_sum [expr {2 * $core_margin * ($aspect_ratio + 1)}]
set die_height_target [expr {($margin_sum + sqrt($margin_sum ** 2 - 4 * $aspect_ratio * (4 * $core_margin ** 2 - $core_target))) / (2 * $aspect_ratio)}]
set core_height [expr {round(($die_height_target - 2 * $core_margin) / $row_height) * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, %.2f um high for %.0f%%" \
  $cell_area $macro_area [expr {$core_height + 2 * $core_margin}] [expr {100.0 * $target_utilization}]]

# The outline was fixed at RTL freeze and stays, so later netlist changes move the utilization
# instead. The floorplan check holds it within a point of the target.
lassign $frozen_outline die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# MACROS
set tables [macros_of $table_master]
set captures [macros_of $capture_master]
if {[llength $tables] != 4} { error "expected 4 $table_master, found [llength $tables]" }
if {[llength $captures] != 2} { error "expected 2 $capture_master, found [llength $captures]" }

# Lanes and banks come from the names (lane0 bank1); without such names, the sorted order stands.
set tables [lsort -command compare_lane_bank $tables]
lassign [split_capture $captures] power_buffer envelope_buffer

set capture_master_obj [$db findMaster $capture_master]
set capture_width [expr {double([$capture_master_obj getWidth]) / $dbu}]
set table_master_obj [$db findMaster $table_master]
set table_width [expr {double([$table_master_obj getWidth]) / $dbu}]
set table_height [expr {double([$table_master_obj getHeight]) / $dbu}]

# Capture row: envelope buffer flush with the east edge, power buffer one channel west of it,
# pins facing each other. Both stand on the south edge.
set envelope_x [expr {$core_x1 - $capture_width}]
set power_x [expr {$envelope_x - $capture_channel - $capture_width}]
place_macro_at $power_buffer $power_x $core_y0 MY south
place_macro_at $envelope_buffer $envelope_x $core_y0 R0 south

# Table row: two lanes, each a pair facing across its own channel, flush with the north edge.
set pair_width [expr {2 * $table_width + $table_channel}]
set table_x0 [expr {$core_x0 + $table_start * $core_width}]
set table_x1 [expr {min($core_x0 + $table_end * $core_width, [placed_x $power_buffer] - 2 * $macro_halo)}]
set pair_gap [expr {$table_x1 - $table_x0 - 2 * $pair_width}]
if {$pair_gap < 2 * $macro_halo} { error [format "table row does not fit: %.2f um between the lanes" $pair_gap] }
set table_y [expr {$core_y1 - $table_height}]
foreach {west east} $tables lane {0 1} {
  set x [expr {$table_x0 + $lane * ($pair_width + $pair_gap)}]
  place_macro_at $west $x $table_y MY north
  place_macro_at $east [expr {$x + $table_width + $table_channel}] $table_y R0 north
}

# HALOS
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $tables $captures] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Partial blockages over the table channels: logic may sit there, but not so densely that the
# SRAM pins can't be reached. They stop a micron short of the halos, where the end caps stand, and
# reach down through the halo band below the macros, whose short rows draw their supply from rails
# cut at the halos.
set inset [expr {round(($macro_halo + 1.0) * $dbu)}]
foreach {west east} $tables {
  set box [$west getBBox]
  set x0 [expr {[$box xMax] + $inset}]
  set x1 [expr {[[$east getBBox] xMin] - $inset}]
  set blockage [odb::dbBlockage_create $block $x0 [expr {[$box yMin] - $halo}] $x1 [$box yMax]]
  $blockage setMaxDensity [expr {100.0 * $channel_density}]
}

# Partial blockages east and west of each table pair, over the table rows. The rails end at the
# halos, and the first strap of one rail lies 8 to 10 um from the halo on each side of a pair (VSS
# to the east, VDD to the west), so those rails carry the current of every cell between halo and
# strap. Release 1.4's densely placed rows east of the pairs drew the block's worst VSS drop in
# sustained traffic (12.5 mV at the halo edge, 1.98%). With the east strips relieved, the rows west
# of lane 1's pair drew the worst VDD drop (9.6 mV, 1.53%), so the strip beside each halo takes
# fewer cells on both sides. They reach down through the halo band, where the next layout's worst
# drops on both rails stood (1.52% and 1.53%, in the rows at the macros' lower edge). They leave
# the end caps beside the halo clear, since the placement check fails an end cap inside one, but
# start right at them: a micron left free there was filled densely, and cells in it at the rails'
# far ends took the VSS drop to 1.56% at 812 ps.
# An end cap stands on the first whole site outside the halo, so each strip starts at its edge.
set tap_width [[[ord::get_db] findMaster $tap_cell] getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_x0 [[$block getCoreArea] xMin]
foreach {west east} $tables {
  set box [$east getBBox]
  set edge [expr {[$box xMax] + $halo - $site_x0}]
  set x0 [expr {$site_x0 + (($edge + $site_width - 1) / $site_width) * $site_width + $tap_width}]
  set x1 [expr {[$box xMax] + $halo + round($relief_width * $dbu)}]
  set blockage [odb::dbBlockage_create $block $x0 [expr {[$box yMin] - $halo}] $x1 [$box yMax]]
  $blockage setMaxDensity [expr {100.0 * $relief_density}]
  set box [$west getBBox]
  set x0 [expr {[$box xMin] - $halo - round($relief_width * $dbu)}]
  set edge [expr {[$box xMin] - $halo - $site_x0}]
  set x1 [expr {$site_x0 + ($edge / $site_width) * $site_width - $tap_width}]
  set blockage [odb::dbBlockage_create $block $x0 [expr {[$box yMin] - $halo}] $x1 [$box yMax]]
  $blockage setMaxDensity [expr {100.0 * $relief_density}]
}

# PINS
set west_pins [concat iq_valid [interleave [bus_bits iq_i] [bus_bits iq_q]]]
set east_pins [concat env_valid [interleave [bus_bits env_sample0] [bus_bits env_sample1]]]
set fb_pins [concat fb_valid [bus_bits fb_power]]
set apb_inputs [concat pclk preset_n apb_sel apb_enable apb_write [bus_bits apb_addr] [bus_bits apb_wdata]]
set apb_outputs [concat [bus_bits apb_rdata] apb_ready apb_slverr apb_irq]
set centre_pins [concat $apb_inputs clk rst_n $apb_outputs]
set test_pins [concat scan_en test_mode [interleave [bus_bits scan_in] [bus_bits scan_out]]]

place_pin_row $west_pins west $west_layer [expr {($core_y0 + $core_y1) / 2.0}] $pin_pitch_tracks
place_pin_row $east_pins east $east_layer [expr {$core_y0 + 0.75 * $core_height}] $pin_pitch_tracks
# The feedback pins enter the capture channel a quarter of its width from the power buffer, next
# to its pins and the capture registers. Under the buffer itself each bit had to climb over the
# macro's M1 to M4 obstruction, which crowded M4 along its east edge.
set fb_centre [expr {[[$power_buffer getBBox] xMax] / double($dbu) + $capture_channel / 4.0}]
set fb_span [place_pin_row $fb_pins south $south_layer $fb_centre $pin_pitch_tracks]
set centre_span [place_pin_row $centre_pins south $south_layer [expr {($core_x0 + $core_x1) / 2.0}] $centre_pin_pitch_tracks]
set test_span [place_pin_row $test_pins south $south_layer [expr {$core_x0 + 0.2 * $core_width}] $pin_pitch_tracks]
if {[lindex $centre_span 1] >= [lindex $fb_span 0] || [lindex $test_span 1] >= [lindex $centre_span 0]} {
  error "south pin groups overlap: test $test_span, centre $centre_span, fb $fb_span"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no place" }
}

# TOP-LEVEL TRACK RESERVATION
set reserved [reserve_tracks $reserved_layer $reserved_every]
puts "floorplan: $reserved obstructions on $reserved_layer, one track in $reserved_every"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set added [tap_short_rows $tap_cell]
puts "floorplan: $added taps added to short rows"

# SAVE
file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/$top.odb
write_def $build_dir/floorplan/$top.def
