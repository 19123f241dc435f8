# revision 2: padding keys dropped at the contribution ports
# A padding transfer completes its handshake and is never stored. The port's valid, with padding
# keys taken out, goes to the skid buffer's valid, skid and ready registers, and the data enables
# stay on the plain valid, because the data registers load on every handshake.
source flow/settings.tcl
source flow/read.tcl
source flow/eco.tcl
read_db $start_db
set block [ord::get_db_block]

# nets and gates found by function
# eco2_nets.py gives each port's key bits and valid after their port buffers, and the gates between
# that valid and the three registers: those that feed only the registers take the kept valid in
# place, and those that also feed the data enables are copied for the registers' side.
source $build_dir/eco2_nets.tcl

eco_start

foreach port {0 1} {
  # padding compare
  # The key bits arrive late in the cycle, so the 32-bit compare is a three-level tree of fast
  # cells ahead of the valid's first gate.
  set keys [lmap name $eco_key($port) { find_net $name }]
  set quarters {}
  for {set group 0} {$group < 8} {incr group} {
    set bits [lrange $keys [expr {$group * 4}] [expr {$group * 4 + 3}]]
    lappend quarters [eco_gate NAND4xp75_ASAP7_75t_SL eco2_key_n${port}_$group [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3]]]
  }
  set low [eco_gate NOR4xp75_ASAP7_75t_SL eco2_key_low$port [list A [lindex $quarters 0] B [lindex $quarters 1] C [lindex $quarters 2] D [lindex $quarters 3]]]
  set high [eco_gate NOR4xp75_ASAP7_75t_SL eco2_key_high$port [list A [lindex $quarters 4] B [lindex $quarters 5] C [lindex $quarters 6] D [lindex $quarters 7]]]
  set not_padding [eco_gate NAND2x1_ASAP7_75t_SL eco2_not_padding$port [list A $low B $high]]
  set valid [find_net $eco_valid($port)]
  set kept_valid ""

  # the registers' side of the cone
  set index 0
  foreach entry $eco_cone($port) {
    lassign $entry gate mode changes
    set inst [$block findInst $gate]
    set master [[$inst getMaster] getName]

    # A copied two-input AND or NAND on the valid takes the padding compare as a third input, which
    # saves a gate on the compare's path.
    set merged [expr {$mode eq "copy" && [regexp {^(N?AND)2(x[0-9]+)_ASAP7_75t_} $master -> kind drive]
      && "valid" in [dict values $changes]}]
    set pins [dict create]
    dict for {pin source} $changes {
      if {$source ne "valid"} {
        dict set pins $pin $copy([string range $source 5 end])
      } elseif {$merged} {
        dict set pins $pin $valid
      } else {
        if {$kept_valid eq ""} {
          set kept_valid [eco_gate AND2x2_ASAP7_75t_SL eco2_kept_valid$port [list A $valid B $not_padding]]
        }
        dict set pins $pin $kept_valid
      }
    }
    if {$mode eq "rewire"} {
      connect_inputs $inst $pins
      continue
    }
    # A copy drives only the registers' gates nearby, so the repeaters of the shared wire are left out.
    if {[string match BUF* $master]} {
      set copy($gate) [lindex [dict values $pins] 0]
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && ![dict exists $pins [[$term getMTerm] getName]]} {
        dict set pins [[$term getMTerm] getName] [$term getNet]
      }
      if {[$term isOutputSignal]} {
        set output [[$term getMTerm] getName]
      }
    }
    if {$merged} {
      set master ${kind}3${drive}_ASAP7_75t_SL
      dict set pins C $not_padding
    }
    # The copies lie on the valid's path after the compare, so they ask for fast spares.
    regsub {_(R|L)$} $master _SL master
    set copy($gate) [eco_gate $master eco2_copy${port}_$index $pins $output]
    incr index
  }
  foreach entry $eco_registers($port) {
    lassign $entry register pin
    connect_inputs [$block findInst $register] [list $pin $copy([[driver_of [[[$block findInst $register] findITerm $pin] getNet]] getInst] getName])]
  }
}

eco_finish
