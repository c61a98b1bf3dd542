# Pisces-RSB scan stitch

source flow/settings.tcl
read_db $build_dir/place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# trace a clock net back to its port
# The walk passes buffers, inverters and clock gates; results are kept per net.
set clock_roots {}
proc clock_root {net} {
    global clock_roots
    set start $net
    while {![dict exists $clock_roots $net]} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            dict set clock_roots $net [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan stitch: clock net [$start getName] has no driver"
        }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm A]
        }
        set next [$input getNet]
        if {$next eq "NULL"} {
            error "scan stitch: clock net [$start getName] ends at [[$driver getInst] getName]"
        }
        set net $next
    }
    set root [dict get $clock_roots $net]
    dict set clock_roots $start $root
    return $root
}

# place a new cell next to a point
proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# collect the scan flops with their places and clocks
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    lappend flops [list $inst $x $y $clock]
}
set flop_count [llength $flops]
puts "scan stitch: $flop_count scan flops"

# order flops along a snake within a slab
# Bands of 20 rows are walked east and west in turn.
set band [expr {round(20 * $row_height * $dbu)}]
proc snake {members} {
    global band
    set keyed {}
    foreach flop $members {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# cut the die into slabs of equal flop counts
# Each chain takes one slab from west to east. Its core flops form a snake,
# and any APB flops are spliced in as one run where the snake passes nearest,
# so that every chain begins and ends in the core domain.
set by_x [lsort -integer -index 1 $flops]
set base [expr {$flop_count / $scan_chain_count}]
set extra [expr {$flop_count % $scan_chain_count}]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set size [expr {$base + ($chain < $extra)}]
    set slab [lrange $by_x $first [expr {$first + $size - 1}]]
    incr first $size
    set core [snake [lsearch -all -inline -index 3 -exact $slab clk]]
    set apb [snake [lsearch -all -inline -index 3 -exact $slab pclk]]
    if {[llength $core] + [llength $apb] != $size} {
        error "scan stitch: chain $chain holds flops of a clock other than clk and pclk"
    }
    if {[llength $core] < 2} {
        error "scan stitch: chain $chain has too few core flops to begin and end in the core domain"
    }
    # A lockup latch may not follow a synchronizer's first stage, which must
    # feed only its second stage. The APB run therefore ends on a flop that is
    # no such stage, and is spliced in after a core flop that is no such stage.
    if {[llength $apb]} {
        set last [llength $apb]
        while {[incr last -1] > 0} {
            if {![string match *sync_stage1* [[lindex $apb $last 0] getName]]} {
                break
            }
        }
        set apb [concat [lreplace $apb $last $last] [list [lindex $apb $last]]]
        set best ""
        set best_length ""
        for {set cut 1} {$cut < [llength $core]} {incr cut} {
            if {[string match *sync_stage1* [[lindex $core $cut-1 0] getName]]} {
                continue
            }
            set length [expr {[distance [lindex $core $cut-1] [lindex $apb 0]] + [distance [lindex $apb end] [lindex $core $cut]]}]
            if {$best_length eq "" || $length < $best_length} {
                set best $cut
                set best_length $length
            }
        }
        if {$best eq ""} {
            error "scan stitch: chain $chain has no core flop to splice the APB flops after"
        }
        set core [concat [lrange $core 0 $best-1] $apb [lrange $core $best end]]
    }

    # End no chain on a synchronizer's first stage, which would put a
    # metastable value on scan_out. The last core flop that is no such stage
    # moves to the end.
    set last [llength $core]
    while {[incr last -1] > 0} {
        lassign [lindex $core $last] inst x y clock
        if {$clock eq "clk" && ![string match *sync_stage1* [$inst getName]]} {
            break
        }
    }
    if {$last == 0} {
        error "scan stitch: chain $chain has no core flop to end on"
    }
    lappend chains [concat [lreplace $core $last $last] [list [lindex $core $last]]]
}

# stitch each chain
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]

    # buffer scan_in onto the first flop
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set pin_box [$scan_in getBBox]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    place_near $buffer [$pin_box xMax] [$pin_box yMin]
    [$buffer findITerm A] connect [$scan_in getNet]
    set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$buffer findITerm Y] connect $net
    [[lindex $members 0 0] findITerm SI] connect $net

    # join QN to the next SI, with a lockup latch where the clock changes
    # The latch is clocked by the launching flop's clock and passes data while
    # that clock is low, so the receiving domain gets half a cycle of hold.
    for {set index 1} {$index < [llength $members]} {incr index} {
        lassign [lindex $members $index-1] from from_x from_y from_clock
        lassign [lindex $members $index] to to_x to_y to_clock
        set net [[$from findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_$index"]
            [$from findITerm QN] connect $net
        }
        if {$from_clock ne $to_clock} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$index"]
            place_near $latch [[$from getBBox] xMin] [[$from getBBox] yMin]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${chain}_${index}_q"]
            [$latch findITerm Q] connect $net
            incr lockups
        }
        [$to findITerm SI] connect $net
    }

    # drive scan_out from the last flop through a buffer of its own
    set last [lindex $members end 0]
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_out"]
        [$last findITerm QN] connect $net
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    set pin_box [$scan_out getBBox]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    place_near $buffer [$pin_box xMax] [$pin_box yMin]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    puts "scan stitch: chain $chain, [llength $members] flops, from [[lindex $members 0 0] getName] to [$last getName]"
}

# remove the tie-low cells and buffers that drove the scan outputs
# The spare cells keep their open outputs.
set removed 1
set dead 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {(![string match TIELO* $master] && ![string match BUF* $master]) || [string match spare_* [$inst getName]]} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        set removed 1
        incr dead
    }
}
puts "scan stitch: $lockups lockup latches, $dead idle tie cells and buffers removed"

# connect supplies and save
global_connect
write_db $build_dir/scan_stitch.odb
