source flow/settings.tcl
set_thread_count $threads

# Static drop of a database's grid, to compare grid designs before routing. Instance powers come
# from a sign-off power report (instances.tsv) with the stated SRAM figures added; an instance that
# the report lacks, such as a clock buffer of a later stage, draws nothing here.
set database $::env(DROP_DB)
set power_file $::env(DROP_POWER)
set limits_file signoff/$top.limits.toml
set out_dir $::env(DROP_PROBE_DIR)
file mkdir $out_dir

foreach lef $lef_files { read_lef $lef }
read_def $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# RESISTANCES
foreach {layer ohms} $grid_ohms {
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} { error "probe: no layer $layer" }
  $found setResistance $ohms
}

# POWERS
set stated {}
set file [open $limits_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} { dict set stated $master [expr {$milliwatts / 1000.0}] }
}
close $file
if {![dict size $stated]} { error "probe: no macro_mw in $limits_file" }

set watts {}
set file [open $power_file]
gets $file header
if {[lindex [split $header "\t"] end] ne "total_w"} { error "probe: $power_file has no total_w column" }
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name master
  dict set watts $name [lindex [split $line "\t"] end]
}
close $file

set matched 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set power 0.0
  if {[dict exists $watts $name]} { set power [dict get $watts $name]; incr matched }
  if {[dict exists $stated $master]} { set power [expr {$power + [dict get $stated $master]}] }
  set total [expr {$total + $power}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
if {!$matched} { error "probe: no instance of the database is in $power_file" }
puts [format "probe: %d of %d instances from %s, %.2f mW in all" $matched [llength [$block getInsts]] $power_file [expr {$total * 1000}]]

# DROP
# The solver feeds each net over its pins, the M9 straps.
foreach net {VDD VSS} {
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] { $pin setPlacementStatus FIRM }
  }
}
set_pdnsim_net_voltage -net VDD -voltage $grid_volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv -enable_em -em_outfile $out_dir/$net.current.csv
  set worst 0.0
  set where ""
  set file [open $out_dir/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $grid_volts - $volts : $volts}]
    if {$drop > $worst} { set worst $drop; set where [lrange $fields 0 end-1] }
  }
  close $file
  puts [format "probe %s: worst drop %.2f mV (%.2f%%) at %s" $net [expr {$worst * 1000}] [expr {100 * $worst / $grid_volts}] $where]
}
