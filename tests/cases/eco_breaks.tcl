# Each break spoils a copy of the routed database. The ECO stage must stop on it with the message
# that begins with the word in the second column.
set breaks {
  short    extraction
  frozen   timing
  blocked  router
  walled   overflow
}

if {[info exists ::env(BREAK_LIST)]} {
  foreach {name message} $breaks { puts "break $name $message" }
  exit 0
}

set break $::env(BREAK)
source flow/settings.tcl
source flow/reports.tcl
source flow/corners.tcl
read_db $::env(BREAK_SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The register with the least hold slack at FF, which the ECO will repair first. It is found on
# the database itself, so the breaks follow the layout.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_routed_parasitics $platform_dir/rcx_patterns.rules $::env(BREAK_DB).spef
file delete $::env(BREAK_DB).spef
# SRAM inputs, which release 1.5's SRAM gates can put first, are passed over for the first register.
set endpoint "NULL"
foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 50 -endpoint_path_count 1] {
  set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst findITerm D] ne "NULL"} {
    set endpoint $inst
    break
  }
}
if {$endpoint eq "NULL"} { error "no register among the 50 worst hold endpoints" }
puts "break: worst hold endpoint at FF is [$endpoint getName], slack [get_property $path slack] ps"

proc first_segment {net layer_name} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer_name} {
      return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  error "[$net getName] has no $layer_name wire"
}

# Obstructions on the given layers over the endpoint and a margin in microns around it.
proc close_layers {layer_names margin} {
  global block tech dbu endpoint
  set box [$endpoint getBBox]
  set margin [expr {round($margin * $dbu)}]
  foreach layer_name $layer_names {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] [expr {[$box xMin] - $margin}] \
      [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
}

switch $break {
  short {
    # The clock net of the endpoint gets a copy of an M2 piece of its data net.
    set data [[$endpoint findITerm D] getNet]
    set clock [[$endpoint findITerm CLK] getNet]
    set swire [odb::dbSWire_create $clock ROUTED]
    odb::dbSBox_create $swire [$tech findLayer M2] {*}[first_segment $data M2] STRIPE
  }
  frozen {
    # Every cell and net is dont-touch, so the repair can change nothing and hold at FF stays
    # under its margin.
    foreach inst [$block getInsts] { $inst setDoNotTouch 1 }
    foreach net [$block getNets] { $net setDoNotTouch 1 }
  }
  blocked {
    # The endpoint and the cells beside it are closed from M2 to M4, so the router cannot reach
    # their pins.
    close_layers {M2 M3 M4} 0.27
  }
  walled {
    # A 10 um square without any routing layer leaves the incremental global route no way out.
    close_layers {M2 M3 M4 M5 M6 M7} 5
  }
  default { error "no break $break" }
}
write_db $::env(BREAK_DB)
