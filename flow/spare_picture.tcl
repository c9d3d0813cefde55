source flow/settings.tcl
source flow/common.tcl

foreach lef $lef_files { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]

# SPARES AND REVISION CELLS
# Spare gates in one colour, spare flops and clock gates in another, the revision tie pairs in a
# third, each cluster labelled.
set gates {}
set registers {}
set ties {}
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_revision_tie $inst]} {
    lappend ties $name
  } elseif {[is_spare $inst]} {
    if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} { lappend registers $name } else { lappend gates $name }
    regexp {^(spare_[gd][0-9]+)_} $name -> cluster
    lassign [$inst getLocation] x y
    dict lappend clusters $cluster [list $x $y]
  }
}
if {![llength $gates] || ![llength $registers] || [llength $ties] != 16} {
  error "picture: [llength $gates] spare gates, [llength $registers] spare flops and clock gates, [llength $ties] revision cells"
}
puts "picture: [llength $gates] spare gates, [llength $registers] spare flops and clock gates, [dict size $clusters] clusters, [llength $ties] revision cells"

gui::show {
  foreach name $gates { gui::highlight_inst $name 1 }
  foreach name $registers { gui::highlight_inst $name 2 }
  foreach name $ties { gui::highlight_inst $name 4 }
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
