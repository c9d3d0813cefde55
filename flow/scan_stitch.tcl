# Drops cells whose outputs no longer drive anything, and then their own drivers, as far as that goes.
proc remove_dead_driver {net} {
  set block [ord::get_db_block]
  set pending [list $net]
  set removed 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { odb::dbNet_destroy $net; continue }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [is_scan_flop [[$inst getMaster] getName]]} continue
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
      if {[$iterm isOutputSignal]} { incr outputs }
    }
    if {$outputs > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set pending [concat $pending $inputs]
  }
  return $removed
}

# Orders flops in one stripe as a loop: up the west half and down the east half, so that both ends
# of the chain lie at the south edge with the scan ports.
proc loop_order {flops} {
  set points {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend points [list $x $y $flop]
  }
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set west [lsort -integer -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $points $half end]]
  return [lmap point [concat $west $east] { lindex $point 2 }]
}

# Moves synchronizer flops away from the end of a chain, so that no chain ends on one.
proc end_off_synchronizer {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![is_synchronizer [lindex $chain $index]]} break
  }
  if {$index < 0} { error "a chain holds only synchronizer flops" }
  if {$index == $last} { return $chain }
  set flop [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $flop]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# STITCH
set block [ord::get_db_block]
array unset clock_root_of
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
  if {$root ni $scan_clock_ports} { error "flop [$inst getName] has no clock from $scan_clock_ports (found '$root')" }
  dict lappend domain_flops $root $inst
}

set chain_domain [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  dict set chain_domain $chain [expr {$chain in $scan_pclk_chains ? "pclk" : "clk"}]
}
foreach domain [dict keys $domain_flops] {
  set count [llength [lsearch -all [dict values $chain_domain] $domain]]
  if {!$count} { error "domain $domain has flops but no chain" }
}

set in_ports [bus_bits scan_in]
set out_ports [bus_bits scan_out]
if {[llength $in_ports] != $scan_chains || [llength $out_ports] != $scan_chains} {
  error "expected $scan_chains scan_in and scan_out bits"
}

set dead 0
set report {}
foreach domain [lsort [dict keys $domain_flops]] {
  set chains [lsort -integer [dict keys [dict filter $chain_domain value $domain]]]
  set flops {}
  foreach flop [dict get $domain_flops $domain] {
    lassign [$flop getLocation] x y
    lappend flops [list $x $flop]
  }
  set flops [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]
  set per_chain [expr {double([llength $flops]) / [llength $chains]}]
  set stripe 0
  foreach chain $chains {
    set first [expr {round($stripe * $per_chain)}]
    set last [expr {round(($stripe + 1) * $per_chain) - 1}]
    incr stripe
    set order [end_off_synchronizer [loop_order [lrange $flops $first $last]]]

    set previous [port_net [lindex $in_ports $chain]]
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$flop findITerm QN]
      if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block "[$flop getName]_qn"] }
      set previous [$qn getNet]
    }
    set out_bterm [$block findBTerm [lindex $out_ports $chain]]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
      $out_bterm disconnect
      incr dead [remove_dead_driver $old_net]
    }
    $out_bterm connect $previous
    lappend report [format "chain %2d %-4s %5d flops, from %s to %s" $chain $domain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
puts [join $report "\n"]
puts "scan: $dead tie cells and buffers removed from the scan outputs"
