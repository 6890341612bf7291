# ==========================================================================
# scan_replace.tcl  Scan flops in place of plain flops
# ==========================================================================

source flow/settings.tcl
set out_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
read_db $out_dir/pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ==========================================================================
# Shift input tie
# ==========================================================================

# Every scan input is tied low until the chains are stitched after global
# placement.
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_inst [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie_inst findITerm [lindex $tie_low 1]] connect $tie_net

# ==========================================================================
# Clock gate test enables
# ==========================================================================

# Synthesis ties the test enable of inferred gates low; every gate must
# pass the clock while scan_en is asserted.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && $net eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}

# ==========================================================================
# Flop swap
# ==========================================================================

# The kit's scan flop has only QN, like DFFHQN, and the same drive steps.
# scan_replace crashes on this kit, so the swap is made in the database.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  incr swapped
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set report [open $out_dir/scan_replace.rpt w]
puts $report [format "%-30s %6d" "flops swapped" $swapped]
puts $report [format "%-30s %6d" "clock gates enabled" $gates]
puts $report [format "%-30s %6d" "flops left out" [llength $kept]]
foreach line $kept {
  puts $report "  $line"
}
close $report

write_db $out_dir/scan_replace.odb
