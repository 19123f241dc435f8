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
# All wiring is hidden, and the pin shapes of cells and of the slice. With the straps hidden, the
# slice's M6 signal wires still fill every track between them and read as straps at this scale,
# and the slice's abstract carries its M6 straps as pins. Cells under a pixel high are drawn only
# in the viewer's detailed view.
set options {}
foreach control {Nets/Power Nets/Ground {Shape Types/Routing/*} Layers/M8 Layers/M9 Instances/Physical/* Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list {Misc/Detailed view} true]
save_image {*}$options -width $width [file normalize $image]

# west region of the top
if {$level eq "scw_top" && ![info exists ::env(IMAGE)]} {
  set slice0 [[ord::get_db_block] findInst u_slice0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set west [expr {double([[$slice0 getBBox] xMin]) / $dbu}]
  set height [expr {double([[[ord::get_db_block] getDieArea] yMax]) / $dbu}]
  save_image {*}$options -area [list 0 0 $west $height] -width 1200 [file normalize $build_dir/${stage}_west.png]
}

# a revision's new cells and the spares it used, with their neighbourhood
# MARK_FILE names one cell a line, each drawn filled, and labelled where there are 12 or fewer.
if {[info exists ::env(ZOOM_PREFIX)] || [info exists ::env(MARK_FILE)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set shown {}
  if {[info exists ::env(ZOOM_PREFIX)]} {
    foreach inst [$block getInsts] {
      if {[string match "$::env(ZOOM_PREFIX)*" [$inst getName]]} {
        lappend shown $inst
      }
    }
    if {![llength $shown]} {
      error "picture: no cell named $::env(ZOOM_PREFIX)*"
    }
  }
  set marked {}
  if {[info exists ::env(MARK_FILE)]} {
    set mark_file [open $::env(MARK_FILE)]
    foreach name [split [read $mark_file] "\n"] {
      set name [string trim $name]
      if {$name eq ""} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "picture: no cell named $name, from $::env(MARK_FILE)"
      }
      lappend marked $inst
    }
    close $mark_file
    if {![llength $marked]} {
      error "picture: $::env(MARK_FILE) names no cell"
    }
  }

  set box {}
  foreach inst [concat $shown $marked] {
    set bbox [$inst getBBox]
    if {$box eq ""} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
        [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
  }
  set area [lmap value $box margin {-8 -8 8 8} { expr {double($value) / $dbu + $margin} }]
  puts "picture: [join [lmap value $area { format %.1f $value }]] um"
  puts "picture: [llength $marked] cells marked"

  set zoom_image [file normalize $::env(ZOOM_IMAGE)]
  file delete $zoom_image

  # Highlights and labels are drawn only inside the GUI, and the batch session's save_image
  # leaves them out, so the zoomed picture is saved from a GUI opened for it.
  gui::show {
    foreach inst $marked {
      set bbox [$inst getBBox]
      gui::highlight_inst [$inst getName] 4
      if {[llength $marked] <= 12} {
        gui::add_label [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}] [expr {double([$bbox yMax]) / $dbu}] \
          [$inst getName] "bottom center" yellow 9
      }
    }
    save_image {*}$options -area $area -width 900 $zoom_image
  } false
  if {![file exists $zoom_image]} {
    error "picture: the GUI wrote no $zoom_image"
  }
}
