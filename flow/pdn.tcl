# Pisces-RSB power grid

source flow/settings.tcl
set_thread_count $thread_count
read_db $build_dir/floorplan.odb

# connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 follow the rows and M5 straps cross them every 5.4 um,
# since the rails are thin and the clock tree's buffers and gate copies draw
# much of their current in the row bands. M7 straps stand over every other
# pair of M5 straps, M6 straps join the two every 21.6 um, and the mesh on M8
# and M9 carries the supply, with the M9 straps as the block's supply pins.
# Each layer has straps of its own, so no via stack leaves a wide pad on M6
# or M7. M6 is the only horizontal layer over the memories and in the row
# bands it carries much of the horizontal routing, so its straps stay sparse.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $row_strap_width \
    -spacing [expr {$row_strap_pitch / 2 - $row_strap_width}] -pitch $row_strap_pitch -offset 1.0
add_pdn_stripe -grid core_grid -layer M6 -width $cross_strap_width \
    -spacing [expr {$cross_strap_pitch / 2 - $cross_strap_width}] -pitch $cross_strap_pitch -offset 2.0
add_pdn_stripe -grid core_grid -layer M7 -width $upper_strap_width \
    -spacing [expr {$row_strap_pitch / 2 - $upper_strap_width}] -pitch $upper_strap_pitch \
    -offset [expr {1.0 + ($row_strap_width - $upper_strap_width) / 2}]
add_pdn_stripe -grid core_grid -layer M8 -width $mesh_width \
    -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width $mesh_width \
    -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The tool's default V6 and V8 arrays stand closer than the kit's cut spacing.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch [list $v6_cut_pitch $v6_cut_pitch]
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $v8_cut_pitch

# memory grids
# The memories bring their supply on M4. M5 straps over them take it from the
# pins to the core's M6 straps, and M7 straps of their own, denser than the
# core's, take it on to the mesh, so that no M6 strap carries a memory's
# current far. The staging and coefficient memories are narrow (8.4 um) and
# draw about as much as a bank, so their M5 straps stand twice as close and
# M6 straps of their own cross them every 5.4 um. The grids keep no halo, so
# the core straps run up to each memory and reach the last rail beside it.
define_pdn_grid -macro -name bank_grid -cells {fakeram_256x128} -orient {R0 MY} \
    -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid bank_grid -layer M5 -width $row_strap_width \
    -spacing [expr {$memory_strap_pitch / 2 - $row_strap_width}] -pitch $memory_strap_pitch -offset 1.0
add_pdn_stripe -grid bank_grid -layer M7 -width $upper_strap_width \
    -spacing [expr {$memory_upper_pitch / 2 - $upper_strap_width}] -pitch $memory_upper_pitch -offset 1.0
add_pdn_connect -grid bank_grid -layers {M4 M5}
add_pdn_connect -grid bank_grid -layers {M5 M6}
add_pdn_connect -grid bank_grid -layers {M6 M7} -cut_pitch [list $v6_cut_pitch $v6_cut_pitch]
add_pdn_connect -grid bank_grid -layers {M7 M8}

define_pdn_grid -macro -name regfile_grid -cells {fakeregfile_64x64 fakeregfile_128x64} -orient {R0 MY} \
    -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid regfile_grid -layer M5 -width $row_strap_width \
    -spacing [expr {$regfile_strap_pitch / 2 - $row_strap_width}] -pitch $regfile_strap_pitch -offset 0.5
add_pdn_stripe -grid regfile_grid -layer M6 -width $cross_strap_width \
    -spacing [expr {$regfile_cross_pitch / 2 - $cross_strap_width}] -pitch $regfile_cross_pitch -offset 0.5
add_pdn_stripe -grid regfile_grid -layer M7 -width $upper_strap_width \
    -spacing [expr {$regfile_upper_pitch / 2 - $upper_strap_width}] -pitch $regfile_upper_pitch -offset 0.5
add_pdn_connect -grid regfile_grid -layers {M4 M5}
add_pdn_connect -grid regfile_grid -layers {M5 M6}
add_pdn_connect -grid regfile_grid -layers {M6 M7} -cut_pitch [list $v6_cut_pitch $v6_cut_pitch]
add_pdn_connect -grid regfile_grid -layers {M7 M8}

pdngen

# check and save
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/pdn.odb
