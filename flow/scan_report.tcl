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

# Buffers and inverters are told by their Liberty function.
proc is_repeater {master} {
  global repeater_of
  set name [$master getName]
  if {![info exists repeater_of($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set repeater_of($name) [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
  }
  return $repeater_of($name)
}

proc is_clocked {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} { return 1 }
  }
  return 0
}

# Scan inputs and ports that a net reaches through buffers and inverters.
proc chain_loads {net} {
  set pending [list $net]
  set seen {}
  set flops {}
  set ports {}
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [[$inst getMaster] getName]]} {
        lappend flops $inst
      } elseif {[is_repeater [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return [list $flops $ports]
}

# Follows one chain from its scan input to its scan output, as a list of flops.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} { error "chain $chain: no net on scan_in\[$chain\]" }
  set net [$in_port getNet]
  set order {}
  set seen {}
  while {1} {
    lassign [chain_loads $net] flops ports
    set ports [lsearch -all -inline -glob $ports scan_out*]
    if {[llength $flops] + [llength $ports] != 1} {
      error "chain $chain: after [llength $order] flops the chain reaches [llength $flops] scan inputs and ports {$ports}"
    }
    if {[llength $ports]} {
      if {[lindex $ports 0] ne $out_name} { error "chain $chain ends on [lindex $ports 0]" }
      return $order
    }
    set flop [lindex $flops 0]
    if {[dict exists $seen $flop]} { error "chain $chain: loops at [$flop getName]" }
    dict set seen $flop 1
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { error "chain $chain: [$flop getName] has no QN net" }
  }
}

# Clocked cells by kind, for those on no chain.
proc storage_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return "SRAM macro" }
  if {[regexp {^ICG} $name]} { return "clock-gate latch" }
  if {[is_scan_flop $name]} {
    if {[is_synchronizer $inst]} { return "synchronizer flop" }
    return "scan flop"
  }
  if {[regexp {^DFF} $name]} {
    if {[scan_twin $name] eq ""} { return "flop without a scan twin" }
    return "flop left unswapped"
  }
  return "other ($name)"
}

proc report_chains {} {
  global scan_chains scan_pclk_chains lines
  set block [ord::get_db_block]
  array unset ::clock_root_of

  # CHAINS
  set on_chain {}
  set lengths {}
  set synchronizers 0
  set chain_lines [list [format "%5s %-5s %5s %15s  %s" chain clock flops synchronizers "first and last flop"]]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [trace_chain $chain]
    if {![llength $order]} { error "chain $chain holds no flop" }
    set roots {}
    set chain_synchronizers 0
    foreach flop $order {
      dict set on_chain $flop $chain
      set clock_net [[$flop findITerm CLK] getNet]
      dict set roots [expr {$clock_net eq "NULL" ? "none" : [clock_root $clock_net]}] 1
      if {[is_synchronizer $flop]} { incr chain_synchronizers }
    }
    set roots [dict keys $roots]
    set expected [expr {$chain in $scan_pclk_chains ? "pclk" : "clk"}]
    set last [lindex $order end]
    verdict chain_$chain [expr {$roots eq [list $expected] && ![is_synchronizer $last]}] \
      "[llength $order] flops on [join $roots ", "] ($expected expected), $chain_synchronizers synchronizer flops, none last"
    lappend lengths [llength $order]
    incr synchronizers $chain_synchronizers
    lappend chain_lines [format "%5d %-5s %5d %15d  %s ... %s" $chain [join $roots ,] [llength $order] \
      $chain_synchronizers [[lindex $order 0] getName] [$last getName]]
  }

  # OFF CHAIN
  set off {}
  foreach inst [$block getInsts] {
    if {![is_clocked $inst] || [is_repeater [$inst getMaster]] || [dict exists $on_chain $inst]} continue
    dict lappend off [storage_kind $inst] [$inst getName]
  }
  set off_lines [list [format "%-26s %6s  %s" "clocked cells off chain" count example]]
  set summary {}
  foreach kind [lsort [dict keys $off]] {
    set names [lsort [dict get $off $kind]]
    lappend off_lines [format "%-26s %6d  %s" $kind [llength $names] [lindex $names 0]]
    lappend summary "$kind [llength $names]"
  }

  # Of the flops, only those without a scan twin may stay off the chains.
  set stray 0
  foreach kind {"scan flop" "flop left unswapped" "synchronizer flop"} {
    if {[dict exists $off $kind]} { incr stray [llength [dict get $off $kind]] }
  }
  set total [tcl::mathop::+ {*}$lengths]
  verdict scan_chains [expr {!$stray}] \
    "$total flops on $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $synchronizers of them synchronizer flops, $stray scan flops off chain, also off chain: [join $summary ", "]"
  lappend lines "" {*}$chain_lines "" {*}$off_lines
}

# RUN
# Anything that stops the report counts as a failure, never as a pass.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]
if {[catch {
  if {$report_file eq ""} { error "CHECK_REPORT is not set" }
  if {![file exists $database]} { error "no database '$database'" }
  foreach lib $lib_files { read_liberty $lib }
  read_db $database
  report_chains
} message]} {
  verdict scan_report 0 $message
}
lappend lines "$passed passed, $failed failed"
puts "$passed passed, $failed failed"
if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  puts $report "generated by flow/scan_report.tcl from $database"
  puts $report [join $lines "\n"]
  close $report
}
exit [expr {$failed ? 1 : 0}]
