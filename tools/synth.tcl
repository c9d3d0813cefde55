set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# INPUTS
set top fethiye_et
set out_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set sdc_file [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/fethiye_et_1228_func.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7

set rtl_files {}
if {[info exists ::env(SYNTH_FILE_LIST)]} {
  set list_file [open $::env(SYNTH_FILE_LIST)]
  foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} { lappend rtl_files $line }
  }
  close $list_file
} elseif {[info exists ::env(SYNTH_RTL)]} {
  set rtl_files $::env(SYNTH_RTL)
}
if {![llength $rtl_files]} { error "no RTL: set SYNTH_FILE_LIST or SYNTH_RTL" }
file mkdir $out_dir

# LIBRARIES
# The LVT sequential library goes first: it sets the units and gives every flop and clock gate.
# The SLVT sequential library is left out, so no flop can come out in SLVT.
set lib_dir $platform/lib/NLDM
set lib_files [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt {LVT SLVT} {
  lappend lib_files \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend lib_files $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x64.lib
foreach lib $lib_files { read_liberty $lib }

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef

# CELL CHOICE
# Every flop must have a scan twin with the same output: DFFHQN and DFFLQN swap to SDFH and SDFL.
# DFFHQx4 and DFFLQx4 drive Q, and latches and set/reset flops have no twin at all.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# The full and half adder cells are slow at the slow corner, and multipliers built from them
# missed placed timing by 130 to 310 ps more than those built from plain gates.
set_dont_use {FAx1_ASAP7* HAxp5_ASAP7*}

# SLVT is capped at 28% of the cells. At 812 ps a price of 0 put more than that in SLVT and
# stopped here; 0.01 gave 21.6% and a worst slack of -53.7 ps with ideal clocks, against 7.7% and
# -138.5 ps at release 1.5's 0.1. The repairs take SLVT back down where paths meet (8.3% routed).
set leak_price [expr {[info exists ::env(SYNTH_LEAK_PRICE)] ? $::env(SYNTH_LEAK_PRICE) : 0.01}]
set_layout_estimate -figures [list leak_price $leak_price]

# REGISTERS
# Keep every register of the RTL, also constant and equal ones, so that the rtl check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$rtl_files

# FUNCTION REVISION
# The revision wrapper keeps its ports, so no constant passes into the ID read logic, and both tie
# cells of every bit stay for a metal-only change.
set_keep_hierarchy -ports et_revision
link_design $top
set revision_ties [get_cells -hierarchical -filter "ref_name =~ TIE*"]
puts "revision tie cells kept: [llength $revision_ties]"
if {[llength $revision_ties] != 16} { error "expected 16 revision tie cells, found [llength $revision_ties]" }
set_dont_touch $revision_ties
read_sdc -read_dir /opt/signoff $sdc_file

# CLOCK GATES
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# SYNTHESIS
# A functional ECO builds its netlist like the release it changes (SYNTH_LIKE, the choices that
# the release's run wrote), so that unchanged logic keeps its structure and the layout keeps its
# cells. SYNTH_CHOICES writes those choices and leaves the netlist as it is.
set like_args {}
if {[info exists ::env(SYNTH_LIKE)]} { set like_args [list -like $::env(SYNTH_LIKE)] }
synthesize -stages $out_dir/stages {*}$like_args
if {[info exists ::env(SYNTH_CHOICES)]} { report_choices > $::env(SYNTH_CHOICES) }

# RESULTS
write_netlist $out_dir/$top.synth.v
set lib_list [open $out_dir/libs.txt w]
puts $lib_list [join $lib_files "\n"]
close $lib_list
write_register_record $out_dir/$top.registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt

# THRESHOLD MIX
set cell_count [llength [get_cells -hierarchical *]]
set slvt_count [llength [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"]]
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
set report [open $out_dir/vt.rpt w]
puts $report [format "cells %d\nslvt_cells %d\nslvt_pct %.1f" $cell_count $slvt_count $slvt_share]
close $report
if {$slvt_share > 28.0} { error [format "SLVT on %.1f%% of the cells, over the 28%% cap" $slvt_share] }
