source flow/settings.tcl
source flow/common.tcl

foreach lef $lef_files { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]

# CHANGED NETS, USED SPARES AND REVISION CELLS
set nets {}
set list [open $::env(PICTURE_NETS)]
foreach name [split [string trim [read $list]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "picture: no net $name" }
  if {[$net getWire] ne "NULL"} { lappend nets $name }
}
close $list
set spares {}
set list [open $::env(PICTURE_SPARES)]
foreach line [split [string trim [read $list]] \n] { lappend spares [lindex [split $line \t] 0] }
close $list
set ties {}
foreach inst [$block getInsts] {
  if {[is_revision_tie $inst]} { lappend ties [$inst getName] }
}

# The view is the box round every cell on a changed net, with 4 um about it.
set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
foreach name $nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {4 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
  [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "picture: [llength $nets] routed changed nets, [llength $spares] spares used, [llength $ties] revision cells, area $area um"

gui::show {
  foreach name $spares { gui::highlight_inst $name 1 }
  foreach name $ties { gui::highlight_inst $name 4 }
  foreach name $nets { gui::highlight_net $name 0 }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  save_image -width $width -area $area $::env(PICTURE_PNG)
} false
