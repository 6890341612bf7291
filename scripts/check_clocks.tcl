# ==========================================================================
# check_clocks.tcl  Clock arrival at the port registers, SS and FF
# ==========================================================================

source flow/settings.tcl
source flow/closure.tcl

set failures {}

proc verdict {name ok detail} {
  global failures
  puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    lappend failures $name
  }
}

proc finish {} {
  global failures
  if {[llength $failures]} {
    puts "check_clocks: [llength $failures] failed: $failures"
    exit 1
  }
  puts "check_clocks: all passed"
  exit 0
}

# ==========================================================================
# Corners
# ==========================================================================

set database   $::env(FINAL_DB)
set parasitics $::env(FINAL_SPEF)
set report     $::env(CLOCKS_REPORT)

if {![file isfile $database] || [catch {open_corners $database {SS FF}} message]} {
  verdict corners 0 "cannot open $database with the SS and FF views"
  finish
}

# A SPEF read into one corner leaves the other unannotated without a
# warning, so every driver is checked at each corner.
set drivers [get_pins -hierarchical * -filter "direction == output"]
foreach port [get_ports -filter "direction == input"] {
  lappend drivers [sta::get_port_pin $port]
}
set extracted {}
foreach corner {ss ff} {
  if {[catch {read_spef -corner $corner $parasitics} message]} {
    verdict parasitics_$corner 0 $message
    continue
  }
  set scene [sta::find_scene $corner]
  set annotated 0
  foreach pin $drivers {
    incr annotated [sta::parasitics_annotated $pin $scene]
  }
  set complete [expr {$annotated > 0 && $annotated == [llength $drivers]}]
  verdict parasitics_$corner $complete "$annotated of [llength $drivers] drivers annotated from [file tail $parasitics]"
  if {$complete} {
    lappend extracted $corner
  }
}

# ==========================================================================
# Constraints
# ==========================================================================

# open_corners leaves the test pins free for repair. Without that flag
# the SDC reads as func, with scan_en and scan_mode held at 0.
unset -nocomplain ::env(PXC_TEST_PINS)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file

# ==========================================================================
# Delayed port register
# ==========================================================================

# The failing case of this check: two delay cells go in front of the
# clock pin of the first register behind one input port, in this session
# only. The new nets carry no parasitics, so the shift is cell delay alone.
if {[info exists ::env(CLOCK_DELAY_PORT)]} {
  set registers {}
  foreach cell [get_fanout -from [get_ports $::env(CLOCK_DELAY_PORT)] -endpoints_only -flat -only_cells] {
    lappend registers [list [get_full_name $cell] $cell]
  }
  if {![llength $registers]} {
    verdict clock_delay 0 "no register behind $::env(CLOCK_DELAY_PORT)"
    finish
  }
  set register [lindex [lsort -index 0 $registers] 0 1]
  set clock_pin [get_pins -of_objects $register -filter "is_clock"]
  foreach stage {1 2} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $clock_pin -buffer_name clock_delay_$stage
  }
  puts "Clock pin [get_full_name $clock_pin] delayed by two HB4xp67 cells in this session"
}

# ==========================================================================
# Clock arrivals
# ==========================================================================

file mkdir [file dirname $report]
set channel [open $report w]
report_clock_arrivals $channel
close $channel
set channel [open $report]
set table [split [string trimright [read $channel]] \n]
close $channel

puts "\nClock arrival in ps (ports and macros: farthest from the mean)"
puts [join $table \n]
puts ""

# Port registers by clock, so that a clock without any fails rather than
# passing on an empty set.
set port_limit 30
set port_count {}
foreach pin [port_registers] {
  foreach clock [get_property [sta::find_pin $pin] clocks] {
    dict incr port_count [get_full_name $clock]
  }
}

foreach clock {clk mgmt_clk} {
  set count [expr {[dict exists $port_count $clock] ? [dict get $port_count $clock] : 0}]
  foreach corner {ss ff} {
    set name ports_${clock}_$corner
    set row [lsearch -inline -regexp $table "^$clock +$corner "]
    if {$row eq ""} {
      verdict $name 0 "$clock reaches no register at $corner"
      continue
    }
    if {$corner ni $extracted} {
      verdict $name 0 "not judged without parasitics at $corner"
      continue
    }
    lassign $row - - sinks mean minimum maximum skew ports macros
    verdict $name [expr {$count > 0 && $ports <= $port_limit}] \
      "$count port registers within $ports ps of the mean ($mean ps over $sinks sinks), limit $port_limit ps"
  }
}

finish
