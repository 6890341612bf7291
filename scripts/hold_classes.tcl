# ==========================================================================
# hold_classes.tcl  Hold buffers counted by endpoint class
# ==========================================================================

source flow/settings.tcl
source flow/closure.tcl
set out $::env(HOLD_OUT)
file mkdir $out
open_corners $::env(HOLD_DB)
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(HOLD_SPEF)
  }
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]

# ==========================================================================
# Chains of hold buffers and the pins they end on
# ==========================================================================

# Names without escapes, and patterns that match them literally.
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc literal {name} {
  set name [plain $name]
  set at [string last / $name]
  set inst [string range $name 0 [expr {$at - 1}]]
  return "[string map {[ \\[ ] \\]} $inst][string range $name $at end]"
}

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Sinks below a hold buffer, through further hold buffers.
proc chain_ends {inst} {
  set ends {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set net [[output_iterm $current] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend queue $load
      } elseif {[[$load getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$load getMaster] getName]]} {
        lappend ends [plain "[$load getName]/[[$iterm getMTerm] getName]"]
      } else {
        set pin [get_pins [literal "[$load getName]/[[$iterm getMTerm] getName]"]]
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
          lappend ends [plain [get_full_name $end]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
  }
  return $ends
}

# ==========================================================================
# Endpoint classes
# ==========================================================================

proc port_class {name} {
  if {[string match in_* $name]} { return lane_input }
  if {[string match reg_* $name]} { return register_input }
  if {[string match scan_in* $name]} { return scan_port }
  if {[string match scan_* $name]} { return test_control }
  if {[string match *rst_n $name]} { return reset }
  return other_port
}

proc endpoint_class {end} {
  set pin [get_pins -quiet [literal $end]]
  if {$pin eq ""} {
    return output_port
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  if {$master eq "fakeregfile_128x64"} {
    switch -glob $port {
      wdata_in* { return memory_write_data }
      waddr_in* { return memory_write_address }
      raddr_in* { return memory_read_address }
      default   { return memory_enable }
    }
  }
  if {$master eq "fakeram7_64x256"} {
    switch -glob $port {
      wd_in*   { return cm_write_data }
      addr_in* { return cm_address }
      default  { return cm_enable }
    }
  }
  if {$port eq "SI"} { return scan_input }
  if {$port eq "SE"} { return scan_enable }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  set classes {}
  foreach start $starts {
    if {[get_property -quiet $start direction] ne "" && [llength [get_ports -quiet [get_full_name $start]]]} {
      lappend classes [port_class [get_full_name $start]]
    }
  }
  set classes [lsort -unique $classes]
  if {[llength $classes] == 1} {
    return [lindex $classes 0]
  }
  if {[llength $classes] > 1} {
    return mixed_port
  }
  return register
}

set ends_of {}
set class_of_end {}
set buffers_of_class {}
set masters_of_class {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set classes {}
  foreach end [chain_ends $inst] {
    if {![dict exists $class_of_end $end]} {
      dict set class_of_end $end [endpoint_class $end]
    }
    lappend classes [dict get $class_of_end $end]
  }
  set classes [lsort -unique $classes]
  set class [join $classes +]
  dict incr buffers_of_class $class
  dict incr masters_of_class "$class [[$inst getMaster] getName]"
}

# One line per endpoint: class, pin; the path report follows in JSON.
set channel [open $out/endpoints.tsv w]
dict for {end class} $class_of_end {
  puts $channel "$class\t$end"
}
close $channel

set channel [open $out/classes.txt w]
puts $channel [format "%-22s %8s" class buffers]
set total 0
dict for {class count} $buffers_of_class {
  puts $channel [format "%-22s %8d" $class $count]
  incr total $count
}
puts $channel [format "%-22s %8d" total $total]
puts $channel "\nBuffer masters by class"
dict for {key count} $masters_of_class {
  puts $channel [format "%-48s %8d" $key $count]
}
close $channel

# ==========================================================================
# Hold paths at FF to every endpoint
# ==========================================================================

set pins {}
dict for {end class} $class_of_end {
  if {$class ne "output_port"} {
    lappend pins [get_pins [literal $end]]
  }
}
report_checks -path_delay min -scenes ff -to $pins -endpoint_path_count 1 -group_path_count 100000 \
  -unique_paths_to_endpoint -format json > $out/paths_ff.json
puts "hold_classes: [llength $pins] endpoints, $total buffers; see $out"
