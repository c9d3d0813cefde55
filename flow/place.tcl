source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

foreach lib $lib_files { read_liberty $lib }
read_db $build_dir/scan/$top.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# The scan enable gets its own tree once the chains are stitched, so the placer must not buffer it.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
$enable_net setDoNotTouch 1
global_placement -timing_driven -routability_driven -density $place_density
file mkdir $build_dir/place
write_def $build_dir/place/$top.global.def

# SCAN CHAINS
source flow/scan_stitch.tcl
$enable_net setDoNotTouch 0
puts "place: $scan_enable_port drives [llength [$enable_net getITerms]] pins before the tree"
set tree [buffer_tree [$enable_net getName] $scan_buffer $scan_fanout]
puts "place: $tree buffers in the $scan_enable_port tree"

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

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
