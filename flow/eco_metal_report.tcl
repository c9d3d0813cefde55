source flow/settings.tcl
source flow/reports.tcl
set_thread_count $threads

set final_dir $::env(ECO_FINAL_DIR)
set eco_dir $::env(ECO_DIR)

source flow/corners.tcl
read_db $final_dir/$top.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_routed_parasitics $platform_dir/rcx_patterns.rules $final_dir/$top.spef
set block [ord::get_db_block]

# TIMING OF THE WHOLE BLOCK
set figures [report_corner_timing metal]

# CHANGED NETS
# Each changed net with its length, layers and the worst slack of the paths through its driver.
proc worst {pin kind corner} {
  set paths [find_timing_paths -through $pin -path_delay $kind -corner $corner -group_path_count 1]
  if {![llength $paths]} { return "untimed" }
  return [format "%.1f" [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
}

set report [open $final_dir/changed_nets.rpt w]
puts $report [format "%-32s %5s %9s  %-22s %9s %9s %9s" net pins length_um layers setup_SS hold_SS hold_FF]
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set list [open $eco_dir/changed_nets.txt]
foreach name [split [string trim [read $list]] \n] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length 0.0
  set layers {}
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / 1000.0}]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend layers [string map {M V} [[$via getBottomLayer] getName]]
      } else {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] < 2} {
    set slacks {- - -}
  } else {
    set pin [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    set slacks [list [worst $pin max SS] [worst $pin min SS] [worst $pin min FF]]
  }
  puts $report [format "%-32s %5d %9.2f  %-22s %9s %9s %9s" $name [llength [$net getITerms]] $length \
    [join [lsort -unique $layers] ,] {*}$slacks]
}
close $list
close $report
puts [exec cat $final_dir/changed_nets.rpt]

if {![timing_met $figures $setup_margin $hold_margin]} {
  puts "FAIL metal report: setup or hold misses its margin"
  exit 1
}
