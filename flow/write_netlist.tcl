source flow/settings.tcl
set_thread_count $threads

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# EQUIVALENCE COPY
# The RTL ties the scan outputs low and the stitched chains drive them, so the copy for the
# equivalence check leaves those ports out. Scan enable is held at 0 in the check.
if {[info exists ::env(NETLIST_DROP_SCAN_OUT)]} {
  foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      set net [$bterm getNet]
      odb::dbBTerm_destroy $bterm
    }
  }

  # Fill cells have no Liberty model. The copy leaves them out, so that the check can refuse
  # every cell it does not know.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      odb::dbInst_destroy $inst
    }
  }
}

write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
