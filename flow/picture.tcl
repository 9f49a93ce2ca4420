source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, without the supply mesh that would hide them.
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}] -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(PICTURE_PNG)
