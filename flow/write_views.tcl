source flow/settings.tcl
source flow/reports.tcl
set_thread_count $threads

set step $::env(VIEWS_STEP)
set database $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
set modes {func shift}
# The timing models are one set for the layout, and each grade gets its own signed-off func SDC.
set sdc_modes {func shift 1228_func}
set corners {SS FF}
set supply_pin_layers {M8 M9}

# Puts a first line into a written view that names this script and the database.
proc mark_generated {path line} {
  set file [open $path]
  fconfigure $file -translation binary
  set text [read $file]
  close $file
  set file [open $path w]
  fconfigure $file -translation binary
  puts $file $line
  puts -nonewline $file $text
  close $file
}

# The x centres, in database units, of the M7 tracks kept for the top level, chosen as the
# floorplan chose them.
proc reserved_tracks {} {
  global reserved_layer reserved_every
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { error "no $reserved_layer track grid" }
  set die [$block getDieArea]
  set half [expr {[$layer getWidth] / 2}]
  set centres {}
  set index 0
  foreach x [$grid getGridX] {
    if {$index % $reserved_every == 0 && $x - $half >= [$die xMin] && $x + $half <= [$die xMax]} { lappend centres $x }
    incr index
  }
  if {![llength $centres]} { error "no reserved $reserved_layer track inside the die" }
  return [lsort -integer $centres]
}

# MODEL READING
# Reads a timing model as the model writer lays it out, and returns {pins tables capacitances
# clocks}: the direction of each pin, one entry a table as {pin related type early kind axes
# values}, the capacitance attribute of each pin as written, and the pins marked as clocks. The writer puts
# the early times of a port arc in the group that carries an sdf_cond. Units other than ps and fF,
# or a table that does not read as numbers, stop the check.
proc read_model {path} {
  global models
  if {[info exists models($path)]} { return $models($path) }
  if {![file exists $path]} { error "no model $path" }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  set templates {}
  set template ""
  set pins {}
  set pin ""
  set capacitances {}
  set clocks {}
  set related ""
  set type ""
  set early 0
  set kind ""
  set axes {}
  set values ""
  set collecting 0
  set units {}
  set tables {}
  set number 0
  foreach line $lines {
    incr number
    if {$collecting} {
      append values $line
      if {[string first ")" $line] < 0} continue
      set collecting 0
    } elseif {[regexp {^\s*values\s*\((.*)$} $line -> values]} {
      if {[string first ")" $line] < 0} { set collecting 1; continue }
    } else {
      if {[regexp {^\s*time_unit\s*:\s*"([^"]+)"} $line -> unit]} { dict set units time $unit }
      if {[regexp {^\s*capacitive_load_unit\s*\(([^)]*)\)} $line -> unit]} { dict set units load [string map {" " ""} $unit] }
      if {[regexp {^\s*lu_table_template\s*\((\w+)\)} $line -> template]} { dict set templates $template {} }
      if {[regexp {^\s*(variable_[12])\s*:\s*(\w+)} $line -> name variable]} {
        dict set templates $template $name [list $variable {}]
      }
      if {[regexp {^\s*index_([12])\s*\("([^"]*)"\)} $line -> axis indices]} {
        set indices [split [string map {" " ""} $indices] ,]
        if {$kind ne ""} {
          lset axes [expr {$axis - 1}] 1 $indices
        } else {
          dict set templates $template variable_$axis [list [lindex [dict get $templates $template variable_$axis] 0] $indices]
        }
      }
      if {[regexp {^\s*cell\s*\(} $line]} { set template "" }
      if {[regexp {^\s*bus\s*\(} $line]} { set pin "" }
      if {[regexp {^\s*pin\s*\("([^"]+)"\)} $line -> pin]} { dict set pins $pin "" }
      if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction] && $pin ne ""} { dict set pins $pin $direction }
      if {[regexp {^\s*capacitance\s*:\s*([^;]*);} $line -> value] && $pin ne ""} { dict set capacitances $pin [string trim $value] }
      if {[regexp {^\s*clock\s*:\s*true\s*;} $line] && $pin ne ""} { dict set clocks $pin 1 }
      if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
        set related ""
        set type ""
        set early 0
      }
      regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
      regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
      if {[regexp {^\s*sdf_cond\s*:} $line]} { set early 1 }
      if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\((\w+)\)} $line -> kind name]} {
        if {$name eq "scalar"} {
          set axes {}
        } elseif {![dict exists $templates $name]} {
          error "$path line $number: no template $name"
        } else {
          set axes [lmap axis {variable_1 variable_2} {
            if {![dict exists $templates $name $axis]} continue
            dict get $templates $name $axis
          }]
        }
      }
      continue
    }

    if {$kind eq ""} { error "$path line $number: values outside a table" }
    set text [string map {"\"" "" "\\" "" " " "" "\t" ""} [lindex [split $values ")"] 0]]
    set numbers [split $text ,]
    set size 1
    foreach axis $axes { set size [expr {$size * [llength [lindex $axis 1]]}] }
    if {[llength $numbers] != $size || [lsearch -not -regexp $numbers {^-?[0-9.]+([eE][-+]?[0-9]+)?$}] >= 0} {
      error "$path line $number: a table of $kind that does not read as $size numbers"
    }
    lappend tables [list $pin $related $type $early $kind $axes $numbers]
    set kind ""
  }
  if {[dict get $units time] ne "1ps" || [dict get $units load] ne "1,fF"} {
    error "$path: units $units, expected 1ps and 1,fF"
  }
  if {![llength $tables]} { error "$path: no timing table" }
  set models($path) [list $pins $tables $capacitances $clocks]
  return $models($path)
}

# The value of a table at a transition and a load, linear between the breakpoints and beyond
# the last two.
proc table_at {axes values slew load} {
  set positions {}
  foreach axis $axes {
    lassign $axis variable indices
    if {[string match *transition $variable]} {
      set x $slew
    } elseif {[string match *capacitance $variable]} {
      set x $load
    } else {
      error "a table over $variable"
    }
    set last [expr {[llength $indices] - 1}]
    if {$last == 0} {
      lappend positions [list 0 0.0]
      continue
    }
    set i 0
    while {$i < $last - 1 && $x > [lindex $indices $i+1]} { incr i }
    set x0 [lindex $indices $i]
    set x1 [lindex $indices $i+1]
    lappend positions [list $i [expr {($x - $x0) / double($x1 - $x0)}]]
  }
  if {[llength $axes] == 0} { return [lindex $values 0] }
  if {[llength $axes] == 1} {
    lassign [lindex $positions 0] i t
    set next [expr {min($i + 1, [llength $values] - 1)}]
    return [expr {(1 - $t) * [lindex $values $i] + $t * [lindex $values $next]}]
  }
  lassign [lindex $positions 0] i t
  lassign [lindex $positions 1] j u
  set rows [llength [lindex $axes 0 1]]
  set columns [llength [lindex $axes 1 1]]
  set corner_values {}
  foreach di {0 1} {
    foreach dj {0 1} {
      set row [expr {min($i + $di, $rows - 1)}]
      set column [expr {min($j + $dj, $columns - 1)}]
      lappend corner_values [lindex $values [expr {$row * $columns + $column}]]
    }
  }
  lassign $corner_values v00 v01 v10 v11
  return [expr {(1 - $t) * ((1 - $u) * $v00 + $u * $v01) + $t * ((1 - $u) * $v10 + $u * $v11)}]
}

# CHECKS
# Clock-to-output and the port figures are read at a 20 ps transition and the SDC's 10 fF load.
set slew 20.0
set load 10.0

proc verdict {name ok detail} {
  global passed failed lines
  set line [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $line
  lappend lines $line
  if {$ok} { incr passed } else { incr failed }
}

proc check_views {} {
  global views views_dir
  set missing {}
  set empty {}
  foreach view $views {
    if {![file exists $views_dir/$view]} {
      lappend missing $view
    } elseif {[file size $views_dir/$view] == 0} {
      lappend empty $view
    }
  }
  set problems {}
  if {[llength $missing]} { lappend problems "missing [join $missing {, }]" }
  if {[llength $empty]} { lappend problems "empty [join $empty {, }]" }
  verdict views [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "[llength $views] views in $views_dir"}]
}

# {pin related type early kind} to the value, for every clock-to-output table of a model.
proc clock_to_output {path} {
  global slew load
  lassign [read_model $path] pins tables
  set found {}
  set timed {}
  foreach table $tables {
    lassign $table pin related type early kind axes values
    if {[dict get $pins $pin] ne "output" || $type ni {rising_edge falling_edge} || $kind ni {cell_rise cell_fall}} continue
    dict set found [list $pin $related $type $early $kind] [table_at $axes $values $slew $load]
    dict set timed $pin 1
  }
  dict for {pin direction} $pins {
    if {$direction eq "output" && ![dict exists $timed $pin]} { error "output $pin has no clock-to-output arc in $path" }
  }
  return $found
}

proc check_clock_to_output {} {
  global modes views_dir top slew load
  set problems {}
  set parts {}
  set example ""
  foreach mode $modes {
    set slow [clock_to_output $views_dir/${top}_${mode}_SS.lib]
    set fast [clock_to_output $views_dir/${top}_${mode}_FF.lib]
    set outputs {}
    dict for {key value} $slow {
      lassign $key pin related type early kind
      dict set outputs $pin 1
      set name [format "%s %s %s %s" $mode $pin [expr {$early ? "early" : "late"}] $kind]
      if {![dict exists $fast $key]} {
        lappend problems "$name has no FF arc"
      } elseif {[dict get $fast $key] >= $value} {
        lappend problems [format "%s FF %.1f ps, SS %.1f ps" $name [dict get $fast $key] $value]
      }
    }
    dict for {key value} $fast {
      if {![dict exists $slow $key]} { lappend problems "$mode [lindex $key 0] has no SS arc" }
    }
    lappend parts "[dict size $outputs] outputs and [dict size $slow] arcs in $mode"
    set sample [list env_sample0\[0\] clk rising_edge 0 cell_rise]
    if {$mode eq "func" && [dict exists $slow $sample] && [dict exists $fast $sample]} {
      set example [format ", func env_sample0\[0\] late rise %.1f ps at SS and %.1f ps at FF" \
        [dict get $slow $sample] [dict get $fast $sample]]
    }
  }
  verdict clock_to_output [expr {![llength $problems]}] [expr {[llength $problems] \
    ? "[llength $problems] arcs where FF is not below SS: [join [lrange $problems 0 4] {; }]" \
    : [format "FF below SS on %s (%.0f ps clock transition, %.0f fF)%s" [join $parts { and }] $slew $load $example]}]
}

# PORT TIMING
# What every model must give a port, by the first entry whose name or pattern matches: a clock,
# setup and hold or clock-to-output against one clock, setup alone, or no arc. A port with less
# than setup and hold carries its reason, which the port report repeats.
set port_rules {
  {clk pclk}                    clock        -     {}
  {rst_n}                       bounded      clk   {asynchronous into a synchronizer, held to 0.8 ns by set_max_delay, no hold check}
  {preset_n}                    bounded      pclk  {asynchronous into a synchronizer, held to 0.8 ns by set_max_delay, no hold check}
  {scan_en test_mode}           none         -     {static, set by set_case_analysis in both modes}
  {apb_addr[0] apb_addr[1]}     none         -     {byte address bits that no register reads}
  {scan_in[15] scan_out[15] apb_*} synchronous pclk {}
  {*}                           synchronous  clk   {}
}

proc port_rule {name} {
  global port_rules
  foreach {patterns kind clock reason} $port_rules {
    foreach pattern $patterns {
      if {$name eq $pattern || ([string first * $pattern] >= 0 && [string match $pattern $name])} {
        return [list $kind $clock $reason]
      }
    }
  }
  error "no port rule for $name"
}

# The ports of the top module of a netlist, bit by bit, with their directions.
proc netlist_ports {path} {
  global top
  if {![file exists $path]} { error "no netlist $path" }
  set file [open $path]
  set ports {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+([^\s(]+)} $line -> name]} { set inside [expr {$name eq $top}] }
    if {!$inside} continue
    if {[regexp {^\s*endmodule\M} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^\s;]+)\s*;} $line -> direction - msb lsb name]} continue
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { dict set ports "$name\[$bit\]" $direction }
  }
  close $file
  if {![dict size $ports]} { error "no port of $top in $path" }
  return $ports
}

proc first_five {problems} {
  set more [expr {[llength $problems] - 5}]
  return "[join [lrange $problems 0 4] {; }][expr {$more > 0 ? " and $more more" : ""}]"
}

# The clocks that arcs of the given timing types relate a pin to.
proc arc_clocks {arcs pin pattern} {
  set clocks {}
  if {![dict exists $arcs $pin]} { return {} }
  dict for {type related} [dict get $arcs $pin] {
    if {[string match $pattern $type]} { lappend clocks {*}[dict keys $related] }
  }
  return [lsort -unique $clocks]
}

# Every port of the netlist must be in every model, with its direction, its capacitance and the
# arcs that its rule asks for.
proc check_liberty_ports {} {
  global views_dir top modes corners
  set ports [netlist_ports $views_dir/$top.v]
  set problems {}
  set counts {}
  foreach mode $modes {
    foreach corner $corners {
      set model ${top}_${mode}_$corner.lib
      lassign [read_model $views_dir/$model] pins tables capacitances clocks
      set arcs {}
      foreach table $tables {
        lassign $table pin related type
        dict set arcs $pin $type $related 1
      }
      dict for {pin direction} $pins {
        if {![dict exists $ports $pin]} { lappend problems "$model has $pin, which the netlist lacks" }
      }
      dict for {port direction} $ports {
        if {![dict exists $pins $port]} {
          lappend problems "$model lacks $port"
          continue
        }
        if {[dict get $pins $port] ne $direction} {
          lappend problems "$model gives $port as [dict get $pins $port], the netlist as $direction"
          continue
        }
        set capacitance [expr {[dict exists $capacitances $port] ? [dict get $capacitances $port] : "none"}]
        if {![string is double -strict $capacitance] || $capacitance < 0 || ($direction eq "input" && $capacitance == 0)} {
          lappend problems "$model gives $port capacitance $capacitance"
        }

        lassign [port_rule $port] kind clock
        set setup [arc_clocks $arcs $port setup_*]
        set hold [arc_clocks $arcs $port hold_*]
        set output [arc_clocks $arcs $port *_edge]
        set all [arc_clocks $arcs $port *]
        switch $kind {
          clock {
            if {![dict exists $clocks $port] || [arc_clocks $arcs $port min_pulse_width] ne $port} {
              lappend problems "$model gives clock $port no clock attribute or pulse width"
            }
          }
          synchronous {
            if {$direction eq "input" && ($setup ne $clock || $hold ne $clock || $output ne "")} {
              lappend problems "$model times $port with setup on {$setup} and hold on {$hold}, expected $clock"
            } elseif {$direction eq "output" && ($output ne $clock || $setup ne "" || $hold ne "")} {
              lappend problems "$model times $port clock-to-output from {$output}, expected $clock"
            }
          }
          bounded {
            if {$setup ne $clock || $hold ne ""} {
              lappend problems "$model times $port with setup on {$setup} and hold on {$hold}, expected setup on $clock alone"
            }
          }
          none {
            if {$all ne ""} { lappend problems "$model times $port against {$all}, where no arc is expected" }
          }
        }
        if {$mode eq [lindex $modes 0] && $corner eq [lindex $corners 0]} { dict incr counts $kind }
      }
    }
  }
  set summary [lmap {kind text} {synchronous "with setup and hold or clock-to-output" clock clocks
    bounded "with setup alone" none "without arcs"} {
    if {![dict exists $counts $kind]} continue
    format "%d %s" [dict get $counts $kind] $text
  }]
  verdict liberty_ports [expr {![llength $problems]}] [expr {[llength $problems] ? [first_five $problems] \
    : "[dict size $ports] netlist ports in each of [expr {[llength $modes] * [llength $corners]}] models, with capacitance, [join $summary {, }]"}]
}

# The supply pins of the abstract must hold every M8 and M9 strap of the database.
proc check_lef_supply {} {
  global views_dir top supply_pin_layers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lef $views_dir/$top.lef
  if {![file exists $lef]} { error "no abstract $lef" }

  set shapes {}
  set file [open $lef]
  set pin ""
  set layer ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} { set layer "" }
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} { set pin "" }
    if {$pin eq ""} continue
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      dict set shapes [list $pin $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]] 1
    }
  }
  close $file

  set problems {}
  set parts {}
  foreach name {VDD VSS} {
    set counts {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni $supply_pin_layers} continue
        dict incr counts $layer
        if {![dict exists $shapes [list $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
          lappend problems [format "%s %s strap at %.3f %.3f not a pin shape" $name $layer \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        }
      }
    }
    foreach layer $supply_pin_layers {
      if {![dict exists $counts $layer]} { lappend problems "no $name strap on $layer in the database" }
    }
    lappend parts "$name [join [lmap {layer count} $counts { format "%d on %s" $count $layer }] { and }]"
  }
  verdict lef_supply [expr {![llength $problems]}] [expr {[llength $problems] ? "$lef: [first_five $problems]" \
    : "every strap is a pin shape in $lef, [join $parts {, }]"}]
}

# Every reserved track must be open over the block and every other track blocked over the
# whole height, as the top level reads the abstract.
proc check_lef_tracks {} {
  global views_dir top reserved_layer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  set half [expr {[$layer getWidth] / 2}]
  set lef $views_dir/$top.lef
  if {![file exists $lef]} { error "no abstract $lef" }

  set file [open $lef]
  set in_obs 0
  set in_layer 0
  set covered {}
  set blocked {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} { set in_layer [expr {$name eq $reserved_layer}] }
    if {!$in_obs || !$in_layer} continue
    if {[regexp {^\s*POLYGON\s} $line]} { error "a $reserved_layer polygon in $lef: $line" }
    if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} continue
    lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
    lappend covered [list $x0 $x1]
    if {$y0 <= [$die yMin] && $y1 >= [$die yMax]} { lappend blocked [list $x0 $x1] }
  }
  close $file
  if {![llength $covered]} { error "no $reserved_layer blockage in $lef" }

  # Overlapping spans are merged, so that a track can be looked up by bisection.
  foreach name {covered blocked} {
    set merged {}
    foreach span [lsort -integer -index 0 [set $name]] {
      lassign $span x0 x1
      if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
      } else {
        lappend merged $span
      }
    }
    set $name $merged
  }

  set reserved [reserved_tracks]
  set all_tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]
  set problems {}
  set open 0
  set closed 0
  foreach x $all_tracks {
    if {$x - $half < [$die xMin] || $x + $half > [$die xMax]} continue
    set is_reserved [expr {[lsearch -sorted -integer $reserved $x] >= 0}]
    set position [lsearch -bisect -integer -index 0 $covered [expr {$x + $half - 1}]]
    set hit [expr {$position >= 0 && [lindex $covered $position 1] > $x - $half}]
    set position [lsearch -bisect -integer -index 0 $blocked [expr {$x - $half}]]
    set full [expr {$position >= 0 && [lindex $blocked $position 1] >= $x + $half}]
    if {$is_reserved && $hit} {
      lappend problems [format "reserved track at %.3f um blocked" [expr {double($x) / $dbu}]]
    } elseif {!$is_reserved && !$full} {
      lappend problems [format "track at %.3f um open" [expr {double($x) / $dbu}]]
    } elseif {$is_reserved} {
      incr open
    } else {
      incr closed
    }
  }
  verdict lef_m7 [expr {![llength $problems]}] [expr {[llength $problems] \
    ? "[llength $problems] $reserved_layer tracks wrong in $lef: [join [lrange $problems 0 4] {; }]" \
    : "$open reserved $reserved_layer tracks open and $closed others blocked over the block in $lef"}]
}

# PORT REPORT
# Pins by group with edge, layer and the func models' figures: worst setup and hold of an
# input over its bits, latest and earliest clock-to-output of an output. Supply pins and the
# clock tree paths of the models follow.
proc write_port_report {} {
  global views_dir top database corners slew load supply_pin_layers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  set groups {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$box xMin] == [$die xMin]} {
          set edge west
          set along $y
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
          set along $y
        } elseif {[$box yMin] == [$die yMin]} {
          set edge south
          set along $x
        } elseif {[$box yMax] == [$die yMax]} {
          set edge north
          set along $x
        } else {
          error "port $name has a pin off the die edge"
        }
        regsub {\[[0-9]+\]$} $name "" group
        dict lappend groups $group [list $name [string tolower [$bterm getIoType]] $edge $layer $along]
      }
    }
  }

  # The supply pins of the abstract are the grid's straps on these layers.
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni $supply_pin_layers} continue
        if {[$box dy] > [$box dx]} {
          set strap [list x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {double([$box dx]) / $dbu}] \
            y [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        } else {
          set strap [list y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {double([$box dy]) / $dbu}] \
            x [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        }
        dict lappend supplies [list $name $layer] $strap
      }
    }
  }

  set figures {}
  set clocks_of {}
  foreach corner $corners {
    lassign [read_model $views_dir/${top}_func_$corner.lib] pins tables
    foreach table $tables {
      lassign $table pin related type early kind axes values
      switch -glob -- $type {
        setup_* { set figure setup }
        hold_* { set figure hold }
        rising_edge - falling_edge { set figure [expr {$early ? "early" : "late"}] }
        min_clock_tree_path { set figure tree_min }
        max_clock_tree_path { set figure tree_max }
        default { continue }
      }
      if {$kind ni {cell_rise cell_fall rise_constraint fall_constraint}} continue
      set value [table_at $axes $values $slew $load]
      regsub {\[[0-9]+\]$} $pin "" group
      set key [list $group $corner $figure]
      set keep [expr {$figure in {early tree_min} ? "min" : "max"}]
      if {[dict exists $figures $key]} { set value [tcl::mathfunc::$keep $value [dict get $figures $key]] }
      dict set figures $key $value
      if {$related ne ""} { dict set clocks_of $group $related 1 }
    }
  }

  set lines [list "generated by flow/write_views.tcl from $database and the func models in $views_dir"]
  lappend lines [format "Signal pins. Model figures in ps at %.0f ps transitions and %.0f fF, the worst bit of each group." $slew $load]
  lappend lines [format "%-12s %-6s %4s  %-5s %-5s %-17s %-10s  %s" group dir bits edge layer "along edge (um)" clock figures]
  foreach group [lsort -dictionary [dict keys $groups]] {
    set pins [dict get $groups $group]
    set directions [lsort -unique [lmap pin $pins { lindex $pin 1 }]]
    set edges [lsort -unique [lmap pin $pins { lindex $pin 2 }]]
    set layers [lsort -unique [lmap pin $pins { lindex $pin 3 }]]
    set alongs [lmap pin $pins { lindex $pin 4 }]
    set clocks [expr {[dict exists $clocks_of $group] ? [lsort [dict keys [dict get $clocks_of $group]]] : {}}]
    set text ""
    foreach figure {setup hold late early} {
      set values {}
      foreach corner $corners {
        if {[dict exists $figures [list $group $corner $figure]]} {
          lappend values [format "%s %.1f" $corner [dict get $figures [list $group $corner $figure]]]
        }
      }
      if {[llength $values]} { append text "$figure [join $values { }]  " }
    }
    set line [format "%-12s %-6s %4d  %-5s %-5s %7.3f to %7.3f %-10s  %s" $group [join $directions /] \
      [llength [lsort -unique [lmap pin $pins { lindex $pin 0 }]]] [join $edges /] [join $layers /] \
      [tcl::mathfunc::min {*}$alongs] [tcl::mathfunc::max {*}$alongs] [expr {[llength $clocks] ? [join $clocks /] : "-"}] $text]
    lappend lines [string trimright $line]
  }

  lappend lines "Ports that the models give less than setup and hold, and why."
  foreach {patterns kind clock reason} $::port_rules {
    if {$kind ni {bounded none}} continue
    set arcs [expr {$kind eq "bounded" ? "setup on $clock alone" : "no arc"}]
    lappend lines "[join $patterns {, }]: $arcs, $reason"
  }

  lappend lines "Supply pins."
  foreach key [lsort [dict keys $supplies]] {
    lassign $key name layer
    set straps [lsort -real -index 1 [dict get $supplies $key]]
    set across [lsort -unique [lmap strap $straps { lindex $strap 0 }]]
    set along [lsort -unique [lmap strap $straps { lindex $strap 3 }]]
    set widths [lsort -unique -real [lmap strap $straps { format %.3f [lindex $strap 2] }]]
    set centres [lmap strap $straps { lindex $strap 1 }]
    set steps [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] { format %.3f [expr {$b - $a}] }]
    lappend lines [format "%-4s %s, %d straps %s um wide, centres %s %.3f to %.3f um, pitch %s um, %s %.3f to %.3f um" \
      $name $layer [llength $straps] [join $widths /] [join $across /] [lindex $centres 0] [lindex $centres end] \
      [join [lsort -unique $steps] /] [join $along /] [tcl::mathfunc::min {*}[lmap strap $straps { lindex $strap 4 }]] \
      [tcl::mathfunc::max {*}[lmap strap $straps { lindex $strap 5 }]]]
  }

  lappend lines [format "Clock tree paths of the models, ps at a %.0f ps transition on the clock pin." $slew]
  foreach clock {clk pclk} {
    set values {}
    foreach corner $corners {
      lappend values [format "%s %.1f to %.1f" $corner [dict get $figures [list $clock $corner tree_min]] \
        [dict get $figures [list $clock $corner tree_max]]]
    }
    lappend lines "$clock: [join $values {, }]"
  }

  set report [open $views_dir/ports.rpt w]
  puts $report [join $lines "\n"]
  close $report
  puts "NOTE port_report: [dict size $groups] signal pin groups and [dict size $supplies] supply layers in $views_dir/ports.rpt"
}

switch $step {
  spef {
    # PARASITICS
    # The kit has one set of extraction rules, so the SS and FF files hold the same extraction.
    # Each corner still gets a file of its own, under the name its timing session reads.
    read_db $database
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    foreach corner $corners {
      set spef $views_dir/${top}_$corner.spef
      write_spef $spef
      mark_generated $spef "// Generated by flow/write_views.tcl from $database, parasitics for corner $corner"
    }
  }

  abstract {
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]

    # SUPPLY PINS
    # The grid makes pins of its M9 straps only. The M8 straps are added to the same pins, in this
    # session alone, so that the abstract shows the block's whole upper grid.
    foreach name {VDD VSS} {
      set bpins [[$block findBTerm $name] getBPins]
      if {[llength $bpins] != 1} { error "abstract: $name has [llength $bpins] pins, expected one" }
      set added {}
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
          set layer [$box getTechLayer]
          if {[$layer getName] ni $supply_pin_layers} continue
          set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set present 0
          foreach pin_box [[lindex $bpins 0] getBoxes] {
            if {$shape eq [list [[$pin_box getTechLayer] getName] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]} { set present 1 }
          }
          if {$present} continue
          odb::dbBox_create [lindex $bpins 0] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          dict incr added [$layer getName]
        }
      }
      set text [lmap {layer count} $added { format "%d %s straps" $count $layer }]
      puts "abstract: the $name pin takes [expr {[llength $text] ? [join $text { and }] : {no further strap}}]"
    }

    set lef $views_dir/$top.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # M7 RESERVATION
    # The abstract blocks all of M7, like every other layer in use. The blockage is cut back to
    # strips over the block's own two tracks of each three, so that the top level can route on
    # the reserved track. Each strip stops one spacing short of the reserved wire.
    set layer [[ord::get_db_tech] findLayer $reserved_layer]
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set strips {}
    set from [$die xMin]
    foreach x [reserved_tracks] {
      if {$x - $clearance > $from} { lappend strips [list $from [expr {$x - $clearance}]] }
      set from [expr {$x + $clearance}]
    }
    if {$from < [$die xMax]} { lappend strips [list $from [$die xMax]] }

    set file [open $lef]
    set lines [split [read -nonewline $file] "\n"]
    close $file
    set out [list "# Generated by flow/write_views.tcl from $database"]
    set in_obs 0
    set in_layer 0
    set replaced 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
      if {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set in_layer 0
      }
      if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        lappend out $line
        set in_layer [expr {$name eq $reserved_layer}]
        if {$in_layer} {
          foreach strip $strips {
            lassign $strip x0 x1
            lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x0) / $dbu}] \
              [expr {double([$die yMin]) / $dbu}] [expr {double($x1) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
          }
          incr replaced
        }
        continue
      }
      if {$in_layer && [regexp {^\s*(RECT|POLYGON)\s} $line]} continue
      lappend out $line
    }
    if {$replaced != 1} { error "abstract: $replaced $reserved_layer blockages in $lef, expected one" }
    set file [open $lef w]
    puts $file [join $out "\n"]
    close $file
    puts "abstract: $reserved_layer blocked by [llength $strips] strips beside the reserved tracks"
  }

  model {
    # TIMING MODEL
    # One corner a session: with both loaded, the FF model can take the SS clock-to-output, which
    # hides hold misses at the top level. The SDC is the mode's own without set_driving_cell,
    # because the model would count the clock port's driving cell into every arc.
    set mode $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    if {$mode ni $modes || $corner ni $corners} { error "model: no mode $mode or no corner $corner" }
    define_corners $corner
    foreach lib $lib_files {
      if {$corner eq "FF"} { set lib [string map {_SS_ _FF_} $lib] }
      if {![file exists $lib]} { error "no $corner library $lib" }
      read_liberty -corner $corner $lib
    }
    read_db $database
    source $platform_dir/setRC.tcl
    set_wire_rc -signal -layers $signal_rc_layers
    set_wire_rc -clock -layer $clock_rc_layer
    read_spef -corner $corner $views_dir/${top}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_MODEL_SDC)
    set_propagated_clock [all_clocks]
    report_worst_slack -max
    report_worst_slack -min

    set model $views_dir/${top}_${mode}_$corner.lib
    write_timing_model -corner $corner -library_name ${top}_${mode}_$corner -cell_name $top $model
    mark_generated $model "/* Generated by flow/write_views.tcl from $database, mode $mode at corner $corner */"
  }

  sdc {
    # SIGNED-OFF CONSTRAINTS
    # Sign-off reads the parasitics ahead of the SDC, so the port budgets take their reference
    # register from the routed clock tree. With both corners loaded, the register nearest the
    # mean arrival at both is taken.
    set mode $::env(VIEWS_MODE)
    if {$mode ni $sdc_modes} { error "sdc: no mode $mode" }
    source flow/corners.tcl
    read_db $database
    source $platform_dir/setRC.tcl
    set_wire_rc -signal -layers $signal_rc_layers
    set_wire_rc -clock -layer $clock_rc_layer
    foreach corner $corners { read_spef -corner $corner $views_dir/${top}_$corner.spef }
    set ::clock_tree_built 1
    read_sdc constraints/${top}_$mode.sdc
    set_propagated_clock [all_clocks]

    # The writer names the SS library in every set_driving_cell, which a session that holds only
    # the FF libraries can't find. The name is dropped, as the committed SDC gives none.
    set sdc $views_dir/${top}_$mode.sdc
    write_sdc $sdc
    set file [open $sdc]
    set text [read $file]
    close $file
    set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
    set file [open $sdc w]
    puts -nonewline $file $text
    close $file
    puts "sdc: library dropped from $count set_driving_cell lines"
    mark_generated $sdc "# Generated by flow/write_views.tcl from $database and constraints/${top}_$mode.sdc"

    # FIGURES
    set figures [report_corner_timing "views $mode"]
    set srams {}
    foreach master [list $table_master $capture_master] {
      lappend srams {*}[get_cells -hierarchical -filter "ref_name == $master"]
    }
    if {[llength $srams] != 6} { error "sdc: [llength $srams] SRAMs found, expected 6" }
    set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
    set lines [list "generated by flow/write_views.tcl from $database and constraints/${top}_$mode.sdc, parasitics from $views_dir"]
    foreach corner $corners {
      lassign [dict get $figures $corner] setup_worst - hold_worst
      lappend lines [format "%s %s: setup worst %.1f ps, hold worst %.1f ps" $mode $corner $setup_worst $hold_worst]
    }
    set groups [list \
      "SRAM paths" [list into -to $sram_inputs "out of" -from $srams] \
      "port paths" [list "from inputs" -from [all_inputs -no_clocks] "to outputs" -to [all_outputs]]]
    foreach corner $corners {
      foreach {title ends} $groups {
        set parts {}
        foreach {label option objects} $ends {
          foreach {check side} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths $option $objects -path_delay $side -corner $corner -group_path_count 1] {
              set slack [get_property $path slack]
              if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            lappend parts [expr {$worst eq "" ? "$label $check none" : [format "%s %s %.1f ps" $label $check $worst]}]
          }
        }
        lappend lines "$mode $corner $title: [join $parts {, }]"
      }
    }
    set port_paths [llength [find_timing_paths -from [all_inputs] -to $sram_inputs -path_delay min_max]]
    incr port_paths [llength [find_timing_paths -from $srams -to [all_outputs] -path_delay min_max]]
    lappend lines "$mode ports: $port_paths timed paths between a port and an SRAM"
    set report [open $views_dir/${top}_${mode}_timing.rpt w]
    puts $report [join $lines "\n"]
    close $report
    puts [join $lines "\n"]
  }

  check {
    # CHECKS
    # Each check that cannot run fails on its own, and the others still run.
    set passed 0
    set failed 0
    set lines {}
    set views [list $top.lef $top.v $top.gds stage.rpt stage_mission.rpt]
    foreach corner $corners { lappend views ${top}_$corner.spef }
    foreach mode $sdc_modes { lappend views ${top}_$mode.sdc }
    foreach mode $modes {
      foreach corner $corners { lappend views ${top}_${mode}_$corner.lib }
    }
    if {[catch {
      if {![file exists $database]} { error "no database $database" }
      read_db $database
    } message]} {
      verdict views_check 0 $message
    } else {
      foreach {name command} {views check_views clock_to_output check_clock_to_output liberty_ports check_liberty_ports
        lef_m7 check_lef_tracks lef_supply check_lef_supply port_report write_port_report} {
        if {[catch $command message]} { verdict $name 0 $message }
      }
    }
    puts "$passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
  }

  readback {
    # READ-BACK
    # The views are read as the top level reads them, in a fresh session for each mode and corner:
    # the kit's LEF and Liberty, the abstract, the mode's model, the netlist linked against the
    # kit, the corner's parasitics and the mode's SDC. Each read is caught, so that one bad view
    # fails its own line and the others are still read.
    set mode $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    if {$mode ni $modes || $corner ni $corners} { error "readback: no mode $mode or no corner $corner" }
    set passed 0
    set failed 0
    set lines {}
    set where "$mode $corner"
    set model_library ${top}_${mode}_$corner
    set linked 0

    proc read_file {command path} {
      if {![file exists $path]} { error "no file $path" }
      if {[catch {{*}$command $path} message]} { error "$path: $message" }
    }

    # LIBRARIES
    set problems {}
    define_corners $corner
    foreach lib $lib_files {
      if {$corner eq "FF"} { set lib [string map {_SS_ _FF_} $lib] }
      if {[catch {read_file [list read_liberty -corner $corner] $lib} message]} { lappend problems $message }
    }
    if {[catch {read_file [list read_liberty -corner $corner] $views_dir/$model_library.lib} message]} {
      lappend problems $message
    } elseif {![llength [get_lib_cells -quiet $model_library/$top]]} {
      lappend problems "no cell $top in $model_library.lib"
    }
    verdict read_liberty [expr {![llength $problems]}] \
      "$where: [expr {[llength $problems] ? [join $problems {; }] : "kit and $model_library.lib read, cell $top"}]"

    set problems {}
    foreach lef [concat $lef_files [list $views_dir/$top.lef]] {
      if {[catch {read_file read_lef $lef} message]} { lappend problems $message }
    }
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} { lappend problems "no macro $top" }
    verdict read_lef [expr {![llength $problems]}] \
      "$where: [expr {[llength $problems] ? [join $problems {; }] : "kit and $top.lef read, macro $top"}]"

    # NETLIST
    if {[catch {
      read_file read_verilog $views_dir/$top.v
      link_design $top
      set instances [llength [[ord::get_db_block] getInsts]]
      if {!$instances} { error "no instance linked" }
      set linked 1
    } message]} {
      verdict link 0 "$where: $message"
    } else {
      verdict link 1 "$where: $top.v linked against the kit, $instances instances"
    }

    # PARASITICS
    if {[catch {
      if {!$linked} { error "no netlist linked" }
      read_file [list read_spef -corner $corner] $views_dir/${top}_$corner.spef
      with_output_to_variable text { report_parasitic_annotation -report_unannotated }
      if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
          || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "unread annotation report: [string trim $text]"
      }

      # Spare outputs and the unjoined revision cells drive no net, so they have no wire to extract.
      # Every other driver must be annotated.
      set open_outputs 0
      set missing {}
      set listing [lindex [regexp -inline {Found \d+ unannotated drivers\.(.*?)Found \d+ partially} $text] 1]
      foreach name [split [string trim $listing] "\n"] {
        set name [string trim $name]
        if {$name eq ""} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} { error "unannotated driver $name is no pin or port of the netlist" }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
          incr open_outputs
        } else {
          lappend missing $name
        }
      }
      if {$open_outputs + [llength $missing] != $unannotated} {
        error "$unannotated unannotated drivers reported, [expr {$open_outputs + [llength $missing]}] listed"
      }
      if {[llength $missing] || $partial} {
        error "[llength $missing] drivers without parasitics (first [lindex $missing 0]), $partial in part"
      }
    } message]} {
      verdict read_spef 0 "$where: $message"
    } else {
      verdict read_spef 1 "$where: ${top}_$corner.spef read, every driver of a loaded net annotated, $open_outputs open outputs"
    }

    # CONSTRAINTS
    if {[catch {
      if {!$linked} { error "no netlist linked" }
      read_file read_sdc $views_dir/${top}_$mode.sdc
      set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
      if {$clocks ne {clk pclk}} { error "clocks {$clocks}, expected clk and pclk" }
      set setup [sta::worst_slack -max]
      set hold [sta::worst_slack -min]
    } message]} {
      verdict read_sdc 0 "$where: $message"
    } else {
      verdict read_sdc 1 [format "%s: %s read, clocks %s, worst setup %.1f ps and hold %.1f ps" \
        $where ${top}_$mode.sdc [join $clocks { and }] $setup $hold]
    }

    # PORTS
    if {[catch {
      if {!$linked || $master eq "NULL"} { error "no netlist or no macro to compare" }
      set cell [get_lib_cells -quiet $model_library/$top]
      if {![llength $cell]} { error "no cell $top in $model_library" }
      set sources {}
      foreach port [get_ports *] { dict set sources netlist [get_full_name $port] [get_property $port direction] }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        dict set sources abstract [$mterm getName] [string tolower [$mterm getIoType]]
      }
      foreach pin [get_lib_pins -of_objects $cell] { dict set sources model [get_name $pin] [get_property $pin direction] }
      set problems {}
      foreach source {abstract model} {
        dict for {name direction} [dict get $sources netlist] {
          if {![dict exists $sources $source $name]} {
            lappend problems "$name missing from the $source"
          } elseif {[dict get $sources $source $name] ne $direction} {
            lappend problems "$name is $direction in the netlist, [dict get $sources $source $name] in the $source"
          }
        }
        dict for {name direction} [dict get $sources $source] {
          if {![dict exists $sources netlist $name]} { lappend problems "$name of the $source missing from the netlist" }
        }
      }
      if {[llength $problems]} { error "[llength $problems] port differences: [join [lrange $problems 0 4] {; }]" }
    } message]} {
      verdict ports 0 "$where: $message"
    } else {
      verdict ports 1 "$where: [dict size [dict get $sources netlist]] ports alike in the netlist, the abstract and $model_library"
    }

    # SUPPLY PINS
    if {[catch {
      if {$master eq "NULL"} { error "no macro $top" }
      set found {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] { dict incr found "[$mterm getName] [[$box getTechLayer] getName]" }
        }
      }
      set missing {}
      foreach name {VDD VSS} {
        foreach layer $supply_pin_layers {
          if {![dict exists $found "$name $layer"]} { lappend missing "$name on $layer" }
        }
      }
      if {[llength $missing]} { error "no pin shape for [join $missing {, }]" }
    } message]} {
      verdict supply_pins 0 "$where: $message"
    } else {
      verdict supply_pins 1 "$where: [join [lmap {key count} $found { format "%s %d" $key $count }] {, }] pin shapes in $top.lef"
    }

    puts "$passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
  }

  default { error "no views step $step" }
}
