# Each break spoils a copy of the routed database. The clock report must fail on it with a line
# that names the clock and the aim in the columns after the break's name, or no clock for -.
set breaks {
  late_leaf   clk skew
  slow_root   clk insertion
  late_sram   clk SRAM
  lost_sram   - SRAM
}

if {[info exists ::env(BREAK_LIST)]} {
  foreach {name clock aim} $breaks { puts "break $name $clock $aim" }
  exit 0
}

set break $::env(BREAK)
source flow/settings.tcl
source flow/reports.tcl
source flow/corners.tcl
read_db $::env(BREAK_SOURCE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_routed_parasitics $platform_dir/rcx_patterns.rules $::env(BREAK_DB).spef
file delete $::env(BREAK_DB).spef
set clock [get_clocks clk]

# A cell keeps its footprint and takes the RVT flavour, the slowest, so the copy's wires still
# reach every pin and extract as the routed database does. odb refuses to change a do-not-touch
# cell, so the mark is cleared first.
proc slow_down {inst} {
  set name [regsub {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] _ASAP7_75t_R]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no RVT twin of [[$inst getMaster] getName]" }
  $inst setDoNotTouch 0
  puts "break: [$inst getName] from [[$inst getMaster] getName] to $name"
  $inst swapMaster $master
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

switch $break {
  late_leaf {
    # The leaf buffer of the latest register and the two buffers above it.
    set latest -inf
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
      set arrival [lindex [rise_arrival $pin $clock SS] 0]
      if {$arrival > $latest} { lassign [list $arrival $inst] latest register }
    }
    set driver [[[$register findITerm CLK] getNet] getFirstOutput]
    for {set level 0} {$level < 3 && $driver ne "NULL" && [is_buffer [$driver getInst]]} {incr level} {
      slow_down [$driver getInst]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {!$level} { error "the latest register [$register getName] has no leaf buffer" }
  }
  slow_root {
    # Every buffer of the clk tree, so that every register and SRAM is clocked later.
    set pending [list [[$block findBTerm clk] getNet]]
    set slowed 0
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
        slow_down $inst
        incr slowed
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    if {!$slowed} { error "no buffer on the clk tree" }
  }
  late_sram {
    # The latest SRAM, which leads the registers least, with its gate and delay buffers.
    set latest -inf
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
      set arrival [lindex [rise_arrival $pin $clock SS] 0]
      if {$arrival > $latest} { lassign [list $arrival $inst] latest sram }
    }
    puts [format "break: %s clocked at %.1f ps at SS" [$sram getName] $latest]
    set gate [[[[$sram findITerm clk] getNet] getFirstOutput] getInst]
    slow_down $gate
    set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [[$driver getNet] getITerms]] == 2} {
      slow_down [$driver getInst]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
  }
  lost_sram {
    # The first SRAM's clock pin is taken off its gate, and the gate's output loses its wire.
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { set sram $inst; break }
    }
    set net [[$sram findITerm clk] getNet]
    [$sram findITerm clk] disconnect
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "break: [$sram getName] has no clock"
  }
  default { error "no break $break" }
}
write_db $::env(BREAK_DB)
