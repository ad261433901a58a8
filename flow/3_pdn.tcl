source flow/common.tcl
load_stage 2_floorplan

source flow/$level/pdn.tcl
pdngen

# The top is fed by bumps, which the grid check does not see as terminals.
set terminals {}
if {[info exists bump_pitch]} {
  source flow/bumps.tcl
  set terminals -dont_require_terminals
}

check_power_grid -net VDD -error_file $report_dir/3_pdn.VDD.rpt {*}$terminals
check_power_grid -net VSS -error_file $report_dir/3_pdn.VSS.rpt {*}$terminals
save_stage 3_pdn
