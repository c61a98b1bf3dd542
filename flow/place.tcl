# Pisces-RSB global placement

source flow/settings.tcl
set_thread_count $thread_count
read_db $build_dir/scan_swap.odb
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# buffer the ports
buffer_ports -inputs -outputs

# place timing-driven
global_placement -timing_driven -density $place_density

# repair slew, load and fanout
estimate_parasitics -placement
repair_design

# report and save
report_design_area
report_worst_slack -max
report_tns
write_db $build_dir/place.odb
