source flow/settings.tcl
set_thread_count $threads

set eco_dir $::env(ECO_DIR)
set final_dir $::env(ECO_FINAL_DIR)
file mkdir $final_dir

proc fail {message} {
  puts "FAIL metal final: $message"
  exit 1
}

# FINAL DATABASE
# The patched database takes the changed nets' wiring from the spliced DEF, so that it keeps
# everything that DEF does not carry and the order of its pins. Written out again, it must equal
# the spliced DEF.
read_db $eco_dir/$top.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set changed {}
set list [open $eco_dir/changed_nets.txt]
foreach name [split [string trim [read $list]] \n] { dict set changed $name 1 }
close $list

# The routing statements of each changed net in the NETS section, as one string each.
set source [open $eco_dir/spliced.def]
set text [read $source]
close $source
set nets_start [string first "\nNETS " $text]
if {$nets_start < 0} { fail "no NETS section in the spliced DEF" }
set routing [dict create]
foreach entry [split [string range $text $nets_start end] ";"] {
  if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} continue
  set name [string map {\\ {}} $name]
  if {![dict exists $changed $name]} continue
  set routed [string first "+ ROUTED" $entry]
  dict set routing $name [expr {$routed < 0 ? "" : [string range $entry [expr {$routed + 8}] end]}]
}
dict for {name -} $changed {
  if {![dict exists $routing $name]} { fail "$name is not in the spliced DEF" }
}

set encoder [odb::dbWireEncoder]
set encoded 0
dict for {name statements} $routing {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "no net $name" }
  if {[$net getWire] ne "NULL"} { fail "$name still has a wire" }
  if {[string trim $statements] eq ""} continue
  $encoder begin [odb::dbWire_create $net]
  foreach path [split [regsub -all {\s+NEW\s+} [string trim $statements] "\n"] "\n"] {
    set tokens [regexp -all -inline {\S+} $path]
    if {![llength $tokens]} continue
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} { fail "$name: unknown layer in '$path'" }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    set index 1
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      if {$token eq "("} {
        lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 3}]] point_x point_y close
        if {$close ne ")"} { fail "$name: point with an extension or a mask in '$path'" }
        if {$point_x ne "*"} { set x $point_x }
        if {$point_y ne "*"} { set y $point_y }
        $encoder addPoint $x $y
        incr index 4
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 6}]] open dx1 dy1 dx2 dy2 close
        if {$open ne "(" || $close ne ")"} { fail "$name: RECT not read in '$path'" }
        $encoder addRect $dx1 $dy1 $dx2 $dy2
        incr index 7
      } else {
        set via [$tech findVia $token]
        if {$via eq "NULL"} { fail "$name: '$token' not read in '$path'" }
        $encoder addTechVia $via
        incr index
      }
    }
  }
  $encoder end
  incr encoded
}
puts "metal final: wiring of $encoded changed nets taken from the spliced DEF"

set faults [check_wiring]
if {$faults != 0} { fail "$faults wiring faults" }

write_db $final_dir/$top.odb
write_def $final_dir/$top.def
