# Pisces-RSB hand-off views

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $thread_count

# One session writes one corner, since a session with several corners gives
# every view the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set layout [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "$build_dir/final.odb"}]
set view_dir $build_dir/views
set raw_dir $view_dir/raw
set stem [string tolower $corner]
file mkdir $raw_dir
read_db $layout
read_corners $corner

# write a model copy of the constraints
# The model is timed without the set_driving_cell lines, because they name
# the slow library and would add the clock port's driver into every arc.
# scan_en stays free as in the flow, so the scan ports keep their arcs.
set source [open constraints/func.sdc]
set lines [split [read $source] "\n"]
close $source
set model_sdc [open $raw_dir/model.sdc w]
foreach line $lines {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $model_sdc $line
    }
}
close $model_sdc
set ::clock_tree_built 1
read_sdc $raw_dir/model.sdc
source $platform_dir/setRC.tcl

# extract and write the parasitics, and time the model with them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/pisces_rsb_$stem.spef
read_spef $view_dir/pisces_rsb_$stem.spef

# write the timing model and the power at this corner
# The model has no leakage of its own. scripts/lib_fields.py takes it from
# the power report.
write_timing_model -library_name pisces_rsb_$stem $raw_dir/pisces_rsb_$stem.lib
report_power -digits 4 -format json > $raw_dir/power_$stem.json
puts "views: $raw_dir/pisces_rsb_$stem.lib and $view_dir/pisces_rsb_$stem.spef for $corner"
if {$corner ne "SS"} {
    exit
}

# write the abstract
# Every layer that the layout uses is blocked over the whole die, so no
# chip net is routed over the block.
write_abstract_lef -bloat_occupied_layers $raw_dir/pisces_rsb.lef

# find the physical cells
set fill_cells {}
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[regexp {^FILLER} $name]} {
            lappend fill_cells $name
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            lappend physical_cells $name
        }
    }
}

# write the netlists
# The simulation netlist has logic cells and memories only. The LVS netlist
# keeps taps and decaps with their supplies but not the fill, which has no
# devices and no subcircuit in the kit's CDL.
write_verilog -remove_cells $physical_cells $view_dir/pisces_rsb.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $view_dir/pisces_rsb_pg.v
puts "views: $raw_dir/pisces_rsb.lef, $view_dir/pisces_rsb.v and $view_dir/pisces_rsb_pg.v"
