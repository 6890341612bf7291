# ==========================================================================
# floorplan.tcl  Outline, memory field, pins, tracks and taps
# ==========================================================================

source flow/settings.tcl
set out_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs SS $repair_flavors] $macro_libs] {
  read_liberty $lib
}
read_verilog $out_dir/synth.v
link_design $design

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ==========================================================================
# Synthesized area
# ==========================================================================

set cell_area  0.0
set macro_area 0.0
set regfiles   {}
set cms        {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] {
      fakeregfile_128x64 { lappend regfiles $inst }
      fakeram7_64x256    { lappend cms $inst }
      default            { error "unexpected macro [$inst getName] ([$master getName])" }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $cms] != 2} {
  error "expected two connection macros, found [llength $cms]"
}

# Middle m and CM_A/CM_B by the index in each instance name.
proc name_key {inst} {
  set numbers [regexp -all -inline {\d+} [$inst getName]]
  return [list {*}$numbers [$inst getName]]
}
proc by_name_key {a b} {
  set key_a [name_key $a]
  set key_b [name_key $b]
  foreach x $key_a y $key_b {
    if {$x eq $y} continue
    if {[string is integer -strict $x] && [string is integer -strict $y]} {
      return [expr {$x < $y ? -1 : 1}]
    }
    return [string compare $x $y]
  }
  return 0
}
set regfiles [lsort -command by_name_key $regfiles]
lassign [lsort -command by_name_key $cms] cm_a cm_b

# ==========================================================================
# Side regions from the data flow
# ==========================================================================

proc sequential {inst} {
  regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

# Cells reached from the nets through combinational logic, and the first
# registers met, in one direction.
proc logic_cone {nets direction} {
  set logic {}
  set registers {}
  array set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[info exists seen([$net getId])]} continue
    set seen([$net getId]) 1
    if {[$net getSigType] ni {SIGNAL RESET SCAN TIEOFF}} continue
    foreach iterm [$net getITerms] {
      set is_driver [$iterm isOutputSignal]
      if {($direction eq "forward") == $is_driver} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[sequential $inst]} {
        dict set registers $inst 1
        continue
      }
      if {[dict exists $logic $inst]} continue
      dict set logic $inst 1
      foreach next [$inst getITerms] {
        if {[$next isInputSignal] == ($direction eq "forward")} continue
        if {![$next isInputSignal] && ![$next isOutputSignal]} continue
        set next_net [$next getNet]
        if {$next_net ne "NULL"} {
          lappend nets $next_net
        }
      }
    }
  }
  return [list [dict keys $logic] [dict keys $registers]]
}

proc instances_area {insts} {
  global dbu
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

proc output_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

proc data_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

proc port_nets {pattern} {
  global block
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  return $nets
}

lassign [logic_cone [port_nets in_*] forward] ingress_logic ingress_registers
lassign [logic_cone [output_nets $ingress_registers] forward] input_xbar_logic input_xbar_registers
lassign [logic_cone [port_nets out_*] backward] egress_logic egress_registers
lassign [logic_cone [data_nets $egress_registers] backward] output_xbar_logic output_xbar_registers

set west_area [instances_area [concat $ingress_logic $ingress_registers $input_xbar_logic $input_xbar_registers]]
set east_area [instances_area [concat $egress_logic $egress_registers $output_xbar_logic]]

# ==========================================================================
# Memory field units
# ==========================================================================

set regfile_master [[lindex $regfiles 0] getMaster]
set cm_master      [$cm_a getMaster]
set regfile_width  [expr {[$regfile_master getWidth]  / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]
set cm_width       [expr {[$cm_master getWidth]  / double($dbu)}]
set cm_height      [expr {[$cm_master getHeight] / double($dbu)}]

# A row is a list of units {kind width instances}. Middles fill the north
# row first, two facing macros to a pair. CM_A stands second from the west
# in the north row and CM_B second from the east in the south row, so the
# middle band is narrowed from one side only at either column.
set north_count [expr {([llength $regfiles] + 1) / 2}]
set rows [dict create north [lrange $regfiles 0 [expr {$north_count - 1}]] \
                      south [lrange $regfiles $north_count end]]
set units {}
foreach row {north south} {
  set row_units {}
  set members [dict get $rows $row]
  for {set i 0} {$i < [llength $members]} {incr i 2} {
    set pair [lrange $members $i [expr {$i + 1}]]
    if {[llength $pair] == 2} {
      lappend row_units [list pair [expr {2 * $regfile_width + $pair_channel}] $pair]
    } else {
      lappend row_units [list single [expr {$regfile_width + $pair_channel / 2.0}] $pair]
    }
  }
  if {$row eq "north"} {
    set row_units [linsert $row_units 1 [list cm [expr {$cm_width + $cm_channel}] $cm_a]]
  } else {
    set row_units [linsert $row_units end-1 [list cm [expr {$cm_width + $cm_channel}] $cm_b]]
  }
  dict set units $row $row_units
}

set field_needed 0.0
foreach row {north south} {
  set width [expr {2 * $macro_halo}]
  foreach unit [dict get $units $row] {
    set width [expr {$width + [lindex $unit 1] + 2 * $macro_halo}]
  }
  set field_needed [expr {max($field_needed, $width)}]
}

# ==========================================================================
# Outline
# ==========================================================================

# Heights step by 2.16 um (rows of 0.27 um on the 0.048 um M4 pitch) and
# widths by 0.432 um (sites of 0.054 um on the M3 and M5 pitches), so
# macros flush with the core edges keep their pins on track.
set y_step   2.16
set x_step   0.432
set margin   2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set fits 0
for {set ratio $aspect_ratio} {$ratio <= [lindex $aspect_range 1] + 1e-9} {set ratio [expr {$ratio + 0.05}]} {
  set core_height [snap [expr {sqrt($core_area / $ratio)}] $y_step]
  set core_width  [snap [expr {$core_area / $core_height}] $x_step]
  set west_width  [snap [expr {$west_area / ($core_height * $place_density)}] $x_step]
  set east_width  [snap [expr {$east_area / ($core_height * $place_density)}] $x_step]
  set field_width [expr {$core_width - $west_width - $east_width}]
  if {$field_width >= $field_needed && $core_height - $regfile_height - $cm_height > 0} {
    set fits 1
    break
  }
}
if {!$fits} {
  error "the regions need [format %.1f [expr {$west_width + $field_needed + $east_width}]] um but the widest outline gives [format %.1f $core_width] um; the utilization must move"
}

# The spare width widens the side regions equally.
set spare [expr {$field_width - $field_needed}]
set west_width [snap [expr {$west_width + $spare / 2.0}] $x_step]
set field_x0 [expr {$margin + $west_width}]
set field_x1 [expr {$field_x0 + $field_needed}]
set east_width [expr {$core_width - $west_width - $field_needed}]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

source $platform/openRoad/make_tracks.tcl

# ==========================================================================
# Memory field
# ==========================================================================

# Macro pins sit on the west edge in R0, so the left macro of a pair is
# mirrored (MY) to face its partner across the shared channel. CM_A faces
# east and CM_B west, towards the hub in the middle band.
set macro_places {}
foreach row {north south} {
  set x [expr {$field_x0 + $macro_halo}]
  foreach unit [dict get $units $row] {
    lassign $unit kind width members
    set x [expr {ceil(($x + $macro_halo) / $x_step - 1e-6) * $x_step}]
    switch $kind {
      pair {
        lassign $members left right
        lappend macro_places [list $left  $row $x MY]
        lappend macro_places [list $right $row [expr {$x + $regfile_width + $pair_channel}] R0]
      }
      single {
        lappend macro_places [list $members $row [expr {$x + $pair_channel / 2.0}] R0]
      }
      cm {
        if {$row eq "north"} {
          lappend macro_places [list $members $row $x MY]
        } else {
          lappend macro_places [list $members $row [expr {$x + $cm_channel}] R0]
        }
      }
    }
    set x [expr {$x + $width + $macro_halo}]
  }
}

foreach place $macro_places {
  lassign $place inst row x orient
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y [expr {$row eq "north" ? $core_y1 - $height : $core_y0}]
  set x [expr {ceil($x / $x_step - 1e-6) * $x_step}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Pin channels, each beside the pin edge of a macro.
set channels {}
foreach place $macro_places {
  lassign $place inst row x orient
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set width [expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? $cm_channel : $pair_channel / 2.0}]
  if {$orient eq "MY"} {
    lappend channels [list $x1 [expr {$x1 + $width}] $inst]
  } else {
    lappend channels [list [expr {$x0 - $width}] $x0 $inst]
  }
}

# Hard blockages over the halos keep global placement, as well as the rows,
# clear of the macro edges.
foreach place $macro_places {
  set box [[lindex $place 0] getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Keep the placer out of the pin channels, so that the buses into the
# macros get their tracks; repair buffers may still go there.
foreach channel $channels {
  lassign $channel x0 x1 inst
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [$box yMin] \
    [expr {round($x1 * $dbu)}] [$box yMax]]
  $blockage setSoft
}

# ==========================================================================
# M7 reservation
# ==========================================================================

# Every third M7 track, counted from the first one inside the core, belongs
# to the other slice. The track grid keeps only the two free tracks of each
# triple, and the router places M7 wires on tracks only.
set m7 [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $m7]
set xs [$grid getGridX]
set ys [$grid getGridY]
set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
set core_left [expr {round($core_x0 * $dbu)}]
foreach x $xs {
  if {$x >= $core_left} {
    set first_reserved $x
    break
  }
}
set step [expr {$reserved_every * $pitch}]
set die_right [[$block getDieArea] xMax]
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $m7]
for {set k 1} {$k < $reserved_every} {incr k} {
  set origin [expr {($first_reserved + $k * $pitch) % $step}]
  set count [expr {($die_right - $origin) / $step + 1}]
  $grid addGridPatternX $origin $count $step
}
$grid addGridPatternY [lindex $ys 0] [llength $ys] [expr {[lindex $ys 1] - [lindex $ys 0]}]
set first_reserved_um [expr {$first_reserved / double($dbu)}]

# ==========================================================================
# Pins
# ==========================================================================

set h_layer [lindex $pin_layers 0]
set v_layer [lindex $pin_layers 1]
set pin_pitch 0.096
set h_track_offset 0.012
set v_track_offset 0.012
set die_x1 [expr {$core_x1 + $margin}]

# Lanes run north to south from lane 0, each lane's 64 bits together, and
# the strobes sit at the south end of the edge.
proc place_lane_pins {bus strobes x} {
  global core_y0 core_y1 pin_pitch h_layer h_track_offset
  set lanes 16
  set lane_pitch [expr {floor(($core_y1 - $core_y0 - 2.0) / $lanes / 0.048) * 0.048}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set top [expr {$core_y1 - 0.5 - $lane * $lane_pitch}]
    for {set bit 0} {$bit < 64} {incr bit} {
      set y [expr {$top - $bit * $pin_pitch}]
      set y [expr {floor(($y - $h_track_offset) / 0.048) * 0.048 + $h_track_offset}]
      place_pin -pin_name "$bus\[[expr {64 * $lane + $bit}]\]" -layer $h_layer \
        -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
    }
  }
  set y [expr {$core_y0 + 0.5}]
  foreach strobe $strobes {
    set y [expr {floor(($y - $h_track_offset) / 0.048) * 0.048 + $h_track_offset}]
    place_pin -pin_name $strobe -layer $h_layer -location [list $x $y] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
  }
}
place_lane_pins in_data  {in_mfs in_fs}   0
place_lane_pins out_data {out_mfs out_fs} $die_x1

# The south edge carries clk at the free slot nearest its middle, the
# register port east of it, towards CM_B, and the resets and scan pins
# west of it. Slots under the south macros and their halos are skipped.
set blocked {}
foreach place $macro_places {
  lassign $place inst row
  if {$row eq "south"} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu) - $macro_halo}] \
                          [expr {[$box xMax] / double($dbu) + $macro_halo}]]
  }
}
set slots {}
for {set x [expr {ceil(($core_x0 - $v_track_offset) / $pin_pitch) * $pin_pitch + $v_track_offset}]} \
    {$x < $core_x1} {set x [expr {$x + $pin_pitch}]} {
  set free 1
  foreach range $blocked {
    if {$x > [lindex $range 0] && $x < [lindex $range 1]} {
      set free 0
    }
  }
  if {$free} {
    lappend slots $x
  }
}
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set clk_slot 0
for {set i 0} {$i < [llength $slots]} {incr i} {
  if {abs([lindex $slots $i] - $middle) < abs([lindex $slots $clk_slot] - $middle)} {
    set clk_slot $i
  }
}

set south_east {}
foreach bus {reg_rdata:32 reg_wdata:32 reg_addr:12} {
  lassign [split $bus :] name width
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend south_east "$name\[$bit\]"
  }
}
set south_east [linsert $south_east 0 mgmt_clk mgmt_rst_n reg_req reg_we reg_ack]
set south_west {rst_n scan_en scan_mode}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend south_west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
if {$clk_slot < [llength $south_west] || $clk_slot + [llength $south_east] >= [llength $slots]} {
  error "the south edge has too few free pin slots around its middle"
}

proc place_south_pin {pin x} {
  global v_layer
  place_pin -pin_name $pin -layer $v_layer -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
}
place_south_pin clk [lindex $slots $clk_slot]
for {set i 0} {$i < [llength $south_east]} {incr i} {
  place_south_pin [lindex $south_east $i] [lindex $slots [expr {$clk_slot + 1 + $i}]]
}
for {set i 0} {$i < [llength $south_west]} {incr i} {
  place_south_pin [lindex $south_west $i] [lindex $slots [expr {$clk_slot - 1 - $i}]]
}

# ==========================================================================
# Taps and halos
# ==========================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ==========================================================================
# Report and checkpoint
# ==========================================================================

set report [open $out_dir/floorplan.rpt w]
puts $report [format "%-26s %10.1f um2" "standard cells" $cell_area]
puts $report [format "%-26s %10.1f um2" "macros" $macro_area]
puts $report [format "%-26s %10.1f x %.1f um" "core" $core_width $core_height]
puts $report [format "%-26s %10.2f" "aspect ratio" [expr {$core_width / $core_height}]]
puts $report [format "%-26s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-26s %10.1f um2" "west cone area" $west_area]
puts $report [format "%-26s %10.1f um2" "east cone area" $east_area]
puts $report [format "%-26s %10d" "ingress registers" [llength $ingress_registers]]
puts $report [format "%-26s %10d" "egress registers" [llength $egress_registers]]
puts $report [format "%-26s %10.1f um" "west regions" $west_width]
puts $report [format "%-26s %10.1f um" "memory field" $field_needed]
puts $report [format "%-26s %10.1f um" "east regions" $east_width]
puts $report [format "%-26s %10.3f um" "first reserved M7 track" $first_reserved_um]
foreach place $macro_places {
  set inst [lindex $place 0]
  set box [$inst getBBox]
  puts $report [format "%-40s %-6s %-3s %8.3f %8.3f" [$inst getName] [lindex $place 1] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report

write_db $out_dir/floorplan.odb
