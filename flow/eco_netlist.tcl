# ==========================================================================
# eco_netlist.tcl  Functional patch and global route on the frozen layout
# ==========================================================================

package require json
source flow/settings.tcl
source flow/closure.tcl
set out_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
read_db $::env(ECO_START)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set channel [open $out_dir/patch.json]
set patch [json::json2dict [read $channel]]
close $channel

# ==========================================================================
# Before the patch
# ==========================================================================

# Each net's pins and their places, as the routed repair takes them
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures]

# The incremental global route takes up only the nets that change in its
# own session, so it spans the whole patch.
set_routing_layers -signal [join $signal_layers -] -clock $clock_layers
global_route -start_incremental

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_of {inst pin bit} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm "$pin\[$bit\]"]
  }
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# The database escapes the brackets of a register's name.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the layout"
  }
  return $inst
}

# ==========================================================================
# Nets of the patch
# ==========================================================================

# A patch net is made on first use. A register output or port keeps the
# net that it drives in the layout; an input port behind its port buffer
# is taken at the buffer's output, where the logic reads it.
proc source_net {reference} {
  set block [ord::get_db_block]
  if {[dict exists $reference net]} {
    set name [dict get $reference net]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  if {[dict exists $reference register]} {
    set inst [find_inst [dict get $reference register]]
    set iterm [pin_of $inst [dict get $reference pin] [dict get $reference bit]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "eco_net_[string map {[ _ ] _ . _ $ _ \\ {}} [$inst getName]]"]
      $iterm connect $net
    }
    return $net
  }
  if {[dict exists $reference port]} {
    set name [dict get $reference port]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm "$name\[[dict get $reference bit]\]"]
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return [[$inst findITerm Y] getNet]
      }
    }
    return $net
  }
  error "eco: constant inputs are not expected in a patch cone ($reference)"
}

# ==========================================================================
# Added registers
# ==========================================================================

set added_registers {}
foreach register [dict get $patch registers_added] {
  set master_name [dict get $register master]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    error "eco: no scan twin for $master_name"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] [db_name [dict get $register name]]]
  lappend added_registers [list $inst $register]
}

# ==========================================================================
# Cone cells
# ==========================================================================

set added_cells {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [source_net $reference]
  }
  lappend added_cells $inst
}

foreach item $added_registers {
  lassign $item inst register
  [$inst findITerm D] connect [source_net [dict get $register pins D]]
}

# ==========================================================================
# Changed endpoints
# ==========================================================================

set released {}
foreach endpoint [dict get $patch endpoints] {
  set net [source_net [dict get $endpoint source]]
  if {[dict exists $endpoint port]} {
    error "eco: output ports are not patched by this stage"
  }
  set inst [find_inst [dict get $endpoint register]]
  set iterm [pin_of $inst [dict get $endpoint pin] [dict get $endpoint bit]]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old_net ne "NULL"} {
    lappend released $old_net
  }
  puts "eco: [$inst getName]/[[$iterm getMTerm] getName] moved to [$net getName]"
}

# ==========================================================================
# Logic that drives nothing
# ==========================================================================

# Gates whose outputs lost their last load go, and so do the gates that
# fed only them. Registers, clock gates, macros and fill stay.
proc is_load_free {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed_cells {}
set work $released
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[$net isSpecial] || ![is_load_free $net]} continue
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fake)} [$master getName]] || [$master isBlock]} continue
    set outputs_free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![is_load_free [$iterm getNet]]} {
        set outputs_free 0
      }
    }
    if {!$outputs_free} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed_cells "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      lappend work $input
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# ==========================================================================
# Places of the new cells
# ==========================================================================

# Each new cell starts at the mean place of the pins on its nets, taken
# over a few passes so that cells between new cells settle too.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_insts $added_cells
foreach item $added_registers {
  lappend new_insts [lindex $item 0]
}
set position [dict create]
foreach inst $new_insts {
  dict set position $inst {}
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $position $other_inst]} {
          set place [dict get $position $other_inst]
          if {![llength $place]} continue
        } else {
          set place [inst_center $other_inst]
        }
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
        incr count
      }
    }
    if {$count} {
      dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# ==========================================================================
# Clock and scan of the added registers
# ==========================================================================

proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return gated
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The next element of a chain after a register, a flop's SI or the
# scan-out gate, found through any hold buffers on the link. Returns the
# pin on the register's output net that leads there, and that element.
proc chain_search {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {([[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]) ||
        [string match scan_out_gate_* [$inst getName]]} {
      return [list $iterm $inst]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set found [chain_search [[$inst findITerm Y] getNet]]
      if {[llength $found]} {
        return [list $iterm [lindex $found 1]]
      }
    }
  }
  return {}
}

proc chain_next {inst} {
  set found [chain_search [[$inst findITerm QN] getNet]]
  if {![llength $found]} {
    error "eco: [$inst getName] has no chain successor"
  }
  return $found
}

proc chain_index {inst} {
  for {set steps 0} {$steps < 2000} {incr steps} {
    set next_inst [lindex [chain_next $inst] 1]
    if {[regexp {^scan_out_gate_(\d+)$} [$next_inst getName] -> chain]} {
      return $chain
    }
    set inst $next_inst
  }
  error "eco: no scan-out gate after [$inst getName]"
}

# An added register joins the clock net of the nearest free-running
# register of its clock and follows it in its scan chain.
set stitched {}
foreach item $added_registers {
  lassign $item inst register
  set clock [dict get $register pins CLK]
  if {![dict exists $clock port]} {
    error "eco: [$inst getName] is clocked by a clock gate, which this stage does not join"
  }
  lassign [dict get $position $inst] x y
  set nearest NULL
  set best 0
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]] || [lsearch -exact $new_insts $other] >= 0} continue
    lassign [inst_center $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest ne "NULL" && $distance >= $best} continue
    if {[clock_root [[$other findITerm CLK] getNet]] ne [dict get $clock port]} continue
    set nearest $other
    set best $distance
  }
  if {$nearest eq "NULL"} {
    error "eco: no register on [dict get $clock port] for [$inst getName]"
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]

  set chain [chain_index $nearest]
  set next [lindex [chain_next $nearest] 0]
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "eco_net_[string map {[ _ ] _ . _ $ _ \\ {}} [$inst getName]]"]
  }
  $next disconnect
  $next connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect [[$nearest findITerm QN] getNet]
  lappend stitched [list [$inst getName] [$nearest getName] $chain]
  puts "eco: [$inst getName] clocked and stitched beside [$nearest getName], chain $chain"
}

# ==========================================================================
# Placement
# ==========================================================================

# Fill is cleared only around the new cells, and every start cell is
# locked, so that the new cells alone are placed.
set fill {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend fill [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set window [expr {2 * $dbu}]
set cleared [dict create]
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  foreach item $fill {
    lassign $item other x_min y_min x_max y_max
    if {$x_max < $x - $window || $x_min > $x + $window || $y_max < $y - $window || $y_min > $y + $window} continue
    dict set cleared $other 1
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

foreach other [dict keys $cleared] {
  odb::dbInst_destroy $other
}
set cleared [dict size $cleared]

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ==========================================================================
# Nets to route again
# ==========================================================================

set touched {}
dict for {name pins} [net_signatures] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
set channel [open $out_dir/eco_nets.txt w]
puts $channel [join [lsort $touched] \n]
close $channel

global_route -end_incremental

set unguided 0
foreach name $touched {
  if {![llength [[$block findNet $name] getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  error "eco: $unguided touched nets have no global route"
}
write_db $out_dir/eco_netlist.odb

# ==========================================================================
# Report
# ==========================================================================

set channel [open $out_dir/eco_netlist.rpt w]
puts $channel [format "%-28s %8d" "registers added" [llength $added_registers]]
puts $channel [format "%-28s %8d" "registers changed" [llength [dict get $patch endpoints]]]
puts $channel [format "%-28s %8d" "cone cells added" [llength $added_cells]]
puts $channel [format "%-28s %8d" "cells removed" [llength $removed_cells]]
puts $channel [format "%-28s %8d" "fill cells cleared" $cleared]
puts $channel [format "%-28s %8d" "nets to route again" [llength $touched]]
puts $channel "\nAdded registers, their clock and scan neighbour and chain"
foreach item $stitched {
  puts $channel [format "  %-48s %-48s %3d" {*}$item]
}
puts $channel "\nRemoved cells"
foreach line [lsort $removed_cells] {
  puts $channel "  $line"
}
close $channel

# Places of the added cells, in um
set channel [open $out_dir/eco_cells.txt w]
foreach inst $new_insts {
  lassign [inst_center $inst] x y
  puts $channel [format "%-56s %10.3f %10.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $channel

# The chain report of the start, with the added registers counted
set channel [open $::env(ECO_CHAINS)]
set lines [split [string trimright [read $channel]] \n]
close $channel
foreach item $stitched {
  lassign $item name neighbour chain
  set index [expr {$chain + 1}]
  set line [lindex $lines $index]
  if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> number domain flops first last] || $number != $chain} {
    error "eco: chain report line '$line' is not chain $chain"
  }
  if {$last eq $neighbour} {
    set last $name
  }
  lset lines $index [format "%-6d %-9s %6d  %-40s %s" $chain $domain [expr {$flops + 1}] $first $last]
}
set channel [open $out_dir/scan_chains.rpt w]
puts $channel [join $lines \n]
close $channel
