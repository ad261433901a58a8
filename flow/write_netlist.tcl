source flow/common.tcl
set stage $::env(STAGE)
set out_stage $stage
if {[info exists ::env(OUT_STAGE)]} {
  set out_stage $::env(OUT_STAGE)
}
load_stage $stage
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# Taps, fillers and decaps have no logic and no timing view, so they are left out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/$out_stage.v

# COPY FOR THE EQUIVALENCE CHECKER
# The RTL ties the scan outputs to 0 and the stitched chains drive them, so a second netlist is
# written without them; the buffers that drove them stay, driving nothing. Their output delays
# go with them.
suppress_message STA 3470
set dropped 0
foreach bterm [$block getBTerms] {
  if {[string match "$scan_port_out\\\[*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr dropped
  }
}
puts "NETLIST: $dropped scan outputs taken off the copy"
write_verilog -remove_cells $physical_only $build_dir/$out_stage.noscan.v
