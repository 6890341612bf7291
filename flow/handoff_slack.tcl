# ==========================================================================
# handoff_slack.tcl  Slack by port family and by port
# ==========================================================================

set port_families {
  lane_data_in     {-from {in_data[*]}}
  lane_strobe_in   {-from {in_fs in_mfs}}
  lane_data_out    {-to   {out_data[*]}}
  lane_strobe_out  {-to   {out_fs out_mfs}}
  register_in      {-from {reg_req reg_we reg_addr[*] reg_wdata[*]}}
  register_out     {-to   {reg_ack reg_rdata[*]}}
  scan_in          {-from {scan_in[*]}}
  scan_out         {-to   {scan_out[*]}}
  test_control     {-from {scan_en scan_mode}}
  reset            {-from {rst_n mgmt_rst_n}}
}

# Worst slack in ps of the paths from or to some ports, or - for none
proc family_slack {direction ports side scene} {
  set worst ""
  foreach end [find_timing_paths $direction [get_ports $ports] -path_delay $side -scenes $scene \
                 -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return -
  }
  return [format %.1f $worst]
}

proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return -
  }
  return [format %.1f $slack]
}

# ==========================================================================
# Tables
# ==========================================================================

# Ports held by case analysis carry no timing, so they are listed with
# their value instead of a slack. Supply ports exist in the database
# alone and are left out.
proc write_slack_tables {channel title} {
  global port_families
  puts $channel "Slack in ps by port family, $title\n"
  puts $channel [format "%-18s %-6s %10s %10s" family corner setup hold]
  foreach scene [sta::scenes] {
    puts $channel [format "%-18s %-6s %10.1f %10.1f" all $scene \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  dict for {family selection} $port_families {
    lassign $selection direction ports
    foreach scene [sta::scenes] {
      puts $channel [format "%-18s %-6s %10s %10s" $family $scene \
        [family_slack $direction $ports max $scene] [family_slack $direction $ports min $scene]]
    }
  }

  puts $channel "\nSlack in ps by port, worst of the loaded corners\n"
  puts $channel [format "%-18s %10s %10s" port setup hold]
  set ports {}
  foreach port [get_ports *] {
    if {[get_property $port direction] in {input output inout}} {
      dict set ports [get_full_name $port] $port
    }
  }
  set held {}
  foreach name [lsort -dictionary [dict keys $ports]] {
    set port [dict get $ports $name]
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend held $name $value
      continue
    }
    puts $channel [format "%-18s %10s %10s" $name [port_slack $port max] [port_slack $port min]]
  }

  puts $channel "\nPorts held by case analysis\n"
  puts $channel [format "%-18s %10s" port value]
  foreach {port value} $held {
    puts $channel [format "%-18s %10s" $port $value]
  }
}

# Table rows by key: {family corner} or {port}, each with its columns
proc read_slack_tables {file} {
  set channel [open $file]
  set rows [dict create family {} port {} held {}]
  set table ""
  while {[gets $channel line] >= 0} {
    if {[string match "Slack in ps by port family*" $line]} {
      set table family
    } elseif {[string match "Slack in ps by port,*" $line]} {
      set table port
    } elseif {[string match "Ports held*" $line]} {
      set table held
    } elseif {$table ne "" && [llength $line] > 1 && [lindex $line 0] ni {family port}} {
      if {$table eq "family"} {
        dict set rows family [lrange $line 0 1] [lrange $line 2 end]
      } else {
        dict set rows $table [lindex $line 0] [lrange $line 1 end]
      }
    }
  }
  close $channel
  return $rows
}
