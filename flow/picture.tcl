source flow/settings.tcl
set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set slice_dir [expr {[info exists ::env(SLICE_DIR)] ? $::env(SLICE_DIR) : "build/scw_slice"}]
set stage $::env(STAGE)
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : ($level eq "scw_top" ? 2400 : 900)}]
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "$build_dir/$stage.png"}]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
if {$level eq "scw_top"} {
  read_lef $slice_dir/scw_slice.lef
}
read_def $build_dir/$stage.def

# cells, macros and pins
set options {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Instances/Physical/*} {
  lappend options -display_option [list $control false]
}
save_image {*}$options -width $width [file normalize $image]

# west region of the top
if {$level eq "scw_top" && ![info exists ::env(IMAGE)]} {
  set slice0 [[ord::get_db_block] findInst u_slice0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set west [expr {double([[$slice0 getBBox] xMin]) / $dbu}]
  set height [expr {double([[[ord::get_db_block] getDieArea] yMax]) / $dbu}]
  save_image {*}$options -area [list 0 0 $west $height] -width 1200 [file normalize $build_dir/${stage}_west.png]
}

# a revision's new cells, with their neighbourhood
if {[info exists ::env(ZOOM_PREFIX)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box {}
  foreach inst [$block getInsts] {
    if {[string match "$::env(ZOOM_PREFIX)*" [$inst getName]]} {
      set bbox [$inst getBBox]
      if {$box eq ""} {
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
          [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
      }
    }
  }
  if {$box eq ""} {
    error "picture: no cell named $::env(ZOOM_PREFIX)*"
  }
  set area [lmap value $box margin {-8 -8 8 8} { expr {double($value) / $dbu + $margin} }]
  puts "picture: [join [lmap value $area { format %.1f $value }]] um"
  # signal wires hidden, so that the cells show
  set zoom_options $options
  foreach control {Nets/Signal Nets/Clock} {
    lappend zoom_options -display_option [list $control false]
  }
  save_image {*}$zoom_options -area $area -width 900 [file normalize $::env(ZOOM_IMAGE)]
}
