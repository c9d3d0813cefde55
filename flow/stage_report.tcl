source flow/settings.tcl
source flow/reports.tcl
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

# STAGE REGISTERS
# One entry a stage of the main path, as {stage pattern}. A pattern is matched against the whole
# register name, less its bit indices and the synthesis suffix ($_DFF_P_ and the like). The routed
# trial comes from the full-size RTL before the stage-2 split and the halfband tap rework, so its
# names (rotated_x[2], live_9 to live_11, out1, out_valid, out_live0 and out_live1) are matched
# beside the present ones.
set stage_registers {
  {0  {in_(i|q|valid|live)}}
  {1  {u_main_path\.u_cordic\.((valid|live)\[1\]|fold_[xy]|[xy]_1)}}
  {2  {u_main_path\.u_cordic\.((valid|live)\[2\]|[xy]_2|rotated_[xy]\[2\])}}
  {3  {u_main_path\.u_cordic\.((valid|live|rotated_[xy])\[3\]|[xy]_3)}}
  {4  {u_main_path\.u_cordic\.((valid|live|rotated_[xy])\[4\]|[xy]_4)}}
  {5  {u_main_path\.u_cordic\.((valid|live|rotated_[xy])\[5\]|[xy]_5)}}
  {6  {u_main_path\.u_cordic\.out_(valid|live|magnitude)}}
  {7  {u_main_path\.u_gain\.(valid|live|product|part)_7}}
  {8  {u_main_path\.u_gain\.out_(valid|live|sample)}}
  {9  {u_main_path\.u_halfband\.(pair_9|live_9|tap_live\[1\])}}
  {10 {u_main_path\.u_halfband\.(part_10|live_10|tap_live\[2\])}}
  {11 {u_main_path\.u_halfband\.(outer_11|inner_11|live_11|tap_live\[3\])}}
  {12 {u_main_path\.u_halfband\.(out0|tap\[11\]|tap_valid\[11\]|tap_live\[(4|11)\]|out1|out_valid|out_live[01])}}
  {13 {u_main_path\.(g_lane\[[01]\]\.u_shaper\.((live|fraction)_13|u_table\.read_bank|u_table\.g_bank\[[01]\]\.u_sram\.u_macro)|valid_shaping\[13\])}}
  {14 {u_main_path\.(g_lane\[[01]\]\.u_shaper\.(live|level|slope|fraction)_14|valid_shaping\[14\])}}
  {15 {u_main_path\.(g_lane\[[01]\]\.u_shaper\.(live|level|step)_15|valid_shaping\[15\])}}
  {16 {u_main_path\.(g_lane\[[01]\]\.u_shaper\.out_sample|valid_shaping\[16\])}}
  {17 {u_main_path\.u_slew\.[a-z0-9_]+_17}}
  {18 {u_main_path\.u_slew\.out(0|1|_valid)}}
  {19 {u_main_path\.u_delay_line\.out(0|1|_valid)}}
  {20 {u_main_path\.u_farrow\.(valid\[20\]|g_lane\[[01]\]\.(c3|c2|c1|c0_half|spread|middle)_20)}}
  {21 {u_main_path\.u_farrow\.(valid\[21\]|g_lane\[[01]\]\.(h2|h2_flag|c1|c0_half)_21)}}
  {22 {u_main_path\.u_farrow\.(valid\[22\]|g_lane\[[01]\]\.(h1|h1_flag|c0_half)_22)}}
  {23 {u_main_path\.u_farrow\.(valid\[23\]|g_lane\[[01]\]\.(h0|h0_flag)_23)}}
  {24 {u_main_path\.u_farrow\.(valid\[24\]|g_lane\[[01]\]\.(scaled|upper|carry|tie)_24)}}
  {25 {u_main_path\.u_farrow\.(valid\[25\]|sample)}}
  {26 {env_(sample[01]|valid)}}
}
set model_latency 26
set source_pattern {in_(i|q)}
set target_pattern {env_sample0}

proc register_name {name} {
  set name [string map {\\ ""} $name]
  regsub {\$.*$} $name "" name
  return $name
}

proc matches {pattern name} {
  return [regexp [string cat {^(?:} $pattern {)(?:\[[0-9]+\])*$}] $name]
}

proc stage_of {name} {
  global stage_registers
  set found {}
  foreach entry $stage_registers {
    lassign $entry stage pattern
    if {[matches $pattern $name]} { lappend found $stage }
  }
  return $found
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# REGISTERS
# Flops are timed at D and the table macros at their address pins. Every data pin of a register
# or macro counts for the latency walk except the scan pins, because the chains join registers
# of every stage.
proc find_registers {} {
  global stage_registers stage_pins data_iterms registers
  foreach entry $stage_registers { dict set stage_pins [lindex $entry 0] {} }
  set data_iterms {}
  set registers {}
  set doubles {}
  foreach pin [all_registers -data_pins -edge_triggered] {
    set pin_name [get_name $pin]
    if {$pin_name in {SE SI}} continue
    set inst [$pin instance]
    set db_inst [sta::sta_to_db_inst $inst]
    set macro [[$db_inst getMaster] isBlock]
    dict set data_iterms [$db_inst findITerm $pin_name] 1
    dict set registers $db_inst 1
    if {!($macro ? [string match addr_in* $pin_name] : $pin_name eq "D")} continue
    set name [register_name [get_full_name $inst]]
    set stages [stage_of $name]
    if {[llength $stages] > 1} { lappend doubles "$name in stages [join $stages {, }]" }
    foreach stage $stages { dict lappend stage_pins $stage $pin }
  }
  if {![dict size $registers]} { error "the timer finds no register" }
  verdict stage_patterns [expr {![llength $doubles]}] \
    [expr {[llength $doubles] ? [join [lrange $doubles 0 4] "; "] : "every register maps to one stage at most"}]
}

# SETUP BY STAGE
proc check_timing {} {
  global database report_file platform_dir stage_pins lines placed_only
  set block [ord::get_db_block]

  # The SPEF that the route stage writes beside its database is read where it exists. Any other
  # routed database is extracted here.
  set spef [file rootname $database].spef
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
  }
  if {!$routed && $placed_only} {
    unset_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set parasitics "estimated from placement, setup at SS with ideal clocks"
  } elseif {!$routed} {
    error "$database holds no routed wires"
  } elseif {[file exists $spef]} {
    foreach corner {SS FF} { read_spef -corner $corner $spef }
    set parasitics "read from $spef"
  } else {
    read_routed_parasitics $platform_dir/rcx_patterns.rules [file rootname $report_file].spef
    set parasitics "extracted from the routed wires"
  }
  if {$routed} { set parasitics "$parasitics, setup at SS with propagated clocks" }
  lappend lines "parasitics $parasitics"
  puts "parasitics $parasitics"

  lappend lines [format "%-5s %9s %11s %9s  %s" stage pins arrival_ps slack_ps endpoint]
  dict for {stage pins} $stage_pins {
    if {![llength $pins]} {
      verdict stage_$stage 0 "no register matches the stage's pattern"
      continue
    }
    set worst ""
    foreach path_end [find_timing_paths -to $pins -path_delay max -group_path_count 1 -corner SS] {
      if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
    }
    if {$worst eq ""} {
      verdict stage_$stage 0 "[llength $pins] pins and no timed path"
      continue
    }
    set arrival [picoseconds [$worst data_arrival_time]]
    set slack [picoseconds [$worst slack]]
    set endpoint [get_full_name [$worst pin]]
    lappend lines [format "%-5s %9d %11.1f %9.1f  %s" $stage [llength $pins] $arrival $slack $endpoint]
    verdict stage_$stage [expr {$slack >= 0}] \
      [format "%d pins, arrival %.1f ps, slack %.1f ps at %s" [llength $pins] $arrival $slack $endpoint]
  }
}

# LATENCY
# Walks forward from the IQ input register, one register stage a level, through every cell and
# every register or macro data pin. The first level that reaches env_sample0 is the latency.
proc check_latency {} {
  global registers data_iterms model_latency source_pattern target_pattern lines
  set level_of {}
  set parent {}
  set frontier {}
  foreach inst [dict keys $registers] {
    if {![matches $source_pattern [register_name [$inst getName]]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [dict exists $level_of $net]} continue
      dict set level_of $net 0
      dict set parent $net [list $inst ""]
      lappend frontier $net
    }
  }
  if {![llength $frontier]} { error "no IQ input register matches $source_pattern" }

  set latency ""
  set last ""
  for {set level 0} {[llength $frontier] && $latency eq "" && $level < 100} {incr level} {
    set queue $frontier
    set next {}
    for {set index 0} {$index < [llength $queue] && $latency eq ""} {incr index} {
      set net [lindex $queue $index]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $registers $inst]} {
          if {![dict exists $data_iterms $iterm]} continue
          if {[matches $target_pattern [register_name [$inst getName]]]} {
            set latency [expr {$level + 1}]
            set last [list $inst $net]
            break
          }
          foreach output [$inst getITerms] {
            set out_net [$output getNet]
            if {[$output isOutputSignal] && $out_net ne "NULL"} { lappend next [list $out_net $inst $net] }
          }
          continue
        }
        foreach output [$inst getITerms] {
          set out_net [$output getNet]
          if {![$output isOutputSignal] || $out_net eq "NULL" || [dict exists $level_of $out_net]} continue
          dict set level_of $out_net $level
          dict set parent $out_net [dict get $parent $net]
          lappend queue $out_net
        }
      }
    }
    set frontier {}
    foreach item $next {
      lassign $item out_net inst net
      if {[dict exists $level_of $out_net]} continue
      dict set level_of $out_net [expr {$level + 1}]
      dict set parent $out_net [list $inst $net]
      lappend frontier $out_net
    }
  }
  if {$latency eq ""} { error "no path from the IQ input register to $target_pattern" }

  # register chain of the shortest path
  lassign $last inst net
  set chain [list $inst]
  while {$net ne ""} {
    lassign [dict get $parent $net] inst net
    set chain [linsert $chain 0 $inst]
  }
  lappend lines "shortest path, one register a stage:"
  set position 0
  set strays 0
  foreach inst $chain {
    set name [register_name [$inst getName]]
    set stages [stage_of $name]
    if {$stages ne $position} { incr strays }
    lappend lines [format "  %2d  %-8s %s" $position [expr {[llength $stages] ? $stages : "-"}] $name]
    incr position
  }
  lappend lines "$strays registers of the shortest path lie outside their stage's pattern"
  if {$strays} { puts "NOTE $strays registers of the shortest path lie outside their stage's pattern" }
  verdict latency [expr {$latency == $model_latency}] \
    "$latency register stages from the IQ input register to env_sample0, model $model_latency"
}

# RUN
# Anything that stops the report counts as a failure, never as a pass. The timing and the latency
# walk fail apart, so a database that cannot be extracted still has its latency judged.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]
# A placed database is timed only when CHECK_PLACED asks for it, so that a routed check never
# passes on estimates.
set placed_only [expr {[info exists ::env(CHECK_PLACED)] && $::env(CHECK_PLACED) eq "1"}]
if {[catch {
  if {$report_file eq ""} { error "CHECK_REPORT is not set" }
  if {![file exists $database]} { error "no database '$database'" }
  file mkdir [file dirname $report_file]
  source flow/corners.tcl
  read_db $database
  set ::clock_tree_built 1
  read_sdc $func_sdc
  lappend lines [format "constraints %s, clk period %.1f ps" $func_sdc [get_property [get_clocks clk] period]]
  puts [lindex $lines end]
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  set_wire_rc -signal -layers $signal_rc_layers
  set_wire_rc -clock -layer $clock_rc_layer
  find_registers
} message]} {
  verdict stage_report 0 $message
} else {
  foreach {name command} {stage_timing check_timing latency check_latency} {
    if {[catch $command message]} { verdict $name 0 $message }
  }
}
lappend lines "$passed passed, $failed failed"
puts "$passed passed, $failed failed"
if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  puts $report "generated by flow/stage_report.tcl from $database"
  puts $report [join $lines "\n"]
  close $report
}
exit [expr {$failed ? 1 : 0}]
