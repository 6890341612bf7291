# ==========================================================================
# views.tcl  Abstract and timing view of the final block
# ==========================================================================

source flow/settings.tcl
source flow/closure.tcl
set out_dir  $::env(FLOW_DIR)
set view_dir $::env(VIEW_DIR)
set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
file mkdir $view_dir

# One corner a session, since with several loaded the fast view takes the
# slow clock-to-output and hides hold at the top.
open_corners $out_dir/final.odb [list $corner]
read_spef $out_dir/final.spef

# ==========================================================================
# Abstract
# ==========================================================================

# Every occupied layer is obstructed whole except M7, whose obstructions
# are the drawn shapes alone, so the reserved M7 tracks stay open to the
# top's buses.
proc obstruction_lines {file layer} {
  set channel [open $file]
  set lines {}
  set inside 0
  set taken 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set taken [expr {$name eq $layer}]
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
      set taken 0
    }
    if {$taken} {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

if {$corner eq "SS" && $mode eq "func"} {
  set whole $view_dir/${design}_whole.lef
  set drawn $view_dir/${design}_drawn.lef
  write_abstract_lef -bloat_occupied_layers $whole
  write_abstract_lef -bloat_factor 0 $drawn
  set open_layer [lindex $signal_layers 1]
  set drawn_lines [obstruction_lines $drawn $open_layer]
  if {![llength $drawn_lines]} {
    error "the drawn abstract has no $open_layer obstruction"
  }
  set whole_lines [obstruction_lines $whole $open_layer]

  set channel [open $whole]
  set text [read $channel]
  close $channel
  set at [string first [join $whole_lines \n] $text]
  if {$at < 0 || [llength $whole_lines] != 2} {
    error "the whole abstract's $open_layer obstruction is not one rectangle"
  }
  set text [string replace $text $at [expr {$at + [string length [join $whole_lines \n]] - 1}] [join $drawn_lines \n]]
  set rule [string repeat = 74]
  set channel [open $view_dir/$design.lef w]
  puts $channel "# $rule\n# $design.lef  Abstract of the final block, written by make handoff\n# $rule\n"
  puts -nonewline $channel $text
  close $channel
  file delete $whole $drawn
}

# ==========================================================================
# Timing model
# ==========================================================================

# One model a mode, with the test pins held as the mode's constraints hold
# them: low in func, where the scan ports have no arcs, and high in shift,
# where scan_in and scan_out are timed against their clocks. The SDC's
# input driver is left out, since the model would count it into every arc
# and the top adds its own.
set channel [open $sdc_file]
set constraints [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $constraints "" constraints
set view_sdc $view_dir/${design}_view.sdc
set channel [open $view_sdc w]
puts $channel $constraints
close $channel

unset -nocomplain ::env(PXC_TEST_PINS)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $view_sdc

# With the test enable held high, the kit's clock gate selects arcs that
# carry falling delays only, and the timer then drops the rising edge of
# every gated clock, so the chains that end behind a clock gate would have
# no arc to scan_out. The gates' test enables are left unknown instead,
# which passes both edges as the gate does in shift.
if {$mode eq "shift"} {
  set clock_gates [get_cells -hierarchical -filter "ref_name=~ICG*"]
  set_logic_dc [get_pins -of_objects $clock_gates -filter "lib_pin_name==SE"]
}

set name [string tolower $corner]
if {$mode ne "func"} {
  set name ${mode}_$name
}
set model $view_dir/${design}_${name}_model.lib
write_timing_model -library_name ${design}_$name -cell_name $design $model

set channel [open $model]
set text [read $channel]
close $channel
set rule [string repeat = 74]
set channel [open $view_dir/${design}_$name.lib w]
puts $channel "/* $rule\n   ${design}_$name.lib  Timing model in $mode at $corner, written by make handoff\n   $rule */\n"
puts -nonewline $channel $text
close $channel
file delete $model
