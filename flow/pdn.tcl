source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_db $build_dir/floorplan/$top.odb

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# VDD and VSS straps alternate at half the pitch on M5, M6 and M8. pdngen places a strap by its
# centre, so M8 lies exactly over M6 with the same offset; M8 reaches M6 only through the stacks
# added below. The M9 straps come in VSS and VDD pairs, so that both nets are equally near every
# point of the die.
set m6_offset 2.7
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
  -pitch $m5_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m6_pitch / 2 - $m8_width}] \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_pair_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# A V8 array at the default pitch breaks the GDS check, so the cuts are spread.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# Each SRAM gets its own M5 straps across the M4 supply stripes, at a pitch that puts at least
# two pairs over the narrow table SRAM.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $table_master $capture_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $macro_m5_width -spacing [expr {$macro_m5_pitch / 2 - $macro_m5_width}] \
  -pitch $macro_m5_pitch -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# STRAP ENDS
# pdngen ends each strap at the last strap of its net that crosses it, which left the VSS M8 straps
# 14 um short of the east edge, over an SRAM. M6 and M8 are drawn again from core edge to core edge
# for both nets. The M9 straps and pins run from die edge to die edge, so that the top can carry its
# own M9 straps on across the block; M6 and M8 stop at the core, since a shape on the die edge would
# become a pin of the abstract.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] in {M6 M8 M9}} { lappend straps [list $swire $sbox] }
    }
  }
  foreach strap $straps {
    lassign $strap swire sbox
    set layer [$sbox getTechLayer]
    if {[$layer getName] eq "M9"} {
      odb::dbSBox_create $swire $layer [$sbox xMin] [$die yMin] [$sbox xMax] [$die yMax] STRIPE
    } else {
      odb::dbSBox_create $swire $layer [$core xMin] [$sbox yMin] [$core xMax] [$sbox yMax] STRIPE
    }
    odb::dbSBox_destroy $sbox
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      set boxes [lmap box [$pin getBoxes] { list [$box getTechLayer] [$box xMin] [$box xMax] }]
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $port]
      foreach box $boxes {
        lassign $box layer x_lo x_hi
        odb::dbBox_create $pin $layer $x_lo [$die yMin] $x_hi [$die yMax]
      }
      $pin setPlacementStatus FIRM
    }
  }
}

# M6 TO M8 STACKS
# pdngen would join the parallel M6 and M8 straps with one long via array whose M7 shape covers the
# reserved tracks. V6-M7-V7 stacks on the free tracks are placed instead, alternating between the
# two free tracks of each group so that no M7 landing sits beside another. Each stack has a column
# of cuts across the M6 strap, since single cuts carried most of the SRAMs' drop.
set stacks [add_power_stacks {VDD VSS} $reserved_layer $reserved_every $stack_step $stack_cuts $stack_cut_pitch]
puts "pdn: $stacks stacks between M6 and M8"

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# SAVE
file mkdir $build_dir/pdn
write_db $build_dir/pdn/$top.odb
write_def $build_dir/pdn/$top.def
