set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach view $::env(BLOCK_LEFS) {
  read_lef $view
}

# LAYOUT
read_def $::env(LAYOUT_DEF)

# NETLIST
# Taps, fillers and decaps have no logic, so they are left out as in the flow's own netlists.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST_OUT)
