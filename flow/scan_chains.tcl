# ==========================================================================
# scan_chains.tcl  Scan chains stitched by placed location
# ==========================================================================

source flow/settings.tcl
set out_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
read_db $out_dir/global_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set core_chains 15
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]

# ==========================================================================
# Domains and synchronizers
# ==========================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, through buffers and clock gates.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# The register behind a data pin, through buffers and inverters only.
proc source_register {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set domain [dict create]
foreach inst $flops {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk mgmt_clk}} {
    error "[$inst getName] is clocked from '$root'"
  }
  dict set domain $inst $root
}

# A first synchronizer stage takes its data straight from a register of the
# other domain. No chain may end on one, since scan_out would then carry an
# unsynchronized crossing.
set first_stages {}
foreach inst $flops {
  set source [source_register [[$inst findITerm D] getNet]]
  if {$source ne "NULL" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
    dict set first_stages $inst 1
  }
}

# ==========================================================================
# Ordering by location
# ==========================================================================

# Flops of a stripe run south to north in rows of about 2 um, alternating
# direction from row to row.
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / 2000}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Flops behind a clock gate hang on a branch of their own, which the tree
# balances against the free-running registers only to within about 60 ps.
# Each stripe therefore takes the free-running flops first and then those
# of each gate as one run, so that a chain crosses between branches once
# per gate rather than at many neighbours, each crossing needing hold delay.
proc clock_gate_of {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

proc by_clock_gate {insts} {
  set groups [dict create "" {}]
  foreach inst $insts {
    dict lappend groups [clock_gate_of $inst] $inst
  }
  set ordered {}
  foreach gate [lsort [dict keys $groups]] {
    lappend ordered {*}[serpentine [dict get $groups $gate]]
  }
  return $ordered
}

set core_flops {}
set mgmt_flops {}
foreach inst $flops {
  if {[dict get $domain $inst] eq "clk"} {
    lappend core_flops [list [lindex [$inst getLocation] 0] $inst]
  } else {
    lappend mgmt_flops $inst
  }
}
set core_flops [lsort -integer -index 0 $core_flops]

set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  set stripe {}
  foreach item [lrange $core_flops $first $last] {
    lappend stripe [lindex $item 1]
  }
  lappend chains [by_clock_gate $stripe]
}
lappend chains [by_clock_gate $mgmt_flops]

# ==========================================================================
# Stitching
# ==========================================================================

proc port_load_net {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The output port's own net, or the input of its port buffer, gets a net of
# its own driven by the gate.
proc port_driver_pin {name net} {
  global block
  set port_net [[$block findBTerm $name] getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [llength [$port_net getITerms]] == 1} {
      set input [$inst findITerm A]
      $input disconnect
      $input connect $net
      return
    }
  }
  [$block findBTerm $name] connect $net
}

set scan_mode [port_load_net scan_mode]
set report [open $out_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %-40s %s" chain domain flops first last]

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  for {set turn 0} {$turn < [llength $members] && [dict exists $first_stages [lindex $members end]]} {incr turn} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }
  if {[dict exists $first_stages [lindex $members end]]} {
    error "chain $chain holds only first synchronizer stages"
  }

  set previous [port_load_net "scan_in\[$chain\]"]
  foreach inst $members {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $gated
  $gate setLocation {*}[[lindex $members end] getLocation]
  $gate setPlacementStatus PLACED
  port_driver_pin "scan_out\[$chain\]" $gated

  puts $report [format "%-6d %-9s %6d  %-40s %s" $chain [dict get $domain [lindex $members 0]] \
    [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

set tie [$block findInst scan_tie_low]
if {$tie ne "NULL"} {
  set tie_net [$block findNet scan_tie_low]
  if {[llength [$tie_net getITerms]] > 1} {
    error "scan inputs are still tied low"
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
}

# Synthesis tied scan_out low. A tie cell left driving only the old net
# would be written into the netlist beside the gated output.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $out_dir/scan.odb
