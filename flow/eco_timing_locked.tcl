# The timing ECO stage on a functional ECO's database. The cells of the start keep their places:
# they are locked around every legalisation and kept from resizing, and the stage itself runs
# unchanged.
set locked_file $::env(ECO_LOCKED_CELLS)
if {![file exists $locked_file]} { error "timing eco: no list of start cells $locked_file" }
set channel [open $locked_file]
set locked_names [split [string trim [read $channel]] "\n"]
close $channel
if {![llength $locked_names]} { error "timing eco: $locked_file lists no cell" }

proc hold_start_cells {held} {
  global locked_names locked_status
  set block [ord::get_db_block]
  foreach name $locked_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {$held} {
      set locked_status($name) [$inst getPlacementStatus]
      if {$locked_status($name) ne "PLACED"} continue
      $inst setPlacementStatus LOCKED
    } elseif {[info exists locked_status($name)] && $locked_status($name) eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
    $inst setDoNotTouch $held
  }
}

rename detailed_placement detailed_placement_free
proc detailed_placement {args} {
  hold_start_cells 1
  set status [catch {detailed_placement_free {*}$args} result]
  hold_start_cells 0
  if {$status} { error $result }
  return $result
}

rename repair_timing repair_timing_free
proc repair_timing {args} {
  hold_start_cells 1
  set status [catch {repair_timing_free {*}$args} result]
  hold_start_cells 0
  if {$status} { error $result }
  return $result
}

# Cells that this stage adds take the prefix eco_ as the functional ECO's own repair cells do,
# just before each write of the database.
rename write_db write_db_plain
proc write_db {file} {
  global locked_names
  set block [ord::get_db_block]
  set start [dict create]
  foreach name $locked_names { dict set start $name 1 }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] || [string match eco_* $name] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[regexp {^u_} $name]} continue
    if {![$inst rename "eco_$name"]} { error "timing eco: cannot rename $name" }
  }
  write_db_plain $file
}

source flow/eco.tcl
