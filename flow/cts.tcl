# Pisces-RSB clock tree

source flow/settings.tcl
source flow/corners.tcl
source flow/clock_balance.tcl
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
# The banks and the two-port memories take their clock from a buffer beside
# their clock pins, in the rows next to their pair registers. The buffer is a
# leaf driver like any clock gate or register buffer, so the memories are
# clocked at the same depth as their registers.
set memory_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict lappend memory_pins [[$iterm getInst] getName] $iterm
    }
}
set memory_master [$db findMaster BUFx12f_ASAP7_75t_L]
set leaf_drivers {}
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
    lappend leaf_drivers [list $buffer]
}
puts "cts: [dict size $memory_pins] memories on leaf buffers of their own"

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

# clone the clock gates into their register clusters
# Each gate's registers are split into clusters of at most four within about
# 12 um, and every cluster gets an LVT copy of the gate beside it, with the
# same enable and test enable. A clock gate's delay at SS grows by 5 ps for
# each fF it drives, so it drives about 3 fF, in the time that a leaf buffer
# takes for twelve registers. Every gated register then sits one gate below its
# branch, as every ungated register sits one leaf buffer below it. A wide
# gate left whole needed a tree of three or four levels below it.
set cluster_size 4
set cluster_span 12.0
set gate_master [$db findMaster ICGx1_ASAP7_75t_L]
set clones 0
set gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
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
    foreach cluster [split_sinks [sink_list $loads] $cluster_size $cluster_span] {
        lassign [centroid $cluster] x y
        if {$index == 0} {
            set driver $gate
            $gate swapMaster $gate_master
        } else {
            set driver [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
            foreach pin {ENA SE} {
                [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
            $net setSigType CLOCK
            [$driver findITerm GCLK] connect $net
            foreach sink $cluster {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $net
            }
            incr clones
        }
        place_at $driver $x $y
        lappend leaf_drivers [list $driver]
        incr index
    }
}
puts "cts: [llength $gates] clock gates, $clones copies added beside their registers"

# give the ungated registers leaf buffers
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set registers {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] || [string match *_clock_buffer [$inst getName]]} {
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

# hang the leaf drivers on branch and sector buffers
# Leaf drivers are split by location into groups of at most eight, each with
# a branch buffer at its centre, and the branch buffers again into groups of
# at most eight, each with a sector buffer.
set drivers {}
foreach item $leaf_drivers {
    set driver [lindex $item 0]
    set pin [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    lassign [inst_centre $driver] x y
    lappend drivers [list $pin $x $y]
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

set branches [hang_groups [split_sinks $drivers 8 1000.0] $branch_master clock_branch]
set sectors [hang_groups [split_sinks $branches 8 1000.0] $sector_master clock_sector]
puts "cts: [llength $drivers] leaf drivers, [llength $branches] branch and [llength $sectors] sector buffers"

# build the top tree
# The sectors are halved by count three times, and each part gets a buffer
# at its centre, so that every sector has the same three stages below the
# root and the centre, which holds more than half of the registers, gets its
# share of buffers. A part is cut across y unless it is three times wider
# than high, which keeps the bands above and below the banks apart from the
# second level on.
proc split_by_count {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= 3 * $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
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
    if {[regexp {^clock_(trunk|root|h\d|sector|branch|leaf)|_clock_buffer$} [$inst getName]]} {
        lappend tree_buffers $inst
    }
}

# legalize the hand-placed cells
detailed_placement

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
set_dont_touch [concat [lmap buffer $tree_buffers {$buffer getName}] [lmap item $leaf_drivers {[lindex $item 0] getName}]]

# build the pclk tree
# The APB domain's gated nets get their trees first, since the builder
# balances a net only against the time already built behind its sinks.
set apb_gated_nets {}
foreach iterm [$apb_clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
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
