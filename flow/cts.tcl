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
set memory_master [$db findMaster BUFx8_ASAP7_75t_L]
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
    lappend leaf_drivers [list $buffer 0]
}
puts "cts: [dict size $memory_pins] memories on leaf buffers of their own"

# find the port registers
# The port budgets count from the mean clock arrival at these registers, so
# their leaf drivers share one branch buffer.
set port_registers {}
foreach pin [get_pins -quiet [get_fanout -from [get_ports {ing_valid* ing_sync* ing_data*}] -endpoints_only]] {
    dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
foreach pin [get_pins -quiet [get_fanin -to [get_ports {fft_valid fft_data* fft_stream* fft_symbol* fft_first fft_last}] -startpoints_only]] {
    dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
if {![dict size $port_registers]} {
    error "cts: no port registers found"
}

# split sinks into clusters by location
# Each call halves the list across its wider side until a part holds at most
# the cluster size within the cluster span.
proc split_sinks {sinks size span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && $width + $height <= $span} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_sinks [lrange $sorted $half end] $size $span]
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
# Each gate's registers are split into clusters of at most 12 within about
# 20 um, and every cluster gets an LVT copy of the gate beside it, with the
# same enable and test enable. Every gated register then sits one gate below its
# branch, as every ungated register sits one leaf buffer below it. A wide
# gate left whole needed a tree of three or four levels below it.
set cluster_size 12
set cluster_span 20.0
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
    set port_loads {}
    set core_loads {}
    foreach iterm $loads {
        if {[dict exists $port_registers [[$iterm getInst] getName]]} {
            lappend port_loads $iterm
        } else {
            lappend core_loads $iterm
        }
    }
    set clusters {}
    foreach {group is_port} [list $core_loads 0 $port_loads 1] {
        if {[llength $group]} {
            foreach cluster [split_sinks [sink_list $group] $cluster_size $cluster_span] {
                lappend clusters [list $cluster $is_port]
            }
        }
    }
    set index 0
    foreach item $clusters {
        lassign $item cluster is_port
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
        lappend leaf_drivers [list $driver $is_port]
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
set port_loads {}
set core_loads {}
foreach iterm $registers {
    if {[dict exists $port_registers [[$iterm getInst] getName]]} {
        lappend port_loads $iterm
    } else {
        lappend core_loads $iterm
    }
}
set leaf_index 0
foreach {group is_port} [list $core_loads 0 $port_loads 1] {
    if {![llength $group]} {
        continue
    }
    foreach cluster [split_sinks [sink_list $group] $cluster_size $cluster_span] {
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
        lappend leaf_drivers [list $buffer $is_port]
        incr leaf_index
    }
}
puts "cts: [llength $registers] ungated registers on $leaf_index leaf buffers, [llength $leaf_drivers] leaf drivers in all"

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

set trunk_buffer [add_tree_buffer $trunk_master clock_trunk_0 [expr {$core_x0 + $core_width / 6}] $trunk_y $clock_net]
set root [add_tree_buffer $tree_master clock_root $root_x $trunk_y [[$trunk_buffer findITerm Y] getNet]]
set tree_buffers [list $trunk_buffer $root]
set tree_nets [list $clock_net [[$trunk_buffer findITerm Y] getNet]]

# build the top tree
# A binary H-tree along the same row band splits the core into four quarters
# of equal width. Every quarter buffer sits in the middle of its quarter, with
# the same wire length and the same two stages from the root.
set tree_levels 2
set parents [list $root]
for {set level 1} {$level <= $tree_levels} {incr level} {
    set children {}
    set spacing [expr {$core_width / pow(2, $level + 1)}]
    foreach parent $parents {
        lassign [inst_centre $parent] parent_x
        foreach side {-1 1} {
            set index [llength $children]
            set name clock_h${level}_$index
            lappend children [add_tree_buffer $tree_master $name [expr {$parent_x + $side * $spacing}] $trunk_y [[$parent findITerm Y] getNet]]
        }
        lappend tree_nets [[$parent findITerm Y] getNet]
    }
    set tree_buffers [concat $tree_buffers $children]
    set parents $children
}
puts "cts: [llength $tree_buffers] trunk and top tree buffers, [llength $parents] quarter buffers"

# rule the trunk and the top tree
# Their nets get double width and spacing and stay on M6 along the band.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $tree_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers M6 [get_nets [$net getName]]
}

# hang the leaf drivers on branch and sector buffers
# The leaf drivers of each quarter are split by location into groups of at
# most ten, each with a branch buffer at its centre, and the branch buffers
# into groups of at most eight, each with a sector buffer, on the quarter
# buffer. The port registers' leaf drivers share one branch. Every register
# and memory then has the same eight stages from the clk port.
set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]
set sector_master [$db findMaster BUFx16f_ASAP7_75t_L]
set quarters [lmap buffer $parents {$buffer findITerm Y}]
set quarter_width [expr {$core_width / [llength $quarters]}]

proc quarter_of {x} {
    global quarters quarter_width core_x0
    expr {min([llength $quarters] - 1, max(0, int(($x - $core_x0) / $quarter_width)))}
}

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

set quarter_drivers {}
set port_drivers {}
foreach item $leaf_drivers {
    lassign $item driver is_port
    set pin [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    lassign [inst_centre $driver] x y
    if {$is_port} {
        lappend port_drivers [list $pin $x $y]
    } else {
        dict lappend quarter_drivers [quarter_of $x] [list $pin $x $y]
    }
}
set branches [hang_groups [list $port_drivers] $branch_master clock_port_branch]
lassign [lindex $branches 0] port_pin port_x
dict lappend quarter_branches [quarter_of $port_x] [lindex $branches 0]
set branch_count 1
set sector_count 0
dict for {quarter drivers} $quarter_drivers {
    set groups [split_sinks $drivers 10 1000.0]
    incr branch_count [llength $groups]
    foreach branch [hang_groups $groups $branch_master clock_branch_${quarter}] {
        dict lappend quarter_branches $quarter $branch
    }
}
dict for {quarter branches} $quarter_branches {
    set groups [split_sinks $branches 8 1000.0]
    incr sector_count [llength $groups]
    foreach sector [hang_groups $groups $sector_master clock_sector_${quarter}] {
        [lindex $sector 0] connect [[lindex $quarters $quarter] getNet]
    }
}
puts "cts: $sector_count sector and $branch_count branch buffers, [llength $port_drivers] port leaf drivers on the port branch"
if {[llength [$clock_net getITerms]] != 1} {
    error "cts: [expr {[llength [$clock_net getITerms]] - 1}] sinks left on the clock port net"
}
set tree_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|root|h\d|sector|branch|port_branch|leaf)|_clock_buffer$} [$inst getName]]} {
        lappend tree_buffers $inst
    }
}

# keep the hand-placed buffers through repair
set_dont_touch [lmap buffer $tree_buffers {$buffer getName}]

# legalize the hand-placed cells
detailed_placement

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
