# Pisces-RSB ECO on the routed layout

source flow/settings.tcl
source flow/corners.tcl
set_thread_count 8
read_db $build_dir/balanced.odb

# read the corners behind the built tree
read_corners SS TT FF
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports
set block [ord::get_db_block]

# time the routed layout
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set limit_count [sta::max_slew_violation_count]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew violations" $setup_slack $hold_slack $limit_count]

# An ECO runs only where violations remain or setup or hold has less than its
# kept margin. Otherwise the routed layout is saved unchanged under the ECO
# name. Hold inside a block reads a few picoseconds worse in a flat timing run
# of the chip than alone, so the block keeps 5 ps at every corner. Setup keeps
# 10 ps at SS, which covers the difference between the flow's timing and the
# sign-off's.
set hold_keep 5.0
set setup_keep 10.0
if {$setup_slack >= $setup_keep && $hold_slack >= $hold_keep && $limit_count == 0} {
    puts "eco: no violations, layout unchanged"
    write_db $build_dir/eco.odb
    write_def $build_dir/eco.def
    exit
}

# note each cell's master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair on the routed wires
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [expr {$setup_keep + 2}]
repair_timing -hold -hold_margin [expr {$hold_keep + 2}]

# place new and resized cells only
# Every other cell is locked around the legalizer and freed again after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# rewire the nets of every changed cell
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed new or changed cells, [dict size $touched] nets to route again"
global_route -end_incremental

# route the touched nets and fill again
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -via_in_pin_bottom_layer M4 \
    -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# check wiring and rules on the patched layout
set antennas [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]
file delete -force $build_dir/reports/eco_drc_final.rpt
detailed_route -check_only -output_drc $build_dir/reports/eco_drc_final.rpt
set drc_count 0
if {[file exists $build_dir/reports/eco_drc_final.rpt]} {
    set channel [open $build_dir/reports/eco_drc_final.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "eco: $drc_count router DRC violations, $antennas antenna violations"

# save before any extraction
write_db $build_dir/eco.odb
write_def $build_dir/eco.def

# time the patched layout
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
    puts [format "eco: %s extracted, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner ss -group_path_count 10 -fields {fanout cap slew} > $build_dir/reports/eco_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 > $build_dir/reports/eco_hold.rpt
