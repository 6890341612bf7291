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

# The net above a leaf, through tree buffers only.
proc tree_source {net} {
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

set leaves {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops} {
    lassign [$driver getAvgXY] found x y
    lappend leaves [list [tree_source $net] $x $y $driver]
  }
}

# A memory's 25 fF clock pins would slow a shared leaf by about 90 ps.
# Each memory gets a buffer of its own instead, beside its pins and fed
# from the net above the nearest leaf, so that its pins sit at about the
# level of that leaf's flops.
set macro_groups [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm source
  dict lappend macro_groups [[$iterm getInst] getName] $iterm
  dict set macro_sources [[$iterm getInst] getName] $source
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
  set best ""
  foreach leaf $leaves {
    lassign $leaf root x y driver
    if {$root ne [dict get $macro_sources $name]} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $driver
    }
  }
  if {$best eq ""} {
    error "no register leaf of [dict get $macro_sources $name] for $name"
  }
  set feed [[[$chosen getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $buffer [dict get $macro_sources $name] $name]
  incr count
}
global_connect

# The 50 fF of a middle memory's pins make its buffer slower than a
# register leaf. A buffer whose pins land more than half a tree level
# after the registers' mean is fed from one level higher.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set means {}
  foreach entry $macro_buffers {
    lassign $entry buffer clock
    if {![dict exists $means $clock]} {
      dict set means $clock [mean_clock_arrival $clock ss]
    }
    set mean [dict get $means $clock]
    set output [get_pins [$buffer getName]/Y]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise] $clock ss]
    set late [expr {$arrival * 1e12 - $mean}]
    set input [$buffer findITerm A]
    set upper [driver_of [$input getNet]]
    if {$late > $macro_clock_late && $upper ne "NULL" && [string match clkbuf* [[$upper getInst] getName]]} {
      set feed [[[$upper getInst] findITerm A] getNet]
      $input disconnect
      $input connect $feed
      incr moved
    }
  }
  if {!$moved} break
}

detailed_placement
estimate_parasitics -placement

# ==========================================================================
# Port budgets on the built tree
# ==========================================================================

set ::clock_tree_built 1
read_sdc $sdc_file
report_closure $out_dir/cts_pre_repair.rpt "Clock tree before repair"

# ==========================================================================
# Repair
# ==========================================================================

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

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
puts $channel "\nMemory clock pins against the registers' mean arrival in ps"
puts $channel [format "%-34s %-18s %-28s %8s %8s" memory buffer "fed from" ss ff]
set means {}
foreach corner {ss ff} {
  dict set means $corner [mean_clock_arrival clk $corner]
}
foreach entry $macro_buffers {
  lassign $entry buffer clock name
  set feed [[driver_of [[$buffer findITerm A] getNet]] getInst]
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$buffer getName]/Y] vertices] 0] rise]
  set row [list $name [$buffer getName] [$feed getName]]
  foreach corner {ss ff} {
    lappend row [expr {[dict get $arrivals $clock $corner] * 1e12 - [dict get $means $corner]}]
  }
  puts $channel [format "%-34s %-18s %-28s %+8.1f %+8.1f" {*}$row]
}
close $channel
report_clock_skew >> $out_dir/cts.rpt
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 >> $out_dir/cts.rpt
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 >> $out_dir/cts.rpt
