# revision 2: padding keys dropped at the contribution ports
# A padding transfer completes its handshake and is never stored. In the frozen top each skid
# buffer forms "skid valid or accepted" once, for its valid, skid and ready registers and for
# its data enables. The registers move to a new net, "skid valid or kept", and the data enables
# stay where they are, because the data registers load on every handshake.
source flow/settings.tcl
source flow/read.tcl
source flow/eco.tcl
read_db $start_db
set block [ord::get_db_block]

# nets and pins found by function
# eco2_nets.py gives each port's key bits and valid after their port buffers, the ready and the
# inverse skid register, and the register gates' pins with the polarity that each takes.
source $build_dir/eco2_nets.tcl

eco_start

foreach port {0 1} {
  # padding compare
  # The key bits arrive late in the cycle, so the 32-bit compare is a three-level tree of fast
  # cells and joins the register logic in the last gate before the existing ones.
  set keys [lmap name $eco_key($port) { find_net $name }]
  set quarters {}
  for {set group 0} {$group < 8} {incr group} {
    set bits [lrange $keys [expr {$group * 4}] [expr {$group * 4 + 3}]]
    lappend quarters [eco_gate NAND4xp75_ASAP7_75t_SL eco2_key_n${port}_$group [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3]]]
  }
  set low [eco_gate NOR4xp75_ASAP7_75t_SL eco2_key_low$port [list A [lindex $quarters 0] B [lindex $quarters 1] C [lindex $quarters 2] D [lindex $quarters 3]]]
  set high [eco_gate NOR4xp75_ASAP7_75t_SL eco2_key_high$port [list A [lindex $quarters 4] B [lindex $quarters 5] C [lindex $quarters 6] D [lindex $quarters 7]]]
  set padding [eco_gate AND2x2_ASAP7_75t_SL eco2_padding$port [list A $low B $high]]

  # skid valid or kept, and its inverse
  # !(held | accept & !padding) = (!accept | padding) & !held
  set accept_n [eco_gate NAND2xp5_ASAP7_75t_R eco2_accept_n$port [list A [find_net $eco_valid($port)] B [find_net $eco_ready($port)]]]
  set held_n [find_net $eco_held_n($port)]
  set kept_n [eco_gate OA21x2_ASAP7_75t_SL eco2_kept_n$port [list A1 $accept_n A2 $padding B $held_n]]
  set kept [eco_gate OAI21xp5_ASAP7_75t_SL eco2_kept$port [list A1 $accept_n A2 $padding B $held_n]]

  foreach move $eco_moves($port) {
    lassign $move gate pin polarity
    set inst [$block findInst $gate]
    connect_inputs $inst [list $pin [expr {$polarity ? $kept : $kept_n}]]
  }
}

eco_finish
