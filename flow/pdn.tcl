# ==========================================================================
# pdn.tcl  Power grid from M1 rails to the M9 pins
# ==========================================================================

source flow/settings.tcl
set out_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
read_db $out_dir/floorplan.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# M7 strap positions
# ==========================================================================

# Each M7 pair (VDD, VSS) takes the two free tracks of one triple, so the
# straps and their via stacks stay off the reserved tracks. The pitch is a
# whole number of triples; at 14 triples (2.688 um) the pairs take 7% of
# the free M7 tracks, and the thin straps between M6 and M8 then keep the
# static drop under the 2.5% limit with the stated macro currents.
set m7_grid [$block findTrackGrid [$tech findLayer $reserved_layer]]
set m7_tracks [lsort -integer [$m7_grid getGridX]]
set core_left [[$block getCoreArea] xMin]
foreach x $m7_tracks {
  if {$x >= $core_left + 1000 && [lsearch -exact -integer $m7_tracks [expr {$x + 64}]] >= 0} {
    set m7_first $x
    break
  }
}
set m7_width  0.032
set m7_pitch  [expr {14 * $reserved_every * 0.064}]
set m7_offset [expr {($m7_first - $core_left) / double($dbu)}]

# ==========================================================================
# Core grid
# ==========================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.032 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.2   -spacing 1.5   -pitch 5.4   -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8  -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the cut spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==========================================================================
# Macro grid
# ==========================================================================

# A middle memory draws about 8.4 mA from 44 M4 stripes a rail, so denser
# M5 straps over the macros carry it up to the M6 straps. The grid's halo
# is half the row halo, so that the core straps still reach the first row
# beside each macro.
set pdn_halo [expr {$macro_halo / 2.0}]
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $pdn_halo $pdn_halo $pdn_halo $pdn_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ==========================================================================
# Checks and checkpoint
# ==========================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/pdn_$net.rpt
}

write_db $out_dir/pdn.odb
