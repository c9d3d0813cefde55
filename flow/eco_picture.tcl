source flow/settings.tcl

foreach lef $lef_files { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]

# CELLS OF THE ECO
# Every cell that the start does not hold, filler aside: copied logic and repair buffers in one
# colour, new flops and clock gates in another.
set channel [open $::env(PICTURE_START_CELLS)]
set start [dict create]
foreach name [split [string trim [read $channel]] "\n"] { dict set start $name 1 }
close $channel
if {![dict size $start]} { error "picture: $::env(PICTURE_START_CELLS) lists no cell" }

set logic {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $start [$inst getName]] || [$master getType] eq "CORE_SPACER"} continue
  if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    lappend registers [$inst getName]
  } else {
    lappend logic [$inst getName]
  }
}
if {![llength $registers] || ![llength $logic]} { error "picture: no new cell found" }
puts "picture: [llength $logic] new gates and buffers, [llength $registers] new flops and clock gates"

gui::show {
  foreach name $logic { gui::highlight_inst $name 0 }
  foreach name $registers { gui::highlight_inst $name 2 }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [lindex [split [$inst getName] .] end-1] center white 12
  }
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width $width $::env(PICTURE_PNG)
} false
