# ==========================================================================
# detail_route.tcl  Detailed route, fill and routed checks
# ==========================================================================

source flow/settings.tcl
source flow/closure.tcl
set out_dir $::env(FLOW_DIR)
open_corners $out_dir/grt.odb
set block [ord::get_db_block]

if {![grt::have_routes]} {
  error "grt.odb holds no global route"
}

# ==========================================================================
# Detailed route
# ==========================================================================

# The router places M7 wires on the tracks of the floorplan's grid only,
# which leaves every reserved M7 track free.
set_routing_layers -signal [join $signal_layers -] -clock $clock_layers
set drc_file $out_dir/route_drc.rpt
detailed_route -output_drc $drc_file -verbose 1

# The routed database is kept before fill, so that a failure in the steps
# below does not cost the routing.
write_db $out_dir/route_unfilled.odb

# The router's own markers, from the database and from its report; a
# report that holds text but no marker that can be read stops the stage.
proc marker_count {file} {
  global block
  set count 0
  set category [$block findMarkerCategory DRC]
  if {$category ne "NULL"} {
    set count [$category getMarkerCount]
  }
  if {[file exists $file] && [file size $file]} {
    set channel [open $file]
    set listed [regexp -all {violation type} [read $channel]]
    close $channel
    if {!$listed} {
      error "$file holds no marker in the expected form"
    }
    set count [expr {max($count, $listed)}]
  }
  return $count
}
set markers [marker_count $drc_file]

# ==========================================================================
# Fill and checks
# ==========================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

set antennas [check_antennas -report_file $out_dir/route_antennas.rpt]
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

write_db $out_dir/route.odb

# ==========================================================================
# Routed timing
# ==========================================================================

# The extraction drops the router's patches, so it follows the checkpoint.
# Both corners read the one SPEF, since the kit has a single RC set.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/route.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $out_dir/route.spef
}

set ::clock_tree_built 1
read_sdc $sdc_file

report_closure $out_dir/route.rpt "Detailed route, extracted parasitics"
set channel [open $out_dir/route.rpt a]
puts $channel [format "\n%-24s %d" "router DRC markers" $markers]
puts $channel [format "%-24s %d" "antenna violations" $antennas]
close $channel
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 >> $out_dir/route.rpt
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 >> $out_dir/route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/route.rpt
