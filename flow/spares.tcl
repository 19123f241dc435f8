# router centre
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set router_x 0
set router_y 0
set router_cells 0
foreach inst [$block getInsts] {
  if {[regexp $router_regexp [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    incr router_x $x
    incr router_y $y
    incr router_cells
  }
}
if {$router_cells == 0} {
  error "spares: no router cells match $router_regexp"
}
set router_x [expr {$router_x / $router_cells}]
set router_y [expr {$router_y / $router_cells}]
puts "spares: router centre of $router_cells cells at [format {%.2f %.2f} [expr {double($router_x) / $dbu}] [expr {double($router_y) / $dbu}]] um"

# spare gates, inputs tied low
set index 0
set tie_net NULL
set tied $spare_inputs_per_tie
foreach {master_name count} $spare_cells {
  set master [[ord::get_db] findMaster $master_name]
  for {set n 0} {$n < $count} {incr n} {
    set spare [odb::dbInst_create $block $master ${spare_prefix}$index]
    set column [expr {$index % 8}]
    set row [expr {$index / 8}]
    $spare setLocation [expr {$router_x + $column * 2 * $dbu}] [expr {$router_y + $row * 270}]
    $spare setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$tied == $spare_inputs_per_tie} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] ${spare_prefix}tie$index]
        $tie setLocation [expr {$router_x - 2 * $dbu}] [expr {$router_y + $row * 270}]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block ${spare_prefix}tie_net$index]
        [$tie findITerm L] connect $tie_net
        $tie setDoNotTouch 1
        set tied 0
      }
      [$spare findITerm [$mterm getName]] connect $tie_net
      incr tied
    }
    $spare setDoNotTouch 1
    incr index
  }
}

# room for four flops
# A hard blockage holds the room until the revision's script removes it. It is moved west until
# no fixed cell lies under it.
lassign $flop_room room_width room_height
set room_x [expr {$router_x - int(($room_width + 4) * $dbu)}]
set room_width_dbu [expr {int($room_width * $dbu)}]
set room_height_dbu [expr {int($room_height * $dbu)}]
for {set attempt 0} {$attempt < 40} {incr attempt} {
  set clear 1
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $room_x + $room_width_dbu && [$box xMax] > $room_x
        && [$box yMin] < $router_y + $room_height_dbu && [$box yMax] > $router_y} {
      set clear 0
      break
    }
  }
  if {$clear} {
    break
  }
  set room_x [expr {$room_x - int($x_grid * $dbu)}]
}
if {!$clear} {
  error "spares: no free room for four flops beside the router"
}
odb::dbBlockage_create $block $room_x $router_y [expr {$room_x + $room_width_dbu}] [expr {$router_y + $room_height_dbu}]
puts "spares: $index spare gates, room for four flops at [format {%.2f %.2f} [expr {double($room_x) / $dbu}] [expr {double($router_y) / $dbu}]] um"
