source flow/settings.tcl

foreach lef $lef_files { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]

# UNITS
# Registers carry the names of their units, and every other cell takes the unit of its neighbours
# through its nets, in three passes. Each unit is labelled at the middle of its cells, each SRAM
# on the macro, and each SRAM's clock gate is drawn in white with a label beside it.
set units {
  {u_main_path.u_cordic. u_main_path.u_gain.}           0 "CORDIC and gain"
  {u_main_path.u_halfband.}                             1 "halfband"
  {u_main_path.g_lane[0]. u_main_path.g_lane[1].}       2 "shaper"
  {u_main_path.u_slew. u_main_path.u_delay_line.}       3 "slew and delay"
  {u_main_path.u_farrow.}                               4 "Farrow"
  {u_align.}                                            5 "capture and correlator"
  {u_command. u_apb_regs.}                              6 "command and APB"
}
set unit_of [dict create]
set gates {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set clock [[$inst findITerm clk] getNet]
    if {$clock eq "NULL"} { error "picture: [$inst getName] has no clock" }
    set gate [[$clock getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} { error "picture: [$inst getName] is clocked by no gate" }
    lappend gates $gate
    continue
  }
  if {[regexp {TAPCELL|^FILL|^DECAP} [$master getName]]} continue
  lappend cells $inst
  set name [string map {\\ ""} [$inst getName]]
  foreach {prefixes group label} $units {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} { dict set unit_of $inst $label }
    }
  }
}
if {[llength $gates] != 6} { error "picture: [llength $gates] SRAM gates, expected 6" }
foreach pass {1 2 3} {
  set found [dict create]
  foreach inst $cells {
    if {[dict exists $unit_of $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $unit_of $neighbour]} { dict set found $inst [dict get $unit_of $neighbour]; break }
      }
      if {[dict exists $found $inst]} break
    }
  }
  set unit_of [dict merge $unit_of $found]
}
set members [dict create]
set sums [dict create]
dict for {inst label} $unit_of {
  dict lappend members $label [$inst getName]
  lassign [$inst getLocation] x y
  if {![dict exists $sums $label]} { dict set sums $label {0 0 0} }
  lassign [dict get $sums $label] sum_x sum_y count
  dict set sums $label [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
}
foreach {prefixes group label} $units {
  if {![dict exists $members $label]} { error "picture: no cells in $label" }
}
puts "picture: [join [lmap {prefixes group label} $units {format "%s %d" $label [llength [dict get $members $label]]}] {, }] of [llength $cells] cells, 6 SRAM gates"

proc sram_label {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {g_lane\[([0-9])\].*g_bank\[([0-9])\]} $name -> lane bank]} { return "L${lane}B$bank" }
  if {[regexp {u_(env|power)_buffer} $name -> kind]} { return "$kind" }
  return [lindex [split $name .] end-1]
}

gui::show {
  foreach {prefixes group label} $units {
    foreach name [dict get $members $label] { gui::highlight_inst $name $group }
  }
  foreach gate $gates { gui::highlight_inst [$gate getName] 7 }
  foreach {prefixes group label} $units {
    lassign [dict get $sums $label] sum_x sum_y count
    gui::add_label [expr {max(18.0, $sum_x / $count / double($dbu))}] [expr {$sum_y / $count / double($dbu)}] $label center white 14
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [sram_label [$inst getName]] center white 11
  }
  foreach gate $gates {
    lassign [$gate getLocation] x y
    gui::add_label [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 1.5}] "g" center white 10
  }
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width $width $::env(PICTURE_PNG)
} false
