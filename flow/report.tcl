source flow/settings.tcl
source flow/read.tcl
if {[llength $corners] != 1} {
  error "report: one corner a session, not $corners"
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_db $build_dir/$stage.odb

# parasitics and constraints of one mode
# The SPEF is read again after the SDC, whose set_load is timed wrongly until it is. A speed
# grade gives its own functional constraints in SDC and keeps the base's shift mode.
set spef $build_dir/${stage}_$corner.spef
set sdc constraints/$level.$mode.sdc
if {$mode eq "func" && [info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
read_spef $spef
read_layout_constraints $sdc 1
read_spef $spef

proc emit {key args} {
  puts "report: $::mode $::corner $key [join $args { }]"
}

proc ps {value} {
  format %.1f $value
}

proc path_ends {path} {
  list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# worst path of a set, or none where nothing is timed
proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# slack over all ends
emit clocks {*}[lmap clock [all_clocks] { get_name $clock }]
foreach {delay label} {max setup min hold} {
  set worst [worst_path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]]
  if {$worst ne ""} {
    emit ${label}_wns [ps [get_property $worst slack]] {*}[path_ends $worst]
  }
}
emit setup_tns [ps [sta::total_negative_slack -max]]

# port paths
# Port budgets count from the reference register that the SDC chose at this corner. A path
# from or to a port that has no clock, such as a reset bounded by set_max_delay alone, has no
# budget, so its register is no port register.
# The router's timer takes an output budget from the reference register's early arrival for
# setup and its late one for hold, less the common clock path, where sign-off takes the late
# and the early one. Output slack therefore reads up to 40 ps below sign-off's.
set port_registers {}
foreach {side ports delay label} [list \
    -from [all_inputs -no_clocks] max input_setup -from [all_inputs -no_clocks] min input_hold \
    -to [all_outputs] max output_setup -to [all_outputs] min output_hold] {
  set paths [find_timing_paths $side $ports -path_delay $delay -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  set worst [worst_path $paths]
  if {$worst ne ""} {
    emit $label [ps [get_property $worst slack]] {*}[path_ends $worst]
  }
  set outside [expr {$side eq "-from" ? "startpoint_clock" : "endpoint_clock"}]
  foreach path $paths {
    if {[get_property $path $outside] ne ""} {
      set register [lindex [path_ends $path] [expr {$side eq "-from" ? 1 : 0}]]
      dict set port_registers [file dirname $register] 1
    }
  }
}

# register clock arrivals
# A register's arrival is taken midway between early and late, and the mean is over the
# rising-edge flops of the clock, macros and clock gates left out.
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    if {$inst eq "NULL" || ![regexp {DFF|SDF} [[$inst getMaster] getName]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6 && abs($early) < 1e6} {
      dict set arrivals [file dirname $name] [list $name [expr {($late + $early) / 2.0}]]
    }
  }
  return $arrivals
}

# reference registers and port registers against the mean
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [register_arrivals $clock]
  if {![dict size $arrivals]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap {inst entry} $arrivals { lindex $entry 1 }]] / [dict size $arrivals]}]
  set reference [get_full_name [lindex [at_mean_arrival $name] 3]]
  set reference_inst [file dirname $reference]
  if {[dict exists $arrivals $reference_inst]} {
    emit reference $name $reference [ps [lindex [dict get $arrivals $reference_inst] 1]] [ps $mean]
  }
  set count 0
  set worst ""
  foreach inst [dict keys $port_registers] {
    if {![dict exists $arrivals $inst]} {
      continue
    }
    incr count
    lassign [dict get $arrivals $inst] pin arrival
    if {$worst eq "" || abs($arrival - $mean) > abs([lindex $worst 1] - $mean)} {
      set worst [list $pin $arrival]
    }
  }
  if {$worst ne ""} {
    emit port_skew $name [ps [expr {abs([lindex $worst 1] - $mean)}]] [lindex $worst 0] [ps [lindex $worst 1]] [ps $mean] $count
  }
}

# worst paths in full
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
