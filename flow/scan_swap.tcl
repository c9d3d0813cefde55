source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_db $build_dir/pdn/$top.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} { error "no port $scan_enable_port" }
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# SWAP
# odb can't swap masters with other pins, so each flop is rebuilt under its own name. SI is tied to
# the flop's own QN until the chains are stitched after placement, so the placer sees no extra wire.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} { error "scan twin $twin is not in the libraries" }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach pin {CLK D QN} {
    if {[dict exists $nets $pin]} { [$flop findITerm $pin] connect [dict get $nets $pin] }
  }
  [$flop findITerm SE] connect $enable_net
  if {[dict exists $nets QN]} {
    [$flop findITerm SI] connect [dict get $nets QN]
  } else {
    error "flop $name has no QN net"
  }
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to scan flops"

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "$left plain flops left after the swap" }

# SAVE
file mkdir $build_dir/scan
write_db $build_dir/scan/$top.odb
write_def $build_dir/scan/$top.def
