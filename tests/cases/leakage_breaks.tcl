# Each break spoils a copy of the leakage stage's database. The stage's final check, run alone on
# the copy, must fail with the message that follows the name.
set breaks {
  clock_buffer {clock network cells changed master}
  spare        {spare cells changed master}
  revision     {revision cells changed master}
  tap          {physical, tie or do-not-touch cells changed master}
  resized      {cells changed beyond their flavour}
  slow_path    {swapped cells at or under}
  late_path    {timing misses a margin}
  slvt_up      {SLVT share}
  weak_driver  {slew, capacitance or fanout violators went}
  moved        {layout differs from the ECO stage}
}

if {[info exists ::env(BREAK_LIST)]} {
  foreach {name message} $breaks { puts "break $name $message" }
  exit 0
}

set break $::env(BREAK)
source flow/settings.tcl
source flow/common.tcl
source flow/reports.tcl
source flow/corners.tcl
read_db $::env(BREAK_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]

# odb refuses to change a do-not-touch cell, so the mark is cleared first.
proc swap_flavour {inst flavour} {
  set twin [[ord::get_db] findMaster [flavour_twin [[$inst getMaster] getName] $flavour]]
  if {$twin eq "NULL"} { error "no $flavour twin of [[$inst getMaster] getName]" }
  $inst setDoNotTouch 0
  puts "break: [$inst getName] from [[$inst getMaster] getName] to [$twin getName]"
  $inst swapMaster $twin
}

proc load_timing {} {
  global func_sdc platform_dir
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  read_routed_parasitics $platform_dir/rcx_patterns.rules $::env(BREAK_DB).spef
  file delete $::env(BREAK_DB).spef
}

switch $break {
  clock_buffer {
    # The first tree buffer behind the clk port, SLVT as the tree builder made it, goes to LVT.
    set buffer "NULL"
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "NULL"} { error "no buffer on the clk port net" }
    swap_flavour $buffer L
  }
  spare {
    swap_flavour [$block findInst spare_g10_nand2_0] R
  }
  revision {
    set tie "NULL"
    foreach inst [$block getInsts] {
      if {[is_revision_tie $inst]} { set tie $inst }
    }
    if {$tie eq "NULL"} { error "no revision tie cell" }
    swap_flavour $tie R
  }
  tap {
    set tap "NULL"
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $tap_cell} { set tap $inst }
    }
    if {$tap eq "NULL"} { error "no $tap_cell" }
    swap_flavour $tap R
  }
  resized {
    # An RVT buffer takes the next drive up, which is wider.
    set buffer "NULL"
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} { set buffer $inst }
    }
    if {$buffer eq "NULL"} { error "no BUFx2_ASAP7_75t_R" }
    puts "break: [$buffer getName] from BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R"
    $buffer swapMaster [$db findMaster BUFx3_ASAP7_75t_R]
  }
  weak_driver {
    # The buffer with the most loads off the clock network becomes the library's weakest buffer of
    # its flavour. A BUFx2 still met every limit on release 1.5's layout.
    set most 0
    set buffer "NULL"
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
      set driver [[$net getFirstOutput] getInst]
      if {![string match BUFx* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} continue
      if {[llength [$net getITerms]] > $most} {
        set most [llength [$net getITerms]]
        set buffer $driver
      }
    }
    if {$buffer eq "NULL"} { error "no buffer off the clock network" }
    set weak [flavour_twin HB1xp67_ASAP7_75t_L [cell_flavour [[$buffer getMaster] getName]]]
    puts "break: [$buffer getName] drives $most pins, from [[$buffer getMaster] getName] to $weak"
    $buffer swapMaster [$db findMaster $weak]
  }
  slvt_up {
    # LVT cells off the clock network go to SLVT until the share is 200 cells above the ECO
    # stage's, which the stage never does. At 812 ps the stage itself takes over 600 cells from
    # SLVT to LVT, so a fixed count of 200 would leave the share below the ECO stage's.
    set pattern {^- \S+ (\S+_ASAP7_75t_SL) }
    set file [open $build_dir/eco/$top.def]
    set eco_slvt 0
    foreach line [split [read $file] "\n"] {
      if {[regexp $pattern [string trim $line] - master] && ![regexp {^(FILLER|TAPCELL|DECAP)} $master]} { incr eco_slvt }
    }
    close $file
    set slvt 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[string match *_ASAP7_75t_SL $name] && ![regexp {^(FILLER|TAPCELL|DECAP)} $name]} { incr slvt }
    }
    set count [expr {$eco_slvt - $slvt + 200}]
    if {$count < 200} { set count 200 }
    puts "break: $slvt SLVT cells against $eco_slvt after the ECO stage, $count go to SLVT"
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {$count <= 0} break
      if {[$inst isDoNotTouch] || [is_spare $inst] || ![regexp {^(NAND|NOR|INV|BUF|AND|OR)[0-9]*x.*_ASAP7_75t_L$} $name]} continue
      if {[catch {swap_flavour $inst SL}]} continue
      incr count -1
    }
  }
  slow_path {
    # The LVT cell with the least setup slack at SS, off the clock network, goes to RVT.
    load_timing
    set worst inf
    set chosen "NULL"
    foreach cell [get_cells *] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [is_spare $inst]} continue
      if {[cell_flavour [[$inst getMaster] getName]] ne "L" || [$db findMaster [flavour_twin [[$inst getMaster] getName] R]] eq "NULL"} continue
      set clock 0
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $pin is_clock]} { set clock 1 }
        set slack [get_property $pin slack_max]
        if {!$clock && $slack < $worst} {
          set worst $slack
          set chosen $inst
        }
      }
    }
    if {$chosen eq "NULL"} { error "no LVT cell with a timed output" }
    puts "break: [$chosen getName] has $worst ps of setup slack"
    swap_flavour $chosen R
  }
  moved {
    # The first standard cell one site east, where the wires no longer reach it.
    set inst "NULL"
    foreach candidate [$block getInsts] {
      if {[[$candidate getMaster] getType] eq "CORE" && ![$candidate isDoNotTouch] && [cell_flavour [[$candidate getMaster] getName]] ne ""} {
        set inst $candidate
        break
      }
    }
    if {$inst eq "NULL"} { error "no standard cell to move" }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    puts "break: [$inst getName] moved from $x to [expr {$x + 54}]"
  }
  late_path {
    # Every cell of the worst setup path at SS goes one flavour slower, which takes setup below
    # its margin.
    load_timing
    set path [lindex [find_timing_paths -path_delay max -corner SS -sort_by_slack] 0]
    puts "break: worst setup at SS [get_property $path slack] ps"
    set done {}
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
      if {$inst eq "NULL" || [$inst getName] in $done || [[$inst getMaster] isBlock]} continue
      lappend done [$inst getName]
      set flavour [cell_flavour [[$inst getMaster] getName]]
      if {$flavour eq "SL"} { swap_flavour $inst L }
      if {$flavour eq "L"} { swap_flavour $inst R }
    }
  }
  default { error "no break $break" }
}
write_db $::env(BREAK_DB)
