set level $::env(LEVEL)
set stage $::env(STAGE)
set out $::env(OUT)
file mkdir [file dirname $out]

read_db build/$level/$stage.odb
set block [ord::get_db_block]

# instances, then the signal pins of every cell that has any
# Each line is a record: I name master x y, P instance pin direction net, B port direction net x y,
# with locations in um.
set dbu [$block getDbUnitsPerMicron]
set handle [open $out w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $handle "I [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$term getMTerm]
    puts $handle "P $name [$mterm getName] [$mterm getIoType] [$net getName]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $handle "B [$bterm getName] [$bterm getIoType] [$net getName] $x $y"
}
close $handle
puts "cell_breakdown: $level $stage written to $out"
