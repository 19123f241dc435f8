# block views, for the top and for chip integration
source flow/settings.tcl
source flow/read.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_db $build_dir/$stage.odb

# Drop set_driving_cell, which write_timing_model would count into every arc. Scan paths stay
# in the view because the top's shift mode times through them.
set ::scw_no_driver 1
set ::scw_scan_free 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.func.sdc"}]
if {$level eq "scw_top"} {
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}
if {$stage eq "2_place"} {
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  # A routed block is timed on its extracted wires with the tree propagated, so the view carries
  # the tree's insertion delay that the level above balances against.
  read_spef $build_dir/${stage}_$corner.spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
write_timing_model -cell_name $level -library_name ${level}_$corner $build_dir/${level}_$corner.lib

# mean register arrival, which the level above aligns its own registers with
if {$stage ne "2_place"} {
  source flow/clock_tree.tcl
  lassign [register_mean [ord::get_db_block] core_clk] mean
  set handle [open $build_dir/clock_mean_$corner.txt w]
  puts $handle [format %.1f $mean]
  close $handle
  puts "abstract: mean register clock arrival [format %.1f $mean] ps at $corner"
}

# abstract
# The occupied layers are blocked over the die, but the bloat also takes the ends of supply
# straps and rails that stand a few nanometres past the edge, and that band would then cover the
# pins on the north edge. The blockages are cut back to the die, and what stands past it is
# blocked shape by shape.
proc outside_parts {die box} {
  lassign $die left bottom right top
  lassign $box x0 y0 x1 y1
  set parts {}
  if {$y0 < $bottom} { lappend parts [list $x0 $y0 $x1 [expr {min($y1, $bottom)}]] }
  if {$y1 > $top} { lappend parts [list $x0 [expr {max($y0, $top)}] $x1 $y1] }
  if {$x0 < $left} { lappend parts [list $x0 $y0 [expr {min($x1, $left)}] $y1] }
  if {$x1 > $right} { lappend parts [list [expr {max($x0, $right)}] $y0 $x1 $y1] }
  return $parts
}

if {$corner eq "SS"} {
  set lef $build_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area [$block getDieArea]
  set die [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  set outside {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
        foreach shape $shapes {
          set layer [$shape getTechLayer]
          if {[$layer getType] ne "ROUTING"} {
            continue
          }
          foreach part [outside_parts $die [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]] {
            dict lappend outside [$layer getName] [lmap value $part { expr {double($value) / $dbu} }]
          }
        }
      }
    }
  }
  set width [expr {double([$area xMax]) / $dbu}]
  set height [expr {double([$area yMax]) / $dbu}]
  set source [open $lef]
  set lines [split [read $source] \n]
  close $source
  set written {}
  set in_obs 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      lappend written $line
      if {[dict exists $outside $layer]} {
        foreach part [dict get $outside $layer] {
          lappend written [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$part]
        }
      }
      continue
    } elseif {$in_obs && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> prefix x0 y0 x1 y1 rest]} {
      set line [format "%s%.3f %.3f %.3f %.3f%s" $prefix [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
        [expr {min($x1, $width)}] [expr {min($y1, $height)}] $rest]
    }
    lappend written $line
  }
  set target [open $lef w]
  puts -nonewline $target [join $written \n]
  close $target
  puts "abstract: [llength [concat {*}[dict values $outside]]] supply shapes past the die kept as blockages"
}
