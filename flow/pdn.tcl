# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid
# Both levels use one cell grid, so the top's M6 straps line up with the slice's.
if {$level eq "scw_slice"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# top straps up to the bumps
if {$level eq "scw_top"} {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
  # Set the cut pitch, because pdngen's default V6 and V8 arrays break the via spacing rules.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch
}

# SRAM supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $acc_master $tag_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# slice supply pins
if {$level eq "scw_top"} {
  define_pdn_grid -name slice -voltage_domains CORE -macro -cells scw_slice
  add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $v6_cut_pitch
}

pdngen

# pdngen also pins every layer that reaches the die edge, so all but the planned layer are removed
set supply_pin_layer [expr {$level eq "scw_slice" ? "M6" : "M9"}]
set dropped 0
foreach net_name {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        odb::dbBox_destroy $box
        incr dropped
      }
    }
    if {[llength [$bpin getBoxes]] == 0} {
      odb::dbBPin_destroy $bpin
    }
  }
}
puts "pdn: supply pins on $supply_pin_layer only, $dropped others dropped"
