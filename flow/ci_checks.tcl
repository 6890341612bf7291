# ==========================================================================
# ci_checks.tcl  Constraint, macro and supply checks after stitching
# ==========================================================================

source flow/settings.tcl
set out_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
read_db $out_dir/scan.odb
suppress_message STA 1212
foreach lib [concat [corner_libs SS $repair_flavors] $macro_libs] {
  read_liberty $lib
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  puts [format "%s  %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# ==========================================================================
# Constraints
# ==========================================================================

# The SDC is read as the flow reads it, with the test pins free, or in the
# mode that SIGNOFF_MODE names. Every name in it must match an object of the
# stitched netlist.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(PXC_TEST_PINS) free
}
sta::redirect_string_begin
read_sdc $sdc_file
set messages [sta::redirect_string_end]
set unmatched [regexp -all -inline {\[WARNING STA-\d+\][^\n]*} $messages]
verdict sdc_names [expr {[llength $unmatched] == 0}] "[llength $unmatched] warnings while reading"
foreach line $unmatched {
  puts "      $line"
}

# With scan_en held at 1, OpenSTA passes no edge through the clock gates,
# so their registers show as unconstrained in shift. Sign-off's own timer
# times them, and the early run judges that mode.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
  puts "SKIP  check_setup              gated registers are untimed in OpenSTA with scan_en held"
} else {
  sta::redirect_string_begin
  set clean [check_setup -verbose]
  set messages [sta::redirect_string_end]
  verdict check_setup $clean [expr {$clean ? "clean" : [lindex [split [string trim $messages] \n] 0]}]
  if {!$clean} {
    puts $messages
  }
}

# ==========================================================================
# Macros
# ==========================================================================

set core [$block getCoreArea]
set m4_pitch 48
set site_width 54
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || [$box yMin] % $m4_pitch != 0} {
    lappend problems "$name is off the placement grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $problems] == 0 && [llength $macros] > 0}] "[llength $macros] macros, [llength $problems] problems"
foreach line $problems {
  puts "      $line"
}

# ==========================================================================
# Supplies
# ==========================================================================

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "      [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
verdict supply_pins [expr {$open_pins == 0}] "$open_pins pins off their supply"

# Cells are not legalized yet, so the grid check leaves their rail contacts
# to the placed stages.
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning -error_file $out_dir/ci_grid_$net.rpt} message]}]
  verdict grid_$net $ok [expr {$ok ? "connected" : $message}]
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
