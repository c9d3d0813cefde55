# Each break spoils one property of a routed database. The script in the second column must fail
# on the result with the check named in the third.
set breaks {
  latency      stage_report  latency
  clone_merge  clone_report  clones_slew
  floor_source clone_report  clones_floor
  bank_merge   clone_report  clones_bank
  slvt         own_checks    slvt_share
  die          own_checks    outline
  core         own_checks    aspect
  m7_power     own_checks    m7_reservation
  m7_signal    own_checks    m7_reservation
  m7_via       own_checks    m7_reservation
  spare_moved  spare_report  spares
  spare_gone   spare_report  spares
  spare_loose  spare_report  spares
}

if {[info exists ::env(BREAK_LIST)]} {
  foreach {name script check} $breaks { puts "break $name $script $check" }
  exit 0
}

set break $::env(BREAK)
read_db $::env(BREAK_SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Instances by name, less the escapes and the synthesis suffix.
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  regsub {\$.*$} $name "" name
  set instance_of($name) $inst
}

proc find_register {name} {
  global instance_of
  if {![info exists instance_of($name)]} { error "no register $name" }
  return $instance_of($name)
}

# A reserved M7 track near the middle of the die, as the floorplan counts them.
proc reserved_track {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set grid_x [[$block findTrackGrid $layer] getGridX]
  set index [expr {([llength $grid_x] / 2 / 3) * 3}]
  return [lindex $grid_x $index]
}

switch $break {
  latency {
    # env_sample0 takes the stage-25 input, which skips one register stage. The wires are left
    # as they were, so extraction refuses the copy and the stage timing fails as well.
    for {set bit 0} {$bit < 12} {incr bit} {
      set stage_25 [find_register "u_main_path.u_farrow.sample\[0\]\[$bit\]"]
      set output [find_register "env_sample0\[$bit\]"]
      set net [[$stage_25 findITerm D] getNet]
      set pin [$output findITerm D]
      $pin disconnect
      $pin connect $net
    }
  }
  clone_merge {
    # The late slew steps and clone 1 of the early ones are dropped, and their loads join early
    # clone 0 of the same bit.
    foreach name [array names instance_of {u_main_path.u_slew.*}] {
      if {![regexp {^u_main_path\.u_slew\.(early|late)_(rise|fall)\[([01])\](\[[0-9]+\])$} $name -> copy kind clone bit]} continue
      if {$copy eq "early" && $clone == 0} continue
      set twin "u_main_path.u_slew.early_${kind}\[0\]$bit"
      if {![info exists instance_of($twin)]} continue
      set from [[$instance_of($name) findITerm QN] getNet]
      set to [[$instance_of($twin) findITerm QN] getNet]
      foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        $iterm disconnect
        $iterm connect $to
      }
    }
  }
  floor_source {
    # The floor copies of both lanes lose their D inputs, so the floor shadow loads no copy.
    foreach name [array names instance_of {u_main_path.g_lane*.u_shaper.floor_copy*}] {
      [$instance_of($name) findITerm D] disconnect
    }
  }
  bank_merge {
    # The loads of lane 0's bank select clones 1 and 2 join clone 0.
    set table "u_main_path.g_lane\[0\].u_shaper.u_table"
    set to [[find_register "$table.read_bank\[0\]"] findITerm QN]
    foreach clone {1 2} {
      set from [[[find_register "$table.read_bank\[$clone\]"] findITerm QN] getNet]
      foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        $iterm disconnect
        $iterm connect [$to getNet]
      }
    }
  }
  slvt {
    # Two LVT or RVT cells in five move to their SLVT twin.
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_[LR]$} [$master getName]] || [$inst isDoNotTouch]} continue
      if {[incr count] % 5 >= 2} continue
      set twin [$db findMaster [regsub {_[LR]$} [$master getName] _SL]]
      if {$twin ne "NULL"} { $inst swapMaster $twin }
    }
  }
  die {
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(1.08 * $dbu)}] [$die yMax]]
  }
  core {
    # Ten rows less of die and core height, about 3% off the 2:1 outline.
    set die [$block getDieArea]
    set core [$block getCoreArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - round(2.7 * $dbu)}]]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - round(2.7 * $dbu)}]]
  }
  m7_power {
    set layer [$tech findLayer M7]
    set x [reserved_track]
    set half [expr {[$layer getWidth] / 2}]
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {20 * $dbu}] [expr {$x + $half}] [expr {30 * $dbu}] STRIPE
  }
  m7_signal {
    set layer [$tech findLayer M7]
    set x [reserved_track]
    set net [odb::dbNet_create $block m7_break]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x [expr {40 * $dbu}]
    $encoder addPoint $x [expr {50 * $dbu}]
    $encoder end
  }
  m7_via {
    # An M6 stub that ends in a via up to M7 on the reserved track.
    set x [reserved_track]
    set y [expr {60 * $dbu}]
    set net [odb::dbNet_create $block m7_via_break]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer M6] ROUTED
    $encoder addPoint [expr {$x - 2 * $dbu}] $y
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia VIA67]
    $encoder end
  }
  spare_moved {
    set inst [$block findInst spare_g10_nand2_0]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
  }
  spare_gone {
    # The cell and the tie net on its inputs are do-not-touch, and odb refuses to cut either.
    set inst [$block findInst spare_g20_xor2_0]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    odb::dbInst_destroy $inst
  }
  spare_loose {
    # The chain skips the spare flop: its successor takes the spare's own scan input.
    set flop [$block findInst spare_g30_flop_0]
    set previous [[$flop findITerm SI] getNet]
    set next [[$flop findITerm QN] getNet]
    foreach iterm [$next getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $previous
      }
    }
  }
  default { error "no break $break" }
}
write_db $::env(BREAK_DB)
