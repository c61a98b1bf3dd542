# Pisces-RSB layout picture

source flow/settings.tcl

# read the placed layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef $memory_lefs {
    read_lef $lef
}
read_def $build_dir/placed.def

# draw cells, memories and pins without the grid
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $build_dir/placed.png
puts "picture: $build_dir/placed.png"
