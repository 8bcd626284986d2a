# ----------------------------------------------------------------------
# picture.tcl    Layout picture of a routed block
# ----------------------------------------------------------------------

# QT_QPA_PLATFORM=offscreen PICTURE_DEF=6_final.def PICTURE_PNG=out.png
#   [PICTURE_LEFS="macro LEFs"] [PICTURE_WIDTH=600] openroad -exit -no_init picture.tcl
#
# Without -gui: under -gui with the offscreen platform no image is written.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 600}]

# Cells and signal wires. Fill and taps would cover the rows, and the
# supply straps the wires below them.
set options {}
foreach control {Nets/Power Nets/Ground Instances/Physical/*} {
  lappend options -display_option [list $control false]
}
save_image -width $width {*}$options $::env(PICTURE_PNG)
