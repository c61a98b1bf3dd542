# Pisces-RSB detailed placement

source flow/settings.tcl
set_thread_count $thread_count
read_db $build_dir/scan_stitch.odb

# read the slow and fast corners
define_corners ss ff
foreach lib [corner_libs SS] {
    read_liberty -corner ss $lib
}
foreach lib [corner_libs FF] {
    read_liberty -corner ff $lib
}
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# legalize, repair setup and legalize again
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# report timing and area
file mkdir $build_dir/reports
estimate_parasitics -placement
puts "detail place: setup at SS, hold at FF, ideal clocks"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner ss -group_path_count 10 -format end
report_checks -path_delay min -corner ff -group_path_count 5 -format end
report_checks -path_delay max -corner ss -group_path_count 10 -fields {fanout cap slew} > $build_dir/reports/placed_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 > $build_dir/reports/placed_hold.rpt
report_design_area

# save for the next stages and the early sign-off
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
