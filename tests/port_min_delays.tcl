source flow/settings.tcl
source flow/read.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_db $build_dir/$stage.odb
set spef $build_dir/${stage}_$corner.spef
read_spef $spef
read_layout_constraints constraints/$level.func.sdc 1
read_spef $spef

# output groups by clock
if {$level eq "scw_slice"} {
  set groups {
    core {east_lane0_* east_lane1_*} core {east_drain_req_*} core {east_spill_hold}
    core {west_credit*} core {west_busy} core {west_drain_*} core {east_scan_out*} core {west_scan_ret_out*}
  }
} else {
  set groups {
    core {contrib0_* contrib1_*} core {axi_*} core {seq_*} fabric {ahb_*}
    core {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} fabric {scan_out[4]}
  }
}

# Each output's minimum delay is set to 0 here, so that its hold slack is the largest promise the layout keeps.
foreach {clock pattern} $groups {
  set ports [get_ports -filter "direction == output" $pattern]
  set_output_delay {*}[at_mean_arrival ${clock}_clk] -min 0 $ports
}
foreach {clock pattern} $groups {
  set ports [get_ports -filter "direction == output" $pattern]
  set worst ""
  foreach path [find_timing_paths -to $ports -path_delay min -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "port_min_delays: no timed path to $pattern"
  }
  puts [format "port_min_delays: %s %s %-48s %6.1f ps  %s" $level $corner [join $pattern { }] \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}
