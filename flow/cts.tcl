source flow/settings.tcl
source flow/common.tcl
source flow/reports.tcl
set_thread_count $threads

source flow/corners.tcl
read_db $build_dir/place/$top.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts SRAMs on a macro tree of their own, which can be clocked far from the
# registers around them and then costs hold buffers on every SRAM input. Their clock pins are
# taken off before the tree and joined to the register tree after it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "SRAM [$inst getName] has no clock" }
  lappend sram_clock_pins [list $pin [$pin getNet]]
  $pin disconnect
}

# TREE
# SLVT buffers, because LVT ones took the insertion at SS to 315 ps on placed wires, over the
# 300 ps aim. SLVT ones stay near 240 ps.
# The clock pin slew is aimed at 60 ps at SS, so that it stays under sign-off's 60 ps at TT.
# Options of the router's own, such as its skew bound, come in CTS_ARGS from the make include.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set_max_transition -clock_path 60 [all_clocks]
set tree_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
# The tree builder rewires every sink, so the spare flops leave do-not-touch for it alone.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[is_spare $inst] && [$inst isDoNotTouch] && [regexp {^SDF} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_args
foreach inst $spare_flops { $inst setDoNotTouch 1 }
puts "cts: [llength $spare_flops] spare flops on the tree and held again"

# SRAM CLOCK PINS BACK ON THE TREE
# An SRAM clock pin loads as much as 50 registers, so each SRAM gets a buffer of its own at its
# pin. The buffer is tried in three sizes on the nets one, two and three levels above the leaf
# buffer nearest the pin, and stays where the SRAM is clocked closest to a set lead over the
# registers' mean at SS. The lead is there for the 50 ps of hold at the SRAM inputs. Only
# buffers are followed up and down the tree, never a clock gate.
proc register_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} { lappend pending $next }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers && [$net getFirstOutput] ne "NULL"} { lappend leaves $net }
  }
  return $leaves
}

proc register_mean_arrival {clock corner} {
  set middles {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend middles [lindex [rise_arrival $pin $clock $corner] 0]
  }
  return [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
}

set sram_clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set sram_clock_lead 10.0
estimate_parasitics -placement
foreach entry $sram_clock_pins {
  lassign $entry pin root
  set sram [$pin getInst]
  lassign [$pin getAvgXY] ok pin_x pin_y
  if {!$ok} { error "no shape for the clock pin of [$sram getName]" }
  set leaf_buffer "NULL"
  set best_distance inf
  foreach net [register_leaf_nets $root] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set leaf_buffer $driver
      set best_distance $distance
    }
  }
  if {$leaf_buffer eq "NULL"} { error "no register leaf of [$root getName] for [$sram getName]" }

  set feeds {}
  set driver $leaf_buffer
  while {[llength $feeds] < 3} {
    set feed [[$driver findITerm A] getNet]
    lappend feeds $feed
    set next [$feed getFirstOutput]
    if {$next eq "NULL" || ![string match BUF* [[[$next getInst] getMaster] getName]]} break
    set driver [$next getInst]
  }

  set name "[$sram getName]_clock"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_clock_buffers 0]] ${name}_buffer]
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $branch
  $pin connect $branch

  set clock ""
  foreach port [$root getBTerms] {
    foreach candidate [all_clocks] {
      if {[get_full_name [get_property $candidate sources]] eq [$port getName]} { set clock $candidate }
    }
  }
  if {$clock eq ""} { error "the clock of [$sram getName] comes from no clock port" }
  set target [expr {[register_mean_arrival $clock SS] - $sram_clock_lead}]
  set sta_pin [get_pins -of_objects [get_cells [$sram getName]] -filter "name == clk"]
  set best_error inf
  foreach feed $feeds {
    [$buffer findITerm A] connect $feed
    foreach master $sram_clock_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set arrival [lindex [rise_arrival $sta_pin $clock SS] 0]
      if {abs($arrival - $target) < $best_error} {
        set best [list $feed $master $arrival]
        set best_error [expr {abs($arrival - $target)}]
      }
    }
    [$buffer findITerm A] disconnect
  }
  lassign $best feed master arrival
  [$buffer findITerm A] connect $feed
  $buffer swapMaster [[ord::get_db] findMaster $master]
  puts [format "cts: %s clocked by %s from %s at %.1f ps, aim %.1f ps at SS" [$sram getName] $master \
    [$feed getName] $arrival $target]
}
global_connect
detailed_placement

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing cts_tree

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
file mkdir $build_dir/cts
report_cts
report_design_area
report_cell_mix cts
report_corner_timing cts
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -corner SS > $build_dir/cts/timing.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -corner FF >> $build_dir/cts/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts/electrical.rpt

# SAVE
write_db $build_dir/cts/$top.odb
write_def $build_dir/cts/$top.def
