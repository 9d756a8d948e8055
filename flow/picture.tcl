source [file join [file dirname [info script]] settings.tcl]
# The README's layout picture: the final database at 0.4 um a pixel, without the supply nets,
# which would hide the cells and macros.
read_db $pnr/6_final.odb
save_image -resolution 0.4 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/layout.png
