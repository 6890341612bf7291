# ==========================================================================
# place.tcl  Repair, detailed placement and placed timing
# ==========================================================================

source flow/settings.tcl
set out_dir $::env(FLOW_DIR)
open_checkpoint $out_dir/scan.odb
set_dont_use $dont_use
set block [ord::get_db_block]

# ==========================================================================
# Repair
# ==========================================================================

foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  repair_tie_fanout -separation 0.5 [get_lib_pins */$cell/$pin]
}

estimate_parasitics -placement
repair_design

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $out_dir/place.odb

# ==========================================================================
# Reports
# ==========================================================================

# The report holds the test pins as in func.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_in[*]]

set report $out_dir/place_timing.rpt
report_worst_slack -max -digits 1                    >  $report
report_tns -digits 1                                 >> $report
report_checks -path_delay max -group_path_count 3 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Cell counts leave out taps and endcaps.
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 "clock gates" 0 "buffers and inverters" 0 LVT 0 RVT 0 SLVT 0]
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[string match TAPCELL* $name]} continue
  dict incr counts cells
  set area [expr {$area + $size}]
  if {[regexp {^(SDF|DFF)} $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts "clock gates"
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr counts "buffers and inverters"
  }
  regexp {_(L|R|SL)$} $name -> tag
  dict incr counts [dict get {L LVT R RVT SL SLVT} $tag]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set channel [open $out_dir/place_cells.rpt w]
dict for {kind count} $counts {
  puts $channel [format "%-24s %10d" $kind $count]
}
set slvt_share [expr {double([dict get $counts SLVT]) / [dict get $counts cells]}]
puts $channel [format "%-24s %10.1f %%  (at most %.0f %%)" "SLVT share" [expr {100.0 * $slvt_share}] [expr {100.0 * $slvt_share_max}]]
puts $channel [format "%-24s %10.1f um2" "cell area" $area]
puts $channel [format "%-24s %10.1f um2" "macro area" $macro_area]
puts $channel [format "%-24s %10.1f um2" "core area" $core_area]
puts $channel [format "%-24s %10.1f %%" "utilization" [expr {100.0 * ($area + $macro_area) / $core_area}]]
close $channel

# Congestion estimate
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -allow_congestion -verbose -congestion_report_file $out_dir/place_congestion.rpt

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/place.png
