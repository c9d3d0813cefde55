# FLOPS
# The scan twin keeps the drive and the output: DFFHQNx2 becomes SDFHx2, DFFLQNx1 becomes SDFLx1.
proc scan_twin {name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix]} {
    return "SDF${edge}${drive}_${suffix}"
  }
  return ""
}

proc is_scan_flop {name} {
  return [regexp {^SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+$} $name]
}

# FLAVOURS
# A standard cell's threshold flavour from its name: R, L or SL, and "" for anything else.
proc cell_flavour {name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} { return $flavour }
  return ""
}

proc flavour_twin {name flavour} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $name "_ASAP7_75t_$flavour"]
}

# CLOCK DOMAINS
# A flop belongs to the clock port that its CLK net traces back to through buffers, inverters and
# clock gates.
proc clock_root {net} {
  global clock_root_of
  set seen {}
  while {1} {
    if {[info exists clock_root_of($net)]} { set root $clock_root_of($net); break }
    if {$net in $seen} { set root ""; break }
    lappend seen $net
    set bterms [$net getBTerms]
    if {[llength $bterms]} { set root [[lindex $bterms 0] getName]; break }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { set root ""; break }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set next [$iterm getNet]; break }
    }
    if {$next eq "NULL"} { set root ""; break }
    set net $next
  }
  foreach visited $seen { set clock_root_of($visited) $root }
  return $root
}

proc is_synchronizer {inst} {
  global sync_pattern
  return [regexp $sync_pattern [$inst getName]]
}

# MACROS
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc lane_bank {inst} {
  set lane 0
  set bank 0
  regexp {lane[^0-9A-Za-z]{0,3}([0-9]+)} [$inst getName] -> lane
  regexp {bank[^0-9A-Za-z]{0,3}([0-9]+)} [$inst getName] -> bank
  return [list $lane $bank]
}

proc compare_lane_bank {a b} {
  lassign [lane_bank $a] lane_a bank_a
  lassign [lane_bank $b] lane_b bank_b
  if {$lane_a != $lane_b} { return [expr {$lane_a < $lane_b ? -1 : 1}] }
  if {$bank_a != $bank_b} { return [expr {$bank_a < $bank_b ? -1 : 1}] }
  return [compare_names $a $b]
}

# Returns {power_buffer envelope_buffer}, told apart by name.
proc split_capture {captures} {
  global power_buffer_pattern envelope_buffer_pattern
  lassign $captures first second
  set first_is_power [regexp -nocase $power_buffer_pattern [$first getName]]
  set second_is_power [regexp -nocase $power_buffer_pattern [$second getName]]
  if {$first_is_power && !$second_is_power} { return [list $first $second] }
  if {$second_is_power && !$first_is_power} { return [list $second $first] }
  if {[regexp -nocase $envelope_buffer_pattern [$first getName]]} { return [list $second $first] }
  return [list $first $second]
}

# Puts a macro at about (x, y) in microns. x goes to the site grid. y goes to the nearest place that
# keeps the M4 pins on M4 tracks without leaving the core: down on the north edge, up on the south.
proc place_macro_at {inst x y orient edge} {
  global core_x0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  set pin_y [first_pin_y $master]
  if {$orient in {MX R180}} { set pin_y [expr {[$master getHeight] - $pin_y}] }
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set track_y0 [lindex [$grid getGridY] 0]
  set track_step [expr {[lindex [$grid getGridY] 1] - $track_y0}]

  set x_dbu [expr {round($x * $dbu)}]
  set x0 [expr {round($core_x0 * $dbu)}]
  set x_dbu [expr {$x0 + (($x_dbu - $x0) / $site_width) * $site_width}]
  set y_dbu [expr {round($y * $dbu)}]
  set offset [expr {($y_dbu + $pin_y - $track_y0) % $track_step}]
  if {$offset != 0} {
    if {$edge eq "north"} {
      set y_dbu [expr {$y_dbu - $offset}]
    } else {
      set y_dbu [expr {$y_dbu + $track_step - $offset}]
    }
  }
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
}

proc first_pin_y {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        return [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  error "[$master getName] has no signal pin"
}

proc placed_x {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([[$inst getBBox] xMin]) / $dbu}]
}

# PINS
proc bus_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match "$base\\\[*\\\]" $name]} {
      lappend bits [list [string range $name [string length $base]+1 end-1] $name]
    }
  }
  if {![llength $bits]} { error "no port $base\[*\]" }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc interleave {first second} {
  set result {}
  foreach a $first b $second {
    if {$a ne ""} { lappend result $a }
    if {$b ne ""} { lappend result $b }
  }
  return $result
}

# Places ports in order along one edge, centred on a coordinate and spaced by whole tracks.
# Returns the span {from to} in microns.
proc place_pin_row {names edge layer_name centre pitch_tracks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set pitch [expr {$step * $pitch_tracks}]
  set count [llength $names]
  set first [expr {round($centre * $dbu - ($count - 1) * $pitch / 2.0)}]
  set first [expr {[lindex $tracks 0] + (($first - [lindex $tracks 0]) / $step) * $step}]
  set position $first
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} { error "no port $name" }
    set at [expr {double($position) / $dbu}]
    switch $edge {
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $at] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $at] }
      south { set location [list $at [expr {double([$die yMin]) / $dbu}]] }
      north { set location [list $at [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    incr position $pitch
  }
  return [list [expr {double($first) / $dbu}] [expr {double($position - $pitch) / $dbu}]]
}

# ROUTING
# An obstruction one wire wide on every nth track of a vertical layer, from die bottom to top.
proc reserve_tracks {layer_name every} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set half [expr {[$layer getWidth] / 2}]
  set count 0
  set index 0
  foreach x [$grid getGridX] {
    if {$index % $every == 0 && $x - $half >= [$die xMin] && $x + $half <= [$die xMax]} {
      odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
      incr count
    }
    incr index
  }
  return $count
}

# TAPS
# tapcell can leave a short row piece beside a macro with no tap at all. Put one in its middle.
proc tap_short_rows {tap_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tap_name]
  set taps {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lappend taps [$inst getBBox]
    }
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    foreach tap $taps {
      if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
        set covered 1
        break
      }
    }
    if {$covered || [$box dx] < 3 * [$master getWidth]} continue
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (([$box dx] / 2) / $site_width) * $site_width}]
    set inst [odb::dbInst_create $block $master "TAP_SHORT_[incr added]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIXED
  }
  return $added
}

# POWER
# Joins each M6 strap to the M8 strap over it by single V6-M7-V7 stacks. Stacks stand on every
# step-th group of tracks of the reserved layer, never on the reserved track, and alternate between
# the free tracks from one stack to the next and from one strap to the next.
proc add_power_stacks {net_names layer_name every step cuts cut_pitch} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer $layer_name]
  set m8 [$tech findLayer M8]
  set lower_via [$tech findVia VIA67]
  set upper_via [$tech findVia VIA78]
  set tracks [[$block findTrackGrid $m7] getGridX]
  set half [expr {[$m7 getWidth] / 2}]
  set pitch [expr {round($cut_pitch * $dbu)}]
  set landing [expr {round(0.04 * $dbu) + ($cuts - 1) * $pitch / 2}]
  set clearance [expr {round(0.03 * $dbu)}]
  set count 0
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    set lower {}
    set upper {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        if {[$sbox getTechLayer] eq $m6} { lappend lower $sbox }
        if {[$sbox getTechLayer] eq $m8} { lappend upper $sbox }
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set strap 0
    foreach top $upper {
      foreach bottom $lower {
        if {[$bottom yMin] < [$top yMin] || [$bottom yMax] > [$top yMax]} continue
        set x_lo [expr {max([$bottom xMin], [$top xMin]) + $clearance}]
        set x_hi [expr {min([$bottom xMax], [$top xMax]) - $clearance}]
        if {$x_hi <= $x_lo} continue
        set y [expr {([$bottom yMin] + [$bottom yMax]) / 2}]
        set index -1
        foreach x $tracks {
          incr index
          set group [expr {$index / $every}]
          set slot [expr {$index % $every}]
          if {$slot == 0 || $group % $step != 0} continue
          if {$slot != 1 + (($group / $step + $strap) % ($every - 1))} continue
          if {$x < $x_lo || $x > $x_hi} continue
          for {set cut 0} {$cut < $cuts} {incr cut} {
            set cut_y [expr {$y + $cut * $pitch - ($cuts - 1) * $pitch / 2}]
            odb::dbSBox_create $swire $lower_via $x $cut_y STRIPE
            odb::dbSBox_create $swire $upper_via $x $cut_y STRIPE
          }
          odb::dbSBox_create $swire $m7 [expr {$x - $half}] [expr {$y - $landing}] [expr {$x + $half}] [expr {$y + $landing}] STRIPE
          incr count
        }
        incr strap
      }
    }
  }
  return $count
}

# BUFFER TREES
# Splits the loads of a net into clusters of at most fanout pins by halving along the longer side,
# drives each cluster from a buffer at its centre, and repeats one level up until the root drives
# no more than fanout pins.
proc buffer_tree {net_name buffer_name fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set net [$block findNet $net_name]
  set level 0
  set added 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= $fanout} break
    incr level
    foreach cluster [split_loads $loads $fanout] {
      set x 0
      set y 0
      foreach iterm $cluster {
        lassign [$iterm getAvgXY] ok load_x load_y
        if {!$ok} { lassign [[$iterm getInst] getLocation] load_x load_y }
        incr x $load_x
        incr y $load_y
      }
      set count [llength $cluster]
      incr added
      set buffer [odb::dbInst_create $block $master "${net_name}_buffer_${level}_${added}"]
      $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block "${net_name}_tree_${level}_${added}"]
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
    }
  }
  global_connect
  return $added
}

proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} { return [list $loads] }
  set points {}
  set x_min inf
  set x_max -inf
  set y_min inf
  set y_max -inf
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set axis [expr {$x_max - $x_min >= $y_max - $y_min ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] { lindex $point 2 }]
  set second [lmap point [lrange $points $half end] { lindex $point 2 }]
  return [concat [split_loads $first $fanout] [split_loads $second $fanout]]
}

# SPARES
proc is_spare {inst} {
  return [string match {spare_*} [$inst getName]]
}

proc is_revision_tie {inst} {
  return [regexp {u_revision[./]g_bit\\?\[[0-9]\\?\]\.u_(high|low)$} [$inst getName]]
}

# Planned spare count of each kind (pflop is the pclk flop), from the settings.
proc spare_plan {} {
  global spare_columns spare_rows spare_dense_clusters spare_pclk_clusters spare_base_cluster spare_dense_cluster
  set base [expr {$spare_columns * $spare_rows}]
  set base_gates 0
  for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
      if {($row + $column) % 2 == 0} { incr base_gates }
    }
  }
  set plan [dict create]
  dict for {kind count} $spare_base_cluster { dict incr plan $kind [expr {$count * $base}] }
  dict for {kind count} $spare_dense_cluster { dict incr plan $kind [expr {$count * $spare_dense_clusters}] }
  dict set plan pflop $spare_pclk_clusters
  dict set plan icg [expr {$base_gates + ($spare_dense_clusters + 1) / 2}]
  dict set plan tie [expr {$base + $spare_dense_clusters}]
  return $plan
}

proc spare_master {kind} {
  global spare_flop spare_tie spare_gate_kinds
  if {$kind in {flop pflop}} { return $spare_flop }
  if {$kind eq "tie"} { return $spare_tie }
  return [dict get $spare_gate_kinds $kind]
}
