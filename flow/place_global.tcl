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

# PORT BUFFERS
# Every port that switches gets a buffer of its own before global placement, so that placement and
# its repair see the port paths as they will be built. Clock inputs and the test pins held
# constant by case analysis are left out. The scan inputs have no loads and the scan outputs are
# tied off until the chains are stitched, so they get their buffers after stitching.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# The scan enable gets its own tree once the chains are stitched, so the placer must not buffer it.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
$enable_net setDoNotTouch 1
global_placement -timing_driven -routability_driven -density $place_density
$enable_net setDoNotTouch 0

# SAVE
file mkdir $build_dir/gplace
write_db $build_dir/gplace/$top.odb
write_def $build_dir/gplace/$top.def

