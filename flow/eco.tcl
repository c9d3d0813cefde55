source flow/settings.tcl
source flow/reports.tcl
set_thread_count $threads

# ECO_SOURCE_DB and ECO_DIR let a test run the stage on a broken copy, in a folder of its own.
set source_db [expr {[info exists ::env(ECO_SOURCE_DB)] ? $::env(ECO_SOURCE_DB) : "$build_dir/route/$top.odb"}]
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$build_dir/eco"}]
if {![file exists $source_db]} { error "eco: no routed database $source_db" }
file mkdir $eco_dir

source flow/corners.tcl
read_db $source_db
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# LAYERS
# The route stage's layers and adjustments, so that the nets routed again see the capacities of
# the first global route.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# A layout that the extraction refuses, for a short or an open, stops the stage.
proc extract_routed {spef} {
  global platform_dir
  if {[catch {read_routed_parasitics $platform_dir/rcx_patterns.rules $spef} message]} {
    error "eco: extraction refuses the layout ($message)"
  }
}

proc report_worst_paths {file} {
  report_checks -path_delay max -format full_clock_expanded -corner SS > $file
  report_checks -path_delay min -format full_clock_expanded -corner FF >> $file
  report_checks -path_delay min -format full_clock_expanded -corner SS >> $file
}

# HOLD TARGET
# The sign-off timer read hold about 1 ps lower than this one on the same layout (10.8 against
# 9.7 ps on run F's ECO), so hold is repaired to 2 ps above its margin. The stage still passes
# at the margin itself.
set hold_target [expr {$hold_margin + 2.0}]

# TIMING BEFORE
extract_routed $eco_dir/routed.spef
set before [report_corner_timing eco_before]
report_worst_paths $eco_dir/timing_before.rpt

if {[timing_met $before $setup_margin $hold_target]} {
  puts "eco: setup and hold keep their margins on the routed database, which is written unchanged"
  write_db $eco_dir/$top.odb
  write_def $eco_dir/$top.def
  file copy -force $eco_dir/routed.spef $eco_dir/$top.spef
  file copy -force $eco_dir/timing_before.rpt $eco_dir/timing_after.rpt
  exit
}

# STATE BEFORE REPAIR
# A cell is known by its master, place and orientation, a net by the pins it joins, and a wire
# by its length, size and bounding box.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_states {} {
  set states {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

proc wire_states {} {
  set states {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set states [$net getName] [list [$wire getLength] [$wire length] [$wire count] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $states
}

remove_fillers
set cells_before [cell_states]
set nets_before [net_states]
set wires_before [wire_states]

# REPAIR
# Hold repair keeps setup above its margin, as -allow_setup_violations is not given. Options of
# the router's own for hold come in ECO_HOLD_ARGS from the make include.
set hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : ""}]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_target -skip_pin_swap {*}$hold_args
detailed_placement

# GLOBAL ROUTE
# Only the nets that the repair changed are routed again. As in the route stage, the route may end
# congested so that the overflow can be counted, and the report exists only where some edge
# overflows.
set congestion_report $eco_dir/congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion

set overflow_edges 0
set overflow_tracks 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^violation type:} $line]} { incr overflow_edges }
    if {[regexp {congestion:([0-9]+)} $line -> tracks]} { incr overflow_tracks $tracks }
  }
  close $report
  if {!$overflow_edges || !$overflow_tracks} { error "eco: $congestion_report holds no overflow that can be read" }
}
puts "eco: global route overflow $overflow_tracks tracks on $overflow_edges gcell edges"
if {$overflow_edges} { error "eco: overflow after the incremental global route, see $congestion_report" }

# CHANGED CELLS
set cells_after [cell_states]
set added {}
set resized 0
set moved 0
set removed 0
set changed_cells {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    dict incr added [lindex $state 0]
    lappend changed_cells $name
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    incr resized
    lappend changed_cells $name
  } elseif {$old ne $state} {
    incr moved
    lappend changed_cells $name
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} { incr removed }
}
dict for {master count} $added { puts "eco: added $count $master" }
puts "eco: [tcl::mathop::+ 0 {*}[dict values $added]] cells added, $resized resized, $moved moved, $removed removed"

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed, or when it reaches a cell that was added, resized
# or moved. The incremental global route may already have removed some of these wires.
set nets_after [net_states]
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set touched $name 1 }
}
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets to route again, $destroyed of them still had wires, now removed"

# DETAILED ROUTE
set drc_report $eco_dir/drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

if {![file exists $drc_report]} { error "eco: the router wrote no $drc_report" }
set violations 0
set report [open $drc_report]
set text [read $report]
close $report
foreach line [split $text "\n"] {
  if {[regexp {^\s*violation type:} $line]} { incr violations }
}
if {!$violations && [string trim $text] ne ""} { error "eco: $drc_report holds no violation that can be read" }
puts "eco: $violations router violations"
if {$violations} { error "eco: router violations, see $drc_report" }

# WIRES OF OTHER NETS
# The router may move a wire that is in the way of a new one. Such nets are counted, not stopped on.
set wires_after [wire_states]
set rerouted 0
set unrouted 0
set moved_aside 0
dict for {name state} $wires_after {
  if {[dict exists $touched $name]} { incr rerouted }
}
dict for {name state} $wires_before {
  if {[dict exists $touched $name]} continue
  if {![dict exists $wires_after $name]} {
    incr unrouted
  } elseif {[dict get $wires_after $name] ne $state} {
    incr moved_aside
  }
}
puts "eco: $rerouted nets routed again, $moved_aside other wires changed, $unrouted other wires lost"
if {$unrouted} { error "eco: $unrouted nets lost their wires" }

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# SAVE
# Written before extraction, in the order of the route stage.
write_db $eco_dir/$top.odb
write_def $eco_dir/$top.def

# TIMING AFTER
extract_routed $eco_dir/$top.spef
report_cell_mix eco
set after [report_corner_timing eco_after]
report_worst_paths $eco_dir/timing_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical.rpt
if {![timing_met $after $setup_margin $hold_margin]} {
  error "eco: timing misses a margin after the ECO (setup $setup_margin ps at SS, hold $hold_margin ps at SS and FF)"
}
