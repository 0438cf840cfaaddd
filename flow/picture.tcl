# ==============================================================================
# picture.tcl          Layout picture of a stage for the README
# ==============================================================================

source [file dirname [info script]]/tables.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

# Supply straps hide the cells at this scale, so only the lower signal layers
# and the instances are drawn.
set options {}
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Nets/Power" false}
lappend options -display_option {"Nets/Ground" false}
save_image -width 800 {*}$options $::env(PICTURE_PNG)
