source flow/settings.tcl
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

set load_limit 16

proc clean_name {name} {
  set name [string map {\\ ""} $name]
  regsub {\$.*$} $name "" name
  return $name
}

# The register name less its trailing bit and clone indices.
proc register_group {name} {
  regsub {(\[[0-9]+\])+$} [clean_name $name] "" name
  return $name
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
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

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

# Gate inputs and ports that a register output reaches through buffers and inverters, as
# {loads scan_inputs repeaters}.
proc clone_loads {inst} {
  set pending [output_nets $inst]
  set seen {}
  set loads 0
  set scan 0
  set repeaters 0
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    incr loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_repeater [$load getMaster]]} {
        incr repeaters
        lappend pending {*}[output_nets $load]
        continue
      }
      incr loads
      if {[[$iterm getMTerm] getName] eq "SI"} { incr scan }
    }
  }
  return [list $loads $scan $repeaters]
}

# SHADOW SETTINGS
# The shadows are the command unit's registers on the clock of its shadow gate, found through the
# clock buffers. path_enable is clocked there too but reaches the main path as its clear, which
# no copy holds, so it is left out.
proc shadow_registers {block} {
  set gate [$block findInst u_command.u_shadow_gate.u_icg]
  if {$gate eq "NULL"} { error "no shadow gate u_command.u_shadow_gate" }
  set pending [output_nets $gate]
  set seen {}
  set shadows {}
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater [$inst getMaster]]} {
        lappend pending {*}[output_nets $inst]
      } elseif {[$iterm isClocked] && [is_register $inst]} {
        if {[register_group [$inst getName]] ne "u_command.path_enable"} { lappend shadows $inst }
      }
    }
  }
  return $shadows
}

proc set_of {shadow} {
  set setting [string range [register_group [$shadow getName]] [string length u_command.] end]
  return [string map {rise slew fall slew} $setting]
}

# Main-path registers whose D input the shadow drives through logic alone.
proc settings_copies {shadow} {
  set pending [output_nets $shadow]
  set seen {}
  set copies {}
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$iterm isClocked] || [[$inst getMaster] isBlock]} continue
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D" && [string match u_main_path.* [clean_name [$inst getName]]]} {
          lappend copies $inst
        }
        continue
      }
      lappend pending {*}[output_nets $inst]
    }
  }
  return $copies
}

proc check_all {} {
  global load_limit lines
  set block [ord::get_db_block]

  # COPIES BY SET
  set shadows [shadow_registers $block]
  if {![llength $shadows]} { error "the shadow gate clocks no register" }
  set members {}
  set sources {}
  foreach shadow $shadows {
    set set_name [set_of $shadow]
    dict lappend sources $set_name [register_group [$shadow getName]]
    set copies [settings_copies $shadow]
    if {![llength $copies]} {
      verdict clones_$set_name 0 "[clean_name [$shadow getName]] loads no main-path register"
      continue
    }
    foreach inst $copies { dict set members $set_name [clean_name [$inst getName]] $inst }
  }

  # LOADS BY COPY BIT
  set bit_lines {}
  set group_lines {}
  lappend group_lines [format "%-8s %-52s %5s %6s %6s" set register bits worst over]
  lappend bit_lines [format "%-8s %5s %4s %9s  %s" set loads scan repeaters register]
  foreach set_name [lsort [dict keys $members]] {
    set bits [dict get $members $set_name]
    set worst -1
    set worst_name ""
    set over 0
    set scan_total 0
    set groups {}
    foreach name [lsort -dictionary [dict keys $bits]] {
      lassign [clone_loads [dict get $bits $name]] loads scan repeaters
      lappend bit_lines [format "%-8s %5d %4d %9d  %s" $set_name $loads $scan $repeaters $name]
      if {$loads > $worst} { set worst $loads; set worst_name $name }
      if {$loads > $load_limit} { incr over }
      incr scan_total $scan

      set group [register_group $name]
      if {![dict exists $groups $group]} { dict set groups $group {0 0 0} }
      lassign [dict get $groups $group] group_bits group_worst group_over
      dict set groups $group [list [incr group_bits] [expr {max($group_worst, $loads)}] \
        [expr {$group_over + ($loads > $load_limit)}]]
    }
    foreach group [lsort -dictionary [dict keys $groups]] {
      lassign [dict get $groups $group] group_bits group_worst group_over
      lappend group_lines [format "%-8s %-52s %5d %6d %6d" $set_name $group $group_bits $group_worst $group_over]
    }
    set registers {}
    foreach group [dict keys $groups] { lappend registers [lindex [split $group .] end] }
    set registers [join [lsort -unique $registers] ", "]
    set from [join [lsort -unique [dict get $sources $set_name]] ", "]
    verdict clones_$set_name [expr {$worst > 0 && !$over}] \
      "[dict size $bits] bits of $registers from $from, at most $worst loads ($worst_name), $over above $load_limit, $scan_total scan inputs among the loads"
  }

  # BANK SELECT
  # The bank select changes on SWAP rather than APPLY, from its own register, and its main-path
  # copies are held to the same limit.
  set bank ""
  foreach inst [$block getInsts] {
    if {[clean_name [$inst getName]] eq "u_command.bank_q"} { set bank $inst }
  }
  if {$bank eq ""} { error "no bank select u_command.bank_q" }
  set worst -1
  set worst_name ""
  set over 0
  set copies [settings_copies $bank]
  foreach inst $copies {
    set name [clean_name [$inst getName]]
    lassign [clone_loads $inst] loads scan repeaters
    lappend bit_lines [format "%-8s %5d %4d %9d  %s" bank $loads $scan $repeaters $name]
    lappend group_lines [format "%-8s %-52s %5d %6d %6d" bank $name 1 $loads [expr {$loads > $load_limit}]]
    if {$loads > $worst} { set worst $loads; set worst_name $name }
    if {$loads > $load_limit} { incr over }
  }
  verdict clones_bank [expr {$worst > 0 && !$over}] \
    "[llength $copies] bits from u_command.bank_q, at most $worst loads ($worst_name), $over above $load_limit"

  lappend lines "" {*}$group_lines "" {*}$bit_lines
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
  check_all
} message]} {
  verdict clone_report 0 $message
}
lappend lines "$passed passed, $failed failed"
puts "$passed passed, $failed failed"
if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  puts $report "generated by flow/clone_report.tcl from $database"
  puts $report [join $lines "\n"]
  close $report
}
exit [expr {$failed ? 1 : 0}]
