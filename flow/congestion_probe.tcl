source flow/settings.tcl
set_thread_count $threads

# A global route of a clock-tree database under the route stage's layer settings, with one layer's
# adjustment given, to compare floorplans on the same terms. Nothing is written back.
set database $::env(PROBE_DB)
set probe_layer $::env(PROBE_LAYER)
set probe_adjustment $::env(PROBE_ADJUSTMENT)
set congestion_report $::env(PROBE_REPORT)
if {![file exists $database]} { error "no database $database" }

read_db $database
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_global_routing_layer_adjustment $probe_layer $probe_adjustment

file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

set overflow_edges 0
set overflow_tracks 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^violation type:} $line]} { incr overflow_edges }
    if {[regexp {congestion:([0-9]+)} $line -> tracks]} { incr overflow_tracks $tracks }
  }
  close $report
  if {!$overflow_edges || !$overflow_tracks} { error "probe: $congestion_report holds no overflow that can be read" }
}
puts "probe: $database, $probe_layer at $probe_adjustment: overflow $overflow_tracks tracks on $overflow_edges gcell edges"

# PORT NETS OVER MACROS
# Guide boxes that lie over an SRAM, by layer, of each port net and of the net behind its port
# buffer.
set block [ord::get_db_block]
set macro_boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
foreach group {iq fb env apb} {
  set counts [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match ${group}_* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set nets [list $net]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
    foreach guide [concat {*}[lmap item $nets { $item getGuides }]] {
      set box [$guide getBox]
      foreach macro $macro_boxes {
        if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
          dict incr counts [[$guide getLayer] getName]
          break
        }
      }
    }
  }
  puts "probe: $group port nets, guide boxes over SRAMs: [expr {[dict size $counts] ? [lsort -stride 2 $counts] : "none"}]"
}
