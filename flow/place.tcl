source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

foreach lib $lib_files { read_liberty $lib }
read_db $build_dir/spares/$top.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# SCAN CHAINS
source flow/scan_stitch.tcl
puts "place: $scan_enable_port drives [llength [$enable_net getITerms]] pins before the tree"
set tree [buffer_tree [$enable_net getName] $scan_buffer $scan_fanout]
puts "place: $tree buffers in the $scan_enable_port tree"

# The setup repair removes buffers that it finds needless, the enable tree's among them, which left
# tree nets with up to 71 loads. The tree's buffers are held, so no repair removes or resizes them.
foreach inst [$block getInsts] {
  if {[string match "${scan_enable_port}_buffer_*" [$inst getName]]} { $inst setDoNotTouch 1 }
}

# SCAN PORT BUFFERS
# Another call on the outputs would buffer the functional outputs a second time, so each scan
# output gets its buffer here. The last flop of a chain also drives functional logic, and the
# buffer feeds the port alone.
buffer_ports -inputs
set db [ord::get_db]
foreach port [bus_bits scan_out] {
  set bterm [$block findBTerm $port]
  set chain_net [$bterm getNet]
  set name "[string map {[ _ ] {}} $port]_buffer"
  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] $name]
  set port_net [odb::dbNet_create $block "${name}_net"]
  $bterm disconnect
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  $buffer setLocation [[$bterm getBBox] xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}

# SPARE FLOPS
# The stitch and the enable tree have rewired the spare flops. They stay out of repair from here,
# and the clock tree stage frees them only while it connects their clocks.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[is_spare $inst] && [is_scan_flop [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "place: $spare_flops spare flops held from repair"

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# CELLS THAT DRIVE NOTHING
# The setup repair can leave a cell whose loads it has moved to another driver. Each such cell is
# removed, and the drivers of its inputs are looked at again. Spares and the revision cells drive
# nothing by design and are marked do-not-touch, which this loop passes over.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} continue
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL"} { incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}] }
    }
    if {!$outputs || $loads} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
    incr removed
    set again 1
  }
}
puts "place: $removed cells that drove nothing removed"

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $build_dir/place/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place/electrical.rpt

# SAVE
write_db $build_dir/place/$top.odb
write_def $build_dir/place/$top.def
