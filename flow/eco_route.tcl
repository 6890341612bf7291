# ==========================================================================
# eco_route.tcl  Detailed route of the nets that the patch touched
# ==========================================================================

source flow/settings.tcl
source flow/closure.tcl
set out_dir $::env(FLOW_DIR)
open_corners $out_dir/eco_netlist.odb
set block [ord::get_db_block]

set channel [open $out_dir/eco_nets.txt]
set touched [split [string trim [read $channel]] \n]
close $channel

if {![grt::have_routes]} {
  error "eco_netlist.odb holds no global route"
}
set_routing_layers -signal [join $signal_layers -] -clock $clock_layers

# ==========================================================================
# Detailed route
# ==========================================================================

detailed_route -output_drc $out_dir/eco_route_drc.rpt -verbose 1
write_db $out_dir/eco_route_unfilled.odb

set markers 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
  set markers [$category getMarkerCount]
}

filler_placement $fill_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $out_dir/eco_route_antennas.rpt]
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $out_dir/eco_route.odb

# ==========================================================================
# Routed timing
# ==========================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/eco_route.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $out_dir/eco_route.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
report_closure $out_dir/eco_route.rpt "Patched layout, detailed route, extracted parasitics"
set channel [open $out_dir/eco_route.rpt a]
puts $channel ""
puts $channel [format "%-24s %10d" "nets routed again" [llength $touched]]
puts $channel [format "%-24s %10d" "router DRC markers" $markers]
puts $channel [format "%-24s %10d" "antenna violations" $antennas]
close $channel
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 >> $out_dir/eco_route.rpt
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 >> $out_dir/eco_route.rpt
