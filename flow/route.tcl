source flow/settings.tcl
source flow/reports.tcl
set_thread_count $threads

source flow/corners.tcl
read_db $build_dir/cts/$top.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use_cells
file mkdir $build_dir/route

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# GLOBAL ROUTE
# The route may end congested so that the overflow can be counted, and the stage stops on any.
# The router writes the congestion report only where some gcell edge overflows.
set congestion_report $build_dir/route/congestion.rpt
file delete $congestion_report
global_route -guide_file $build_dir/route/route.guide -congestion_report_file $congestion_report \
  -allow_congestion -verbose

set overflow_edges 0
set overflow_tracks 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^violation type:} $line]} { incr overflow_edges }
    if {[regexp {congestion:([0-9]+)} $line -> tracks]} { incr overflow_tracks $tracks }
  }
  close $report
  if {!$overflow_edges || !$overflow_tracks} { error "route: $congestion_report holds no overflow that can be read" }
}
puts "route: global route overflow $overflow_tracks tracks on $overflow_edges gcell edges"
if {$overflow_edges} { error "route: global route overflows, see $congestion_report" }

# TIMING AT GLOBAL ROUTE
# Routing takes most of the hold margin that the placed estimate gave, so timing is repaired
# again on the global routes wherever a margin is not kept. Detailed routing starts only on met
# timing.
estimate_parasitics -global_routing
set figures [report_corner_timing global_route]
if {![timing_met $figures $setup_margin $hold_margin]} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set figures [report_corner_timing global_route_repair]
}
report_cell_mix global_route
if {![timing_met $figures]} { error "route: timing fails at global route, so detailed routing is not started" }

# DETAILED ROUTE
set_thread_count $threads
set drc_report $build_dir/route/drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

if {![file exists $drc_report]} { error "route: the router wrote no $drc_report" }
set violations 0
set report [open $drc_report]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*violation type:} $line]} { incr violations }
}
close $report
puts "route: $violations router violations"

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so the check finds nothing by construction. It
# still runs, and a count above 0 stops the stage because the kit has no diode cell to repair it.
set antennas [check_antennas -report_file $build_dir/route/antenna.rpt]
puts "route: $antennas antenna violations"
if {$antennas} { error "route: antenna violations and no diode cell" }

# PARTIAL BLOCKAGES
# The partial blockages of the table channels and beside the table pairs shaped placement. The
# filler placer leaves them empty, which cut the n-wells of their rows off from the taps (62 wells
# without a tap in the sign-off's LVS of the first layout with relief strips), so they go before fill.
set partial 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr partial
  }
}
puts "route: $partial partial blockages removed before fill"

# CLOCK SKEW
# The tree is evened out on the extracted wires, ahead of fill, which leaves room for a wider buffer.
source flow/clock_skew.tcl

# FILL
# A gap beside an SLVT cell takes an SLVT filler, so both flavours are offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# SAVE
# Both are written before extraction, which drops the router's patches.
write_db $build_dir/route/$top.odb
write_def $build_dir/route/$top.def

# REPORTS
read_routed_parasitics $platform_dir/rcx_patterns.rules $build_dir/route/$top.spef
report_cell_mix route
report_corner_timing route
report_design_area
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -corner SS > $build_dir/route/timing.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -corner FF >> $build_dir/route/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route/electrical.rpt
