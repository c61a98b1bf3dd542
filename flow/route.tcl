# Pisces-RSB routing

source flow/settings.tcl
source flow/corners.tcl
set_thread_count 8
read_db $build_dir/cts.odb

# read the corners behind the built tree
read_corners SS TT FF
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports

# clear the pin edge of the coefficient memory
# Its 200-odd M4 pins face the centre with only the halo in front of them.
# The first route left over 400 spacing violations on that edge and its
# ends overflowed, so a 3 um strip in front of it is kept free of cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set coef_box [[$block findInst u_config.u_coef.u_mem] getBBox]
set strip_x [expr {double([$coef_box xMax]) / $dbu + $macro_halo}]
create_blockage -region [list $strip_x [expr {double([$coef_box yMin]) / $dbu}] \
    [expr {$strip_x + 3.0}] [expr {double([$coef_box yMax]) / $dbu}]]
detailed_placement

# set the global routing capacity
# M2 keeps the most back for the row rails and pin access. With 0.35 on M2
# and 0.15 above, 46 horizontal edges in the row bands above and below the
# banks and the memory column still overflowed by one track, each with free
# tracks left. The last few edges lay over the memory column, where M6 is the
# only horizontal layer and carries no pin access, so M5 to M7 keep nothing
# back. With 0.30 on M2, one to four edges in the row bands above and below
# the banks still ended one track over, each with free tracks. After the
# ingress fix of a503ac3, two horizontal edges at the south end of the memory
# column ended one track over with 0.25 on M2 and 0.10 on M4, and with 0.20 on
# M2 one edge in the south row band of the west bank group still did, so M2
# keeps 0.15 back and M4 0.05.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5-M7 0.0

# route globally
# The router writes the congestion report only where edges overflow, so a
# report stops the run here, since detailed routing cannot mend it.
set congestion_report $build_dir/reports/congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations 100 -verbose -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    error "route: global route overflows, see $congestion_report"
}

# repair timing on the global routes
estimate_parasitics -global_routing
puts "route: after global route, before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental

# route globally once more
# The incremental reroute stops after three passes, and once left four edges
# one track over their adjusted capacity with free tracks beside them. A full
# route takes as many passes as it needs, and detailed routing follows its
# guides.
file delete -force $congestion_report
global_route -congestion_iterations 100 -verbose -congestion_report_file $congestion_report
# Allow at most two edges one track over their reduced capacity, because the
# detailed router has free tracks there and its own check judges the result.
# Anything more stops the run.
set congested_edges 0
if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    set congested_edges [regexp -all -line {^\s*bbox} [read $report]]
    close $report
}
puts "route: $congested_edges gcell edges over capacity after repair"
if {$congested_edges > 2} {
    error "route: global route overflows after repair, see $congestion_report"
}
estimate_parasitics -global_routing
puts "route: after global route repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner ss -group_path_count 10 -format end
report_checks -path_delay min -corner ff -group_path_count 5 -format end
write_db $build_dir/global_route.odb

# route in detail
# Signals stay on M2 to M7, with M1 only for pin access, and M8 and M9 are
# left to the supply mesh.
# The memories' M4 pins take their vias inside the pin, so that no wire
# leaves a pin on M4 beside the memories' own supply pins.
file delete -force $build_dir/reports/route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -via_in_pin_bottom_layer M4 \
    -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# check antennas
# The kit's technology file has no antenna rules, so any count here means the
# rules were changed and must be looked at.
set antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]
puts "route: $antennas antenna violations"

# release the pin edge strip
# The strip also covers the row-end caps beside the memory, so it goes once
# no more cells are placed, and fill may take its rows.
foreach blockage [$block getBlockages] {
    if {abs([[$blockage getBBox] xMin] - $strip_x * $dbu) < $dbu} {
        odb::dbBlockage_destroy $blockage
    }
}

# fill the rows
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires. Each Vt needs fillers of its own implant.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# check placement, wiring and rules
check_placement
set open_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
puts "route: [llength $open_nets] connected nets without wires"
if {[llength $open_nets]} {
    puts "route: unrouted [lrange $open_nets 0 19]"
}
file delete -force $build_dir/reports/route_drc_final.rpt
detailed_route -check_only -output_drc $build_dir/reports/route_drc_final.rpt
set drc_count 0
if {[file exists $build_dir/reports/route_drc_final.rpt]} {
    set channel [open $build_dir/reports/route_drc_final.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "route: $drc_count router DRC violations"

# save before any extraction
write_db $build_dir/routed.odb
write_def $build_dir/routed.def

# time the routed layout
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
    puts [format "route: %s extracted, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner ss -group_path_count 10 -fields {fanout cap slew} > $build_dir/reports/route_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 > $build_dir/reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/route_limits.rpt
report_design_area

if {[llength $open_nets] || $antennas} {
    error "route: [llength $open_nets] unrouted nets, $antennas antenna violations"
}
