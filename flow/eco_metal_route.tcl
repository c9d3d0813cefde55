source flow/settings.tcl
set_thread_count $threads

set eco_dir $::env(ECO_DIR)
set route_layers {M2 M4}

# SCRATCH DESIGN
# The router moves any regular wire that is in the way, whatever its type. In this session every
# net but the changed ones is special, with its wiring as special shapes, so the router sees fixed
# metal and routes the changed nets around it. Only their wiring leaves this session.
foreach lef $lef_files { read_lef $lef }
read_def $eco_dir/$top.def
set block [ord::get_db_block]

set changed {}
set list [open $eco_dir/changed_nets.txt]
foreach name [split [string trim [read $list]] \n] { dict set changed $name 1 }
close $list

proc fail {message} {
  puts "FAIL metal route: $message"
  exit 1
}

# HELD NETS
set held 0
set held_shapes 0
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal route: $held nets held with $held_shapes shapes"

# Every special shape, held or of the grid, as one sorted list, to compare after routing.
proc special_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lappend shapes "[$net getName] [$via getName] $x $y"
        } else {
          lappend shapes "[$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  return [lsort $shapes]
}
set shapes_before [special_shapes]

# ROUTE
set_routing_layers -signal [join $route_layers -]
global_route -critical_nets_percentage 0
detailed_route -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1] \
  -no_timing -verbose 1

# CHECKS
if {[special_shapes] ne $shapes_before} { fail "the router changed held or grid shapes" }

set allowed {M1 M2 M3 M4 V1 V2 V3}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set pins [llength [$net getITerms]]
  set wire [$net getWire]
  if {$pins < 2} {
    if {$wire ne "NULL"} { fail "$name has one pin and a wire" }
    puts "metal route: $name has $pins pin and no wire"
    continue
  }
  if {$wire eq "NULL"} { fail "$name has $pins pins and no wire" }
  set layers {}
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lappend layers [string map {M V} [[$via getBottomLayer] getName]]
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  foreach layer $layers {
    if {$layer ni $allowed} { fail "$name is routed on $layer" }
  }
  puts [format "metal route: %s, %d pins, %.2f um on %s" $name $pins [expr {[$wire getLength] / 1000.0}] [join $layers " "]]
}

set faults [check_wiring]
if {$faults != 0} { fail "$faults wiring faults" }
write_def $eco_dir/routed_scratch.def
