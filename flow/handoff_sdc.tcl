# ==========================================================================
# handoff_sdc.tcl  Stand-alone constraints of one mode
# ==========================================================================

source flow/settings.tcl
source flow/closure.tcl
source flow/handoff_slack.tcl
set out_dir  $::env(FLOW_DIR)
set view_dir $::env(VIEW_DIR)
set mode     $::env(VIEW_MODE)
file mkdir $view_dir

# SS, TT and FF are loaded together as in the final stage, so that
# at_mean_arrival picks the same reference register as the final report.
open_corners $out_dir/final.odb {SS TT FF}
foreach scene [sta::scenes] {
  read_spef -corner $scene $out_dir/final.spef
}

# ==========================================================================
# Working constraints
# ==========================================================================

unset -nocomplain ::env(PXC_TEST_PINS)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file

set channel [open $view_dir/handoff_sdc_$mode.rpt w]
write_slack_tables $channel "$mode, final layout, working SDC"
close $channel

# ==========================================================================
# Written constraints
# ==========================================================================

set written $view_dir/${design}_${mode}_written.sdc
write_sdc -no_timestamp $written

set rule "# [string repeat = 74]"
set notes [dict create \
  set_input_delay "Port budgets count from the clock arrival at the reference register,\n# the one nearest its clock's mean arrival at SS, TT and FF." \
  set_max_delay "clk and mgmt_clk are asynchronous and every crossing is synchronized\n# or held stable, so only the spread between bits is bounded, to one\n# period of the faster clock. Each reset is released through a\n# synchronizer and is bounded to one period of its own clock." \
  set_false_path "No hold check between the unrelated clocks, nor from the\n# asynchronous resets." \
  set_case_analysis [dict get {
    func  "Functional mode holds scan_en, scan_mode and the scan inputs low."
    shift "Shift mode holds scan_en and scan_mode high."
  } $mode]]

set channel [open $written]
set lines [split [string trimright [read $channel]] \n]
close $channel

# write_sdc opens with a banner of its own, and it repeats a library's
# derates once a corner in an order that changes from run to run, so the
# derates are sorted to keep the file equal to its committed copy.
if {![string match "*Created by write_sdc*" [lindex $lines 1]]} {
  error "$written does not open with the banner of write_sdc"
}
set text "$rule\n# ${design}_$mode.sdc  Constraints in $mode, written by make handoff\n$rule\n"
set derates {}
foreach line [concat [lrange $lines 3 end] [list ""]] {
  set command [lindex [split $line] 0]
  if {$command eq "set_timing_derate"} {
    lappend derates $line
    continue
  }
  if {[llength $derates]} {
    append text [join [lsort -unique $derates] \n]\n
    set derates {}
  }
  if {[regexp {^#{20,}$} $line]} {
    append text $rule\n
    continue
  }
  if {[dict exists $notes $command]} {
    append text "\n# [dict get $notes $command]\n"
    dict unset notes $command
  }
  append text $line\n
}
set text [string trimright $text]\n

set channel [open $view_dir/${design}_$mode.sdc w]
puts -nonewline $channel $text
close $channel
file delete $written
