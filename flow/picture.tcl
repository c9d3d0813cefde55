source flow/settings.tcl

foreach lef $lef_files { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells and macros show through once the supply straps are hidden.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
