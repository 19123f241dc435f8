# spare cells
# Each group is a cluster of spares with ties of its own, placed after global placement and
# legalised with the rest. Groups of a kind stand at the centroids of equal shares of their anchor
# cells or port nets, taken in x order, or on a grid over a region. A flop is clocked from its
# clock's port until the tree is built, and then joins the leaf of a nearby chain flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round(2 * $macro_halo * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# the nearest point off the macros, stepping outwards on the placement grid
proc free_point {x y} {
  set step [expr {round($::x_grid * $::dbu)}]
  for {set ring 0} {$ring < 60} {incr ring} {
    foreach dx [list 0 [expr {-$ring}] $ring] {
      foreach dy [list 0 [expr {-$ring}] $ring] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {$px > [$::core xMin] + $step && $px < [$::core xMax] - 4 * $step
            && $py > [$::core yMin] + $step && $py < [$::core yMax] - $step && ![in_macro $px $py]} {
          return [list $px $py]
        }
      }
    }
  }
  error "spares: no free point near [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
}

# group places
proc share_points {cells count what} {
  if {[llength $cells] < $count} {
    error "spares: [llength $cells] of $what, $count groups asked"
  }
  set cells [lsort -integer -index 0 $cells]
  set points {}
  for {set group 0} {$group < $count} {incr group} {
    set share [lrange $cells [expr {$group * [llength $cells] / $count}] [expr {($group + 1) * [llength $cells] / $count - 1}]]
    set sum_x 0
    set sum_y 0
    foreach cell $share {
      incr sum_x [lindex $cell 0]
      incr sum_y [lindex $cell 1]
    }
    lappend points [list [expr {$sum_x / [llength $share]}] [expr {$sum_y / [llength $share]}]]
  }
  return $points
}

proc anchor_points {pattern count} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend cells [$inst getLocation]
    }
  }
  return [share_points $cells $count "the cells that match $pattern"]
}

proc pin_points {pattern count} {
  set pins {}
  foreach bterm [$::block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend pins [list [$box xMin] [$box yMin]]
    }
  }
  return [share_points $pins $count "the pins that match $pattern"]
}

# points on the line from a group of pins to the centroid of a unit's cells
proc between_points {pins cells fractions} {
  lassign [lindex [pin_points $pins 1] 0] pin_x pin_y
  lassign [lindex [anchor_points $cells 1] 0] cell_x cell_y
  set points {}
  foreach fraction $fractions {
    lappend points [list [expr {round($pin_x + $fraction * ($cell_x - $pin_x))}] [expr {round($pin_y + $fraction * ($cell_y - $pin_y))}]]
  }
  return $points
}

# a port's net: its pin and its loads, before the port buffers
proc net_points {pattern count} {
  set centres {}
  foreach bterm [$::block getBTerms] {
    if {![regexp $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    set sum_x [$box xMin]
    set sum_y [$box yMin]
    set pins 1
    foreach term [[$bterm getNet] getITerms] {
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr pins
    }
    lappend centres [list [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]]
  }
  return [share_points $centres $count "the port nets that match $pattern"]
}

proc grid_points {region columns rows} {
  lassign $region x0 y0 x1 y1
  if {$x1 eq "slice0"} {
    set x1 [expr {double([[[$::block findInst u_slice0] getBBox] xMin]) / $::dbu}]
  }
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round(($x0 + ($x1 - $x0) * ($column + 0.5) / $columns) * $::dbu)}]
      set y [expr {round(($y0 + ($y1 - $y0) * ($row + 0.5) / $rows) * $::dbu)}]
      if {![in_macro $x $y]} {
        lappend points [list $x $y 0]
      }
    }
  }
  return $points
}

# one group: cells in rows from its point, inputs on shared ties
set spare_index 0
set spare_ties 0
proc place_group {kind group point mix} {
  set clock [spare_clock $kind]
  lassign $point x y
  lassign [free_point $x $y] x y
  set width_limit [expr {round($::spare_group_width * $::dbu)}]
  set offset_x 0
  set offset_y 0
  set tie_net ""
  set tied $::spare_inputs_per_tie
  set cells 0
  set held {}
  foreach {master_name count} $mix {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    for {set n 0} {$n < $count} {incr n} {
      set name ${::spare_prefix}${kind}_g${group}_$::spare_index
      set spare [odb::dbInst_create $::block $master $name]
      if {$offset_x + [$master getWidth] > $width_limit} {
        set offset_x 0
        incr offset_y $::row_height
      }
      $spare setLocation [expr {$x + $offset_x}] [expr {$y + $offset_y}]
      $spare setPlacementStatus PLACED
      incr offset_x [$master getWidth]
      foreach mterm [$master getMTerms] {
        if {[$mterm getName] eq "CLK"} {
          [$spare findITerm CLK] connect [[$::block findBTerm $clock] getNet]
          continue
        }
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$tied == $::spare_inputs_per_tie} {
          set tie [odb::dbInst_create $::block [$::db findMaster $::spare_tie] ${::spare_prefix}tie$::spare_ties]
          $tie setLocation [expr {$x - [[$tie getMaster] getWidth]}] [expr {$y + $offset_y}]
          $tie setPlacementStatus PLACED
          set tie_net [odb::dbNet_create $::block ${::spare_prefix}tie_net$::spare_ties]
          [$tie findITerm L] connect $tie_net
          lappend held $tie $tie_net
          incr ::spare_ties
          set tied 0
        }
        [$spare findITerm [$mterm getName]] connect $tie_net
        incr tied
      }
      lappend held $spare
      incr ::spare_index
      incr cells
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  return $cells
}

set spare_groups [expr {$level eq "scw_top" ? $spare_groups_top : $spare_groups_slice}]
foreach {kind placement mix_name} $spare_groups {
  set points [[lindex $placement 0]_points {*}[lrange $placement 1 end]]
  set placed 0
  set group 0
  foreach point $points {
    incr placed [place_group $kind $group $point [set spare_mix_$mix_name]]
    incr group
  }
  puts "spares: $kind [llength $points] groups of $mix_name, $placed cells"
}
puts "spares: $spare_index spare cells on $spare_ties ties"
