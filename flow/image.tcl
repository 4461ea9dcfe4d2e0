read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(DEF)

# Cells, macros and blockages only: the rails would hide the cells. A routed picture shows the layers
# that IMAGE_LAYERS names on top.
set width 1400
if {[info exists env(IMAGE_WIDTH)]} {
  set width $env(IMAGE_WIDTH)
}
set options [list -display_option {Layers/* false}]
if {[info exists env(IMAGE_LAYERS)]} {
  foreach layer $env(IMAGE_LAYERS) {
    lappend options -display_option [list Layers/$layer true]
  }
}
save_image -width $width {*}$options $env(IMAGE)
