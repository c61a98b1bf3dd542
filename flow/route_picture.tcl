# Pisces-RSB routed layout picture

source flow/settings.tcl
set layout_def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build_dir/final.def"}]

# read the routed layout
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]] {
    read_lef $lef
}
foreach lef $memory_lefs {
    read_lef $lef
}
read_def $layout_def

# draw the signal layers without the supply mesh
# A resolution of 0.41 um a pixel makes the strip about 1,200 pixels wide.
set options {}
foreach layer {M1 M8 M9 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.41 {*}$options runs/routed.png
puts "route picture: runs/routed.png"
