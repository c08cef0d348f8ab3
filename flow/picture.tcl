# Layout picture
source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw macros, pins, the M8 and M9 mesh and the placement density, without the rails, the lower straps and the
# tracks. Single cells are too small to show at this scale.
set options {}
foreach layer {M1 M2 M5 M6 M7} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Tracks/Pref false} -display_option [list "Tracks/Non Pref" false]
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -width 1600 {*}$options $::env(PICTURE)
