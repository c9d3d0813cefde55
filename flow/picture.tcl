source flow/settings.tcl

foreach lef $lef_files { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -width 2000 $::env(PICTURE_PNG)
