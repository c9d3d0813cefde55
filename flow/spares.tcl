source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_db $build_dir/gplace/$top.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_width [$core dx]
set core_height [$core dy]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# OCCUPIED SITES
# Macros with their halos, taps and every other fixed cell are kept clear. The partial blockages
# of the table channels are not: a cluster may stand in one, which then gets a gap in its rows. Each spare that is
# placed joins the list, so clusters never overlap.
set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
  } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  lappend blocked [list $x0 $y0 $x1 $y1]
}

proc is_free {x0 y0 x1 y1} {
  global blocked
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
  }
  return 1
}

# Rows nearest to y first. Each entry is a row segment {x0 x1 y orient}.
proc rows_near {y} {
  set segments {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [$box dy]]
  }
  set keyed [lmap segment $segments { list [expr {abs([lindex $segment 2] + [lindex $segment 4] / 2 - $y)}] $segment }]
  return [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}

# Places masters side by side in the row nearest to (x, y) that has room within reach of x, on
# the site grid, and returns one {x y orient} for each.
proc find_room {x y masters} {
  global site_width core_x0 blocked
  set width 0
  foreach master $masters { incr width [$master getWidth] }
  foreach segment [lrange [rows_near $y] 0 7] {
    lassign $segment row_x0 row_x1 row_y orient row_height
    set start [expr {$x - $width / 2}]
    set start [expr {$core_x0 + (($start - $core_x0) / $site_width) * $site_width}]
    for {set step 0} {$step < 400} {incr step} {
      foreach sign {1 -1} {
        set candidate [expr {$start + $sign * $step * $site_width}]
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} continue
        if {![is_free $candidate $row_y [expr {$candidate + $width}] [expr {$row_y + $row_height}]]} continue
        set places {}
        set at $candidate
        foreach master $masters {
          lappend places [list $at $row_y $orient]
          incr at [$master getWidth]
        }
        lappend blocked [list $candidate $row_y [expr {$candidate + $width}] [expr {$row_y + $row_height}]]
        lappend ::spare_boxes [lindex $blocked end]
        return $places
      }
    }
  }
  error "no room for [llength $masters] cells near ([expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}], [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}]) um"
}

set spare_boxes {}

# GRID
set pitch_x [expr {double($core_width) / $spare_columns}]
set pitch_y [expr {double($core_height) / $spare_rows}]
set clusters {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set name [format "spare_g%02d" [expr {$row * $spare_columns + $column}]]
    set x [expr {round($core_x0 + ($column + 0.5) * $pitch_x)}]
    set y [expr {round($core_y0 + ($row + 0.5) * $pitch_y)}]
    lappend clusters [dict create name $name x $x y $y kind base clock_gate [expr {($row + $column) % 2 == 0}] pclk 0]
  }
}

# DENSE PART
# The grid's inner corners are scored by the cells of the control units within half a pitch, as
# global placement left them, and the best take a cluster each.
set unit_points {}
set apb_x 0.0
set apb_y 0.0
set apb_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unit_cell 0
  foreach unit $spare_dense_units {
    if {[string first "$unit." $name] == 0 || [string first "$unit/" $name] == 0} { set unit_cell 1 }
  }
  if {!$unit_cell} continue
  lassign [$inst getLocation] x y
  lappend unit_points [list $x $y]
  if {[string first "$spare_pclk_unit." $name] == 0 || [string first "$spare_pclk_unit/" $name] == 0} {
    set apb_x [expr {$apb_x + $x}]
    set apb_y [expr {$apb_y + $y}]
    incr apb_count
  }
}
if {![llength $unit_points]} { error "no cells of $spare_dense_units found" }
if {!$apb_count} { error "no cells of $spare_pclk_unit found" }

set scores {}
for {set row 1} {$row < $spare_rows} {incr row} {
  for {set column 1} {$column < $spare_columns} {incr column} {
    set x [expr {$core_x0 + $column * $pitch_x}]
    set y [expr {$core_y0 + $row * $pitch_y}]
    set score 0
    foreach point $unit_points {
      lassign $point px py
      if {abs($px - $x) <= $pitch_x / 2 && abs($py - $y) <= $pitch_y / 2} { incr score }
    }
    lappend scores [list $score [expr {$row * $spare_columns + $column}] [expr {round($x)}] [expr {round($y)}]]
  }
}
set scores [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $scores]]
set dense 0
foreach entry [lrange $scores 0 [expr {$spare_dense_clusters - 1}]] {
  lassign $entry score index x y
  if {!$score} { error "only $dense grid corners hold control cells" }
  set name [format "spare_d%02d" $dense]
  lappend clusters [dict create name $name x $x y $y kind dense clock_gate [expr {$dense % 2 == 0}] pclk 0 score $score]
  incr dense
}

# PCLK FLOPS
set apb_x [expr {$apb_x / $apb_count}]
set apb_y [expr {$apb_y / $apb_count}]
set keyed {}
set index 0
foreach cluster $clusters {
  set distance [expr {hypot([dict get $cluster x] - $apb_x, [dict get $cluster y] - $apb_y)}]
  lappend keyed [list $distance $index]
  incr index
}
foreach entry [lrange [lsort -real -index 0 $keyed] 0 [expr {$spare_pclk_clusters - 1}]] {
  set index [lindex $entry 1]
  lset clusters $index [dict replace [lindex $clusters $index] pclk 1]
}

# CELLS
set masters [dict create flop [$db findMaster $spare_flop] tie [$db findMaster $spare_tie]]
dict for {kind name} $spare_gate_kinds { dict set masters $kind [$db findMaster $name] }
dict for {kind master} $masters {
  if {$master eq "NULL"} { error "spare $kind: master not in the libraries" }
}
set clk_net [[$block findBTerm clk] getNet]
set pclk_net [[$block findBTerm pclk] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

set placed_cells 0
file mkdir $build_dir/spares
set report [open $build_dir/spares/clusters.txt w]
foreach cluster $clusters {
  set name [dict get $cluster name]
  set contents [expr {[dict get $cluster kind] eq "base" ? $spare_base_cluster : $spare_dense_cluster}]
  set cells {}
  dict for {kind count} $contents {
    for {set k 0} {$k < $count} {incr k} { lappend cells [list $kind clk] }
  }
  if {[dict get $cluster pclk]} { lappend cells [list flop pclk] }
  if {[dict get $cluster clock_gate]} { lappend cells [list icg ""] }
  lappend cells [list tie ""]

  # Two rows of about equal width, flops in the first.
  set total 0
  foreach cell $cells { incr total [[dict get $masters [lindex $cell 0]] getWidth] }
  set first {}
  set second {}
  set width 0
  foreach cell $cells {
    if {$width < $total / 2} { lappend first $cell } else { lappend second $cell }
    incr width [[dict get $masters [lindex $cell 0]] getWidth]
  }
  set x [dict get $cluster x]
  set y [dict get $cluster y]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [$row_height dy]
  set places [concat \
    [find_room $x [expr {$y + $row_height / 2}] [lmap cell $first { dict get $masters [lindex $cell 0] }]] \
    [find_room $x [expr {$y - $row_height / 2}] [lmap cell $second { dict get $masters [lindex $cell 0] }]]]

  set tie_net [odb::dbNet_create $block "${name}_tie"]
  set counters [dict create]
  set index 0
  set kinds {}
  foreach cell [concat $first $second] place $places {
    lassign $cell kind domain
    set label [expr {$domain eq "pclk" ? "pflop" : $kind}]
    dict incr counters $label
    set inst [odb::dbInst_create $block [dict get $masters $kind] "${name}_${label}_[expr {[dict get $counters $label] - 1}]"]
    lassign $place px py orient
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus FIRM
    switch $kind {
      tie {
        [$inst findITerm L] connect $tie_net
      }
      flop {
        # SI waits on the flop's own QN for the stitch, which cannot rewire a do-not-touch net.
        [$inst findITerm CLK] connect [expr {$domain eq "pclk" ? $pclk_net : $clk_net}]
        [$inst findITerm D] connect $tie_net
        set loop [odb::dbNet_create $block "[$inst getName]_qn"]
        [$inst findITerm QN] connect $loop
        [$inst findITerm SI] connect $loop
        [$inst findITerm SE] connect $enable_net
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $tie_net }
        }
      }
    }
    if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    lappend kinds $label
    incr placed_cells
  }
  $tie_net setDoNotTouch 1
  puts $report [format "%s %-5s at %.2f %.2f um: %s" $name [dict get $cluster kind] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $kinds " "]]
}
close $report
global_connect
puts "spares: [llength $clusters] clusters, $placed_cells cells ($dense dense, $spare_pclk_clusters with a pclk flop)"

# REVISION CELLS
# Both tie cells of a revision bit stand side by side next to the gate that reads the bit, fixed
# and untouched, so a metal-only change can move the bit from one to the other.
set pairs [dict create]
foreach inst [$block getInsts] {
  if {![is_revision_tie $inst]} continue
  regexp {g_bit\\?\[([0-9])\\?\]\.u_(high|low)$} [$inst getName] -> bit side
  dict set pairs $bit $side $inst
}
if {[dict size $pairs] != 8} { error "found [dict size $pairs] revision bits, expected 8" }
set revision_report [open $build_dir/spares/revision.txt w]
foreach bit [lsort -integer [dict keys $pairs]] {
  set high [dict get $pairs $bit high]
  set low [dict get $pairs $bit low]
  set joined ""
  foreach inst [list $high $low] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        set joined $inst
        set reader_net $net
      }
    }
  }
  if {$joined eq ""} { error "revision bit $bit is joined to neither tie cell" }
  set reader ""
  foreach iterm [$reader_net getITerms] {
    if {[$iterm isInputSignal]} { set reader [$iterm getInst]; break }
  }
  lassign [$reader getLocation] x y
  set places [find_room $x $y [list [$high getMaster] [$low getMaster]]]
  foreach inst [list $high $low] place $places {
    lassign $place px py orient
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  $reader_net setDoNotTouch 1
  puts $revision_report [format "bit %d joined to %s, high %s and low %s at %.2f %.2f um" $bit \
    [expr {$joined eq $high ? "high" : "low"}] [$high getName] [$low getName] \
    [expr {double([lindex $places 0 0]) / $dbu}] [expr {double([lindex $places 0 1]) / $dbu}]]
}
close $revision_report
puts "spares: 8 revision bits placed in pairs"

# CHANNEL BLOCKAGES
# The detailed placer refuses a fixed cell under a blockage, so each channel blockage is cut into
# pieces that leave out the rows of the spares and revision cells standing in it.
set cut 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set density [$blockage getMaxDensity]
  set gaps {}
  foreach spare_box $spare_boxes {
    lassign $spare_box x0 y0 x1 y1
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} { lappend gaps [list $y0 $y1] }
  }
  if {![llength $gaps]} continue
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  set y_end [$box yMax]
  odb::dbBlockage_destroy $blockage
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap gap_y0 gap_y1
    if {$gap_y0 > $y} {
      set piece [odb::dbBlockage_create $block $x0 $y $x1 $gap_y0]
      $piece setMaxDensity $density
    }
    set y [expr {max($y, $gap_y1)}]
  }
  if {$y < $y_end} {
    set piece [odb::dbBlockage_create $block $x0 $y $x1 $y_end]
    $piece setMaxDensity $density
  }
  incr cut [llength $gaps]
}
puts "spares: $cut rows of spares and revision cells cut out of the channel blockages"

# PLACES
# Later stages must leave each of these cells as it is written here.
set places [open $build_dir/spares/places.tsv w]
foreach inst [$block getInsts] {
  if {![is_spare $inst] && ![is_revision_tie $inst]} continue
  lassign [$inst getLocation] x y
  puts $places [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] "\t"]
}
close $places

# SAVE
write_db $build_dir/spares/$top.odb
write_def $build_dir/spares/$top.def
