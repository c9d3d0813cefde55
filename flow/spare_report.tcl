source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

set report_file $::env(CHECK_REPORT)
set places_file [expr {[info exists ::env(SPARE_PLACES)] ? $::env(SPARE_PLACES) : "$build_dir/spares/places.tsv"}]
set failed 0
set lines {}

proc problem {text} {
  global failed lines
  lappend lines "FAIL spares: $text"
  incr failed
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Follows a net through buffers and inverters to the scan inputs and ports that it reaches.
proc next_stops {net} {
  set stops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} { lappend stops [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_scan_flop $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend stops [list flop $inst] }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $stops
}

if {[catch {
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]

  # PLACES FROM THE SPARE STAGE
  set expected [dict create]
  set source [open $places_file]
  foreach line [split [read $source] "\n"] {
    if {$line eq ""} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 5} { error "unreadable line in $places_file: $line" }
    dict set expected [lindex $fields 0] [lrange $fields 1 end]
  }
  close $source
  if {![dict size $expected]} { error "$places_file lists no cells" }

  # SPARES AS BUILT
  set spares {}
  set function_points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_spare $inst]} {
      lappend spares $inst
    } elseif {![$master isBlock] && [$master getType] eq "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set box [$inst getBBox]
      lappend function_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  # Every cell of the spare stage is still there, of the same master, in the same place.
  set kept 0
  dict for {name entry} $expected {
    lassign $entry master_name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { problem "$name removed"; continue }
    if {[[$inst getMaster] getName] ne $master_name} { problem "$name is [[$inst getMaster] getName], placed as $master_name"; continue }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} { problem "$name moved"; continue }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { problem "$name is [$inst getPlacementStatus]" }
    if {![$inst isDoNotTouch]} { problem "$name is not do-not-touch" }
    incr kept
  }
  foreach inst $spares {
    if {![dict exists $expected [$inst getName]]} { problem "[$inst getName] was not placed by the spare stage" }
  }

  # USED SPARES
  # A spare is in use once an input leaves its cluster's tie net or its output drives a net.
  # SPARE_USES lists the spares that a metal change took, with the function of each, and no
  # other spare may be in use.
  set listed [dict create]
  if {[info exists ::env(SPARE_USES)]} {
    set source [open $::env(SPARE_USES)]
    foreach line [split [read $source] "\n"] {
      if {$line eq ""} continue
      set fields [split $line "\t"]
      if {[llength $fields] != 3} { error "unreadable line in $::env(SPARE_USES): $line" }
      dict set listed [lindex $fields 0] [lindex $fields 2]
    }
    close $source
  }
  set used [dict create]
  set use_lines {}
  foreach inst $spares {
    if {![regexp {^(spare_[gd][0-9]+)_} [$inst getName] -> cluster]} continue
    set pins {}
    set in_use 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        if {[regexp {^SDF} [[$inst getMaster] getName]] || [$net getName] eq "${cluster}_tie"} continue
        set in_use 1
      } elseif {$pin in {CLK SE SI} && [regexp {^SDF} [[$inst getMaster] getName]]} {
        continue
      } elseif {[$net getName] ne "${cluster}_tie"} {
        set in_use 1
      }
      lappend pins "$pin=[$net getName]"
    }
    if {!$in_use} continue
    dict set used [$inst getName] 1
    set function [expr {[dict exists $listed [$inst getName]] ? [dict get $listed [$inst getName]] : "not listed"}]
    lappend use_lines [format "%-20s %-22s %s\n    %s" [$inst getName] [[$inst getMaster] getName] $function [join $pins " "]]
    if {![dict exists $listed [$inst getName]]} { problem "[$inst getName] is in use but not listed" }
  }
  dict for {name function} $listed {
    if {![dict exists $used $name]} { problem "$name is listed as used but is still tied" }
  }

  # CLUSTERS
  set clusters [dict create]
  set counts [dict create]
  set free [dict create]
  set listing {}
  array unset ::clock_root_of
  foreach inst [lsort -command compare_names $spares] {
    if {![regexp {^(spare_[gd][0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> cluster kind index]} {
      problem "spare name [$inst getName] not understood"
      continue
    }
    dict incr counts $kind
    if {![dict exists $used [$inst getName]]} { dict incr free $kind }
    set box [$inst getBBox]
    if {![dict exists $used [$inst getName]]} {
      dict lappend clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set clock "-"
    if {$kind in {flop pflop}} {
      set clock_net [[$inst findITerm CLK] getNet]
      set clock [expr {$clock_net eq "NULL" ? "none" : [clock_root $clock_net]}]
      set wanted [expr {$kind eq "pflop" ? "pclk" : "clk"}]
      if {$clock ne $wanted} { problem "[$inst getName] clocked from '$clock', planned $wanted" }
    }
    lassign [$inst getLocation] x y
    lappend listing [format "%-10s %-6s %-22s %8.3f %8.3f %s" $cluster $kind [[$inst getMaster] getName] [microns $x] [microns $y] $clock]
  }

  # COUNTS
  set plan [spare_plan]
  set count_lines {}
  foreach kind [lsort [dict keys [dict merge $plan $counts]]] {
    set planned [expr {[dict exists $plan $kind] ? [dict get $plan $kind] : 0}]
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    set left [expr {[dict exists $free $kind] ? [dict get $free $kind] : 0}]
    lappend count_lines [format "%-6s %5d planned %5d, %5d free" $kind $found $planned $left]
    if {$planned != $found} { problem "$found spare $kind cells, planned $planned" }
  }

  # SCAN CHAINS
  # Each chain is followed from its port; every spare flop must lie on one.
  set on_chain [dict create]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {$net ne "NULL" && $length < 100000} {
      set stops [next_stops $net]
      if {[llength $stops] != 1} { problem "chain $chain breaks after $length flops"; break }
      lassign [lindex $stops 0] kind what
      if {$kind eq "port"} break
      dict set on_chain [$what getName] $chain
      incr length
      set net [[$what findITerm QN] getNet]
    }
  }
  set chained 0
  foreach inst $spares {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    if {[dict exists $on_chain [$inst getName]]} { incr chained } else { problem "spare flop [$inst getName] on no chain" }
  }

  # REACH
  # Distance in a straight line from the centre of every placed cell of the function to the
  # nearest edge of a cluster's box, drawn round the cluster's free spares.
  set boxes {}
  dict for {cluster cell_boxes} $clusters {
    set x0 [tcl::mathfunc::min {*}[lmap box $cell_boxes { lindex $box 0 }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $cell_boxes { lindex $box 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $cell_boxes { lindex $box 2 }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $cell_boxes { lindex $box 3 }]]
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  if {![llength $boxes] || ![llength $function_points]} { error "no clusters or no cells to measure" }
  set distances {}
  set farthest {}
  foreach point $function_points {
    lassign $point px py
    set best inf
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set dx [expr {$px < $x0 ? $x0 - $px : ($px > $x1 ? $px - $x1 : 0)}]
      set dy [expr {$py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0)}]
      set best [expr {min($best, hypot($dx, $dy))}]
    }
    lappend distances $best
    lappend farthest [list $best $px $py]
  }
  set farthest [lrange [lsort -real -decreasing -index 0 $farthest] 0 4]
  set distances [lsort -real $distances]
  set largest [microns [lindex $distances end]]
  set p95 [microns [lindex $distances [expr {int(0.95 * ([llength $distances] - 1))}]]]
  set mean [microns [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
  if {$largest > $spare_reach} { problem [format "a cell lies %.2f um from its nearest cluster, over %.1f um" $largest $spare_reach] }

  # REVISION CELLS
  set revision_lines {}
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {![is_revision_tie $inst]} continue
    regexp {g_bit\\?\[([0-9])\\?\]\.u_(high|low)$} [$inst getName] -> bit side
    dict set pairs $bit $side $inst
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} { problem "revision bit $bit lacks a tie cell"; continue }
    set high [dict get $pairs $bit high]
    set low [dict get $pairs $bit low]
    set high_box [$high getBBox]
    set low_box [$low getBBox]
    if {[$high_box yMin] != [$low_box yMin] || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
      problem "revision bit $bit: its tie cells are not side by side"
    }
    set joined {}
    foreach {side inst} [list high $high low $low] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { lappend joined $side }
      }
    }
    if {[llength $joined] != 1} { problem "revision bit $bit joined to [llength $joined] tie cells" ; continue }
    lappend revision_lines [format "bit %d joined to %-4s at %.3f %.3f um (%s, %s)" $bit [lindex $joined 0] \
      [microns [$high_box xMin]] [microns [$high_box yMin]] [$high getName] [$low getName]]
  }

  # REPORT
  set out [open $report_file w]
  puts $out "Spare cells of [file tail $::env(CHECK_DB)]: [llength $spares] cells in [dict size $clusters] clusters"
  puts $out ""
  puts $out "Count by type"
  puts $out [join $count_lines "\n"]
  puts $out ""
  puts $out "Spares in use: [dict size $used]"
  if {[llength $use_lines]} { puts $out [join $use_lines "\n"] }
  puts $out ""
  puts $out [format "Reach from %d placed cells to the nearest cluster: largest %.2f um, 95th percentile %.2f um, mean %.2f um, limit %.1f um" \
    [llength $distances] $largest $p95 $mean $spare_reach]
  puts $out "Farthest cells (distance and place in um): [join [lmap entry $farthest { format {%.2f at %.2f %.2f} [microns [lindex $entry 0]] [microns [lindex $entry 1]] [microns [lindex $entry 2]] }] {, }]"
  puts $out "Spare flops on a chain: $chained"
  puts $out "Cells of the spare stage unchanged: $kept of [dict size $expected]"
  puts $out ""
  puts $out "Revision bits"
  puts $out [join $revision_lines "\n"]
  puts $out ""
  if {[llength $lines]} { puts $out [join $lines "\n"]; puts $out "" }
  puts $out "Spares by cluster (cluster, type, cell, x, y in um, clock)"
  puts $out [join $listing "\n"]
  close $out
  puts [format "spares: %d cells, %d in use, %d clusters, reach %.2f um largest, %.2f um at the 95th percentile, %d spare flops on chains, %d failures" \
    [llength $spares] [dict size $used] [dict size $clusters] $largest $p95 $chained $failed]
} message]} {
  puts "FAIL spares: $message"
  incr failed
}
foreach line [lrange $lines 0 19] { puts $line }
exit [expr {$failed ? 1 : 0}]
