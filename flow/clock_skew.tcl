set block [ord::get_db_block]
set skew_dir $build_dir/route
file mkdir $skew_dir

# AIMS
# The routed tree is evened out to 24 ps at SS, which leaves 6 ps of the clock report's 30 ps to
# the ECO and leakage stages. Each SRAM pin is held 5 to 15 ps ahead of the register mean.
set skew_aim 24.0
set skew_guard 1.0
set skew_slew_limit 60.0
set skew_rounds 3
set skew_levels 3
set skew_buffers {}
foreach size {4 5 6f 8 10 12 16f} {
  lappend skew_buffers BUFx${size}_ASAP7_75t_SL BUFx${size}_ASAP7_75t_L
}
set sram_lead_aim 10.0
set sram_lead_min 5.0
set sram_lead_max 15.0
set sram_delay_buffers {}
foreach size {2 3 4 5 6f} {
  lappend sram_delay_buffers BUFx${size}_ASAP7_75t_L BUFx${size}_ASAP7_75t_SL
}

# CLOCK PINS
# Register clock pins on the rising edge, without clock gates and SRAMs, as the clock report
# counts them. SRAM pins are kept apart.
proc clock_pins {clock} {
  set registers {}
  set srams {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      dict set srams [$inst getName] $pin
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $out]} { set gate 1 }
    }
    if {!$gate} { dict set registers [$inst getName] $pin }
  }
  return [list $registers $srams]
}

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}

proc clock_output {inst} {
  return [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]]
}

# Instances clocked below a cell, through buffers and clock gates
proc clocked_below {inst} {
  set below {}
  set pending [list [[clock_output $inst] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_clock_buffer $load] || ([is_clock_gate $load] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend pending [[clock_output $load] getNet]
      } else {
        lappend below [$load getName]
      }
    }
  }
  return $below
}

proc mid_arrival {pin clock} {
  return [lindex [rise_arrival $pin $clock SS] 0]
}

# Earliest and latest arrival, excess over the window and worst slew of a group of registers
proc group_state {names registers clock lo hi} {
  set early inf
  set late -inf
  set slew 0
  foreach name $names {
    set pin [dict get $registers $name]
    set arrival [mid_arrival $pin $clock]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set excess [expr {max(0.0, $lo - $early) + max(0.0, $late - $hi)}]
  return [list $early $late $excess $slew]
}

# Window of the aim's width that holds the most leaves whole, then the one nearest the mean
proc skew_window {spans width mean} {
  set starts {}
  dict for {leaf span} $spans {
    lassign $span early late
    lappend starts $early [expr {$late - $width}]
  }
  set best_count -1
  foreach lo $starts {
    set hi [expr {$lo + $width}]
    set count 0
    dict for {leaf span} $spans {
      lassign $span early late
      if {$early >= $lo && $late <= $hi} { incr count }
    }
    set offset [expr {abs($lo + $width / 2.0 - $mean)}]
    if {$count > $best_count || ($count == $best_count && $offset < $best_offset)} {
      lassign [list $count $offset $lo] best_count best_offset best_lo
    }
  }
  return [list $best_lo [expr {$best_lo + $width}]]
}

# Earliest and latest arrival under each leaf driver, the registers under it, and the mean
proc register_spans {registers clock} {
  set spans {}
  set members {}
  set sum 0.0
  dict for {name pin} $registers {
    set arrival [mid_arrival $pin $clock]
    set sum [expr {$sum + $arrival}]
    set leaf [[[[[[[ord::get_db_block] findInst $name] findITerm CLK] getNet] getFirstOutput] getInst] getName]
    dict lappend members $leaf $name
    if {[dict exists $spans $leaf]} {
      lassign [dict get $spans $leaf] early late
      dict set spans $leaf [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
    } else {
      dict set spans $leaf [list $arrival $arrival]
    }
  }
  return [list $spans $members [expr {$sum / [dict size $registers]}]]
}

proc spread {spans} {
  set early inf
  set late -inf
  dict for {leaf span} $spans {
    set early [expr {min($early, [lindex $span 0])}]
    set late [expr {max($late, [lindex $span 1])}]
  }
  return [expr {$late - $early}]
}

# SIZING
# A buffer takes the size and flavour that brings every register below it inside the window, or
# closest to it. Among those that fit, a size no wider than the present one comes first, since
# it needs no legalization, then the one that moves the group's arrival least.
proc size_buffer {inst names registers clock lo hi} {
  global skew_buffers skew_guard skew_slew_limit
  set inner_lo [expr {$lo + $skew_guard}]
  set inner_hi [expr {$hi - $skew_guard}]
  set original [$inst getMaster]
  lassign [group_state $names $registers $clock $inner_lo $inner_hi] early late excess
  set centre [expr {($early + $late) / 2.0}]
  set best [list [expr {$excess < 0.05 ? 0.0 : $excess}] 0 0.0]
  set best_name [$original getName]
  foreach name $skew_buffers {
    set master [[ord::get_db] findMaster $name]
    $inst swapMaster $master
    lassign [group_state $names $registers $clock $inner_lo $inner_hi] early late excess slew
    if {$slew > $skew_slew_limit} continue
    set score [list [expr {$excess < 0.05 ? 0.0 : $excess}] [expr {[$master getWidth] > [$original getWidth]}] \
      [expr {abs(($early + $late) / 2.0 - $centre)}]]
    if {[better $score $best]} {
      set best $score
      set best_name $name
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best_name]
  return [expr {$best_name ne [$original getName]}]
}

proc better {score best} {
  foreach a $score b $best {
    if {$a < $b} { return 1 }
    if {$a > $b} { return 0 }
  }
  return 0
}

# Leaves outside the window are taken worst first. Each is sized at its leaf buffer, then at the
# buffers above it that clock no SRAM, up to a few levels, until its registers fit.
proc even_out {registers clock lo hi spans members} {
  global skew_levels
  set order {}
  dict for {leaf span} $spans {
    lassign $span early late
    set excess [expr {max(0.0, $lo - $early) + max(0.0, $late - $hi)}]
    if {$excess > 0} { lappend order [list $leaf $excess] }
  }
  set resized {}
  foreach entry [lsort -real -decreasing -index 1 $order] {
    set leaf [lindex $entry 0]
    set inst [[ord::get_db_block] findInst $leaf]
    for {set level 0} {$level <= $skew_levels && $inst ne "NULL"} {incr level} {
      if {[lindex [group_state [dict get $members $leaf] $registers $clock $lo $hi] 2] == 0} break
      if {[is_clock_buffer $inst]} {
        set names {}
        set clean 1
        foreach name [clocked_below $inst] {
          if {[dict exists $registers $name]} {
            lappend names $name
          } elseif {[[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
            set clean 0
          }
        }
        if {!$clean} break
        if {[size_buffer $inst $names $registers $clock $lo $hi]} { dict set resized [$inst getName] 1 }
      }
      set driver [[[clock_input $inst] getNet] getFirstOutput]
      set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    }
  }
  return [dict keys $resized]
}

# SRAM DELAY CHAINS
# The single-load buffers between a tap and the SRAM's gate, which the clock stage put there.
proc delay_chain {sram} {
  set gate [[[[$sram findITerm clk] getNet] getFirstOutput] getInst]
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]] || [llength [$net getITerms]] != 2} break
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

proc set_sram_leads {srams clock mean} {
  global sram_lead_aim sram_lead_min sram_lead_max sram_delay_buffers
  set resized {}
  dict for {name pin} $srams {
    set lead [expr {$mean - [mid_arrival $pin $clock]}]
    if {$lead >= $sram_lead_min && $lead <= $sram_lead_max} continue
    set chain [delay_chain [[ord::get_db_block] findInst $name]]
    if {![llength $chain]} { error "route: SRAM $name leads the registers by $lead ps and has no delay chain" }
    set original [[[lindex $chain 0] getMaster] getName]
    set best [list [expr {abs($lead - $sram_lead_aim)}] $original]
    foreach buffer $chain { $buffer setDoNotTouch 0 }
    foreach master $sram_delay_buffers {
      foreach buffer $chain { $buffer swapMaster [[ord::get_db] findMaster $master] }
      set error [expr {abs($mean - [mid_arrival $pin $clock] - $sram_lead_aim)}]
      if {$error < [lindex $best 0]} { set best [list $error $master] }
    }
    foreach buffer $chain {
      $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      $buffer setDoNotTouch 1
      if {[lindex $best 1] ne $original} { lappend resized [$buffer getName] }
    }
  }
  return $resized
}

# ECO ROUTE
# Resized cells are legalized, and every net of a cell that was resized or moved is routed again.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc route_changed {before round} {
  global skew_dir
  detailed_placement
  global_route -end_incremental
  set changed 0
  set touched {}
  dict for {name state} [cell_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set drc_report $skew_dir/skew_drc_[string map {" " _} $round].rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 0
  if {![file exists $drc_report]} { error "route: the router wrote no $drc_report" }
  set report [open $drc_report]
  set text [read $report]
  close $report
  set violations [regexp -all -line {^\s*violation type:} $text]
  if {!$violations && [string trim $text] ne ""} { error "route: $drc_report holds no violation that can be read" }
  if {$violations} { error "route: $violations router violations after the clock sizing, see $drc_report" }
  foreach net [dict values $touched] {
    if {[$net getWire] eq "NULL"} { error "route: [$net getName] has no wire after the clock sizing" }
  }
  puts "route: clock sizing $round, $changed cells resized or moved, [dict size $touched] nets routed again"
}

# ROUNDS
# Each round sizes on the extracted wires, then routes the changes and extracts again.
set skew_spef $skew_dir/clock_skew.spef
read_routed_parasitics $platform_dir/rcx_patterns.rules $skew_spef
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [clock_pins $clock] registers srams
  if {![dict size $registers]} { error "route: clock $name reaches no register" }
  for {set round 1} {1} {incr round} {
    lassign [register_spans $registers $clock] spans members mean
    set skew [spread $spans]
    set leads {}
    dict for {sram pin} $srams { lappend leads [format %.1f [expr {$mean - [mid_arrival $pin $clock]}]] }
    set text [format "route: clock %s round %d, skew %.1f ps at SS" $name $round $skew]
    if {[llength $leads]} { append text ", SRAM leads [join $leads {, }] ps" }
    puts $text
    set leads_met 1
    foreach lead $leads {
      if {$lead < $sram_lead_min || $lead > $sram_lead_max} { set leads_met 0 }
    }
    if {($skew <= $skew_aim && $leads_met) || $round > $skew_rounds} break

    set before [cell_states]
    global_route -start_incremental
    set resized {}
    if {$skew > $skew_aim} {
      lassign [skew_window $spans $skew_aim $mean] lo hi
      set resized [even_out $registers $clock $lo $hi $spans $members]
      lassign [register_spans $registers $clock] spans members mean
    }
    lappend resized {*}[set_sram_leads $srams $clock $mean]
    if {![llength $resized]} {
      global_route -end_incremental
      puts "route: clock $name has no buffer left to size"
      break
    }
    foreach buffer $resized {
      puts "route: clock $name round $round, $buffer now [[[$block findInst $buffer] getMaster] getName]"
    }
    route_changed $before "$name round $round"
    read_routed_parasitics $platform_dir/rcx_patterns.rules $skew_spef
  }
}
file delete $skew_spef
