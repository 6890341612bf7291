# ==========================================================================
# final.tcl  Final database, netlist, DEF, GDS and picture
# ==========================================================================

source flow/settings.tcl
source flow/closure.tcl
set out_dir $::env(FLOW_DIR)
open_corners $out_dir/eco2.odb {SS TT FF}

# ==========================================================================
# Views
# ==========================================================================

write_db      $out_dir/final.odb
write_verilog $out_dir/final.v
write_def     $out_dir/final.def

# ==========================================================================
# GDS
# ==========================================================================

# KLayout resolves relative LEF paths from the DEF's folder, and a cell
# it cannot find loses its vias with a warning only, so every LEF is
# named by its absolute path in a run-time copy of the kit's technology.
set channel [open $platform/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lef_entries ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set channel [open $out_dir/final.lyt w]
puts -nonewline $channel $technology
close $channel

set cell_gds {}
foreach flavor {L R SL} {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}

# The kit ships no layout for either memory, so both stay empty cells.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design \
  -rd in_def=$out_dir/final.def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$out_dir/final.gds \
  -rd tech_file=$out_dir/final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $out_dir/final_gds.log 2>@1

# ==========================================================================
# Picture
# ==========================================================================

save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/final.png

# ==========================================================================
# Final timing
# ==========================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/final.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $out_dir/final.spef
}

set ::clock_tree_built 1
read_sdc $sdc_file
report_closure $out_dir/final.rpt "Final layout, extracted parasitics, test pins free"

# Sign-off holds the test pins in each mode, so func is reported that way
# too.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_in[*]]
set channel [open $out_dir/final.rpt a]
puts $channel "\nSlack in ps, func"
report_slack_table $channel
close $channel
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 >> $out_dir/final.rpt
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 >> $out_dir/final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/final.rpt
report_clock_min_period >> $out_dir/final.rpt
