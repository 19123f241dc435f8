# revision 1: per-slice round-robin at the router
# The frozen top computes port 0's send and port 1's send once each, and everything that follows
# a send (skid buffers, lane targets, credits, transit count) hangs below those two nets. The
# patch takes each net from its driver and drives it again through the round-robin logic.
source flow/settings.tcl
source flow/read.tcl
source flow/eco.tcl
read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets found by function
# eco1_nets.py matches the frozen netlist's nets against the functions of the base router, and
# gives each net with its polarity (0 where the net holds the inverse).
source $build_dir/eco1_nets.tcl
set send0 [single_root send0 0]
# Synthesis of the new base left port 1's send at its true polarity, where the first base held its inverse.
set send1_polarity [lindex [roots_of send1] 0 1]
set send1 [single_root send1 $send1_polarity]
set valid1 [single_root valid1 0]
foreach port {0 1} {
  foreach bit {low high} {
    set slice_bit($port,$bit,1) [net_of_polarity ${bit}$port 1]
    set slice_bit($port,$bit,0) [net_of_polarity ${bit}$port 0]
  }
}
set reset_root [[[$block findInst u_core_reset_sync.u_select] findITerm Y] getNet]

eco_start

# turn flops
# The four turns are spare flops of one clock leaf beside the router.
set router_x 0
set router_y 0
set router_cells 0
foreach inst [$block getInsts] {
  if {[string match {u_router.*} [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr router_x $x
    incr router_y $y
    incr router_cells
  }
}
set turn_flops [spare_flops 4 core_clk [expr {$router_x / $router_cells}] [expr {$router_y / $router_cells}]]
lassign [[lindex $turn_flops 0] getLocation] flops_x flops_y

# reset from the buffer of its tree nearest the flops
# Four more loads on the synchronizer's own output slowed every reset path, one of them to an AXI
# output by 15 ps, so the turns take the reset where the tree passes the router.
set reset_n $reset_root
set reset_distance 1e18
set pending [list $reset_root 0]
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[$term isOutputSignal] || ![regexp {^(BUF|INV)} $master]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    set out_inverted [expr {$inverted ^ [string match INV* $master]}]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
    if {!$out_inverted && $distance < $reset_distance} {
      set reset_n $out
      set reset_distance $distance
    }
    lappend pending $out $out_inverted
  }
}
puts "eco1: the turns take the reset from [$reset_n getName], [format %.1f [expr {$reset_distance / double($dbu)}]] um from the flops"

# the old sends, now one step before the patch
set send0_old [cut_driver $send0 eco1_send0_n_old]
set send1_old [cut_driver $send1 [expr {$send1_polarity ? "eco1_send1_old" : "eco1_send1_n_old"}]]

# port 1's turn at its head's slice
# The send nets are the latest of the router, so the turn and the slice compare are formed
# beside them and join them in the last gate. Port 1's valid goes in with each turn flop,
# ahead of the slice bits.
set scan [scan_anchor $block $turn_flops]
for {set j 0} {$j < 4} {incr j} {
  set turn($j) [eco_flop "u_router.port1_turn\[$j\]" [lindex $turn_flops $j] $scan]
  set not_ready($j) [eco_gate OR2x2_ASAP7_75t_R eco1_turn_ready_n$j [list A $valid1 B [lindex $turn($j) 0]]]
}
close_scan $scan
set pick_low_n [eco_gate AO22x1_ASAP7_75t_SL eco1_pick_low_n [list A1 $slice_bit(1,low,0) A2 $not_ready(0) B1 $slice_bit(1,low,1) B2 $not_ready(1)]]
set pick_high_n [eco_gate AO22x1_ASAP7_75t_SL eco1_pick_high_n [list A1 $slice_bit(1,low,0) A2 $not_ready(2) B1 $slice_bit(1,low,1) B2 $not_ready(3)]]
set port1_turn [eco_gate AOI22x1_ASAP7_75t_SL eco1_port1_turn [list A1 $slice_bit(1,high,0) A2 $pick_low_n B1 $slice_bit(1,high,1) B2 $pick_high_n]]
set port1_turn_n [eco_gate AO22x1_ASAP7_75t_SL eco1_port1_turn_n [list A1 $slice_bit(1,high,0) A2 $pick_low_n B1 $slice_bit(1,high,1) B2 $pick_high_n]]

# both heads on one slice
set same_low [eco_gate XOR2x2_ASAP7_75t_SL eco1_same_low [list A $slice_bit(0,low,1) B $slice_bit(1,low,0)]]
set same_high [eco_gate XNOR2x2_ASAP7_75t_SL eco1_same_high [list A $slice_bit(0,high,0) B $slice_bit(1,high,0)]]
set other_slice [eco_gate NAND2x1_ASAP7_75t_SL eco1_other_slice [list A $same_low B $same_high]]

# sends
# Port 1 goes first when both heads are on one slice and the turn there is port 1's, so
# !send0 = !send0_old | port 1 first, and !send1 = !send1_old & (!send0_old | !port 1 first).
# The gates on these nets are fast cells, because the sends are the router's latest nets.
eco_gate_to AO31x2_ASAP7_75t_SL eco1_send0_n [list A1 $same_low A2 $same_high A3 $port1_turn B $send0_old] $send0
if {$send1_polarity == 0} {
  eco_gate_to OA31x2_ASAP7_75t_SL eco1_send1_n [list A1 $send0_old A2 $other_slice A3 $port1_turn_n B1 $send1_old] $send1
} else {
  # send1 = send1_old | (send0_old & port 1 first). Port 1 first is formed off the late nets, and only
  # an inverter stands between the old send0 and the last gate.
  set port1_first [eco_gate AND3x1_ASAP7_75t_SL eco1_port1_first [list A $same_low B $same_high C $port1_turn]]
  set send0_old_true [eco_gate INVx2_ASAP7_75t_SL eco1_send0_old [list A $send0_old]]
  eco_gate_to AO21x2_ASAP7_75t_SL eco1_send1 [list A1 $send0_old_true A2 $port1_first B $send1_old] $send1
}

# turns
# A tie is port 0 able to send with port 1's head on the same slice; it toggles that slice's turn.
set both_valid [eco_gate NOR2x1_ASAP7_75t_SL eco1_both_valid [list A $send0_old B $valid1]]
set tie [eco_gate AND3x1_ASAP7_75t_R eco1_tie [list A $both_valid B $same_low C $same_high]]
for {set j 0} {$j < 4} {incr j} {
  set low [expr {$j & 1}]
  set high [expr {($j >> 1) & 1}]
  set tie_here [eco_gate AND3x1_ASAP7_75t_R eco1_tie$j [list A $tie B $slice_bit(1,low,$low) C $slice_bit(1,high,$high)]]
  set toggled [eco_gate XNOR2x2_ASAP7_75t_SL eco1_toggle$j [list A [lindex $turn($j) 0] B $tie_here]]
  eco_gate_to AND2x2_ASAP7_75t_R eco1_turn_next$j [list A $reset_n B $toggled] [lindex $turn($j) 1]
}

eco_finish
