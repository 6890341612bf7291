# ==========================================================================
# closure.tcl  Corners and settings of clock tree, routing and final
# ==========================================================================

# ==========================================================================
# Corners
# ==========================================================================

# Setup is repaired at SS and hold at SS and FF. The memory views are
# typical only, so they serve at every corner.
set closure_corners {SS FF}

# The kit ships a second FF view of the RVT SIMPLE group, dated 250407;
# the sign-off views are the 211120 ones, like every other group.
proc corner_view {corner} {
  global repair_flavors macro_libs
  set libs [lsearch -all -inline -not [corner_libs $corner $repair_flavors] *_250407.*]
  return [concat $libs $macro_libs]
}

# ==========================================================================
# Clock tree
# ==========================================================================

set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set macro_clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer  M5

# The memories' 50 ps hold under their 10% derate needed about 1,300 hold
# buffers on the write data and read addresses when they were clocked with
# the registers. Their clock pins are fed from this level of the register
# tree instead, which puts most of them 13 to 43 ps at SS ahead of the
# registers' mean. The memory input paths have about 390 ps of setup slack at SS, and
# the read paths gain what the inputs give.
set macro_clock_level 3

# ==========================================================================
# Hold repair
# ==========================================================================

# With a zero minimum input delay from the mean arrival, the lane and
# register inputs need about 31 ps at FF beyond a plain port buffer, which
# took 3.7 buffers a bit. Their port buffers become delay cells instead.
set port_delay_cell HB4xp67_ASAP7_75t_R
set delayed_inputs  {in_* reg_req reg_we reg_addr[*] reg_wdata[*]}

# Hold repair may use the delay cells, which the platform's list bars with
# the other weak cells, so that one cell stands where a string of buffers
# would.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc repair_hold {margin} {
  global dont_use hold_cells
  foreach pattern $hold_cells {
    unset_dont_use [get_lib_cells */$pattern]
  }
  repair_timing -hold -hold_margin $margin
  set_dont_use $dont_use
}

set hold_margin       5

# Extracted routes moved hold by 6 to 8 ps from the global-route estimate
# in run 0010, and the slew of long nets by up to 16%, so the repair at
# global route keeps these margins.
set route_hold_margin 8
set route_slew_margin 20

# ==========================================================================
# Routing
# ==========================================================================

set clock_layers      M4-M7
set layer_adjustment  0.25
# Fill needs a filler of each implant that the rows hold.
set fill_cells {}
foreach tag {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
set rcx_rules         $platform/rcx_patterns.rules

# Global route stops the flow below this slack (ps) at any corner.
set route_slack_floor -50

# ==========================================================================
# Sessions
# ==========================================================================

# Every stage after placement opens its checkpoint with both corners; the
# SDC is read by the stage itself, once the parasitics are known.
proc open_corners {odb {corners ""}} {
  global platform closure_corners clock_wire_layer
  if {$corners eq ""} {
    set corners $closure_corners
  }
  set_thread_count $::env(THREADS)
  read_db $odb
  suppress_message STA 1212
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach lib [corner_view $corner] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
  set ::env(PXC_TEST_PINS) free
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
}

# ==========================================================================
# Reports
# ==========================================================================

# Clock pins of the registers behind the lane and register ports. The
# test ports and resets are left out, since with the test pins free they
# reach every register.
proc port_registers {} {
  set inputs  [get_ports {in_* reg_req reg_we reg_addr[*] reg_wdata[*]}]
  set outputs [get_ports {out_* reg_ack reg_rdata[*]}]
  set cells [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
                    [get_fanin -to $outputs -startpoints_only -flat -only_cells]]
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "is_clock"] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}

# Arrival at each register and macro clock pin, by clock and corner, with
# the spread of the port registers and macros around the registers' mean.
proc report_clock_arrivals {channel} {
  set at_ports {}
  foreach pin [port_registers] {
    dict set at_ports $pin 1
  }
  set macro_pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "is_memory||is_macro"] -filter "is_clock"] {
    lappend macro_pins $pin
  }
  puts $channel [format "%-9s %-6s %7s %9s %9s %9s %9s %9s %9s" clock corner sinks mean min max skew ports macros]
  set slews {}
  foreach clock {clk mgmt_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set slew 0.0
    dict for {pin corners} $pins {
      set vertex [lindex [$pin vertices] 0]
      set slew [expr {max($slew, [$vertex slew rise max], [$vertex slew fall max])}]
    }
    lappend slews $clock [expr {$slew * 1e12}]
    dict for {corner mean} $means {
      set times {}
      set port_off 0.0
      dict for {pin corners} $pins {
        set time [dict get $corners $corner]
        lappend times $time
        if {[dict exists $at_ports [get_full_name $pin]]} {
          set port_off [expr {max($port_off, abs($time - $mean))}]
        }
      }
      set macro_off {}
      foreach pin $macro_pins {
        set vertex [lindex [$pin vertices] 0]
        set found [::clock_arrival::at_vertex $vertex rise]
        if {[dict exists $found $clock $corner]} {
          set off [expr {[dict get $found $clock $corner] - $mean}]
          if {$macro_off eq "" || abs($off) > abs($macro_off)} {
            set macro_off $off
          }
        }
      }
      set macro_text -
      if {$macro_off ne ""} {
        set macro_text [format %+.1f [expr {$macro_off * 1e12}]]
      }
      puts $channel [format "%-9s %-6s %7d %9.1f %9.1f %9.1f %9.1f %9.1f %9s" $clock $corner [llength $times] \
        [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] \
        [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e12}] [expr {$port_off * 1e12}] $macro_text]
    }
  }
  puts $channel "\nRegister clock pin slew in ps, worst of the loaded corners"
  foreach {clock slew} $slews {
    puts $channel [format "%-9s %6.1f" $clock $slew]
  }
}

proc report_slack_table {channel} {
  puts $channel [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach scene [sta::scenes] {
    set row [list $scene]
    foreach side {max min} {
      lappend row [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      lappend row [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    puts $channel [format "%-6s %10.1f %10.1f %10.1f %10.1f" {*}$row]
  }
}

# Cell counts leave out taps, fill and decaps, as in the placement report.
proc report_cell_counts {channel} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 "clock buffers" 0 "hold buffers" 0 SLVT 0]
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    dict incr counts cells
    set area [expr {$area + $size}]
    if {[string match clkbuf* [$inst getName]]} {
      dict incr counts "clock buffers"
    } elseif {[string match hold* [$inst getName]]} {
      dict incr counts "hold buffers"
    }
    if {[string match *_SL [$master getName]]} {
      dict incr counts SLVT
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  dict for {kind count} $counts {
    puts $channel [format "%-24s %10d" $kind $count]
  }
  puts $channel [format "%-24s %10.1f um2" "cell area" $area]
  puts $channel [format "%-24s %10.1f %%" "utilization" [expr {100.0 * ($area + $macro_area) / $core_area}]]
}

# Arrival at the port registers by group, against the registers' mean.
proc report_port_groups {channel} {
  set groups [list ingress [get_fanout -from [get_ports {in_*}] -endpoints_only -flat -only_cells] \
                   egress [get_fanin -to [get_ports {out_*}] -startpoints_only -flat -only_cells]]
  puts $channel [format "%-9s %-6s %7s %9s %9s" group corner flops earliest latest]
  foreach corner [string tolower $::closure_corners] {
    set mean [mean_clock_arrival clk $corner]
    foreach {group cells} $groups {
      set offsets {}
      foreach pin [get_pins -of_objects $cells -filter "is_clock"] {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $times clk $corner]} {
          lappend offsets [expr {[dict get $times clk $corner] * 1e12 - $mean}]
        }
      }
      puts $channel [format "%-9s %-6s %7d %+9.1f %+9.1f" $group $corner [llength $offsets] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }
}

proc report_closure {file title} {
  set channel [open $file w]
  puts $channel "$title\n"
  report_cell_counts $channel
  puts $channel ""
  puts $channel "Clock arrival in ps (ports and macros: farthest from the mean)"
  report_clock_arrivals $channel
  puts $channel "\nLane port registers against the mean in ps"
  report_port_groups $channel
  puts $channel "\nSlack in ps, test pins free"
  report_slack_table $channel
  close $channel
}
