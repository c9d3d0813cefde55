source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

set start_db $::env(ECO_START_DB)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
read_db $start_db
set block [ord::get_db_block]

proc stop {message} {
  puts "FAIL metal eco: $message"
  exit 1
}

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { stop "no cell $name in the start" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { stop "[$inst getName]/$pin is not connected" }
  return [$iterm getNet]
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { stop "[$net getName] has no driver" }
  return $driver
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} { stop "[$inst getName] is $master, not $pattern" }
}

proc position {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# NETS OF THE CHANGE
# The sweep refusal register keeps its value through an OAI21 whose B input is the inverted
# refusal, an OR3 of the inverted command, the inverted SWEEP bit and sweep start. Sweep start
# is an inverter on the OR4 that collects every reason not to start, so the OR4's output takes
# the CAPTURED term and every use of sweep start and of the refusal follows.
set refused [inst_of {u_command.sweep_refused_q$_DFFE_PP_}]
set hold_gate [[driver_of [pin_net $refused D]] getInst]
expect_master $hold_gate OAI21x*
set refusal_gate [[driver_of [pin_net $hold_gate B]] getInst]
expect_master $refusal_gate OR3x*

set sweep_start ""
foreach pin {A B C} {
  set net [pin_net $refusal_gate $pin]
  set driver [[driver_of $net] getInst]
  if {[string match INVx* [[$driver getMaster] getName]]} { lappend sweep_start $net }
}
if {[llength $sweep_start] != 1} { stop "[$refusal_gate getName] has [llength $sweep_start] inverted inputs, not one" }
set start_inverter [[driver_of $sweep_start] getInst]
set no_start [pin_net $start_inverter A]
set no_start_gate [[driver_of $no_start] getInst]
expect_master $no_start_gate OR4x*
if {[llength [$no_start getITerms]] != 2} { stop "[$no_start getName] has other loads than [$start_inverter getName]" }

# CAPTURED has only QN, which reads 1 while no complete capture is held.
set captured [inst_of {u_align.u_capture.captured$_DFFE_PP_}]
set not_captured [pin_net $captured QN]

puts [format "metal eco: sweep start %s from %s at %.2f %.2f um, no-start term %s from %s" \
  [$sweep_start getName] [$start_inverter getName] {*}[position $start_inverter] [$no_start getName] [$no_start_gate getName]]
puts [format "metal eco: CAPTURED inverted on %s from %s at %.2f %.2f um" \
  [$not_captured getName] [$captured getName] {*}[position $captured]]

# SPARE GATE
# The AO22 with its pins paired is an OR2. The nearest free one to the inverter keeps the sweep
# start path short, and the CAPTURED net, which has a cycle to spare, goes the distance.
lassign [position $start_inverter] target_x target_y
set best ""
set best_distance 1e9
foreach inst [$block getInsts] {
  if {![is_spare $inst] || [[$inst getMaster] getName] ne [spare_master ao22]} continue
  if {[[$inst findITerm Y] getNet] ne "NULL"} continue
  lassign [position $inst] x y
  set distance [expr {hypot($x - $target_x, $y - $target_y)}]
  if {$distance < $best_distance} { set best $inst; set best_distance $distance }
}
if {$best eq ""} { stop "no free spare [spare_master ao22]" }
set spare $best
set tie [pin_net $spare A1]
foreach pin {A2 B1 B2} {
  if {[pin_net $spare $pin] ne $tie} { stop "[$spare getName]/$pin is not on its tie net" }
}
puts [format "metal eco: spare %s at %.2f %.2f um, %.2f um from %s" [$spare getName] {*}[position $spare] \
  $best_distance [$start_inverter getName]]

# REVISION BITS
# Bits 0 and 1 change: each bit's readers move to the other cell of its pair, which swaps the
# two cells' nets.
set revision_moves {}
foreach bit {0 1} {
  set high [inst_of "u_apb_regs.u_revision/g_bit\\\[$bit\\\].u_high"]
  set low [inst_of "u_apb_regs.u_revision/g_bit\\\[$bit\\\].u_low"]
  set high_net [pin_net $high H]
  set low_net [pin_net $low L]
  set high_loads [expr {[llength [$high_net getITerms]] - 1}]
  set low_loads [expr {[llength [$low_net getITerms]] - 1}]
  if {$high_loads + $low_loads != 1} { stop "revision bit $bit has $high_loads loads on high and $low_loads on low" }
  lappend revision_moves $bit $high $low $high_net $low_net [expr {$high_loads ? "low" : "high"}]
}

# START WIRING
# A net whose pins change is routed again whole, so its start wiring must lie on M1 to M4 for the
# upper masks to stay.
set changed_nets [list $tie $no_start $not_captured]
foreach {bit high low high_net low_net to} $revision_moves { lappend changed_nets $high_net $low_net }
set upper_layers {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 V9}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net $changed_nets {
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] { lappend layers [$layer getName] }
        set cut [[$via getBottomLayer] getName]
        lappend layers [string map {M V} $cut]
      } else {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  set upper [lmap layer $layers { expr {$layer in $upper_layers ? $layer : [continue]} }]
  puts "metal eco: start wiring of [$net getName]: [expr {[llength $layers] ? $layers : {none}}]"
  if {[llength $upper]} { stop "[$net getName] has start wiring on $upper" }
}

# EDIT
foreach object [list $spare $tie $no_start $not_captured $start_inverter] { $object setDoNotTouch 0 }
foreach pin {A1 A2 B1 B2} { [$spare findITerm $pin] disconnect }
foreach pin {A1 A2} { [$spare findITerm $pin] connect $no_start }
foreach pin {B1 B2} { [$spare findITerm $pin] connect $not_captured }
set gated [odb::dbNet_create $block eco14_sweep_start_n]
[$start_inverter findITerm A] disconnect
[$start_inverter findITerm A] connect $gated
[$spare findITerm Y] connect $gated
lappend changed_nets $gated
$spare setDoNotTouch 1
$tie setDoNotTouch 1

foreach {bit high low high_net low_net to} $revision_moves {
  foreach object [list $high $low $high_net $low_net] { $object setDoNotTouch 0 }
  [$high findITerm H] disconnect
  [$low findITerm L] disconnect
  [$high findITerm H] connect $low_net
  [$low findITerm L] connect $high_net
  foreach object [list $high $low $high_net $low_net] { $object setDoNotTouch 1 }
  puts "metal eco: revision bit $bit joined to $to"
}

# The changed nets lose their wires here and are routed again with every other wire held.
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set list [open $eco_dir/changed_nets.txt w]
foreach net $changed_nets { puts $list [$net getName] }
close $list
set list [open $eco_dir/spares_used.txt w]
puts $list "[$spare getName]\t[[$spare getMaster] getName]\tOR2 of [$no_start getName] and [$not_captured getName] into [$start_inverter getName]/A"
close $list

write_db $eco_dir/$top.odb
write_def $eco_dir/$top.def
puts "metal eco: [llength $changed_nets] nets changed: [join [lmap net $changed_nets {$net getName}] {, }]"
