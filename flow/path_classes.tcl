source flow/settings.tcl
source flow/reports.tcl
set_thread_count $threads

set lines {}
set failed 0

proc clean_name {name} {
  set name [string map {\\ ""} $name]
  regsub {\$.*$} $name "" name
  return $name
}

# Register and macro pins whose instance names match a pattern. Kind d takes the D pins of flops
# and the data inputs of macros, kind q their clock pins, which start every register path.
proc pins_matching {kind pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [clean_name [$inst getName]]
    if {![regexp $pattern $name]} continue
    set macro [[$inst getMaster] isBlock]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin_name [[$iterm getMTerm] getName]
      if {$kind eq "q"} {
        set take [$iterm isClocked]
      } else {
        set take [expr {[$iterm isInputSignal] && ![$iterm isClocked] && ($macro || $pin_name eq "D")}]
      }
      if {$take} { lappend found {*}[get_pins -quiet "[$inst getName]/$pin_name"] }
    }
  }
  return $found
}

# The worst paths of one class at SS, one line each.
proc report_class {class count args} {
  global lines
  set paths [find_timing_paths {*}$args -path_delay max -corner SS -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  lappend lines "" "$class"
  if {![llength $paths]} {
    lappend lines "  no timed path"
    return
  }
  foreach path_end $paths {
    set start [clean_name [get_full_name [get_property $path_end startpoint]]]
    lappend lines [format "  %8.1f  %-60s -> %s" [expr {[$path_end slack] * 1e12}] $start \
      [clean_name [get_full_name [$path_end pin]]]]
  }
}

# RUN
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]
set placed_only [expr {[info exists ::env(CHECK_PLACED)] && $::env(CHECK_PLACED) eq "1"}]
if {[catch {
  if {$report_file eq ""} { error "CHECK_REPORT is not set" }
  if {![file exists $database]} { error "no database '$database'" }
  source flow/corners.tcl
  read_db $database
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
  }
  set ::clock_tree_built [expr {!$placed_only}]
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -signal -layers $signal_rc_layers
  set_wire_rc -clock -layer $clock_rc_layer
  if {$routed} {
    set_propagated_clock [all_clocks]
    set spef [file rootname $database].spef
    if {![file exists $spef]} { error "no $spef beside the routed database" }
    foreach corner {SS FF} { read_spef -corner $corner $spef }
    lappend lines "parasitics from $spef, propagated clocks"
  } elseif {$placed_only} {
    estimate_parasitics -placement
    lappend lines "parasitics estimated from placement, ideal clocks"
  } else {
    error "$database holds no routed wires"
  }
  lappend lines [format "clk period %.1f ps from %s, setup slack at SS in ps" [get_property [get_clocks clk] period] $func_sdc]

  # CLASSES
  set slew_out [pins_matching q {^u_main_path\.u_slew\.out[01]}]
  set slew_in [pins_matching d {^u_main_path\.u_slew\.out[01]}]
  set clones [pins_matching q {^u_main_path\.(u_gain\.gain_copy|u_halfband\.coef_clone|g_lane\[[01]\]\.u_shaper\.(floor_copy|u_table\.read_bank)|u_farrow\.(digits_2[123]|fraction_2[23]|shift_clone)|u_slew\.(early|late)_|u_delay_line\.select)}]
  set gates [get_pins -hierarchical -filter "lib_pin_name == ENA"]
  set macro_inputs {}
  set macro_outputs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm isClocked]} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} continue
      if {[$iterm isInputSignal]} { lappend macro_inputs $pin } else { lappend macro_outputs $pin }
    }
  }
  if {![llength $slew_out] || ![llength $slew_in] || ![llength $clones] || ![llength $gates] || ![llength $macro_inputs]} {
    error "a class matches no pin: slew out [llength $slew_out], slew in [llength $slew_in], clones [llength $clones], gate enables [llength $gates], SRAM inputs [llength $macro_inputs]"
  }

  report_class "main path (u_main_path, clk)" 10 -from [get_clocks clk] -to [pins_matching d {^u_main_path\.}]
  report_class "slew recursion (out1 back to the outputs)" 5 -from $slew_out -to $slew_in
  report_class "broadcast clones (settings copies to their loads)" 5 -from $clones
  report_class "clock gate enables" 10 -to $gates
  report_class "SRAM input pins" 5 -to $macro_inputs
  report_class "SRAM output pins" 5 -from $macro_outputs
  report_class "crossings clk to pclk" 3 -from [get_clocks clk] -to [get_clocks pclk]
  report_class "crossings pclk to clk" 3 -from [get_clocks pclk] -to [get_clocks clk]
  report_class "input ports" 5 -from [all_inputs]
  report_class "output ports" 5 -to [all_outputs]
} message]} {
  puts "FAIL path_classes: $message"
  lappend lines "FAIL path_classes: $message"
  set failed 1
}
if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  puts $report "generated by flow/path_classes.tcl from $database"
  puts $report [join $lines "\n"]
  close $report
}
exit $failed
