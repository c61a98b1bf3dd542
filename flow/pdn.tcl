# Pisces-RSB power grid

source flow/settings.tcl
set_thread_count $thread_count
read_db $build_dir/floorplan.odb

# connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 follow the rows, M5 straps cross them and the mesh on M8
# and M9 carries the supply, with the M9 straps as the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $row_strap_width \
    -spacing [expr {$row_strap_pitch / 2 - $row_strap_width}] -pitch $row_strap_pitch -offset 1.0
add_pdn_stripe -grid core_grid -layer M8 -width $mesh_width \
    -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core_grid -layer M9 -width $mesh_width \
    -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 4.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M8}
# Space the M8 to M9 cuts wider than the tool's default, which breaks the
# kit's via spacing on these layers.
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# memory grid
# The memories bring their supply on M4. Denser M5 straps over them join
# those pins to the M8 mesh. The grid keeps no halo, so the core straps run
# up to each memory and reach the last rail beside it.
define_pdn_grid -macro -name memory_grid -cells $memory_masters -orient {R0 MY} -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid memory_grid -layer M5 -width $row_strap_width \
    -spacing [expr {$row_strap_pitch / 8 - $row_strap_width}] -pitch [expr {$row_strap_pitch / 4}] -offset 1.0
add_pdn_connect -grid memory_grid -layers {M4 M5}
add_pdn_connect -grid memory_grid -layers {M5 M8}

pdngen

# check and save
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/pdn.odb
