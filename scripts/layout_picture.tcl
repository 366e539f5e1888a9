read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# Supply straps hide the cells, so the picture leaves them out.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(PICTURE_PNG)
