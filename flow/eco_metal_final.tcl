source flow/settings.tcl
set_thread_count $threads

set eco_dir $::env(ECO_DIR)
set final_dir $::env(ECO_FINAL_DIR)
file mkdir $final_dir

# FINAL DATABASE
# The spliced DEF is the layout. Read into a new database, it takes back the marks that DEF does
# not hold, and written out again it must equal the DEF it was read from.
foreach lef $lef_files { read_lef $lef }
read_def $eco_dir/spliced.def
set block [ord::get_db_block]

set restored 0
set list [open $eco_dir/attributes.tsv]
while {[gets $list line] >= 0} {
  lassign [split $line \t] kind name status dont_touch
  if {$kind eq "cell"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { puts "FAIL metal final: no cell $name"; exit 1 }
    if {[$inst getPlacementStatus] ne $status} { $inst setPlacementStatus $status }
    $inst setDoNotTouch $dont_touch
  } else {
    set net [$block findNet $name]
    if {$net eq "NULL"} { puts "FAIL metal final: no net $name"; exit 1 }
    $net setDoNotTouch $dont_touch
  }
  incr restored
}
close $list
puts "metal final: $restored marks restored"

write_db $final_dir/$top.odb
write_def $final_dir/$top.def
