source flow/settings.tcl
source flow/common.tcl
source flow/reports.tcl
set_thread_count $threads

set start_db $::env(ECO_START_DB)
set patch_file $::env(ECO_PATCH)
set eco_dir $::env(ECO_DIR)
foreach file [list $start_db $patch_file] {
  if {![file exists $file]} { error "functional eco: no $file" }
}
file mkdir $eco_dir

source flow/corners.tcl
read_db $start_db
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# START STATE
# Filler goes, and comes back once the new cells are placed. Every other cell of the start keeps
# its place: it is locked around each legalisation and kept from repair.
remove_fillers
set start_cells [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set start_nets [$net getName] [net_pins $net] }
}

proc lock_start_cells {locked} {
  global block start_status
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_status $name]} continue
    set status [dict get $start_status $name]
    if {$status in {FIRM LOCKED COVER} || [string match *FIXED* $status]} continue
    $inst setPlacementStatus [expr {$locked ? "LOCKED" : $status}]
    $inst setDoNotTouch $locked
  }
}

global_route -start_incremental

# PATCH
# The edit list names cells, nets and pins; every object is found by name here.
set new_cells {}
set released_nets {}
set pending_clocks {}
set pending_test_enables {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "functional eco: no cell $name" }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "functional eco: no net $name" }
  return $net
}

proc find_pin {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "functional eco: no pin $inst_name/$pin" }
  return $iterm
}

# Brackets in a name are escaped as in the names that the netlist reader gave the start's cells,
# so that the DEF and the netlist name a new register bit as they name the others.
proc eco_cell {name master_name} {
  global db block new_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "functional eco: no cell $master_name in the libraries" }
  if {[$block findInst $name] ne "NULL"} { error "functional eco: cell $name exists already" }
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  lappend new_cells [$inst getName]
}

# New flops come in as their scan twins, as the scan stage swaps the others.
proc eco_register {name master_name} {
  set twin [scan_twin $master_name]
  eco_cell $name [expr {$twin eq "" ? $master_name : $twin}]
}

proc eco_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} { error "functional eco: net $name exists already" }
  odb::dbNet_create $block $name
}

proc eco_connect {inst_name pin net_name} {
  set iterm [find_pin $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} { error "functional eco: $inst_name/$pin is connected already" }
  $iterm connect [find_net $net_name]
}

proc eco_rewire {inst_name pin net_name} {
  global released_nets
  set iterm [find_pin $inst_name $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net_name]
  if {$old ne "NULL"} { lappend released_nets $old }
}

proc eco_port {port_name net_name} {
  error "functional eco: output port $port_name changed, which this stage does not handle"
}

proc eco_clock {inst_name pin source} {
  global pending_clocks
  lappend pending_clocks [list $inst_name $pin $source]
}

proc eco_test_enable {inst_name pin} {
  global pending_test_enables
  lappend pending_test_enables [list $inst_name $pin]
}

source $patch_file
puts "functional eco: [llength $new_cells] cells added by the patch, [llength $released_nets] register pins moved to new logic"

# DEAD GATES
# Gates of the start that drive nothing once the changed registers read their new logic are removed,
# and then their own drivers, as far as that goes.
set removed_cells {}
set pending [lmap net $released_nets { $net getName }]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} continue
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    if {[$iterm isInputSignal]} { lappend inputs [[$iterm getNet] getName] }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  if {$outputs > 1} continue
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set pending [concat $pending $inputs]
}
puts "functional eco: [llength $removed_cells] dead gates removed"
set removed_file [open $eco_dir/removed_cells.txt w]
puts $removed_file [join [lsort $removed_cells] "\n"]
close $removed_file

# FIRST PLACES
# A new cell starts at the mean place of the placed cells on its nets, repeated so that cells
# that meet only new cells follow them. Clock, scan and supply nets do not pull.
proc signal_neighbours {inst {fanout_limit 24}} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    if {$fanout_limit && [$net getITermCount] > $fanout_limit} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend found [$other getInst] }
    }
  }
  if {![llength $found] && $fanout_limit} { return [signal_neighbours $inst 0] }
  return $found
}

set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set placed_at [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach name $new_cells {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach other [signal_neighbours $inst] {
      set other_name [$other getName]
      if {[dict exists $placed_at $other_name]} {
        lassign [dict get $placed_at $other_name] x y
      } elseif {[dict exists $start_cells $other_name]} {
        lassign [$other getLocation] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set placed_at $name [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach name $new_cells {
  set inst [$block findInst $name]
  if {![dict exists $placed_at $name]} { error "functional eco: $name meets no placed cell" }
  $inst setLocation {*}[dict get $placed_at $name]
  $inst setPlacementStatus PLACED
}

# CLOCKS
# A new flop or clock gate takes the leaf net of the nearest start flop with the same clock: the
# port's tree for a free clock, or the tree under the same clock gate. Sinks of a new clock gate
# take its own output.
proc clock_source {net} {
  set seen {}
  while {$net ne "NULL" && $net ni $seen} {
    lappend seen $net
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set leaves_of [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} continue
  if {![is_scan_flop [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  dict lappend leaves_of [clock_source $net] $inst
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# A new clock gate joins the tree where the nearest start gate of the same clock does, and takes
# that gate's size, so that its flops see about the latency of the other gated flops.
set gates_of [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} { dict lappend gates_of [clock_source $net] $inst }
}

set clock_sinks 0
foreach item $pending_clocks {
  lassign $item name pin source
  set inst [find_inst $name]
  if {[string match ICG* [[$inst getMaster] getName]] && $source ni $new_cells} {
    if {![dict exists $gates_of $source]} { error "functional eco: no start clock gate is clocked from $source" }
    set sibling [nearest $inst [dict get $gates_of $source]]
    $inst swapMaster [$sibling getMaster]
    [find_pin $name $pin] connect [[$sibling findITerm CLK] getNet]
    incr clock_sinks
    continue
  }
  if {$source in $new_cells} {
    set net [[find_pin $source GCLK] getNet]
    if {$net eq "NULL"} { error "functional eco: new clock gate $source drives no net" }
  } else {
    if {![dict exists $leaves_of $source]} { error "functional eco: no start flop is clocked from $source" }
    set net [[[nearest $inst [dict get $leaves_of $source]] findITerm CLK] getNet]
  }
  [find_pin $name $pin] connect $net
  incr clock_sinks
}
puts "functional eco: $clock_sinks clock pins connected"

# SCAN ENABLE
set scan_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [is_scan_flop [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
foreach name $new_cells {
  set master [[$block findInst $name] getMaster]
  if {[is_scan_flop [$master getName]]} { lappend pending_test_enables [list $name SE] }
}
foreach item $pending_test_enables {
  lassign $item name pin
  set net [[[nearest [find_inst $name] $scan_flops] findITerm SE] getNet]
  [find_pin $name $pin] connect $net
}

# SCAN CHAINS
# Each new flop joins the chain of the nearest start flop of its clock domain, right after it, so
# that no chain gets a new end. Flops that pick the same start flop follow one another.
set chain_domain [dict create]
set next_of [dict create]
foreach inst $scan_flops {
  set qn [[$inst findITerm QN] getNet]
  if {$qn eq "NULL"} continue
  foreach iterm [$qn getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { dict set next_of [$inst getName] $iterm }
  }
}
set stitch_candidates [dict create]
foreach inst $scan_flops {
  if {![dict exists $next_of [$inst getName]]} continue
  dict lappend stitch_candidates [clock_root [[$inst findITerm CLK] getNet]] $inst
}

set tail_of [dict create]
set stitched 0
foreach name $new_cells {
  set inst [$block findInst $name]
  if {![is_scan_flop [[$inst getMaster] getName]]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $stitch_candidates $domain]} { error "functional eco: no chain of domain '$domain' for $name" }
  set anchor [nearest $inst [dict get $stitch_candidates $domain]]
  set anchor_name [$anchor getName]
  set previous [expr {[dict exists $tail_of $anchor_name] ? [dict get $tail_of $anchor_name] : $anchor}]
  set previous_qn [[$previous findITerm QN] getNet]
  set next_si [dict get $next_of $anchor_name]
  [$inst findITerm SI] connect $previous_qn
  set own_qn [[$inst findITerm QN] getNet]
  if {$own_qn eq "NULL"} {
    set own_qn [odb::dbNet_create $block "${name}_qn"]
    [$inst findITerm QN] connect $own_qn
  }
  $next_si disconnect
  $next_si connect $own_qn
  dict set tail_of $anchor_name $inst
  incr stitched
}
puts "functional eco: $stitched new flops stitched into the chains"

set unconnected 0
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      puts "functional eco: $name/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if {$unconnected} { error "functional eco: $unconnected input pins of new cells are not connected" }
global_connect

# LEGALISATION
lock_start_cells 1
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_corner_timing functional_eco_placed

# REPAIR
# Only new cells are sized, and buffers go on their nets or on the nets they load. Hold is repaired
# only where it misses, with the options that the timing ECO stage takes.
set hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : ""}]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning {*}$hold_args
detailed_placement
lock_start_cells 0

set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    puts "functional eco: start cell $name moved"
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} { incr resized }
}
if {$moved} { error "functional eco: $moved start cells moved" }

set congestion_report $eco_dir/congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
if {[file exists $congestion_report] && [file size $congestion_report]} {
  error "functional eco: overflow after the incremental global route, see $congestion_report"
}
estimate_parasitics -global_routing
report_corner_timing functional_eco_repaired

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed or it reaches a cell that was added or resized.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} { dict set touched $name 1 }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [[$inst getMaster] getName] eq [lindex [dict get $start_cells $name] 0]} continue
  foreach iterm [$inst getITerms] {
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
puts "functional eco: [dict size $touched] nets to route, $destroyed of them had wires"

# DETAILED ROUTE
set drc_report $eco_dir/drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} { error "functional eco: the router wrote no $drc_report" }
set violations 0
set report [open $drc_report]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*violation type:} $line]} { incr violations }
}
close $report
puts "functional eco: $violations router violations"
if {$violations} { error "functional eco: router violations, see $drc_report" }

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# SUMMARY
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} { incr added }
}
set summary [open $eco_dir/summary.txt w]
puts $summary "cells added $added"
puts $summary "cells removed [llength $removed_cells]"
puts $summary "start cells resized $resized"
puts $summary "start cells moved $moved"
puts $summary "flops stitched $stitched"
puts $summary "nets routed again [dict size $touched]"
close $summary
puts "functional eco: $added cells added, [llength $removed_cells] removed, $resized start cells resized, $moved moved"

# NAMES
# Buffers that repair added carry the prefix eco_, so that the sign-off can tell them from the
# start's own buffers of the same kind.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] || $name in $new_cells || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {![$inst rename "eco_$name"]} { error "functional eco: cannot rename $name" }
  incr renamed
}
puts "functional eco: $renamed repair cells renamed with the prefix eco_"

# The timing ECO stage that follows keeps these cells in place too.
set start_file [open $eco_dir/start_cells.txt w]
puts $start_file [join [lsort [dict keys $start_cells]] "\n"]
close $start_file

# SAVE
write_db $eco_dir/$top.odb
write_def $eco_dir/$top.def

read_routed_parasitics $platform_dir/rcx_patterns.rules $eco_dir/$top.spef
report_cell_mix functional_eco
report_corner_timing functional_eco
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -corner SS > $eco_dir/timing.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -corner FF >> $eco_dir/timing.rpt
