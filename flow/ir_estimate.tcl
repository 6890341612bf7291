# ==========================================================================
# ir_estimate.tcl  Static drop of the placed grid
# ==========================================================================

source flow/settings.tcl
set out_dir $::env(FLOW_DIR)
open_checkpoint $out_dir/place.odb
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set_power_activity -input -activity $input_activity
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_current $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_current $master] * $supply_voltage}]
  }
}

set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $out_dir/ir_$net.csv
}
