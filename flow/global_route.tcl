# ==========================================================================
# global_route.tcl  Global route, repair on route parasitics, antennas
# ==========================================================================

source flow/settings.tcl
source flow/closure.tcl
set out_dir $::env(FLOW_DIR)
open_corners $out_dir/cts.odb
set_dont_use $dont_use

set signal_range [join $signal_layers -]
set_routing_layers -signal $signal_range -clock $clock_layers
set_global_routing_layer_adjustment $signal_range $layer_adjustment

# ==========================================================================
# Global route
# ==========================================================================

proc save_congestion_image {file} {
  save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $file
}

# The router fails on overflow. The congestion picture is saved before the
# stage stops, so that the cause can be judged without a detailed route.
proc route_or_stop {args} {
  global out_dir congestion_file
  if {[catch {global_route -congestion_report_file $congestion_file {*}$args} message]} {
    save_congestion_image $out_dir/grt_congestion.png
    error "global route overflowed ($message); see $congestion_file and grt_congestion.png"
  }
}

set congestion_file $out_dir/grt_congestion.rpt
pin_access
route_or_stop -verbose

# ==========================================================================
# Repair on route parasitics
# ==========================================================================

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $sdc_file
report_closure $out_dir/grt_pre_repair.rpt "Global route before repair"

repair_design -slew_margin $route_slew_margin
global_route -start_incremental
detailed_placement
route_or_stop -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $route_hold_margin
global_route -start_incremental
detailed_placement
route_or_stop -end_incremental
check_placement -verbose

# ==========================================================================
# Antennas
# ==========================================================================

# The kit's technology LEF carries no antenna rules and the library no
# diode, so any violation found here is repaired by layer jumpers alone.
set antennas [check_antennas -report_file $out_dir/grt_antennas.rpt]
if {$antennas} {
  repair_antennas -jumper_only -iterations 3
  set antennas [check_antennas -report_file $out_dir/grt_antennas.rpt]
}

global_connect
estimate_parasitics -global_routing
write_db $out_dir/grt.odb

# ==========================================================================
# Reports and judgement
# ==========================================================================

report_closure $out_dir/grt.rpt "Global route after repair, route parasitics"
set channel [open $out_dir/grt.rpt a]
puts $channel [format "\n%-24s %s" "overflow" "none, the router stops on any"]
puts $channel [format "%-24s %d" "antenna violations" $antennas]
close $channel
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 >> $out_dir/grt.rpt
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 >> $out_dir/grt.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/grt.rpt
save_congestion_image $out_dir/grt_congestion.png

# Detailed route is not worth its hour on a result that misses badly.
set worst 0.0
foreach scene [sta::scenes] {
  foreach side {max min} {
    set worst [expr {min($worst, [sta::worst_slack_scene $scene $side] * 1e12)}]
  }
}
if {$worst < $route_slack_floor} {
  file rename -force $out_dir/grt.odb $out_dir/grt_rejected.odb
  error [format "worst slack %.1f ps after global route is under %.1f ps; see grt.rpt" $worst $route_slack_floor]
}
