read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(DEF)

# Cells, macros and blockages only: the rails would hide the cells.
save_image -width 1400 -display_option {Layers/* false} $env(IMAGE)
