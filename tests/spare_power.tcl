# leakage and clock-pin power of the spares of a routed level, at one corner
source flow/settings.tcl
source flow/read.tcl
read_db $build_dir/6_final.odb
read_layout_constraints constraints/$level.func.sdc 1
read_spef $build_dir/6_final_$corner.spef

set spares [get_cells ${spare_prefix}*]
if {![llength $spares]} {
  error "spare_power: no spare cells in $build_dir/6_final.odb"
}
with_output_to_variable text { report_power -instances $spares -digits 6 }
set internal 0.0
set switching 0.0
set leakage 0.0
set cells 0
foreach line [split $text "\n"] {
  if {[regexp "^\\s*(\[-+0-9.eE\]+)\\s+(\[-+0-9.eE\]+)\\s+(\[-+0-9.eE\]+)\\s+(\[-+0-9.eE\]+)\\s+${spare_prefix}" $line -> cell_internal cell_switching cell_leakage total]} {
    set internal [expr {$internal + $cell_internal}]
    set switching [expr {$switching + $cell_switching}]
    set leakage [expr {$leakage + $cell_leakage}]
    incr cells
  }
}
if {$cells != [llength $spares]} {
  error "spare_power: read $cells of [llength $spares] spare cells from the power report"
}
puts [format "spare_power: %s %s: %d cells, leakage %.3f uW, internal %.3f uW, switching %.3f uW" \
  $level $corner $cells [expr {$leakage * 1e6}] [expr {$internal * 1e6}] [expr {$switching * 1e6}]]
