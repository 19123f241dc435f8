# plain flops to scan flops
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net in $level"
}

set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} $master_name]} {
    lappend plain_flops $inst
  } elseif {[regexp {^(DFFHQx|DFFLQ|DFFLQN|SDFL)} $master_name]} {
    error "scan_swap: [$inst getName] is a $master_name, which has no SDFH twin"
  }
}

# Rebuild each flop under its own name, because SDFH has two pins more than DFFHQN and
# swapMaster refuses it.
set swapped 0
foreach inst $plain_flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops now SDFH, SI open until the chains are stitched"
