# Each break spoils one property that flow/check_floorplan.tcl holds the layout to. The check named
# in the second column must fail on the result.
set breaks {
  facing            macro_facing
  pin_edge          pins_iq
  fb_under_macro    pins_fb
  reservation       track_reservation
  utilization       utilization
  chain             scan_chains
  outline_shrunk    utilization
}

if {[info exists ::env(BREAK_LIST)]} {
  dict for {name check} $breaks { puts "break $name $check" }
  exit 0
}

set break $::env(BREAK)
read_db $::env(BREAK_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $break {
  facing {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram7_256x32" && [$inst getOrient] eq "MY"} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
  pin_edge {
    set die [$block getDieArea]
    set bpin [lindex [[$block findBTerm {iq_i[3]}] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set y [$box yMin]
    set height [$box dy]
    set width [$box dx]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create [$block findBTerm {iq_i[3]}]]
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
    $bpin setPlacementStatus FIRM
  }
  fb_under_macro {
    set power_box {}
    foreach inst [$block getInsts] {
      if {[string match *power_buffer* [$inst getName]] && [[$inst getMaster] isBlock]} { set power_box [$inst getBBox] }
    }
    set bpin [lindex [[$block findBTerm fb_valid] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box dx]
    set height [$box dy]
    set y [$box yMin]
    set x [expr {([$power_box xMin] + [$power_box xMax]) / 2}]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create [$block findBTerm fb_valid]]
    odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
    $bpin setPlacementStatus FIRM
  }
  reservation {
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
        break
      }
    }
  }
  utilization {
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && [incr count] % 10 == 0} { odb::dbInst_destroy $inst }
    }
  }
  chain {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
  outline_shrunk {
    # The die 2% smaller in both directions about its centre, the rows as they were.
    set die [$block getDieArea]
    set trim_x [expr {round([$die dx] * 0.01)}]
    set trim_y [expr {round([$die dy] * 0.01)}]
    $block setDieArea [odb::new_Rect [expr {[$die xMin] + $trim_x}] [expr {[$die yMin] + $trim_y}] \
      [expr {[$die xMax] - $trim_x}] [expr {[$die yMax] - $trim_y}]]
  }
  default { error "no break $break" }
}
write_db $::env(BREAK_DB)
