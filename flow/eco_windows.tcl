source flow/settings.tcl

read_db $::env(WINDOWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START CELLS
set channel [open $::env(WINDOWS_START_CELLS)]
set start [dict create]
foreach name [split [string trim [read $channel]] "\n"] { dict set start $name 1 }
close $channel
if {![dict size $start]} { error "windows: $::env(WINDOWS_START_CELLS) lists no cell" }

# WINDOWS
# The sign-off's DRC windows cut the die into 20 by 10. A window holds an ECO cell when any part of
# the cell lies in it.
lassign $frozen_outline die_width die_height
set width [expr {$die_width / 20 * $dbu}]
set height [expr {$die_height / 10 * $dbu}]
set windows [dict create]
set cells 0
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  incr cells
  set box [$inst getBBox]
  for {set column [expr {int([$box xMin] / $width)}]} {$column <= int(([$box xMax] - 1) / $width)} {incr column} {
    for {set row [expr {int([$box yMin] / $height)}]} {$row <= int(([$box yMax] - 1) / $height)} {incr row} {
      dict incr windows "$column,$row"
    }
  }
}
if {!$cells} { error "windows: no cell of the ECO found" }
puts "windows: $cells ECO cells in [dict size $windows] windows: [lsort -dictionary [dict keys $windows]]"
