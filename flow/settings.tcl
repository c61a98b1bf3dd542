# Pisces-RSB flow settings

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pisces_rsb"}]
set thread_count 4

# libraries
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef]
set memory_masters {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64}

# The coefficient memory is read from a copy of the kit's abstract with its
# M4 supply straps set back to 0.096 um, as in fakeregfile_64x64. The kit's
# straps start 24 nm past the signal pins and leave no legal pin access.
# scripts/regfile_lef.py writes the copy.
set kit_copy_dir build/kit
set memory_lefs [list $lef_dir/fakeram_256x128.lef $lef_dir/fakeregfile_64x64.lef $kit_copy_dir/fakeregfile_128x64.lef]
set vts {RVT LVT}

proc corner_libs {corner} {
    global lib_dir vts memory_masters
    set files {}
    foreach vt $vts {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
    }
    foreach master $memory_masters {
        lappend files $lib_dir/$master.lib
    }
    return $files
}

# Keep the placer and repair off cells without a scan twin or with poor pin
# access, as in synthesis.
set dont_use_cells {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}

# outline
# Frozen with the RTL. The core holds the placed cells, taps and memories of
# the last layout on the first outline (35,093.7 um2, route_15) at 62%
# utilization, as a 4:1 strip of whole rows and sites: 476.496 x 118.800 um
# (440 rows). The die adds a margin of eight rows, which is also 40 sites.
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_margin 2.16
set core_width 476.496
set core_height 118.8
set utilization_target 0.62

# floorplan
# West column for the APB slave and the clock roots, bank pairs with their
# pin edges facing an 8 um routing channel, and the centre between the groups.
set west_column_width 20.0
set channel_width 8.0
set bank_bottom_space 17.28
set macro_halo 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_chain_count 12

# clock tree
# Every clk sink sits eight stages below the port: trunk, root, three
# halvings of the load, a sector buffer, a branch buffer or clock gate, and a
# leaf buffer. A gate's registers are clustered by location, each cluster on
# a copy of the gate and a leaf buffer below it.
set clock_stages 8
set gated_cluster_size 16
set gated_cluster_span 40.0
set gated_leaf_cell BUFx6f_ASAP7_75t_L
set branch_span 40.0
set sector_fanout 12
set sector_span 50.0
set memory_sector_fanout 4

# Arrival window around the median, in ps, within which the routed balance
# picks the leaf drivers' Vt by leakage. Twice the window stays well inside
# the skew target of 40 ps at SS.
set clock_balance_tolerance 8.0

# pins
# Every signal pin is placed from the table of release 1.1's pins.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_table flow/pins.csv

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M9

# power grid
# Widths are taken from the kit's width tables (M6 and M7 allow 0.288 and
# 0.544 um; the rules cap M6 and M7 shapes at 0.64 um across).
set rail_width 0.018
set row_strap_width 0.12
set row_strap_pitch 5.4
set upper_strap_pitch 10.8
set cross_strap_width 0.288
set upper_strap_width 0.544
set cross_strap_pitch 21.6
set mesh_width 1.6
set mesh_pitch 10.0
set memory_strap_pitch 2.7
set memory_upper_pitch 5.4
set regfile_strap_pitch 1.35
set regfile_cross_pitch 5.4
set regfile_upper_pitch 2.7
# Cut pitch of the grid's V6 arrays: 80 nm leaves 48 nm between 32 nm cuts,
# over the 45 nm the rules ask for. M8 to M9 cuts stand 114 nm apart.
set v6_cut_pitch 0.08
set v8_cut_pitch 0.114

# placement
set place_density 0.68

# spare cells
# Clusters stand on a lattice of this pitch over the logic rows, each named
# spare_<cluster>_<cell>, with one tie cell holding every input low.
set spare_pitch 20.0
set spare_cluster_count 71
set spare_cells {inv_0 INVx1 inv_1 INVx1 inv_2 INVx1 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 aoi22_0 AOI22x1 oai22_0 OAI22x1 xor2_0 XOR2x1 xnor2_0 XNOR2x1 buf_0 BUFx2 flop_0 SDFHx1 flop_1 SDFHx1 gate_0 ICGx1}
set spare_tie TIELOx1
set spare_vt R
