# ==========================================================================
# eco.tcl  Routed repair of slew and hold misses
# ==========================================================================

source flow/settings.tcl
source flow/closure.tcl
set out_dir $::env(FLOW_DIR)

# A second round repairs what the first left, on its extracted wires.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
open_corners $out_dir/$input.odb
set block [ord::get_db_block]

foreach scene [sta::scenes] {
  read_spef -corner $scene $out_dir/$input.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file

# ==========================================================================
# Misses on the routed database
# ==========================================================================

proc count_misses {} {
  set hold 1.0
  set setup 1.0
  foreach scene [sta::scenes] {
    set hold [expr {min($hold, [sta::worst_slack_scene $scene min])}]
    set setup [expr {min($setup, [sta::worst_slack_scene $scene max])}]
  }
  set slews [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return [list [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews]
}

# Scan ports were joined to the chains after the ports were buffered, so
# some meet a flip-flop or the scan-out gate directly.
proc unbuffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

lassign [count_misses] setup_before hold_before slews_before
set ports [unbuffered_ports]
report_closure $out_dir/${stage}_before.rpt "Detailed route, extracted parasitics, before repair"
set channel [open $out_dir/${stage}_before.rpt a]
puts $channel [format "\n%-24s %d" "slew and load misses" $slews_before]
puts $channel [format "%-24s %d" "unbuffered ports" [llength $ports]]
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/${stage}_before.rpt

if {$setup_before >= 0 && $hold_before >= 0 && $slews_before == 0 && ![llength $ports]} {
  puts "eco: nothing to repair"
  write_db $out_dir/$stage.odb
  file copy -force $out_dir/$input.spef $out_dir/$stage.spef
  exit
}

# ==========================================================================
# Repair
# ==========================================================================

# Each net's pins and their places before repair; a net whose pins change
# or move loses its wires and is routed again.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

remove_fillers
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock $clock_layers
global_route -start_incremental

set port_buffer BUFx2_ASAP7_75t_R
set dbu [$block getDbUnitsPerMicron]
foreach bterm $ports {
  set box [$bterm getBBox]
  set name [string map {[ _ ] ""} [$bterm getName]]
  insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] \
    -buffer_name port_buffer_$name -net_name port_net_$name \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# Signed-off slack matched the flow's extracted figures within 0.1 ps, so
# small margins serve here and keep the number of rerouted nets low.
set eco_slew_margin 10
set eco_hold_margin 4
repair_design -slew_margin $eco_slew_margin
repair_hold $eco_hold_margin
repair_timing -setup -setup_margin $setup_margin

# Only new and resized cells move.
set locked {}
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Pins that a failed route of this stage found no access to
set access_file $out_dir/${stage}_access.txt
set access_nets {}
if {[file exists $access_file]} {
  set channel [open $access_file]
  foreach pin [split [string trim [read $channel]] \n] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net found on $pin"
    }
    lappend access_nets [[$iterm getNet] getName]
    puts "eco: [[$iterm getNet] getName] routed again, no access to $pin before"
  }
  close $channel
}

set touched 0
dict for {name pins} [net_signatures] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins || $name in $access_nets} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets to route again"

global_route -end_incremental

# The router can stop on a pin that it finds no access to (DRT-1231), on
# a net that repair did not touch. Such pins are listed, and the stage is
# run again from the routed database with their nets' wires removed along
# with the touched ones, since a second route in the same session starts
# from wires that the failed one left behind.
::utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out_dir/${stage}_drc.rpt -verbose 1} message]
set log [::utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {[llength $pins]} {
    set channel [open $access_file a]
    foreach {line pin} $pins {
      puts $channel $pin
    }
    close $channel
  }
  error "eco: detailed route failed: $message"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $out_dir/${stage}_antennas.rpt]
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
set markers 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
  set markers [$category getMarkerCount]
}
write_db $out_dir/$stage.odb

# ==========================================================================
# Repaired timing
# ==========================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/$stage.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $out_dir/$stage.spef
}
lassign [count_misses] setup_after hold_after slews_after

report_closure $out_dir/$stage.rpt "Routed repair, extracted parasitics"
set channel [open $out_dir/$stage.rpt a]
puts $channel ""
puts $channel [format "%-24s %10s %10s" "" before after]
puts $channel [format "%-24s %10.1f %10.1f" "setup WNS (ps)" $setup_before $setup_after]
puts $channel [format "%-24s %10.1f %10.1f" "hold WNS (ps)" $hold_before $hold_after]
puts $channel [format "%-24s %10d %10d" "slew and load misses" $slews_before $slews_after]
puts $channel [format "%-24s %10d" "ports buffered" [llength $ports]]
puts $channel [format "%-24s %10d" "nets routed again" $touched]
puts $channel [format "%-24s %10d" "router DRC markers" $markers]
puts $channel [format "%-24s %10d" "antenna violations" $antennas]
close $channel
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 >> $out_dir/$stage.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/$stage.rpt
