# ==========================================================================
# global_place.tcl  Timing-driven global placement
# ==========================================================================

source flow/settings.tcl
set out_dir $::env(FLOW_DIR)
open_checkpoint $out_dir/scan_replace.odb
set_dont_use $dont_use

# Synthesis buffers are dropped; repair buffers the placed nets again.
remove_buffers
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max > $out_dir/global_place.rpt
report_tns >> $out_dir/global_place.rpt

write_db $out_dir/global_place.odb
