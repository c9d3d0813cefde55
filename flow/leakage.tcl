source flow/settings.tcl
source flow/common.tcl
source flow/reports.tcl
set_thread_count $threads

proc fail {message} {
  puts "FAIL leakage: $message"
  exit 1
}

# LEAKAGE_CHECK_DB runs the final check alone on another database, such as a broken copy of this
# stage's, and LEAKAGE_DIR sends the reports to a folder of its own.
set source_db $build_dir/eco/$top.odb
set source_def $build_dir/eco/$top.def
set check_db [expr {[info exists ::env(LEAKAGE_CHECK_DB)] ? $::env(LEAKAGE_CHECK_DB) : ""}]
set leakage_dir [expr {[info exists ::env(LEAKAGE_DIR)] ? $::env(LEAKAGE_DIR) : "$build_dir/leakage"}]
set database [expr {$check_db eq "" ? $source_db : $check_db}]
foreach file [list $database $source_def] {
  if {![file exists $file]} { fail "no database or DEF $file" }
}
file mkdir $leakage_dir
set start [clock seconds]

source flow/corners.tcl
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# PROCEDURES
# Returns why the extraction refused the layout, or "".
proc extract_routed {spef} {
  global platform_dir
  if {[catch {read_routed_parasitics $platform_dir/rcx_patterns.rules $spef} message]} {
    return "extraction refuses the layout ($message)"
  }
  return ""
}

# Worst setup slack at SS over the pins of a cell, in ps, or "" where no path is timed. The timer
# prints --- for an edge without a path, and no clock for a path bound by a delay alone. It can
# warn in the middle of the report, the first time that it times a cell, and the warning goes to
# the log.
proc cell_slack {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    with_output_to_variable text { report_slack -scene SS -digits 3 $pin }
    foreach line [split [string trim $text] "\n"] {
      if {[string trim $line] eq ""} continue
      if {[string match {\[WARNING *} $line]} {
        puts $line
        continue
      }
      if {![regexp {^(?:\(\S+ [\^v]\) )?r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> - rise - fall]} {
        fail "cannot read the slack of [get_full_name $pin]: $line"
      }
      foreach value [list $rise $fall] {
        if {$value in {INF ---}} continue
        if {![string is double -strict $value]} { fail "cannot read the slack of [get_full_name $pin]: $line" }
        if {$worst eq "" || $value < $worst} { set worst $value }
      }
    }
  }
  return $worst
}

# Standard cells by flavour, counted as the own checks count them: no macros, taps, fill or decap.
proc flavour_counts {} {
  set counts [dict create R 0 L 0 SL 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set flavour [cell_flavour [$master getName]]
    dict incr counts [expr {$flavour eq "" ? "other" : $flavour}]
  }
  return $counts
}

proc flavour_line {counts} {
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set parts [lmap flavour {R L SL} {
    format "%s %d (%.2f%%)" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]
  }]
  if {[dict get $counts other]} { lappend parts "other [dict get $counts other]" }
  return "[join $parts {, }] of $cells cells"
}

# Leakage at SS in mW, as {standard_cells macros}. The standard cells are the sequential,
# combinational and clock groups of the power report, whose columns are internal, switching,
# leakage and total power in watts.
proc leakage_power {} {
  with_output_to_variable text { report_power -corner SS -digits 6 }
  if {![regexp -line {^Group\s+Internal\s+Switching\s+Leakage\s+Total\s*$} $text]} {
    fail "the power report has no Internal, Switching, Leakage and Total columns"
  }
  set figures {}
  foreach group {Sequential Combinational Clock Macro} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s" $text -> - - watts]
        || ![string is double -strict $watts]} {
      fail "no $group leakage in the power report"
    }
    dict set figures $group [expr {1000.0 * $watts}]
  }
  return [list [expr {[dict get $figures Sequential] + [dict get $figures Combinational] + [dict get $figures Clock]}] \
    [dict get $figures Macro]]
}

proc electrical_violators {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {\(VIOLATED\)$} $text]
  if {!$count && [string trim $text] ne ""} { fail "$report holds no violator that can be read" }
  return $count
}

proc drc_count {report} {
  file delete $report
  drt::check_drc -output_file $report
  if {![file exists $report]} { fail "the DRC check wrote no $report" }
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type:} $text]
  if {!$count && [string trim $text] ne ""} { fail "$report holds no violation that can be read" }
  return $count
}

# Size and pins of a master, with every pin shape, so that two flavours can be compared.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    lappend shapes [$mterm getName] [$mterm getSigType] [$mterm getIoType]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

# Pins and functions of a library cell at one corner, then its timing arcs one by one, all without
# their figures.
proc timing_model {name corner} {
  with_output_to_variable text { report_lib_cell -corner $corner $name }
  set pins {}
  set arcs {}
  set arc ""
  set section pins
  foreach line [split $text "\n"] {
    if {[regexp {^(Library|File) } $line] || [string trim $line] eq ""} continue
    if {$line eq "Timing arcs"} {
      set section arcs
      continue
    }
    set line [regsub -all {[0-9]+\.[0-9]+(-[0-9]+\.[0-9]+)?} $line #]
    if {$section eq "pins"} {
      lappend pins $line
    } elseif {[regexp {^ \S+ -> \S+$} $line]} {
      if {$arc ne ""} { lappend arcs $arc }
      set arc $line
    } else {
      append arc "\n" $line
    }
  }
  if {$arc ne ""} { lappend arcs $arc }
  return [list $pins $arcs]
}

# The kit's RVT FF models of XOR2 and XNOR2 add an arc that their SS models lack, which the timer
# leaves out with a warning. A twin is used where both corners give the same pins and functions
# and the FF model holds every arc of the SS model.
proc corner_models_agree {name} {
  global corner_models
  if {![llength [get_lib_cells -quiet */$name]]} { return 0 }
  if {![info exists corner_models($name)]} {
    lassign [timing_model $name SS] slow_pins slow_arcs
    lassign [timing_model $name FF] fast_pins fast_arcs
    set agree [expr {$slow_pins eq $fast_pins && [llength $slow_arcs] > 0}]
    foreach arc $slow_arcs {
      if {$arc ni $fast_arcs} { set agree 0 }
    }
    set corner_models($name) $agree
  }
  return $corner_models($name)
}

proc same_footprint {from to} {
  global footprints
  foreach master [list $from $to] {
    if {![info exists footprints([$master getName])]} { set footprints([$master getName]) [footprint $master] }
  }
  return [expr {$footprints([$from getName]) eq $footprints([$to getName])}]
}

# CLOCK NETWORK
# A cell is on the clock network when the timer sees a clock on one of its outputs, when it is a
# clock gate, or when the clock ports reach it through anything but a register's clock pin.
set clock_cells [dict create]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} continue
  set cell_of([$inst getName]) $cell
  if {[string match ICG* [[$inst getMaster] getName]]} { dict set clock_cells [$inst getName] 1 }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $pin is_clock]} { dict set clock_cells [$inst getName] 1 }
  }
}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "clock [get_name $clock] has no port net" }
    lappend pending [$bterm getNet]
  }
}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set is_gate [string match ICG* [$master getName]]
    if {!$is_gate && [$master findMTerm CLK] ne "NULL"} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}
puts "leakage: [dict size $clock_cells] clock network cells"

# The changed masters of two DEF files. Components may differ in their master alone, and any
# other difference stops the stage.
proc def_master_changes {before after} {
  set old [open $before]
  set new [open $after]
  set changes {}
  set line_number 0
  set section ""
  while {1} {
    set old_end [expr {[gets $old old_line] < 0}]
    set new_end [expr {[gets $new new_line] < 0}]
    if {$old_end || $new_end} break
    incr line_number
    if {[regexp {^\s*COMPONENTS\s} $old_line]} { set section components }
    if {[regexp {^\s*END COMPONENTS} $old_line]} { set section "" }
    if {$old_line eq $new_line} continue
    set pattern {^(\s*-\s+)(\S+)\s+(\S+)(\s.*)$}
    if {$section eq "components" && [regexp $pattern $old_line -> - name old_master old_rest]
        && [regexp $pattern $new_line -> - new_name new_master new_rest]
        && $name eq $new_name && $old_rest eq $new_rest} {
      lappend changes [list $name $old_master $new_master]
      continue
    }
    close $old
    close $new
    return -code error "layout differs from the ECO stage beyond cell masters, first at line $line_number of $after"
  }
  close $old
  close $new
  if {!$old_end || !$new_end} {
    return -code error "layout differs from the ECO stage beyond cell masters: $after and $before differ in length"
  }
  return $changes
}

if {$check_db eq ""} {
  # TIMING BEFORE
  set refused [extract_routed $leakage_dir/routed.spef]
  if {$refused ne ""} { fail $refused }
  set before [report_corner_timing leakage_before]
  if {![timing_met $before $setup_margin $hold_margin]} {
    fail "the ECO database misses a margin before any swap (setup $setup_margin ps at SS, hold $hold_margin ps at SS and FF)"
  }
  set counts_before [flavour_counts]
  lassign [leakage_power] leakage_before macro_leakage
  set drc_before [drc_count $leakage_dir/drc_before.rpt]
  electrical_violators $leakage_dir/electrical_before.rpt
  puts "leakage: before [flavour_line $counts_before]"
  puts [format "leakage: standard cells %.4f mW at SS before, macros %.4f mW" $leakage_before $macro_leakage]

  # CANDIDATES
  # A cell is tried in the next slower flavour when that twin has a timing model and the same
  # footprint, pins included. Clock, spare, revision, physical and do-not-touch cells are never
  # tried, nor a cell whose slack is already at the floor.
  set slower {SL L L R}
  set skipped [dict create]
  set candidates {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} $name]} {
      dict incr skipped "physical, tie or macro"
      continue
    }
    set flavour [cell_flavour $name]
    if {$flavour eq "R"} continue
    if {$flavour eq ""} { dict incr skipped "no flavour"; continue }
    if {[dict exists $clock_cells [$inst getName]]} { dict incr skipped "clock network"; continue }
    if {[is_spare $inst]} { dict incr skipped spare; continue }
    if {[is_revision_tie $inst]} { dict incr skipped revision; continue }
    if {[$inst isDoNotTouch]} { dict incr skipped "do-not-touch"; continue }
    set twin_name [flavour_twin $name [dict get $slower $flavour]]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || ![llength [get_lib_cells -quiet */$twin_name]]} { dict incr skipped "no twin"; continue }
    if {![same_footprint $master $twin]} { dict incr skipped "footprint differs"; continue }
    if {![corner_models_agree $twin_name]} { dict incr skipped "twin's SS and FF models differ"; continue }
    set slack [cell_slack $cell]
    if {$slack ne "" && $slack <= $leakage_slack_floor} { dict incr skipped "slack at the floor"; continue }
    lappend candidates [list [expr {$slack eq "" ? 1e9 : $slack}] [$inst getName] $inst $cell $master $twin]
  }
  set candidates [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]]
  puts "leakage: [llength $candidates] candidates"
  dict for {reason count} $skipped { puts "leakage: $count cells skipped, $reason" }

  # SWAPS BY GROUP
  # Groups go from the most slack down. After each, every swapped cell at or under the floor goes
  # back, and a group after which setup or hold misses its margin goes back whole.
  set group_size 2000
  # Hold is judged 1.5 ps above its margin, because the sign-off's own extraction reads hold up to
  # about 1 ps lower. Against the bare 10 ps a trial took hold at FF from 12.0 to 10.6 ps, and the
  # sign-off read 9.96 ps. Where the ECO stage left hold lower than that, a group may not lower it
  # further.
  lassign [dict get $before SS] - - hold_ss_before
  lassign [dict get $before FF] - - hold_ff_before
  set hold_target [expr {min($hold_margin + 1.5, $hold_ss_before, $hold_ff_before)}]
  puts [format "leakage: groups are judged at setup %.1f ps and hold %.1f ps" $setup_margin $hold_target]
  set swapped [dict create]
  set groups_kept 0
  set groups_undone 0
  set fallen_back 0
  for {set first 0} {$first < [llength $candidates]} {incr first $group_size} {
    set group [lrange $candidates $first [expr {$first + $group_size - 1}]]
    set index [expr {$first / $group_size + 1}]
    foreach entry $group {
      lassign $entry - name inst cell master twin
      $inst swapMaster $twin
      dict set swapped $name [list $inst $cell $master $twin]
    }

    # The group's own cells go back first, so that cells of earlier groups, which had more slack,
    # keep their swap where they can.
    set in_group [dict create]
    foreach entry $group { dict set in_group [lindex $entry 1] 1 }
    while {1} {
      set fallen {}
      set fallen_in_group {}
      dict for {name entry} $swapped {
        set slack [cell_slack [lindex $entry 1]]
        if {$slack eq "" || $slack > $leakage_slack_floor} continue
        lappend fallen $name
        if {[dict exists $in_group $name]} { lappend fallen_in_group $name }
      }
      if {![llength $fallen]} break
      set undo [expr {[llength $fallen_in_group] ? $fallen_in_group : $fallen}]
      foreach name $undo {
        lassign [dict get $swapped $name] inst - master
        $inst swapMaster $master
        dict unset swapped $name
      }
      incr fallen_back [llength $undo]
    }

    # A group that takes hold under its mark first gives back its own cells on the paths that
    # miss, mostly capture flops whose slower twin asks for more hold, and goes back whole only if
    # hold still misses.
    set figures [report_corner_timing leakage_group_$index]
    for {set round 1} {$round <= 2 && ![timing_met $figures $setup_margin $hold_target]} {incr round} {
      set blamed 0
      foreach corner {SS FF} {
        foreach end [find_timing_paths -path_delay min -scene $corner -slack_max $hold_target -group_path_count 500 -endpoint_path_count 1] {
          # The cells on the path, every other load of its nets, and every register on the clock
          # nets of its two ends, since a swapped register loads its clock net differently.
          set pins {}
          foreach point [get_property $end points] {
            set pin [get_property $point pin]
            lappend pins $pin
            foreach net [get_nets -quiet -of_objects $pin] {
              lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
            }
          }
          foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
            if {[get_property $pin is_port]} continue
            foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_clock"] {
              foreach net [get_nets -quiet -of_objects $clock_pin] {
                lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
              }
            }
          }
          foreach pin $pins {
            if {[get_property $pin is_port]} continue
            set name [get_full_name [$pin instance]]
            if {![dict exists $in_group $name] || ![dict exists $swapped $name]} continue
            lassign [dict get $swapped $name] inst - master
            $inst swapMaster $master
            dict unset swapped $name
            incr blamed
          }
        }
      }
      incr fallen_back $blamed
      puts "leakage: group $index gives back $blamed cells on paths under $hold_target ps of hold"
      if {!$blamed} break
      set figures [report_corner_timing leakage_group_${index}_hold_$round]
    }
    set kept 0
    if {[timing_met $figures $setup_margin $hold_target]} {
      incr groups_kept
      foreach entry $group {
        if {[dict exists $swapped [lindex $entry 1]]} { incr kept }
      }
    } else {
      incr groups_undone
      foreach entry $group {
        set name [lindex $entry 1]
        if {![dict exists $swapped $name]} continue
        lassign [dict get $swapped $name] inst - master
        $inst swapMaster $master
        dict unset swapped $name
      }
    }
    puts "leakage: group $index of [llength $group] cells, $kept kept, [dict size $swapped] swapped in all"
  }

  # FILL
  # The placer gives a gap the flavour of the cell on its left, so the fill is placed again with
  # every flavour offered. It takes the same places and names, and only fill beside a swapped cell
  # changes master.
  remove_fillers
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
  global_connect

  # SAVE
  write_db $leakage_dir/$top.odb
  write_def $leakage_dir/$top.def
  set checked_def $leakage_dir/$top.def
  set spef $leakage_dir/$top.spef
} else {
  set checked_def $leakage_dir/check.def
  write_def $checked_def
  set spef $leakage_dir/check.spef
}

# FINAL CHECK
# Every failure is listed before the stage stops.
set failures {}
if {[catch {def_master_changes $source_def $checked_def} changes]} {
  lappend failures $changes
  set changes {}
  set layout_compared "differs"
} else {
  set layout_compared "[llength $changes] components changed master, nothing else differs"
}
if {$check_db ne ""} { file delete $checked_def }

foreach inst [$block getInsts] { set instance_of([$inst getName]) $inst }
set swaps [dict create]
set fill_changes 0
set kinds [dict create clock {} spare {} revision {} physical {} flavour {}]
foreach change $changes {
  lassign $change name from to
  if {![info exists instance_of($name)]} {
    lappend failures "component $name of the DEF is not in the database"
    continue
  }
  set inst $instance_of($name)
  set from_master [$db findMaster $from]
  if {$from_master eq "NULL" || [flavour_twin $from [cell_flavour $to]] ne $to || [cell_flavour $to] eq ""
      || ![same_footprint $from_master [$inst getMaster]]
      || ([llength [get_lib_cells -quiet */$from]] && ![corner_models_agree $to])} {
    dict lappend kinds flavour "$name ($from to $to)"
  } elseif {[[$inst getMaster] getType] eq "CORE_SPACER" && [string match FILLER* $to]} {
    incr fill_changes
    continue
  }
  if {[dict exists $clock_cells $name]} {
    dict lappend kinds clock "$name ($from to $to)"
  } elseif {[is_spare $inst]} {
    dict lappend kinds spare "$name ($from to $to)"
  } elseif {[is_revision_tie $inst]} {
    dict lappend kinds revision "$name ($from to $to)"
  } elseif {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE" || [regexp {^(TAPCELL|DECAP|TIE)} $to]} {
    dict lappend kinds physical "$name ($from to $to)"
  }
  dict set swaps $name [list $inst $from $to]
}
foreach {kind text} {
  clock    "clock network cells changed master"
  spare    "spare cells changed master"
  revision "revision cells changed master"
  physical "physical, tie or do-not-touch cells changed master"
  flavour  "cells changed beyond their flavour, footprint or timing model"
} {
  set names [dict get $kinds $kind]
  if {[llength $names]} { lappend failures "$text: [llength $names], [join [lrange $names 0 4] {, }]" }
}

# TIMING AFTER
# Where the extraction refuses the copy, the checks below still run on estimated wires, so that a
# broken copy shows every fault.
set parasitics "routed parasitics"
set refused [extract_routed $spef]
if {$refused ne ""} {
  lappend failures $refused
  set parasitics "estimated wires, as the extraction refused the layout"
  source $platform_dir/setRC.tcl
  set_wire_rc -signal -layers $signal_rc_layers
  set_wire_rc -clock -layer $clock_rc_layer
  estimate_parasitics -placement
}
set after [report_corner_timing leakage_after]
set slacks {}
set low {}
dict for {name entry} $swaps {
  lassign $entry inst from to
  set slack [cell_slack $cell_of($name)]
  lappend slacks [list $name $from $to $slack]
  if {$slack ne "" && $slack <= $leakage_slack_floor} { lappend low [list $slack $name] }
}
if {[llength $low]} {
  lassign [lindex [lsort -real -index 0 $low] 0] worst_slack worst_name
  lappend failures [format "swapped cells at or under %s ps of setup at SS: %d, worst %s at %.1f ps" \
    $leakage_slack_floor [llength $low] $worst_name $worst_slack]
}
if {![timing_met $after $setup_margin $hold_margin]} {
  lappend failures "timing misses a margin after the swaps (setup $setup_margin ps at SS, hold $hold_margin ps at SS and FF)"
}

# Slew, capacitance and fanout violators, against those of the ECO database, which the stage
# records before its first swap. A check run alone reads that record.
set electrical_before [expr {$check_db eq "" ? "$leakage_dir/electrical_before.rpt" : "$build_dir/leakage/electrical_before.rpt"}]
set violators_after [electrical_violators $leakage_dir/electrical.rpt]
if {![file exists $electrical_before]} {
  lappend failures "no record $electrical_before of the ECO database's electrical checks"
} else {
  set file [open $electrical_before]
  set violators_before [regexp -all -line {\(VIOLATED\)$} [read $file]]
  close $file
  if {$violators_after > $violators_before} {
    lappend failures "slew, capacitance or fanout violators went from $violators_before to $violators_after, see $leakage_dir/electrical.rpt"
  }
}

set counts_after [flavour_counts]
set counts_source $counts_after
foreach entry $slacks {
  lassign $entry - from to
  dict incr counts_source [cell_flavour $to] -1
  dict incr counts_source [cell_flavour $from]
}
set cells [tcl::mathop::+ {*}[dict values $counts_after]]
set slvt_after [expr {100.0 * [dict get $counts_after SL] / $cells}]
set slvt_source [expr {100.0 * [dict get $counts_source SL] / $cells}]
if {$slvt_after > $slvt_cap || $slvt_after > $slvt_source} {
  lappend failures [format "SLVT share %.2f%% against %.2f%% before and a cap of %.0f%%" $slvt_after $slvt_source $slvt_cap]
}

set placement "legal"
if {[catch {check_placement -verbose} message]} {
  set placement "not legal"
  lappend failures "placement is not legal ($message)"
}

if {$check_db eq ""} {
  set drc_after [drc_count $leakage_dir/drc_after.rpt]
  if {$drc_after != $drc_before} { lappend failures "DRC count went from $drc_before to $drc_after" }
}

# REPORT
set lines [list "generated by flow/leakage.tcl from $database"]
if {$check_db eq ""} {
  lassign [leakage_power] leakage_after
  set by_kind [dict create]
  foreach entry $slacks {
    lassign $entry - from to
    dict incr by_kind "[cell_flavour $from] to [cell_flavour $to]"
  }
  lappend lines "" "FLAVOURS (standard cells, without taps, fill and decap)"
  lappend lines "  before: [flavour_line $counts_before]" "  after:  [flavour_line $counts_after]"
  foreach kind {{SL to L} {L to R}} {
    lappend lines "  swapped $kind: [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]"
  }
  lappend lines "  fill cells placed again in another flavour: $fill_changes"
  lappend lines "" "LEAKAGE AT SS (report_power, corner SS)"
  lappend lines [format "  standard cells: %.4f mW before, %.4f mW after, %.1f%% less" $leakage_before $leakage_after \
    [expr {100.0 * ($leakage_before - $leakage_after) / $leakage_before}]]
  lappend lines [format "  macros: %.4f mW, unchanged" $macro_leakage]

  lappend lines "" "CANDIDATES AND GROUPS"
  lappend lines "  [llength $candidates] candidates above $leakage_slack_floor ps, in groups of $group_size"
  dict for {reason count} $skipped { lappend lines "  skipped, $reason: $count" }
  lappend lines "  groups tried [expr {$groups_kept + $groups_undone}], kept $groups_kept, undone $groups_undone"
  lappend lines "  cells put back after falling to $leakage_slack_floor ps or below: $fallen_back"

  # 20 ps bins from the floor, the last one open.
  lappend lines "" "SETUP SLACK AT SS OF THE SWAPPED CELLS, AFTER THE SWAP"
  set bins [dict create]
  set unconstrained 0
  foreach entry $slacks {
    set slack [lindex $entry 3]
    if {$slack eq ""} { incr unconstrained; continue }
    set bin [expr {min(int(($slack - $leakage_slack_floor) / 20), 20)}]
    dict incr bins $bin
  }
  for {set bin 0} {$bin <= 20} {incr bin} {
    set count [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
    set low_edge [expr {$leakage_slack_floor + 20 * $bin}]
    set label [expr {$bin < 20 ? [format "%4d to %4d ps" $low_edge [expr {$low_edge + 20}]] : [format "%4d ps and up  " $low_edge]}]
    lappend lines [format "  %s %6d %s" $label $count [string repeat "#" [expr {($count + 99) / 100}]]]
  }
  lappend lines [format "  %-16s %6d" "no timed path" $unconstrained]

  lappend lines "" "TIMING (ps, $parasitics)"
  foreach {label figures} [list before $before after $after] {
    lassign [dict get $figures SS] setup_worst setup_tns hold_ss hold_ss_tns
    lassign [dict get $figures FF] - - hold_ff hold_ff_tns
    lappend lines [format "  %-6s setup SS WNS %.1f TNS %.1f, hold SS WNS %.1f TNS %.1f, hold FF WNS %.1f TNS %.1f" \
      $label $setup_worst $setup_tns $hold_ss $hold_ss_tns $hold_ff $hold_ff_tns]
  }
  lappend lines "  margins: setup $setup_margin at SS, hold $hold_margin at SS and FF"
  lappend lines "  slew, capacitance and fanout violators: $violators_before before, $violators_after after"

  lappend lines "" "LAYOUT"
  lappend lines "  DEF against the ECO stage's: $layout_compared"
  lappend lines "  DRC count: $drc_before before, $drc_after after"
  lappend lines "  placement: $placement"
  lappend lines "  the router was not run"
  lappend lines "" "run time [expr {[clock seconds] - $start}] s"
}
lappend lines ""
foreach failure $failures { lappend lines "FAIL leakage: $failure" }
if {![llength $failures]} { lappend lines "PASS leakage: [dict size $swaps] cells swapped, every check met" }

set report_file [expr {$check_db eq "" ? "$leakage_dir/leakage.rpt" : "$leakage_dir/check.rpt"}]
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
foreach line [lrange $lines 1 end] {
  if {[string match {FAIL *} $line] || [string match {PASS *} $line]} { puts $line }
}
if {$check_db ne ""} { file delete $spef }
exit [expr {[llength $failures] ? 1 : 0}]
