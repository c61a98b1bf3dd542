# Pisces-RSB hand-off views

source flow/settings.tcl
source flow/corners.tcl
set_thread_count 4

# One session writes one corner, since a session with several corners gives
# every view the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set layout [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "$build_dir/final.odb"}]
set view_dir $build_dir/views
set stem [string tolower $corner]
file mkdir $view_dir
read_db $layout
read_corners $corner

# write a model copy of the constraints
# The model is timed without the set_driving_cell lines, because they name
# the slow library and would add the clock port's driver into every arc.
set source [open constraints/func.sdc]
set lines [split [read $source] "\n"]
close $source
set model_sdc [open $view_dir/pisces_rsb_model.sdc w]
foreach line $lines {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $model_sdc $line
    }
}
close $model_sdc
set ::clock_tree_built 1
read_sdc $view_dir/pisces_rsb_model.sdc
source $platform_dir/setRC.tcl

# extract and write the parasitics, and time the model with them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/pisces_rsb_$stem.spef
read_spef $view_dir/pisces_rsb_$stem.spef

# write the timing model
write_timing_model -library_name pisces_rsb_$stem $view_dir/pisces_rsb_$stem.lib
puts "views: $view_dir/pisces_rsb_$stem.lib and $view_dir/pisces_rsb_$stem.spef for $corner"

# write the abstract, the netlist and the constraints once
if {$corner eq "SS"} {
    write_abstract_lef $view_dir/pisces_rsb.lef
    write_verilog $view_dir/pisces_rsb.v
    file copy -force constraints/func.sdc $view_dir/func.sdc
    file copy -force constraints/shift.sdc $view_dir/shift.sdc
    puts "views: $view_dir/pisces_rsb.lef, pisces_rsb.v, func.sdc and shift.sdc"
}
