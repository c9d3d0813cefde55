source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan place}} { error "CHECK_STAGE must be floorplan or place, not $stage" }
set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Side of the die or of a macro on which the pins of a macro lie, after its orientation.
proc macro_pin_side {inst} {
  set master [$inst getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  set west [expr {$sum / $count < [$master getWidth] / 2.0}]
  if {[$inst getOrient] in {MY R180}} { set west [expr {!$west}] }
  return [expr {$west ? "west" : "east"}]
}

proc port_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

# Checks that a group of ports lies on one edge and layer, within a span, in the given order.
proc check_pin_group {label names edge layer low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set problems {}
  set last -1
  foreach name $names {
    set box [port_box $name]
    if {![llength $box]} { lappend problems "$name unplaced"; continue }
    lassign $box x0 y0 x1 y1 pin_layer
    switch $edge {
      west  { set on_edge [expr {$x0 == [$die xMin]}]; set along [expr {($y0 + $y1) / 2}] }
      east  { set on_edge [expr {$x1 == [$die xMax]}]; set along [expr {($y0 + $y1) / 2}] }
      south { set on_edge [expr {$y0 == [$die yMin]}]; set along [expr {($x0 + $x1) / 2}] }
      north { set on_edge [expr {$y1 == [$die yMax]}]; set along [expr {($x0 + $x1) / 2}] }
    }
    if {!$on_edge} { lappend problems "$name off the $edge edge" }
    if {$pin_layer ne $layer} { lappend problems "$name on $pin_layer" }
    if {$along < $low || $along > $high} { lappend problems "$name at [microns $along] um, outside [microns $low]..[microns $high]" }
    if {$along <= $last} { lappend problems "$name out of order" }
    set last $along
  }
  verdict "pins_$label" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "[llength $names] ports on the $edge edge, $layer, in order"}]
}

# Follows a net through buffers and inverters to the scan inputs and ports that it reaches.
proc scan_stops {net} {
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

proc check_all {} {
  global stage top build_dir target_utilization aspect_ratio macro_halo table_master capture_master
  global frozen_outline core_margin
  global table_channel capture_channel reserved_layer reserved_every max_routing_layer scan_chains
  global scan_enable_port scan_fanout scan_pclk_chains west_layer east_layer south_layer

  set db [ord::get_db]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_width [microns [$core dx]]
  set core_height [microns [$core dy]]

  # DIE
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set ratio [expr {$die_width / $die_height}]
  verdict aspect [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
    [format "die %.2f x %.2f um, %.3f to 1, core %.2f x %.2f um" $die_width $die_height $ratio $core_width $core_height]

  # OUTLINE
  lassign $frozen_outline frozen_width frozen_height
  verdict outline [expr {abs($die_width - $frozen_width) < 0.005 && abs($die_height - $frozen_height) < 0.005}] \
    [format "die %.2f x %.2f um, frozen %.2f x %.2f um" $die_width $die_height $frozen_width $frozen_height]

  # UTILIZATION
  # The function's cells are held to the band at the frozen core, the die less the core margin on
  # every side. Plain flops count at the area of their scan twins, so the figure is the same before
  # and after the swap. Taps and end caps are left out. Spares are counted apart: at the floorplan
  # their planned area, once placed their own.
  set frozen_core [expr {($frozen_width - 2 * $core_margin) * ($frozen_height - 2 * $core_margin)}]
  set outline_core [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
  if {abs($core_width * $core_height - $outline_core) > 0.01 * $outline_core} {
    verdict core_rows 0 [format "rows cover %.1f um2, the outline's core %.1f um2" [expr {$core_width * $core_height}] $outline_core]
  }
  set cell_area 0.0
  set macro_area 0.0
  set spare_area 0.0
  set spare_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER} || [regexp {^TAPCELL} [$master getName]]} continue
    if {[scan_twin [$master getName]] ne ""} { set master [$db findMaster [scan_twin [$master getName]]] }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[is_spare $inst]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $outline_core}]
  set target [expr {100.0 * $target_utilization}]
  if {$stage eq "floorplan"} {
    if {$spare_count} { verdict spares_apart 0 "$spare_count spare cells before placement" }
    set planned 0
    dict for {kind count} [spare_plan] {
      set master [$db findMaster [spare_master $kind]]
      set spare_area [expr {$spare_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr planned $count
    }
    verdict utilization [expr {abs($utilization - $target) <= 1.0}] \
      [format "function %.2f%% of the core, target %.0f%% +-1; spares planned %d cells, %.1f um2, %.2f%% more" \
        $utilization $target $planned $spare_area [expr {100.0 * $spare_area / $outline_core}]]
  } else {
    # Repair and the scan enable tree add cells after sizing; more than 6 points means the core no
    # longer fits the netlist.
    verdict utilization [expr {$utilization >= $target - 1.0 && $utilization <= $target + 6.0}] \
      [format "function %.2f%% of the core after placement, allowed %.0f..%.0f%%; spares %d cells, %.1f um2, %.2f%% more" \
        $utilization [expr {$target - 1}] [expr {$target + 6}] $spare_count $spare_area [expr {100.0 * $spare_area / $outline_core}]]
  }
  if {abs($frozen_core - $outline_core) > 0.001 * $frozen_core} {
    puts [format "NOTE the function would fill %.2f%% of the frozen core" [expr {100.0 * ($cell_area + $macro_area) / $frozen_core}]]
  }

  # THRESHOLD MIX
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  verdict slvt_share [expr {$share <= 28.0}] [format "%d of %d cells in SLVT, %.1f%%, cap 28%%" $slvt $cells $share]

  # MACROS
  set tables [lsort -command compare_lane_bank [macros_of $table_master]]
  set captures [macros_of $capture_master]
  verdict macro_count [expr {[llength $tables] == 4 && [llength $captures] == 2}] \
    "[llength $tables] $table_master, [llength $captures] $capture_master"
  if {[llength $tables] != 4 || [llength $captures] != 2} return
  lassign [split_capture $captures] power_buffer envelope_buffer

  set problems {}
  foreach inst [concat $tables $captures] {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} { lappend problems "[$inst getName] has none"; continue }
    foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
      if {[microns $side] < $macro_halo - 0.001} { lappend problems "[$inst getName] [microns $side] um" }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[$inst getName] is [$inst getPlacementStatus]" }
  }
  verdict macro_halos [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : "$macro_halo um on every side of 6 fixed macros"}]

  set problems {}
  foreach inst $tables {
    set gap [microns [expr {[$core yMax] - [[$inst getBBox] yMax]}]]
    if {$gap < 0 || $gap > 0.1} { lappend problems [format "%s %.3f um below the north edge" [$inst getName] $gap] }
  }
  foreach inst $captures {
    set gap [microns [expr {[[$inst getBBox] yMin] - [$core yMin]}]]
    if {$gap < 0 || $gap > 0.1} { lappend problems [format "%s %.3f um above the south edge" [$inst getName] $gap] }
  }
  set gap [microns [expr {[$core xMax] - [[$envelope_buffer getBBox] xMax]}]]
  if {$gap < 0 || $gap > 0.1} { lappend problems [format "envelope buffer %.3f um from the east edge" $gap] }
  verdict macro_flush [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : "tables on the north edge, capture buffers on the south edge, envelope buffer on the east edge"}]

  set table_east [tcl::mathfunc::max {*}[lmap inst $tables { [$inst getBBox] xMax }]]
  set capture_west [tcl::mathfunc::min {*}[lmap inst $captures { [$inst getBBox] xMin }]]
  verdict macro_rows [expr {$table_east < $capture_west}] \
    [format "table row ends at %.2f um, capture row starts at %.2f um" [microns $table_east] [microns $capture_west]]

  set problems {}
  set pairs [list {*}$tables $power_buffer $envelope_buffer]
  set channels [list $table_channel $table_channel $capture_channel]
  foreach {west east} $pairs channel $channels {
    if {[[$west getBBox] xMin] > [[$east getBBox] xMin]} { lassign [list $east $west] west east }
    if {[macro_pin_side $west] ne "east" || [macro_pin_side $east] ne "west"} {
      lappend problems "[$west getName] ([$west getOrient]) and [$east getName] ([$east getOrient]) do not face each other"
    }
    set width [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {abs($width - $channel) > 0.5} { lappend problems [format "channel %.2f um, planned %.1f" $width $channel] }
  }
  verdict macro_facing [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : "pins of each pair face across 10, 10 and 40 um channels"}]

  # PINS
  set die_x0 [$die xMin]
  set die_x1 [$die xMax]
  set die_y0 [$die yMin]
  set die_y1 [$die yMax]
  set mid_x [expr {($die_x0 + $die_x1) / 2}]
  set mid_y [expr {($die_y0 + $die_y1) / 2}]
  check_pin_group iq [concat iq_valid [interleave [bus_bits iq_i] [bus_bits iq_q]]] west $west_layer $die_y0 $die_y1
  check_pin_group env [concat env_valid [interleave [bus_bits env_sample0] [bus_bits env_sample1]]] east $east_layer $mid_y $die_y1
  check_pin_group fb [concat fb_valid [bus_bits fb_power]] south $south_layer \
    [[$power_buffer getBBox] xMax] [[$envelope_buffer getBBox] xMin]
  set third [expr {($die_x1 - $die_x0) / 3}]
  check_pin_group apb [concat pclk preset_n apb_sel apb_enable apb_write [bus_bits apb_addr] [bus_bits apb_wdata] \
    clk rst_n [bus_bits apb_rdata] apb_ready apb_slverr apb_irq] south $south_layer [expr {$die_x0 + $third}] [expr {$die_x1 - $third}]
  check_pin_group test [concat scan_en test_mode [interleave [bus_bits scan_in] [bus_bits scan_out]]] \
    south $south_layer $die_x0 $mid_x

  # ROUTING LAYERS
  set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
  set block_top [$block getMaxRoutingLayer]
  set problems {}
  if {$block_top < 1 || $block_top > $top_level} { lappend problems "highest routing layer is level $block_top" }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend problems "[$bterm getName] on [[$box getTechLayer] getName]" }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { lappend problems "[$net getName] is already routed" }
  }
  verdict routing_layers [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "signals limited to level $block_top ($max_routing_layer)"}]

  # TRACK RESERVATION
  set layer [$tech findLayer $reserved_layer]
  set grid [$block findTrackGrid $layer]
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {[$box yMin] > $die_y0 || [$box yMax] < $die_y1} continue
    dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
  set missing 0
  set extra 0
  set expected 0
  set half [expr {[$layer getWidth] / 2}]
  set index 0
  foreach x [$grid getGridX] {
    set inside [expr {$x - $half >= $die_x0 && $x + $half <= $die_x1}]
    if {$index % $reserved_every == 0 && $inside} {
      incr expected
      if {![dict exists $covered $x]} { incr missing }
    } elseif {[dict exists $covered $x]} {
      incr extra
    }
    incr index
  }
  verdict track_reservation [expr {$expected > 0 && !$missing && !$extra}] \
    "$expected reserved $reserved_layer tracks, $missing without an obstruction, $extra free tracks obstructed"

  if {$stage eq "floorplan"} {
    puts "NOTE scan chains and placement are judged at the place stage"
    return
  }

  # PLACEMENT
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
  }
  verdict placed [expr {!$unplaced}] "$unplaced instances unplaced"

  # SCAN CHAINS
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $master]} { lappend flops $inst }
    if {[scan_twin $master] ne "" || [regexp {^(DFF|DHL|DLL)} $master]} { lappend flops $inst }
  }
  set chained {}
  set problems {}
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set last ""
    set end ""
    while {1} {
      set stops [expr {$net eq "NULL" ? {} : [scan_stops $net]}]
      if {[llength $stops] != 1} { lappend problems "chain $chain breaks after $length flops ([llength $stops] next stops)"; break }
      lassign [lindex $stops 0] kind what
      if {$kind eq "port"} { set end $what; break }
      if {[dict exists $chained $what]} { lappend problems "chain $chain meets [$what getName] twice"; break }
      dict set chained $what $chain
      incr length
      set last $what
      dict set domains [clock_root [[$what findITerm CLK] getNet]] 1
      set net [[$what findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends at '$end'" }
    if {[dict size $domains] != 1} { lappend problems "chain $chain spans clocks [dict keys $domains]" }
    set domain [lindex [dict keys $domains] 0]
    set planned [expr {$chain in $scan_pclk_chains ? "pclk" : "clk"}]
    if {$domain ne $planned} { lappend problems "chain $chain on $domain, planned on $planned" }
    if {$last ne "" && [is_synchronizer $last]} { lappend problems "chain $chain ends on synchronizer [$last getName]" }
    lappend lengths $length
  }
  set loose [expr {[llength $flops] - [dict size $chained]}]
  if {$loose} { lappend problems "$loose flops in no chain" }
  verdict scan_chains [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] ", "] : "$scan_chains chains of [join $lengths { }] flops, each in one clock domain"}]

  # SCAN ENABLE
  set problems {}
  set reached 0
  set pending [list [[$block findBTerm $scan_enable_port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[is_scan_flop [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} { incr reached; continue }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
    if {$loads > $scan_fanout} { lappend problems "[$net getName] drives $loads pins" }
  }
  if {$reached != [llength $flops]} { lappend problems "$reached of [llength $flops] SE pins reached" }
  verdict scan_enable [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "$reached SE pins behind a tree of at most $scan_fanout loads a net"}]
}

# RUN
# Anything that stops the checks counts as a failure, never as a pass.
if {[catch {
  read_db $::env(CHECK_DB)
  check_all
} message]} {
  puts "FAIL check: $message"
  incr failed
}
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
