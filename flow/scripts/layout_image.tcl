# ============================================================
# layout_image.tcl
# Picture of a layout DEF
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(LAYOUT_MACROS) {
  read_lef $platform/lef/$macro.lef
}
# Hardened blocks, such as the slice at the top
if {[info exists ::env(LAYOUT_LEFS)]} {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
}
read_def $::env(LAYOUT_DEF)

set width 1200
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}

# The supply straps and rails would hide the cells.
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(LAYOUT_IMAGE)
