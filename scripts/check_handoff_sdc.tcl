# ==========================================================================
# check_handoff_sdc.tcl  Hand-off SDC timed on the hand-off netlist
# ==========================================================================

source flow/settings.tcl
source flow/closure.tcl
source flow/handoff_slack.tcl

set mode        $::env(HANDOFF_MODE)
set constraints $::env(HANDOFF_SDC)
set netlist     $::env(HANDOFF_NETLIST)
set parasitics  $::env(HANDOFF_SPEF)
set reference   $::env(HANDOFF_REFERENCE)
set report      $::env(HANDOFF_REPORT)
set tolerance   0.5

set failures {}

proc verdict {name ok detail} {
  global failures
  puts [format "%s  %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    lappend failures $name
  }
}

proc finish {} {
  global failures mode
  if {[llength $failures]} {
    puts "check_handoff_sdc $mode: [llength $failures] failed: $failures"
    exit 1
  }
  puts "check_handoff_sdc $mode: all passed"
  exit 0
}

# Rows that differ: both slacks within the tolerance, or the same word
proc differing {expected measured} {
  global tolerance
  set keys [lsort -unique [concat [dict keys $expected] [dict keys $measured]]]
  set differ {}
  foreach key $keys {
    if {![dict exists $expected $key] || ![dict exists $measured $key]} {
      lappend differ $key
      continue
    }
    foreach want [dict get $expected $key] got [dict get $measured $key] {
      if {[string is double -strict $want] && [string is double -strict $got]} {
        set same [expr {abs($want - $got) <= $tolerance}]
      } else {
        set same [expr {$want eq $got}]
      }
      if {!$same} {
        lappend differ $key
        break
      }
    }
  }
  return $differ
}

# ==========================================================================
# Plain SDC
# ==========================================================================

# A name may hold $ (as in _DFF_P_ cells) only inside braces, where no
# reader substitutes it.
if {![file isfile $constraints]} {
  verdict plain 0 "no file $constraints"
  finish
}
set channel [open $constraints]
set logic {}
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^\s*#} $line]} continue
  regsub -all {\{[^{}]*\}} $line {} bare
  if {[regexp {^\s*(source|set|unset|array|if|foreach|for|while|proc|namespace|global|eval|expr)\s} $bare]
      || [regexp {\$|env\(} $bare]} {
    lappend logic $number
  }
}
close $channel
if {[llength $logic]} {
  verdict plain 0 "[file tail $constraints]: Tcl logic, a variable or the environment on [llength $logic] lines ([join [lrange $logic 0 4] {, }] ...)"
} else {
  verdict plain 1 "[file tail $constraints]: $number lines, no Tcl logic, variable or environment"
}

# ==========================================================================
# Netlist and parasitics
# ==========================================================================

set_thread_count $::env(THREADS)
suppress_message STA 1212
define_corners ss tt ff
foreach corner {SS TT FF} {
  foreach lib [corner_view $corner] {
    read_liberty -corner [string tolower $corner] $lib
  }
}

# OpenROAD links a netlist only against LEF masters, so the kit's LEFs
# are read. No layout of the block is.
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[catch {read_verilog $netlist; link_design $design} message]} {
  verdict netlist 0 $message
  finish
}
verdict netlist 1 "[file tail $netlist] linked, [llength [get_cells *]] instances"

set drivers [get_pins -hierarchical * -filter "direction == output"]
foreach port [get_ports -filter "direction == input"] {
  lappend drivers [sta::get_port_pin $port]
}
foreach corner {ss tt ff} {
  if {[catch {read_spef -corner $corner $parasitics} message]} {
    verdict parasitics_$corner 0 $message
    continue
  }
  set scene [sta::find_scene $corner]
  set annotated 0
  foreach pin $drivers {
    incr annotated [sta::parasitics_annotated $pin $scene]
  }
  verdict parasitics_$corner [expr {$annotated > 0 && $annotated == [llength $drivers]}] \
    "$annotated of [llength $drivers] drivers annotated from [file tail $parasitics]"
}

# ==========================================================================
# Constraints
# ==========================================================================

if {[catch {read_sdc $constraints} message]} {
  verdict constraints 0 $message
  finish
}
verdict constraints 1 "[file tail $constraints] read"

file mkdir [file dirname $report]
set channel [open $report w]
write_slack_tables $channel "$mode, hand-off netlist, [file tail $constraints]"
close $channel

# ==========================================================================
# Against the final layout
# ==========================================================================

if {![file isfile $reference]} {
  verdict reference 0 "no file $reference"
  finish
}
set expected [read_slack_tables $reference]
set measured [read_slack_tables $report]

proc family_rows {tables family} {
  dict filter [dict get $tables family] script {key columns} {
    expr {[lindex $key 0] eq $family}
  }
}

# The whole design and each port family, at every corner
foreach family [concat all [dict keys $port_families]] {
  set want [family_rows $expected $family]
  set got  [family_rows $measured $family]
  set detail {}
  foreach corner {ss ff} {
    if {[dict exists $got [list $family $corner]]} {
      lassign [dict get $got [list $family $corner]] setup hold
      lappend detail "$corner $setup/$hold"
    }
  }
  set corners {}
  foreach key [differing $want $got] {
    lappend corners [lindex $key 1]
  }
  verdict $family [expr {[dict size $want] > 0 && ![llength $corners]}] \
    "setup/hold [join $detail {, }]; [llength $corners] of [dict size $want] corners differ [join $corners {, }]"
}

set differ [differing [dict get $expected port] [dict get $measured port]]
verdict ports [expr {[dict size [dict get $expected port]] > 0 && ![llength $differ]}] \
  "[dict size [dict get $measured port]] ports timed, [llength $differ] differ [join [lrange $differ 0 5] { }]"

set differ [differing [dict get $expected held] [dict get $measured held]]
verdict held [expr {![llength $differ]}] \
  "[dict size [dict get $measured held]] ports held, [llength $differ] differ [join [lrange $differ 0 5] { }]"

# ==========================================================================
# Against the final report
# ==========================================================================

# The final stage reports func alone, with the test pins held.
if {[info exists ::env(FINAL_REPORT)]} {
  set section "Slack in ps, $mode"
  set lines {}
  if {[file isfile $::env(FINAL_REPORT)]} {
    set channel [open $::env(FINAL_REPORT)]
    set lines [split [read $channel] \n]
    close $channel
  }
  set at [lsearch -exact $lines $section]
  set flow_slack {}
  if {$at >= 0} {
    foreach line [lrange $lines [expr {$at + 1}] [expr {$at + 4}]] {
      if {[llength $line] == 5 && [lindex $line 0] in {ss ff}} {
        lassign $line corner setup - hold -
        dict set flow_slack [list all $corner] [list $setup $hold]
      }
    }
  }
  set own {}
  foreach corner {ss ff} {
    if {[dict exists $measured family [list all $corner]]} {
      dict set own [list all $corner] [dict get $measured family [list all $corner]]
    }
  }
  set differ [differing $flow_slack $own]
  verdict final_report [expr {[dict size $flow_slack] == 2 && ![llength $differ]}] \
    "'$section' of [file tail $::env(FINAL_REPORT)]: [dict values $flow_slack], here [dict values $own]"
}

finish
