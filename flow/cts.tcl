# Pisces-RSB clock tree

source flow/settings.tcl
source flow/corners.tcl
source flow/clock_balance.tcl
source flow/clock_checks.tcl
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

# give each memory a gate and a leaf buffer of its own
# Each memory's clock comes from the gate in its wrapper, which then drives
# only a BUFx12f beside the memory's clock pins and is placed next to it. The
# gate takes a branch buffer's place in the tree and the buffer a leaf's, so
# the memories are clocked at the same depth as their registers. An ICGx1
# driving a 25 fF memory pin alone takes about 146 ps at SS.
set memory_master [$db findMaster BUFx12f_ASAP7_75t_L]
set gate_master [$db findMaster ICGx1_ASAP7_75t_L]
set memory_gates {}
set memory_items {}
set apb_memory_gates {}
set leaf_drivers {}
set branch_items {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match spare_* [$gate getName]]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            lappend pins $iterm
        }
    }
    if {![llength $pins]} {
        continue
    }
    set memory [[lindex $pins 0] getInst]
    if {[llength $pins] != [llength [$gated_net getITerms]] - 1} {
        error "cts: gate [$gate getName] drives [$memory getName] and other sinks"
    }
    lassign [iterm_centre [lindex $pins 0]] px py
    set box [$memory getBBox]
    if {[[$memory getMaster] getName] eq "fakeram_256x128"} {
        set bottom [expr {double([$box yMin]) / $dbu - $macro_halo - $row_height}]
        set top [expr {double([$box yMax]) / $dbu + $macro_halo}]
        set x $px
        set y [expr {$py - $bottom < $top - $py ? $bottom : $top}]
    } else {
        set x [expr {double([$box xMax]) / $dbu + $macro_halo + 1.0}]
        set y $py
    }
    set name [$memory getName]_[[[lindex $pins 0] getMTerm] getName]
    set buffer [odb::dbInst_create $block $memory_master ${name}_clock_buffer]
    place_at $buffer $x $y
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $gated_net
    $gated_net setSigType CLOCK
    $gate swapMaster $gate_master
    place_at $gate [expr {$x + 1.5}] $y
    lappend leaf_drivers [list $buffer]
    if {[[$gate findITerm CLK] getNet] eq $clock_net} {
        lappend memory_gates $gate
        lappend memory_items [list [$gate findITerm CLK] $x $y]
    } else {
        lappend apb_memory_gates $gate
    }
}
puts "cts: [llength $memory_gates] memory gates on clk and [llength $apb_memory_gates] on pclk, each with a leaf buffer"

# split sinks into clusters by location
# Each call cuts the list into as many parts of near-equal count as the
# cluster size needs, and a part wider than the span in two. It cuts across
# y unless the part is three times wider than high, so that the bands above
# and below the banks are split apart before anything else.
proc split_sinks {sinks size span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set parts [expr {int(ceil([llength $sinks] / double($size)))}]
    if {$parts <= 1} {
        if {$width + $height <= $span || [llength $sinks] == 1} {
            return [list $sinks]
        }
        set parts 2
    }
    set axis [expr {$width >= 3 * $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set cut [expr {int(round([llength $sorted] * double($parts / 2) / $parts))}]
    concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
        [split_sinks [lrange $sorted $cut end] $size $span]
}

proc centroid {sinks} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

proc sink_list {iterms} {
    lmap iterm $iterms {
        lassign [iterm_centre $iterm] x y
        list $iterm $x $y
    }
}

# give each register cluster of a clock gate a copy of the gate and a leaf
# Each gate's registers are split into clusters of at most
# $gated_cluster_size within about $gated_cluster_span um. Every cluster gets
# an LVT copy of the gate with the same enable and test enable, and a leaf
# buffer beside it that drives the registers. The copy drives only the
# buffer's input, about 3 fF, at which an ICGx1 is as fast as a branch
# buffer, so a gated register sits as deep as an ungated one and only the
# copy's clock pin toggles while the enable is low.
set gated_leaf_master [$db findMaster $gated_leaf_cell]
set clones 0
set gated_leaves 0
set gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $memory_gates} {
        lappend gates $inst
    }
}
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set index 0
    foreach cluster [split_sinks [sink_list $loads] $gated_cluster_size $gated_cluster_span] {
        lassign [centroid $cluster] x y
        if {$index == 0} {
            set driver $gate
            set driver_net $gated_net
            $gate swapMaster $gate_master
        } else {
            set driver [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
            foreach pin {ENA SE} {
                [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$driver findITerm CLK] connect $clock_net
            set driver_net [odb::dbNet_create $block "[$gated_net getName]_$index"]
            $driver_net setSigType CLOCK
            [$driver findITerm GCLK] connect $driver_net
            incr clones
        }
        set buffer [odb::dbInst_create $block $gated_leaf_master clock_gated_leaf_$gated_leaves]
        set net [odb::dbNet_create $block clock_gated_leaf_${gated_leaves}_out]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach sink $cluster {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $net
        }
        [$buffer findITerm A] connect $driver_net
        place_at $driver $x $y
        place_at $buffer [expr {$x + 1.5}] $y
        lappend leaf_drivers [list $driver] [list $buffer]
        lappend branch_items [list [$driver findITerm CLK] $x $y]
        incr gated_leaves
        incr index
    }
}
puts "cts: [llength $gates] clock gates, $clones copies added, $gated_leaves register clusters on leaf buffers below them"

# give the ungated registers leaf buffers
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set registers {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    lappend registers $iterm
}
set leaf_index 0
foreach group [list $registers] {
    foreach cluster [split_sinks [sink_list $group] 12 30.0] {
        lassign [centroid $cluster] x y
        set buffer [odb::dbInst_create $block $leaf_master clock_leaf_$leaf_index]
        place_at $buffer $x $y
        set net [odb::dbNet_create $block clock_leaf_${leaf_index}_out]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach sink $cluster {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $net
        }
        lappend leaf_drivers [list $buffer]
        incr leaf_index
    }
}
puts "cts: [llength $registers] ungated registers on $leaf_index leaf buffers, [llength $leaf_drivers] leaf drivers in all"

# hang the ungated leaves on branch buffers, and the seventh stage on sectors
# Groups of at most eight ungated leaf buffers within about $branch_span um
# get a branch buffer at their centre. The branch buffers and gate copies are
# split by location into groups of at most $sector_fanout within about
# $sector_span um, each under a sector buffer, since a group cut by count
# alone reached 190 um across. The memory gates stand apart at the memories'
# pin edges and get sectors of their own, at most $memory_sector_fanout each.
set drivers {}
foreach item [lrange $leaf_drivers [expr {[llength $leaf_drivers] - $leaf_index}] end] {
    set driver [lindex $item 0]
    lassign [inst_centre $driver] x y
    lappend drivers [list [$driver findITerm A] $x $y]
}
set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]
set sector_master [$db findMaster BUFx16f_ASAP7_75t_L]
set tree_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]

proc hang_groups {groups master prefix} {
    global block
    set buffers {}
    foreach group $groups {
        lassign [centroid $group] x y
        set name ${prefix}_[llength $buffers]
        set buffer [odb::dbInst_create $block $master $name]
        place_at $buffer $x $y
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach driver $group {
            [lindex $driver 0] disconnect
            [lindex $driver 0] connect $net
        }
        lappend buffers [list [$buffer findITerm A] $x $y]
    }
    return $buffers
}

set branches [hang_groups [split_sinks $drivers 8 $branch_span] $branch_master clock_branch]
set sectors [hang_groups [concat [split_sinks [concat $branches $branch_items] $sector_fanout $sector_span] \
    [split_sinks $memory_items $memory_sector_fanout $sector_span]] $sector_master clock_sector]
puts "cts: [llength $drivers] ungated leaf buffers on [llength $branches] branch buffers, [llength $branch_items] gate copies, [llength $memory_items] memory gates, [llength $sectors] sector buffers"

# build the top tree
# The sectors are halved by count three times, and each part gets a buffer
# at its centre, so that every sector has the same three stages below the
# root and the centre, which holds more than half of the registers, gets its
# share of buffers. Each part is cut across the axis that leaves the smaller
# sum of distances from the sectors to the centres of their halves, which
# keeps each buffer's wire short whatever the shape of the part.
proc spread {items} {
    lassign [centroid $items] x y
    set sum 0.0
    foreach item $items {
        set sum [expr {$sum + abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    }
    return $sum
}

proc split_by_count {items} {
    set half [expr {[llength $items] / 2}]
    set best ""
    foreach axis {1 2} {
        set sorted [lsort -real -index $axis $items]
        set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
        set cost [expr {[spread [lindex $halves 0]] + [spread [lindex $halves 1]]}]
        if {$best eq "" || $cost < $best} {
            set best $cost
            set chosen $halves
        }
    }
    return $chosen
}
set tree_nets {}
set parts [list $sectors]
for {set level 3} {$level >= 1} {incr level -1} {
    set halves {}
    foreach part $parts {
        lappend halves {*}[split_by_count $part]
    }
    set parts $halves
}
set nodes $sectors
set level_parts $parts
for {set level 3} {$level >= 1} {incr level -1} {
    set buffers [hang_groups $level_parts $tree_master clock_h$level]
    foreach buffer $buffers {
        lappend tree_nets [[[lindex $buffer 0] getInst] findITerm Y]
    }
    set level_parts {}
    for {set index 0} {$index < [llength $buffers]} {incr index 2} {
        lappend level_parts [lrange $buffers $index [expr {$index + 1}]]
    }
}
puts "cts: [llength $parts] parts of [join [lmap part $parts {llength $part}] {, }] sectors"

# lay the trunk from the clk pin to the root
# One buffer beside the clk pin takes the clock east in the row band above
# the banks, level with the pin, to the root at the centre of the load. The
# port's own driver is weak, so the long wire is left to the trunk buffer.
# Each stage costs about 25 ps at SS, so the trunk has no more stages than
# the wire needs.
set pin_box [[$block findBTerm clk] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set trunk_y [expr {$core_y0 + floor(($pin_y - $core_y0) / $row_height) * $row_height}]
set core_width [expr {$core_x1 - $core_x0}]
set root_group [lindex $level_parts 0]
lassign [centroid $root_group] root_x root_y
set trunk [odb::dbInst_create $block $trunk_master clock_trunk_0]
place_at $trunk [expr {$core_x0 + 1.0}] $trunk_y
[$trunk findITerm A] connect $clock_net
set trunk_net [odb::dbNet_create $block clock_trunk_0_out]
$trunk_net setSigType CLOCK
[$trunk findITerm Y] connect $trunk_net
set root [odb::dbInst_create $block $tree_master clock_root]
place_at $root $root_x $root_y
[$root findITerm A] connect $trunk_net
set root_net [odb::dbNet_create $block clock_root_out]
$root_net setSigType CLOCK
[$root findITerm Y] connect $root_net
foreach node $root_group {
    [lindex $node 0] connect $root_net
}
set tree_nets [concat [list $clock_net $trunk_net $root_net] [lmap pin $tree_nets {$pin getNet}]]
puts [format "cts: trunk at y %.2f um, root at %.1f %.1f um" $trunk_y $root_x $root_y]
if {[llength [$clock_net getITerms]] != 1} {
    error "cts: [expr {[llength [$clock_net getITerms]] - 1}] sinks left on the clock port net"
}

# rule the trunk and the top tree
# Their nets get double width and spacing on M6 and M7.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $tree_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers M6-M7 [get_nets [$net getName]]
}
set tree_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|root|h\d|sector|branch|leaf|gated_leaf)|_clock_buffer$} [$inst getName]]} {
        lappend tree_buffers $inst
    }
}

# legalize the hand-placed cells
detailed_placement
check_clock_stages cts $clock_stages

# balance the tree by threshold voltage
# Every register sits eight stages from the clk port, but a leaf driver's
# delay still follows its load and wire. The tree is balanced here with
# placement parasitics, and again once it is routed.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_clock_tree cts

# keep the tree through repair
# Repair may neither resize nor swap the Vt of any cell of the tree, since
# that would undo the balance.
set_dont_touch [concat [lmap buffer $tree_buffers {$buffer getName}] [lmap item $leaf_drivers {[lindex $item 0] getName}] \
    [lmap gate [concat $memory_gates $apb_memory_gates] {$gate getName}]]

# build the pclk tree
# The APB domain's gated nets get their trees first, since the builder
# balances a net only against the time already built behind its sinks.
set apb_gated_nets {}
foreach iterm [$apb_clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $apb_memory_gates} {
        lappend apb_gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set leaf_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]
if {[llength $apb_gated_nets]} {
    clock_tree_synthesis -clk_nets $apb_gated_nets \
        -buf_list $leaf_buffers \
        -max_skew 30 \
        -max_sink_slew 70 \
        -apply_ndr none
}
clock_tree_synthesis -clk_nets [list [$apb_clock_net getName]] \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list $leaf_buffers \
    -max_skew 30 \
    -max_sink_slew 70 \
    -apply_ndr none
set_dont_use $dont_use_cells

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
            if {[string match BUF* [$master getName]] || [string match INV* [$master getName]] \
                    || [string match CKINV* [$master getName]]} {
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

# check the tree once repaired
check_clock_stages cts $clock_stages
check_gate_test_enables cts

# save
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
