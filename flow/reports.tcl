# TIMING BY CORNER
# Prints a line for each corner and returns {corner {setup_worst setup_tns hold_worst hold_tns}},
# worst slacks signed.
proc report_corner_timing {stage} {
  set figures {}
  foreach corner {SS FF} {
    set setup_worst [sta::worst_slack -scene $corner -max]
    set setup_tns [sta::total_negative_slack -scene $corner -max]
    set hold_worst [sta::worst_slack -scene $corner -min]
    set hold_tns [sta::total_negative_slack -scene $corner -min]
    puts [format "%s: %s setup worst %.1f tns %.1f, hold worst %.1f tns %.1f ps" \
      $stage $corner $setup_worst $setup_tns $hold_worst $hold_tns]
    dict set figures $corner [list $setup_worst $setup_tns $hold_worst $hold_tns]
  }
  return $figures
}

# Whether setup at SS and hold at both corners keep the given margins.
proc timing_met {figures {setup_margin 0} {hold_margin 0}} {
  lassign [dict get $figures SS] setup_worst
  set met [expr {$setup_worst >= $setup_margin}]
  foreach corner {SS FF} {
    lassign [dict get $figures $corner] - - hold_worst
    if {$hold_worst < $hold_margin} { set met 0 }
  }
  return $met
}

# CELLS AND THRESHOLDS
# Counts core cells as the placement check does (no macros, taps or fill) and stops the stage when
# SLVT passes the cap.
proc report_cell_mix {stage} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  puts [format "%s: %d cells, %d in SLVT (%.1f%%)" $stage $cells $slvt $share]
  if {$share > 28.0} { error [format "%s: SLVT share %.1f%% is over the 28%% cap" $stage $share] }
  return [list $cells $share]
}

# CLOCK ARRIVAL
# Returns the mid and late arrival of the rising edge at a pin. The mid arrival lies halfway
# between early and late, so the derates do not count as skew.
proc rise_arrival {pin clock corner} {
  set name [get_name $clock]
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $name at [get_full_name $pin] ($corner): $text"
  }
  return [list [expr {($early + $late) / 2.0}] $late]
}

# ROUTED PARASITICS
# The extraction reaches the timer through a SPEF file, read for each corner by name.
proc read_routed_parasitics {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner {SS FF} { read_spef -corner $corner $spef }
}
