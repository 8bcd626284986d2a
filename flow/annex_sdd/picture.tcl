# ----------------------------------------------------------------------
# picture.tcl    Layout pictures of a placed or routed DEF
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set stem  [file rootname $::env(PICTURE_PNG)]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]

# Display options stay set from one picture to the next, so each picture
# names all that it changes.

# Cells, macros and clock wires, without supplies and taps
set cells {}
foreach control {Nets/Power Nets/Ground Nets/Signal Instances/Physical/*} {
  lappend cells -display_option [list $control false]
}
lappend cells -display_option [list Nets/Clock true]
save_image -width $width {*}$cells ${stem}.png

# Supply grid on M5 to M9 over the macros
set grid {}
foreach control {Nets/Power Nets/Ground} {
  lappend grid -display_option [list $control true]
}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Instances/StdCells/*} {
  lappend grid -display_option [list $control false]
}
save_image -width $width {*}$grid ${stem}_grid.png
