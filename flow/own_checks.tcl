source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

set passed 0
set failed 0
set lines {}

proc verdict {name ok detail} {
  global passed failed lines
  set line [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $line
  lappend lines $line
  if {$ok} { incr passed } else { incr failed }
}

proc note {text} {
  global lines
  puts "NOTE $text"
  lappend lines "NOTE $text"
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_filler {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# THRESHOLD MIX
# The shares of all three flavours are reported, and SLVT is held to its cap.
proc check_slvt {} {
  global slvt_cap
  set counts [dict create R 0 L 0 SL 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master]} continue
    set flavour [cell_flavour [$master getName]]
    dict incr counts [expr {$flavour eq "" ? "other" : $flavour}]
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  if {!$cells} { error "no standard cells in the database" }
  set shares [lmap flavour {R L SL} {
    format "%s %d (%.2f%%)" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]
  }]
  if {[dict get $counts other]} { lappend shares "other [dict get $counts other]" }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  verdict slvt_share [expr {$share <= $slvt_cap}] \
    [format "%s of %d cells, SLVT cap %.0f%% (taps, fill and decap left out)" [join $shares ", "] $cells $slvt_cap]
}

# OUTLINE AND UTILIZATION
# The floorplan stage's DEF gives the planned die and rows. Its components give the utilization
# as the floorplan saw it, with plain flops at the area of their scan twins.
proc read_floorplan_def {path} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {![file exists $path]} { error "no floorplan DEF '$path'" }
  set file [open $path]
  set scale ""
  set die {}
  set core {}
  set rows 0
  set cell_area 0.0
  set macro_area 0.0
  set components 0
  set declared ""
  set section ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} {
      set scale [expr {double($dbu) / $units}]
    } elseif {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
      set xs {}
      set ys {}
      foreach {x y} [regexp -all -inline {[-0-9]+} $points] { lappend xs $x; lappend ys $y }
      set die [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    } elseif {[regexp {^\s*ROW\s+\S+\s+(\S+)\s+(-?[0-9]+)\s+(-?[0-9]+)\s+\S+\s+DO\s+([0-9]+)\s+BY\s+([0-9]+)\s+STEP\s+([0-9]+)\s+([0-9]+)} $line -> site_name x y nx ny sx sy]} {
      set site NULL
      foreach lib [$db getLibs] {
        if {$site eq "NULL"} { set site [$lib findSite $site_name] }
      }
      if {$site eq "NULL"} { error "row site $site_name is not in the libraries" }
      set box [list $x $y [expr {$x + ($nx - 1) * $sx + [$site getWidth] / $scale}] [expr {$y + ($ny - 1) * $sy + [$site getHeight] / $scale}]]
      if {![llength $core]} { set core $box }
      set core [list [expr {min([lindex $core 0], [lindex $box 0])}] [expr {min([lindex $core 1], [lindex $box 1])}] \
        [expr {max([lindex $core 2], [lindex $box 2])}] [expr {max([lindex $core 3], [lindex $box 3])}]]
      incr rows
    } elseif {[regexp {^\s*COMPONENTS\s+([0-9]+)} $line -> declared]} {
      set section components
    } elseif {[regexp {^\s*END COMPONENTS} $line]} {
      break
    } elseif {$section eq "components" && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "component master $master_name is not in the libraries" }
      if {[scan_twin $master_name] ne ""} { set master [$db findMaster [scan_twin $master_name]] }
      incr components
      if {[is_filler $master]} continue
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } else {
        set cell_area [expr {$cell_area + $area}]
      }
    }
  }
  close $file
  if {$scale eq ""} { error "$path has no UNITS line" }
  if {![llength $die]} { error "$path has no DIEAREA" }
  if {!$rows} { error "$path has no rows" }
  if {!$components || $components != $declared} { error "$path declares $declared components and $components were read" }
  set die [lmap value $die { expr {round($value * $scale)} }]
  set core [lmap value $core { expr {round($value * $scale)} }]
  return [list $die $core $cell_area $macro_area]
}

proc box_text {box} {
  lassign $box x0 y0 x1 y1
  return [format "%.3f x %.3f um, %.1f um2" [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] \
    [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]]
}

proc check_outline {} {
  global floorplan_def aspect_ratio target_utilization frozen_outline
  set block [ord::get_db_block]
  set die_rect [$block getDieArea]
  set core_rect [$block getCoreArea]
  set die [list [$die_rect xMin] [$die_rect yMin] [$die_rect xMax] [$die_rect yMax]]
  set core [list [$core_rect xMin] [$core_rect yMin] [$core_rect xMax] [$core_rect yMax]]
  note "die [box_text $die], core [box_text $core]"

  set ratio [expr {double([$die_rect dx]) / [$die_rect dy]}]
  verdict aspect [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
    [format "die %.3f to 1, planned %.1f to 1 within 1%%" $ratio $aspect_ratio]

  lassign [read_floorplan_def $floorplan_def] planned_die planned_core planned_cells planned_macros
  set problems {}
  if {$die ne $planned_die} { lappend problems "die [box_text $die] against [box_text $planned_die]" }
  if {$core ne $planned_core} { lappend problems "core [box_text $core] against [box_text $planned_core]" }
  set dbu [$block getDbUnitsPerMicron]
  lassign $frozen_outline frozen_width frozen_height
  if {[$die_rect xMin] != 0 || [$die_rect yMin] != 0 || [$die_rect dx] != round($frozen_width * $dbu) || [$die_rect dy] != round($frozen_height * $dbu)} {
    lappend problems "die [box_text $die] against the frozen $frozen_width x $frozen_height um"
  }
  verdict outline [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : "die and core as in $floorplan_def, die as frozen"}]

  # Plain flops count at the area of their scan twins, as at the floorplan.
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} continue
    if {[scan_twin [$master getName]] ne ""} { set master [$db findMaster [scan_twin [$master getName]]] }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[microns [$core_rect dx]] * [microns [$core_rect dy]]}]
  note [format "utilization at the floorplan %.2f%% (cells %.1f um2, macros %.1f um2), target %.0f%%" \
    [expr {100.0 * ($planned_cells + $planned_macros) / $core_area}] $planned_cells $planned_macros [expr {100.0 * $target_utilization}]]
  note [format "utilization as routed %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
}

# TRACK RESERVATION
# Every third track of the M7 grid is kept for the top level, counted from the first track as the
# floorplan counts it. A shape is on a reserved track when it overlaps the track's centre line
# widened by the layer width.
proc via_boxes {via x y layer} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $layer} continue
    lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

proc check_reservation {} {
  global reserved_layer reserved_every
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  if {$layer eq "NULL"} { error "no layer $reserved_layer" }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { error "no $reserved_layer track grid" }
  set die [$block getDieArea]
  set half [expr {[$layer getWidth] / 2}]

  set centres {}
  set index 0
  foreach x [$grid getGridX] {
    if {$index % $reserved_every == 0 && $x - $half >= [$die xMin] && $x + $half <= [$die xMax]} { lappend centres $x }
    incr index
  }
  set centres [lsort -integer $centres]
  if {![llength $centres]} { error "no reserved $reserved_layer track inside the die" }

  # Shapes on the layer, as {kind net x0 y0 x1 y1}.
  set shapes {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $itr begin $wire
      while {[$itr next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lassign [$shape getViaXY] x y
          foreach box [via_boxes $via $x $y $layer] { lappend shapes [list via [$net getName] {*}$box] }
        } elseif {[$shape getTechLayer] eq $layer} {
          lappend shapes [list wire [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lassign [$box getViaXY] x y
          foreach via_box [via_boxes $via $x $y $layer] { lappend shapes [list special_via [$net getName] {*}$via_box] }
        } elseif {[$box getTechLayer] eq $layer} {
          lappend shapes [list special_wire [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} { lappend shapes [list pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
  if {![llength $shapes]} { error "no $reserved_layer shape found in a routed database" }

  set kinds {}
  set hits {}
  foreach item $shapes {
    lassign $item kind name x0 y0 x1 y1
    dict incr kinds $kind
    set position [lsearch -bisect -integer $centres [expr {$x1 + $half - 1}]]
    if {$position < 0} continue
    set centre [lindex $centres $position]
    if {$centre > $x0 - $half} {
      lappend hits [format "%s of %s at x %.3f..%.3f um on the track at %.3f um" $kind $name \
        [microns $x0] [microns $x1] [microns $centre]]
    }
  }
  set counts [join [lmap {kind count} $kinds { string cat "$count " [string map {_ " "} $kind] }] ", "]
  verdict m7_reservation [expr {![llength $hits]}] \
    [expr {[llength $hits] ? "[llength $hits] shapes on reserved tracks: [join [lrange $hits 0 4] {; }]" \
      : "[llength $centres] reserved $reserved_layer tracks clear of $counts shapes"}]
}

# RUN
# Each check that cannot run fails on its own, and the others still run.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : ""}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]
if {[catch {
  if {$report_file eq ""} { error "CHECK_REPORT is not set" }
  if {![file exists $database]} { error "no database '$database'" }
  read_db $database
} message]} {
  verdict own_checks 0 $message
} else {
  foreach {name command} {slvt_share check_slvt outline check_outline m7_reservation check_reservation} {
    if {[catch $command message]} { verdict $name 0 $message }
  }
}
lappend lines "$passed passed, $failed failed"
puts "$passed passed, $failed failed"
if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  puts $report "generated by flow/own_checks.tcl from $database"
  puts $report [join $lines "\n"]
  close $report
}
exit [expr {$failed ? 1 : 0}]
