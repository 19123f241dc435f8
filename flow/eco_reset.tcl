# the slave's reset fix on the base's frozen top, and on the grade's
# The frozen slave resets at an edge with fabric_rst high, no transfer on the bus and a state other
# than ERROR_FIRST: one OR3 forms the inverse of that from the synchronizer's output, the transfer
# and the ERROR_FIRST decode. The fix lets the decode through only while window_idle_q, low at the edge
# after a transfer taken under fabric_rst, is low. window_idle_q is a spare flop of the slave's group,
# loaded with !(fabric_rst && transfer), and an AND of its QN and the decode takes the OR3's pin that
# held the decode. A slave register whose next state synthesis formed from ERROR_FIRST without that
# reset, since it never acted there, gets a gate with the new reset in front of its D
# (eco_reset_nets.py finds them against the synthesis of the fixed RTL).
source flow/settings.tcl
source flow/read.tcl
source flow/eco.tcl
read_db $start_db
set block [ord::get_db_block]

# nets found by function
# eco_reset_nets.py matches the frozen netlist's nets against the functions of the old reset and its
# terms, and gives each net with its polarity (0 where the net holds the inverse).
source $build_dir/eco_reset_nets.tcl
set hold_n [single_root hold 0]
set synchronized [single_root synchronized 1]
set transfer [single_root transfer 1]
set error_first [single_root error_first 1]
set hold [net_of_polarity hold 1]

# the OR3 that forms the old reset's inverse, and its pin on the ERROR_FIRST decode
set gate [[driver_of $hold_n] getInst]
set decode_pin ""
foreach term [$gate getITerms] {
  if {[$term isInputSignal] && [$term getNet] eq $error_first} {
    set decode_pin [[$term getMTerm] getName]
  }
}
if {![string match OR3* [[$gate getMaster] getName]] || $decode_pin eq ""} {
  error "eco_reset: the old reset comes from [$gate getName] ([[$gate getMaster] getName]), not an OR3 with the ERROR_FIRST decode on a pin"
}
puts "eco_reset: the old reset's inverse is [$hold_n getName] from [$gate getName] ([[$gate getMaster] getName]), the decode on pin $decode_pin"

eco_start

# window_idle_q, a spare flop of the slave's leaf of fabric_clk
lassign [$gate getLocation] gate_x gate_y
set flops [spare_flops 1 fabric_clk $gate_x $gate_y]
set scan [scan_anchor $block $flops]
lassign [eco_flop "u_ahb_slave.window_idle_q" [lindex $flops 0] $scan] window_idle_n window_idle_d
close_scan $scan

set fabric_rst [eco_gate INVx2_ASAP7_75t_R eco_reset_fabric_rst [list A $synchronized]]
eco_gate_to NAND2x1_ASAP7_75t_R eco_reset_window_idle [list A $fabric_rst B $transfer] $window_idle_d
set spared [eco_gate AND2x2_ASAP7_75t_R eco_reset_spared [list A $error_first B $window_idle_n]]
connect_inputs $gate [list $decode_pin $spared]

# the registers that took their next state from ERROR_FIRST without the reset
set index 0
foreach entry $eco_unreset {
  lassign $entry name reset
  set register ""
  foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
      set register $inst
      break
    }
  }
  if {$register eq ""} {
    error "eco_reset: no register $name"
  }
  set data_pin [$register findITerm D]
  set data [$data_pin getNet]
  set gated [expr {$reset ? [eco_gate OR2x2_ASAP7_75t_R eco_reset_set$index [list A $hold B $data]]
                           : [eco_gate AND2x2_ASAP7_75t_R eco_reset_clear$index [list A $hold_n B $data]]}]
  $data_pin disconnect
  touch_net $data
  $data_pin connect $gated
  puts "eco_reset: [$register getName] takes its next state through [expr {$reset ? "an OR with the reset" : "an AND with the reset's inverse"}]"
  incr index
}

eco_finish
