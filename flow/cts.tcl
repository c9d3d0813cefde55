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

# SRAM CLOCK GATES
# Each SRAM is clocked through a gate of its own. The tree builder would give the gates a tree of
# their own, clocked far from the registers around them, which then costs hold buffers on every
# SRAM input. The gates' clock pins are taken off before the tree and joined to the register tree
# after it.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "SRAM [$inst getName] has no clock" }
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "the clock of SRAM [$inst getName] comes from no clock gate"
  }
  set gate [$driver getInst]
  set gate_clock [$gate findITerm CLK]
  if {[llength [[$pin getNet] getITerms]] != 2} { error "the gate of [$inst getName] drives more than the SRAM" }
  lappend sram_gates [list $pin $gate [$gate_clock getNet]]
  $gate_clock disconnect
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

# TREE BUFFERS AWAY FROM THE TABLE HALOS
# Beside each table pair and in its channel the rails end at the halos and reach their first strap
# 8 to 10 um away, and a tree buffer switches on every edge. The builder put six buffers in the
# micron between lane 0's pair and its relief strip, where the partial blockage leaves the end caps
# free, and one leaf buffer there took the VSS drop to 1.99% at 904.2 ps. Hard blockages from each
# halo to the far edge of its relief strip, and over each channel, keep the tree's new cells out
# while the tree is built, and go again afterwards.
set dbu [$block getDbUnitsPerMicron]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set relief_dbu [expr {round($relief_width * $dbu)}]
set table_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $table_master} { lappend table_insts [list [lindex [$inst getLocation] 0] $inst] }
}
set table_insts [lmap entry [lsort -integer -index 0 $table_insts] { lindex $entry 1 }]
if {[llength $table_insts] != 4} { error "expected 4 table SRAMs, found [llength $table_insts]" }
set tree_keepouts {}
foreach {west east} $table_insts {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set y0 [expr {[$west_box yMin] - $halo_dbu}]
  set y1 [expr {[$west_box yMax] + $halo_dbu}]
  foreach {x0 x1} [list \
    [expr {[$west_box xMin] - $halo_dbu - $relief_dbu}] [expr {[$west_box xMin] - $halo_dbu}] \
    [expr {[$west_box xMax] + $halo_dbu}] [expr {[$east_box xMin] - $halo_dbu}] \
    [expr {[$east_box xMax] + $halo_dbu}] [expr {[$east_box xMax] + $halo_dbu + $relief_dbu}]] {
    lappend tree_keepouts [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_args
foreach inst $spare_flops { $inst setDoNotTouch 1 }
foreach blockage $tree_keepouts { odb::dbBlockage_destroy $blockage }
set crowded 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set box [$inst getBBox]
  foreach {west east} $table_insts {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$box yMax] > [$west_box yMin] - $halo_dbu && [$box yMin] < [$west_box yMax] + $halo_dbu
        && [$box xMax] > [$west_box xMin] - $halo_dbu - $relief_dbu && [$box xMin] < [$east_box xMax] + $halo_dbu + $relief_dbu} {
      incr crowded
    }
  }
}
puts "cts: $crowded tree buffers beside or between the table SRAMs"
puts "cts: [llength $spare_flops] spare flops on the tree and held again"

# SRAM GATES BACK ON THE TREE
# An SRAM clock pin loads as much as 50 registers, and its gate takes the place of a buffer of its
# own at the pin. The gate is tried in five sizes on the nets one to four levels above the leaf
# buffer nearest the pin, and the SRAM is clocked as close as its delay chain allows to a set
# lead over the registers' mean at SS. The lead is there for the 50 ps of hold at the SRAM inputs.
# Only buffers are followed up and down the tree, never a clock gate.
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

# The mean leaves out SRAMs and clock gates, as the clock report does.
proc register_mean_arrival {clock corner} {
  set middles {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set gate 0
    foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $out]} { set gate 1 }
    }
    if {$gate} continue
    lappend middles [lindex [rise_arrival $pin $clock $corner] 0]
  }
  return [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
}

# Each gate goes just outside the halo at the macro edge that holds the clock pin, in the row of
# the pin, and is legalized there before it is sized. The legalizer keeps cells out of the partial
# blockages of the table channels, so that row is cut out of any blockage under the gate, as the
# spare stage does for its rows. Global placement, which the blockages are for, is done.
proc cut_blockage_row {block x0 x1 y0 y1} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x0 >= [$box xMax] || $x1 <= [$box xMin] || $y0 >= [$box yMax] || $y1 <= [$box yMin]} continue
    set density [$blockage getMaxDensity]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] box_x0 box_y0 box_x1 box_y1
    odb::dbBlockage_destroy $blockage
    if {$y0 > $box_y0} { [odb::dbBlockage_create $block $box_x0 $box_y0 $box_x1 $y0] setMaxDensity $density }
    if {$y1 < $box_y1} { [odb::dbBlockage_create $block $box_x0 $y1 $box_x1 $box_y1] setMaxDensity $density }
  }
}

set halo [expr {int($macro_halo * [$block getDbUnitsPerMicron])}]
set step [expr {[$block getDbUnitsPerMicron] / 2}]
set delay_room [expr {3 * [$block getDbUnitsPerMicron]}]
set delay_side {}
foreach entry $sram_gates {
  lassign $entry pin gate root
  set box [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] ok pin_x pin_y
  set width [[$gate getMaster] getWidth]
  set sides [list \
    [expr {abs($pin_x - [$box xMin])}] [expr {[$box xMin] - $halo - $step - $width}] $pin_y \
    [expr {abs($pin_x - [$box xMax])}] [expr {[$box xMax] + $halo + $step}] $pin_y \
    [expr {abs($pin_y - [$box yMin])}] $pin_x [expr {[$box yMin] - $halo - $step}] \
    [expr {abs($pin_y - [$box yMax])}] $pin_x [expr {[$box yMax] + $halo + $step}]]
  set nearest inf
  foreach {distance x y} $sides side {west east south north} {
    if {$distance < $nearest} { lassign [list $distance $x $y $side] nearest gate_x gate_y gate_side }
  }
  set core [$block getCoreArea]
  set height [[$gate getMaster] getHeight]
  set gate_x [expr {max([$core xMin], min($gate_x, [$core xMax] - $width))}]
  set gate_y [expr {[$core yMin] + $height * (($gate_y - [$core yMin]) / $height)}]
  set gate_y [expr {max([$core yMin], min($gate_y, [$core yMax] - $height))}]
  # The delay buffers go beside the gate, away from the macro, so the row is cut that much wider.
  dict set delay_side [$gate getName] [expr {$gate_side eq "west" ? -1 : 1}]
  set cut_x0 [expr {$gate_side eq "east" ? $gate_x : $gate_x - $delay_room}]
  set cut_x1 [expr {$gate_side eq "west" ? $gate_x + $width : $gate_x + $width + $delay_room}]
  cut_blockage_row $block $cut_x0 $cut_x1 $gate_y [expr {$gate_y + $height}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
}
detailed_placement
foreach entry $sram_gates {
  lassign $entry pin gate root
  lassign [$pin getAvgXY] ok pin_x pin_y
  lassign [$gate getLocation] gate_x gate_y
  puts [format "cts: %s legalized %.2f um from the clock pin of %s" [$gate getName] \
    [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double([$block getDbUnitsPerMicron])}] [[$pin getInst] getName]]
}

# SRAM GATE DELAY
# The taps of the register tree lie a buffer level apart, about 30 ps, which is coarser than the
# SRAM's lead window. Each gate therefore hangs on a tap that reaches the pin ahead of the aim,
# behind a chain of one or two delay buffers that makes up the difference. The chain is held
# from repair like the gate, and the route stage may resize it.
proc build_delay_chain {gate feed master count name x y step} {
  set block [ord::get_db_block]
  set chain {}
  set net $feed
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$k]
    $buffer setLocation [expr {$x + $k * $step}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_${k}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend chain $buffer
  }
  [$gate findITerm CLK] connect $net
  return $chain
}

proc remove_delay_chain {gate chain} {
  [$gate findITerm CLK] disconnect
  foreach buffer $chain {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

set sram_gate_masters {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L}
set sram_delay_masters {}
foreach size {2 3 4 5 6f} {
  lappend sram_delay_masters BUFx${size}_ASAP7_75t_L BUFx${size}_ASAP7_75t_SL
}
set sram_delay_tolerance 1.0
set sram_clock_lead 10.0
set delay_chains {}
set register_means {}
estimate_parasitics -placement
# Gates that share a feed load it for each other, so a second pass chooses each gate again with
# all the others in place.
foreach pass {1 2} {
  set index 0
  foreach entry $sram_gates {
    lassign $entry pin gate root
    set sram [$pin getInst]
    if {$pass == 2} { remove_delay_chain $gate [dict get $delay_chains [$gate getName]] }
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
    while {[llength $feeds] < 4} {
      set feed [[$driver findITerm A] getNet]
      lappend feeds $feed
      set next [$feed getFirstOutput]
      if {$next eq "NULL" || ![string match BUF* [[[$next getInst] getMaster] getName]]} break
      set driver [$next getInst]
    }

    # The gate is held from repair by synthesis, and is released here only to be sized.
    set held [$gate isDoNotTouch]
    $gate setDoNotTouch 0

    set clock ""
    foreach port [$root getBTerms] {
      foreach candidate [all_clocks] {
        if {[get_full_name [get_property $candidate sources]] eq [$port getName]} { set clock $candidate }
      }
    }
    if {$clock eq ""} { error "the gate of [$sram getName] is clocked from no clock port" }
    if {![dict exists $register_means $pass [get_name $clock]]} {
      dict set register_means $pass [get_name $clock] [register_mean_arrival $clock SS]
    }
    set target [expr {[dict get $register_means $pass [get_name $clock]] - $sram_clock_lead}]
    set sta_pin [get_pins -of_objects [get_cells [$sram getName]] -filter "name == clk"]

    # The nearest tap that reaches the pin ahead of the aim takes the delay chain. A tap further up
    # is tried only when no chain on the nearer one comes within the tolerance, since each load
    # on a higher net slows every register below it.
    lassign [$gate getLocation] gate_x gate_y
    set side [dict get $delay_side [$gate getName]]
    set name sram_clock_delay_$index
    set best_error inf
    foreach feed $feeds {
      [$gate findITerm CLK] connect $feed
      estimate_parasitics -placement
      set ahead {}
      foreach master $sram_gate_masters {
        $gate swapMaster [[ord::get_db] findMaster $master]
        set arrival [lindex [rise_arrival $sta_pin $clock SS] 0]
        if {$arrival < $target} { lappend ahead [list $arrival $master] }
      }
      [$gate findITerm CLK] disconnect

      # A second buffer is tried only where one arrives too early with every size.
      foreach tap [lsort -real -decreasing -index 0 $ahead] {
        $gate swapMaster [[ord::get_db] findMaster [lindex $tap 1]]
        foreach count {1 2} {
          set chain_x [expr {$side < 0 ? $gate_x - $count * $step : $gate_x + [[$gate getMaster] getWidth]}]
          set chain [build_delay_chain $gate $feed [lindex $sram_delay_masters 0] $count $name $chain_x $gate_y $step]
          estimate_parasitics -placement
          set latest -inf
          foreach delay_master $sram_delay_masters {
            foreach buffer $chain { $buffer swapMaster [[ord::get_db] findMaster $delay_master] }
            set arrival [lindex [rise_arrival $sta_pin $clock SS] 0]
            set latest [expr {max($latest, $arrival)}]
            if {abs($arrival - $target) < $best_error} {
              set best [list $feed [lindex $tap 1] $count $delay_master $arrival]
              set best_error [expr {abs($arrival - $target)}]
            }
          }
          remove_delay_chain $gate $chain
          if {$best_error <= $sram_delay_tolerance || $latest > $target} break
        }
        if {$best_error <= $sram_delay_tolerance} break
      }
      if {$best_error <= $sram_delay_tolerance} break
    }
    if {$best_error == inf} { error "no tap reaches [$sram getName] ahead of its aim of $target ps" }
    lassign $best feed master count delay_master arrival
    $gate swapMaster [[ord::get_db] findMaster $master]
    set chain_x [expr {$side < 0 ? $gate_x - $count * $step : $gate_x + [[$gate getMaster] getWidth]}]
    set chain [build_delay_chain $gate $feed $delay_master $count $name $chain_x $gate_y $step]
    dict set delay_chains [$gate getName] $chain
    $gate setDoNotTouch $held
    incr index
    if {$pass == 1} continue
    foreach buffer $chain { $buffer setDoNotTouch 1 }
    puts [format "cts: %s clocked by its gate %s (%s) from %s through %d %s at %.1f ps, aim %.1f ps at SS" \
      [$sram getName] [$gate getName] $master [$feed getName] $count $delay_master $arrival $target]
  }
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
