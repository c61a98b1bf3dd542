# Pisces-RSB clock tree

source flow/settings.tcl
source flow/corners.tcl
set_thread_count 8
read_db $build_dir/placed.odb
read_lef -library $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef

# read the slow and fast corners
read_corners SS FF
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires as M5, which the tree mostly uses. The platform's
# clock value is more than twice that resistance and overbuilds the tree.
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set clock_net [[$block findBTerm clk] getNet]
set apb_clock_net [[$block findBTerm pclk] getNet]

proc inst_centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc iterm_centre {iterm} {
    global dbu
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc place_at {inst x y} {
    global dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# give each memory a leaf buffer of its own
# The banks and the two-port memories hang on the register tree through a
# buffer beside their clock pins, in the rows next to their pair registers.
# Left on the clock net itself, the tree builder would give them a macro tree
# of their own, clocked well before their registers. The buffer's input is a
# sink like any register's, and the builder counts the time behind it.
set memory_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict lappend memory_pins [[$iterm getInst] getName] $iterm
    }
}
set memory_master [$db findMaster BUFx8_ASAP7_75t_L]
set memory_buffers {}
dict for {memory pins} $memory_pins {
    set inst [$block findInst $memory]
    lassign [iterm_centre [lindex $pins 0]] px py
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set bottom [expr {double([$box yMin]) / $dbu - $macro_halo - $row_height}]
        set top [expr {double([$box yMax]) / $dbu + $macro_halo}]
        set x $px
        set y [expr {$py - $bottom < $top - $py ? $bottom : $top}]
    } else {
        set x [expr {double([$box xMax]) / $dbu + $macro_halo + 1.0}]
        set y $py
    }
    set buffer [odb::dbInst_create $block $memory_master ${memory}_clock_buffer]
    place_at $buffer $x $y
    set net [odb::dbNet_create $block ${memory}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $clock_net
    lappend memory_buffers [$buffer getName]
}
puts "cts: [dict size $memory_pins] memories on leaf buffers of their own"

# lay the trunk from the clk pin to the root
# One buffer a third of the way along takes the clock east in the row band
# above the banks, level with the clk pin, to the root over the middle of the
# core. Each trunk stage costs about 25 ps at SS, so the trunk has no more
# stages than the wire needs.
set tree_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set pin_box [[$block findBTerm clk] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set trunk_y [expr {$core_y0 + floor(($pin_y - $core_y0) / $row_height) * $row_height}]
set core_width [expr {$core_x1 - $core_x0}]
set root_x [expr {$core_x0 + $core_width / 2}]
puts [format "cts: trunk and top tree at y %.2f um, root at %.1f um" $trunk_y $root_x]

proc add_tree_buffer {master name x y input_net} {
    global block dbu
    set buffer [odb::dbInst_create $block $master $name]
    place_at $buffer [expr {$x - 0.5 * [$master getWidth] / $dbu}] $y
    [$buffer findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $buffer
}

set loads [$clock_net getITerms]
set trunk_buffer [add_tree_buffer $trunk_master clock_trunk_0 [expr {$core_x0 + $core_width / 6}] $trunk_y $clock_net]
set root [add_tree_buffer $tree_master clock_root $root_x $trunk_y [[$trunk_buffer findITerm Y] getNet]]
set trunk_buffers [list $trunk_buffer $root]
set trunk_nets [list $clock_net [[$trunk_buffer findITerm Y] getNet]]

# build the top tree
# A binary H-tree along the same row band splits the core into eight columns
# of equal width. Every tap sits at the middle of its column with the same
# wire length and the same three stages from the root.
set tree_levels 3
set parents [list $root]
for {set level 1} {$level <= $tree_levels} {incr level} {
    set children {}
    set spacing [expr {$core_width / pow(2, $level + 1)}]
    foreach parent $parents {
        lassign [inst_centre $parent] parent_x
        foreach side {-1 1} {
            set index [llength $children]
            set name [expr {$level == $tree_levels ? "clock_tap_$index" : "clock_h${level}_$index"}]
            lappend children [add_tree_buffer $tree_master $name [expr {$parent_x + $side * $spacing}] $trunk_y [[$parent findITerm Y] getNet]]
        }
        lappend trunk_nets [[$parent findITerm Y] getNet]
    }
    set trunk_buffers [concat $trunk_buffers $children]
    set parents $children
}
set taps $parents
set tap_width [expr {$core_width / [llength $taps]}]

# hang every sink on the tap of its column
foreach iterm $loads {
    lassign [inst_centre [$iterm getInst]] x
    set column [expr {min([llength $taps] - 1, max(0, int(($x - $core_x0) / $tap_width)))}]
    $iterm disconnect
    $iterm connect [[[lindex $taps $column] findITerm Y] getNet]
}
set tap_nets [lmap tap $taps {[$tap findITerm Y] getNet}]
puts "cts: [llength $trunk_buffers] trunk and top tree buffers, [llength $taps] taps [format %.1f $tap_width] um apart"

# rule the trunk and the top tree
# Their nets get double width and spacing and stay on M6 along the band.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers M6 [get_nets [$net getName]]
}

# keep the hand-placed buffers through tree building and repair
set_dont_touch [concat [lmap buffer $trunk_buffers {$buffer getName}] $memory_buffers]

# move the wide clock gates among their registers
# A gate that drives 64 registers or more goes to the centre of its loads,
# so that its tree starts among them. Left where placement put it, each
# output FIFO gate sat about 66 um west of its registers, and the gated
# registers ended up to 25 ps after the latest ungated ones.
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [inst_centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
    }
    if {$loads >= 64} {
        place_at $inst [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
        incr moved_gates
    }
}
puts "cts: $moved_gates wide clock gates moved among their registers"

# gather the port registers on one branch
# The port budgets count from the mean clock arrival at these registers, so
# they share one branch buffer. A gated register brings its clock gate along.
set port_registers {}
foreach pin [get_pins -quiet [get_fanout -from [get_ports {ing_valid* ing_sync* ing_data*}] -endpoints_only]] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_pins -quiet [get_fanin -to [get_ports {fft_valid fft_data* fft_stream* fft_symbol* fft_first fft_last}] -startpoints_only]] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
set branch_sinks {}
foreach name [lsort -unique $port_registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    if {$net in $tap_nets} {
        dict set branch_sinks $clock_pin 1
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            dict set branch_sinks [[$iterm getInst] findITerm CLK] 1
        }
    }
}
set branch_sinks [dict keys $branch_sinks]
if {![llength $branch_sinks]} {
    error "cts: no port registers found for the port branch"
}
set sum_x 0
set sum_y 0
foreach iterm $branch_sinks {
    lassign [inst_centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set branch_x [expr {$sum_x / [llength $branch_sinks]}]
set branch [odb::dbInst_create $block $tree_master clock_port_branch]
place_at $branch $branch_x [expr {$sum_y / [llength $branch_sinks]}]
set column [expr {min([llength $taps] - 1, max(0, int(($branch_x - $core_x0) / $tap_width)))}]
[$branch findITerm A] connect [lindex $tap_nets $column]
set branch_net [odb::dbNet_create $block clock_port_branch_out]
$branch_net setSigType CLOCK
[$branch findITerm Y] connect $branch_net
foreach iterm $branch_sinks {
    $iterm disconnect
    $iterm connect $branch_net
}
puts "cts: [llength [lsort -unique $port_registers]] port registers, [llength $branch_sinks] sinks on the port branch"

# legalize the hand-placed buffers
detailed_placement

# list the nets that get a tree
# The trunk and the top tree are left out, so they are not buffered again.
# Every gated net is listed, since the builder gives a net behind a clock
# gate a tree only then.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set tap_names [lmap net $tap_nets {$net getName}]
puts "cts: [expr {[llength $gated_nets] + [llength $tap_names] + 2}] nets get a tree"

# build the tree from the leaves up
# The builder balances a net only against the time already built behind its
# sinks, so the gated nets get their trees first, then the port branch, and
# last the taps and pclk. Below the hand-placed buffers every clock buffer is
# LVT, which keeps the tree's leakage down. Clusters of up to 40 registers
# within 60 um build the wide gated groups with two or three levels.
set leaf_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cluster_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $gated_nets \
    -buf_list $leaf_buffers \
    -sink_clustering_buffer $cluster_buffers \
    -sink_clustering_size 40 \
    -sink_clustering_max_diameter 60 \
    -max_skew 30 \
    -max_sink_slew 70 \
    -apply_ndr none
clock_tree_synthesis -clk_nets [list [$branch_net getName]] \
    -buf_list $cluster_buffers \
    -max_skew 30 \
    -max_sink_slew 70 \
    -apply_ndr none
clock_tree_synthesis -clk_nets [concat $tap_names [list [$apb_clock_net getName]]] \
    -root_buf BUFx16f_ASAP7_75t_L \
    -tree_buf $cluster_buffers \
    -buf_list $leaf_buffers \
    -sink_clustering_buffer $leaf_buffers \
    -max_skew 30 \
    -max_sink_slew 70 \
    -apply_ndr none
report_cts

# legalize the tree
detailed_placement
write_db $build_dir/tree.odb

# time the built tree
# The constraints are read again once the tree stands, so that the port
# budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
puts "cts: tree at SS and FF, placement parasitics"
report_clock_skew -corner ss
report_clock_skew -corner ff
report_clock_latency -corner ss
report_clock_latency -corner ff
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# check the scan enable tree
# scan_en reaches every scan flop and clock gate, so it must fan out through
# buffers and never drive the flops straight from the port.
set scan_loads 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr fanout
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                set out [[$iterm getInst] findITerm Y]
                if {[$out getNet] ne "NULL"} {
                    lappend next [$out getNet]
                }
            } else {
                incr scan_loads
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    set nets $next
}
puts "cts: scan_en reaches $scan_loads pins, widest fanout $widest"
if {[llength [[[$block findBTerm scan_en] getNet] getITerms]] > 4} {
    error "cts: scan_en drives more than four pins straight from the port"
}

# repair setup at SS and hold at SS and FF
# Setup repair may not use SLVT, which stays on the clock trunk and branches.
# The hold margin covers what routing takes from the memories' input pins.
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin 10
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -max_buffer_percent 15 -warn_on_max_buffer_count
set cells_hold [llength [$block getInsts]]
puts "cts: setup repair added [expr {$cells_setup - $cells_before}] cells, hold repair [expr {$cells_hold - $cells_setup}]"

# legalize
detailed_placement
check_placement

# report
file mkdir $build_dir/reports
estimate_parasitics -placement
puts "cts: setup at SS, hold at SS and FF, propagated clocks"
report_clock_skew -corner ss
report_clock_skew -corner ff
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner ss -group_path_count 10 -format end
report_checks -path_delay min -corner ss -group_path_count 5 -format end
report_checks -path_delay min -corner ff -group_path_count 5 -format end
report_checks -path_delay max -corner ss -group_path_count 10 -fields {fanout cap slew} > $build_dir/reports/cts_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 > $build_dir/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/cts_limits.rpt
report_design_area

# save
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
