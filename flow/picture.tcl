source flow/settings.tcl

foreach lef $lef_files { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
set placement_png $::env(PICTURE_PNG)
set routing_png "[file rootname $placement_png]_routing.png"

# UNITS
# One highlight group each, eight at most.
set units {
  0 {u_main_path\.(u_cordic|u_gain)\.}  "CORDIC, gain"
  1 {u_main_path\.u_halfband\.}          "halfband"
  2 {u_main_path\.g_lane\[[0-9]\]\.}     "shaping"
  3 {u_main_path\.u_slew\.}              "slew"
  4 {u_main_path\.u_delay_line\.}        "delay line"
  5 {u_main_path\.u_farrow\.}            "Farrow"
  6 {u_align\.}                          "capture, correlator"
  7 {u_(apb_regs|command)\.}             "APB, command"
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set unit_of [dict create]
foreach inst [$block getInsts] {
  if {![is_logic $inst]} continue
  set name [string map {\\ ""} [$inst getName]]
  foreach {group pattern label} $units {
    if {[regexp "^$pattern" $name]} { dict set unit_of $inst $group; break }
  }
}

# Synthesis names most gates by number, so only the registers keep their unit in the name. A gate
# takes the unit of the cells its outputs reach, or failing that of its drivers, until no gate
# changes.
proc neighbour_unit {inst direction} {
  global unit_of
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$direction eq "forward" && ![$iterm isOutputSignal]} continue
    if {$direction eq "backward" && ![$iterm isInputSignal]} continue
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      set neighbour [$other getInst]
      if {[dict exists $unit_of $neighbour]} { return [dict get $unit_of $neighbour] }
    }
  }
  return ""
}

set pending {}
foreach inst [$block getInsts] {
  if {[is_logic $inst] && ![dict exists $unit_of $inst]} { lappend pending $inst }
}
foreach direction {forward backward} {
  while {1} {
    set left {}
    set found {}
    foreach inst $pending {
      set group [neighbour_unit $inst $direction]
      if {$group eq ""} { lappend left $inst } else { lappend found $inst $group }
    }
    dict for {inst group} $found { dict set unit_of $inst $group }
    set pending $left
    if {![dict size $found]} break
  }
}
puts "picture: [dict size $unit_of] cells in units, [llength $pending] without one"

# CENTRES
foreach {group pattern label} $units {
  set sum_x($group) 0.0
  set sum_y($group) 0.0
  set count($group) 0
}
dict for {inst group} $unit_of {
  if {![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  set sum_x($group) [expr {$sum_x($group) + $x}]
  set sum_y($group) [expr {$sum_y($group) + $y}]
  incr count($group)
}

# MACRO NAMES
proc macro_label {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {g_lane\[([0-9])\].*g_bank\[([0-9])\]} $name -> lane bank]} { return "table $lane.$bank" }
  if {[regexp {u_env_buffer} $name]} { return "envelope capture" }
  if {[regexp {u_power_buffer} $name]} { return "power capture" }
  return [lindex [split $name .] end-1]
}

# PIN GROUPS
# Pins are clustered along each edge wherever they lie less than 5 um apart, and each cluster is
# named by the prefixes of its ports.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {[$box xCenter] / double($dbu)}]
  set y [expr {[$box yCenter] / double($dbu)}]
  if {[$box xMin] <= [$die xMin]} { set edge west; set along $y } \
  elseif {[$box xMax] >= [$die xMax]} { set edge east; set along $y } \
  elseif {[$box yMin] <= [$die yMin]} { set edge south; set along $x } \
  else { set edge north; set along $x }
  lappend pins [list $edge $along [lindex [split [$bterm getName] _\[] 0]]
}
set clusters {}
foreach edge {west east south north} {
  set points [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]]
  set cluster {}
  foreach point $points {
    if {[llength $cluster] && [lindex $point 1] - [lindex $cluster end 1] > 5.0} {
      lappend clusters $edge $cluster
      set cluster {}
    }
    lappend cluster $point
  }
  if {[llength $cluster]} { lappend clusters $edge $cluster }
}

# Highlights, labels and rulers exist only while the viewer runs, so both views are drawn from a
# script that it runs and then closes.
gui::show {
  # PLACEMENT VIEW
  dict for {inst group} $unit_of { gui::highlight_inst [$inst getName] $group }

  foreach {group pattern label} $units {
    if {!$count($group)} continue
    set x [expr {$sum_x($group) / $count($group) / $dbu}]
    set y [expr {$sum_y($group) / $count($group) / $dbu}]
    gui::add_label $x $y $label center white 14
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [macro_label $inst] center yellow 14
  }

  set die_width [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]

  # Neighbouring clusters on one edge alternate between 1 and 4 um inside it, so that their labels
  # do not overlap.
  set index 0
  foreach {edge cluster} $clusters {
    set first [lindex $cluster 0 1]
    set last [lindex $cluster end 1]
    set names [join [lsort -unique [lmap point $cluster { lindex $point 2 }]] ", "]
    set inset [expr {[incr index] % 2 ? 1.0 : 4.0}]
    switch $edge {
      west  { gui::add_ruler $inset $first $inset $last $names }
      east  { gui::add_ruler [expr {$die_width - $inset}] $first [expr {$die_width - $inset}] $last $names }
      south { gui::add_ruler $first $inset $last $inset $names }
      north { gui::add_ruler $first [expr {$die_height - $inset}] $last [expr {$die_height - $inset}] $names }
    }
  }

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  save_image -width $width $placement_png

  # ROUTING VIEW
  # Cells and macros show through once the supply straps are hidden.
  gui::clear_highlights -1
  gui::clear_labels
  gui::clear_rulers
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  save_image -width $width $routing_png
} false
