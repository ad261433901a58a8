set ::env(BUILD_DIR) $::env(IR_OUT)
source flow/common.tcl
read_db $::env(IR_LAYOUT)

# PHYSICAL-ONLY CELLS
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(IR_NETLIST)
