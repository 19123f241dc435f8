# macros by master name
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc insts_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  puts "macros: [$inst getName] [[$inst getMaster] getName] at [format {%.3f %.3f} $x $y] $orient"
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

if {$level eq "scw_slice"} {
  # accumulator columns, pins facing inward
  lassign [master_size $acc_master] acc_width acc_height
  set upper_y [snap_down [expr {$die_height - $acc_height}] $y_grid]
  set lower_y [snap_down [expr {$upper_y - $acc_height - $acc_column_gap}] $y_grid]
  set banks {0 {} 1 {}}
  foreach inst [insts_of_master $acc_master] {
    if {![regexp $acc_bank_regexp [$inst getName] -> bank]} {
      error "macros: no bank in [$inst getName]"
    }
    dict lappend banks $bank $inst
  }
  foreach bank {0 1} {
    set column [dict get $banks $bank]
    if {[llength $column] != 2} {
      error "macros: bank $bank has [llength $column] macros, not 2"
    }
    if {[regexp $acc_lower_regexp [[lindex $column 1] getName]]} {
      set column [lreverse $column]
    }
    if {$bank == 0} {
      set x 0.0
      set orient MY
    } else {
      set x [expr {$die_width - $acc_width}]
      set orient R0
    }
    put_macro [lindex $column 0] $x $lower_y $orient
    put_macro [lindex $column 1] $x $upper_y $orient
  }

  # tag table by the lanes
  set tags [insts_of_master $tag_master]
  if {[llength $tags] != 1} {
    error "macros: [llength $tags] tag macros, not 1"
  }
  put_macro [lindex $tags 0] [snap_down [expr {$tag_x_fraction * $die_width}] $x_grid] 0.0 R0
} else {
  # slices, one orientation for straight hops
  set slices {}
  foreach inst [insts_of_master scw_slice] {
    if {![regexp $slice_instances_regexp [$inst getName]]} {
      error "macros: unexpected slice instance [$inst getName]"
    }
    lappend slices $inst
  }
  if {[llength $slices] != 4} {
    error "macros: [llength $slices] slices, not 4"
  }
  foreach inst $slices {
    regexp {([0-3])$} [$inst getName] -> index
    put_macro $inst [expr {$slice0_x + $index * $slice_step}] 0.0 R0
  }

  # staging pair, pins facing inward
  lassign [master_size $staging_master] stage_width stage_height
  set staging [insts_of_master $staging_master]
  if {[llength $staging] != 2} {
    error "macros: [llength $staging] staging macros, not 2"
  }
  if {[regexp $staging_west_regexp [[lindex $staging 1] getName]]} {
    set staging [lreverse $staging]
  }
  set stage_y [snap_down [expr {$die_height - $staging_north_margin - $stage_height}] $y_grid]
  set west_region [expr {$slice0_x - $slice_channel}]
  set stage_x [snap_down [expr {($west_region - 2 * $stage_width - $staging_gap) / 2}] $x_grid]
  put_macro [lindex $staging 0] $stage_x $stage_y MY
  put_macro [lindex $staging 1] [expr {$stage_x + $stage_width + $staging_gap}] $stage_y R0
}
