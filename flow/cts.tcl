# ==========================================================================
# cts.tcl  Clock trees, hold and setup repair at two corners
# ==========================================================================

source flow/settings.tcl
source flow/closure.tcl
set out_dir $::env(FLOW_DIR)
open_corners $out_dir/place.odb
read_sdc $sdc_file
set_dont_use $dont_use
set block [ord::get_db_block]

# ==========================================================================
# Macro clock pins off the tree
# ==========================================================================

# The tree builder would give the memories a macro tree of their own,
# clocked well apart from their registers. Their clock pins leave the net
# here and join the register tree once it is built.
set macro_clocks {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "is_clock"] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

# ==========================================================================
# Clock trees
# ==========================================================================

# With two corners loaded the builder finds no master for its dummy load
# (CTS-0118), so the tree is balanced without dummy loads.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# ==========================================================================
# Macro clock pins onto register leaves
# ==========================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A memory's 25 fF clock pins would slow a shared leaf by about 90 ps.
# Each memory gets a buffer of its own instead, beside its pins.
set macro_groups [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm source
  dict lappend macro_groups [[$iterm getInst] getName] $iterm
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers {}
set count 0
dict for {name iterms} $macro_groups {
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set pin_x [expr {$pin_x + $x / [llength $iterms]}]
    set pin_y [expr {$pin_y + $y / [llength $iterms]}]
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $buffer $name]
  incr count
}

# Latest arrival (ps) at the memory clock pins behind a buffer.
proc macro_pin_arrival {buffer clock corner} {
  set latest ""
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set arrival [expr {[dict get $found $clock $corner] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# Each memory's buffer is fed from the nearest net of the register tree's
# third level. Feeds found by walking up from the nearest leaf reached far
# nets, whose wire made some memories late at FF. Feeds on the second
# level, or spread over the third level at most three a net, loaded nets
# that also clock port registers and took those up to 28 ps from the mean.
set feeds {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver ne "NULL" && [regexp "^clkbuf_${macro_clock_level}_\\d+_0_clk_regs\$" [[$driver getInst] getName]]} {
    lappend feeds $net
  }
}
if {![llength $feeds]} {
  error "the register tree has no level $macro_clock_level"
}
foreach entry $macro_buffers {
  lassign $entry buffer
  lassign [$buffer getLocation] x y
  set best ""
  foreach net $feeds {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set chosen $net
      }
    }
  }
  [$buffer findITerm A] connect $chosen
}

# ==========================================================================
# Registers far from their leaf buffer
# ==========================================================================

# The builder's sink clustering can leave a register far from the leaf
# buffer of its cluster. In run 0019 one flip-flop sat 67 um from its leaf
# buffer, the next farthest 26 um, and that flip-flop's clock pin had
# 71.8 ps of slew at TT once routed, against the sign-off limit of 60 ps.
# A register farther than this from its leaf buffer moves to the nearest
# leaf buffer of the same tree (the same gated or free clock net).
set leaf_sink_distance 30.0

proc pin_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

set leaf_drivers [dict create]
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver ne "NULL" && [regexp {^clkbuf_leaf_\d+_(.+)$} [[$driver getInst] getName] -> tree]} {
    dict lappend leaf_drivers $tree $driver
  }
}
set moved_sinks {}
dict for {tree drivers} $leaf_drivers {
  foreach driver $drivers {
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set distance [pin_distance $driver $iterm]
      if {$distance <= $leaf_sink_distance} continue
      set best ""
      foreach other $drivers {
        if {$other eq $driver} continue
        set found [pin_distance $other $iterm]
        if {$best eq "" || $found < $best} {
          set best $found
          set chosen $other
        }
      }
      if {$best eq "" || $best >= $distance} {
        error "cts: no nearer leaf buffer for [[$iterm getInst] getName] ($distance um)"
      }
      lappend moved_sinks [list [[$iterm getInst] getName] [[$driver getInst] getName] $distance \
                             [[$chosen getInst] getName] $best]
      $iterm disconnect
      $iterm connect [$chosen getNet]
    }
  }
}
foreach row $moved_sinks {
  puts [format "cts: %s moved from %s (%.1f um) to %s (%.1f um)" {*}$row]
}
global_connect

detailed_placement
estimate_parasitics -placement

# ==========================================================================
# Port budgets on the built tree
# ==========================================================================

set ::clock_tree_built 1
read_sdc $sdc_file
report_closure $out_dir/cts_pre_repair.rpt "Clock tree before repair"

# ==========================================================================
# Delay cells at the lane and register inputs
# ==========================================================================

set swapped 0
foreach port [get_ports $delayed_inputs] {
  set bterm [$block findBTerm [get_full_name $port]]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "[get_full_name $port] drives [llength $iterms] pins, not one port buffer"
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "[get_full_name $port] is not buffered"
  }
  replace_cell [get_cells [$buffer getName]] $port_delay_cell
  incr swapped
}
puts "cts: $swapped port buffers made $port_delay_cell"
estimate_parasitics -placement

# ==========================================================================
# Repair
# ==========================================================================

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $out_dir/cts.odb

# ==========================================================================
# Reports
# ==========================================================================

report_closure $out_dir/cts.rpt "Clock tree after repair, placement parasitics"
set channel [open $out_dir/cts.rpt a]
puts $channel "\nMemory clock pins (latest) against the registers' mean arrival in ps"
puts $channel [format "%-34s %-18s %-28s %8s %8s" memory buffer "fed from" ss ff]
set means {}
foreach corner {ss ff} {
  dict set means $corner [mean_clock_arrival clk $corner]
}
foreach entry $macro_buffers {
  lassign $entry buffer name
  set clock clk
  set feed [[driver_of [[$buffer findITerm A] getNet]] getInst]
  set row [list $name [$buffer getName] [$feed getName]]
  foreach corner {ss ff} {
    lappend row [expr {[macro_pin_arrival $buffer $clock $corner] - [dict get $means $corner]}]
  }
  puts $channel [format "%-34s %-18s %-28s %+8.1f %+8.1f" {*}$row]
}
puts $channel "\nRegisters moved to a nearer leaf buffer (farther than $leaf_sink_distance um from their own)"
puts $channel [format "%-48s %-28s %8s %-28s %8s" register "leaf buffer" um "new leaf buffer" um]
foreach row $moved_sinks {
  puts $channel [format "%-48s %-28s %8.1f %-28s %8.1f" {*}$row]
}
set farthest 0.0
dict for {tree drivers} $leaf_drivers {
  foreach driver $drivers {
    foreach iterm [[$driver getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        set farthest [expr {max($farthest, [pin_distance $driver $iterm])}]
      }
    }
  }
}
puts $channel [format "Farthest register from its leaf buffer: %.1f um" $farthest]
close $channel
report_clock_skew >> $out_dir/cts.rpt
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 >> $out_dir/cts.rpt
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 >> $out_dir/cts.rpt
