# Pisces-RSB ECO routing of changed nets

source flow/settings.tcl
set_thread_count $thread_count
set eco_build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : $build_dir}]
file mkdir $eco_build/reports

# count the pieces of metal of a net, pins included
# One piece means connected, more means an open or a loose wire.
proc net_pieces {net} {
    set conductors {}
    foreach iterm [$net getITerms] {
        set transform [[$iterm getInst] getTransform]
        set rects {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                set rect [$box getBox]
                $transform apply $rect
                lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        lappend conductors $rects
    }
    foreach bterm [$net getBTerms] {
        set rects {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend conductors $rects
    }
    if {[llength $conductors] < 2} {
        return 1
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            set box [$shape getBox]
            if {![$shape isVia]} {
                lappend conductors [list [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set dx [expr {[$box xMin] - [[$via getBBox] xMin]}]
            set dy [expr {[$box yMin] - [[$via getBBox] yMin]}]
            set rects {}
            foreach via_box [$via getBoxes] {
                set layer [$via_box getTechLayer]
                if {[$layer getType] eq "ROUTING"} {
                    lappend rects [list [$layer getName] [expr {[$via_box xMin] + $dx}] [expr {[$via_box yMin] + $dy}] \
                        [expr {[$via_box xMax] + $dx}] [expr {[$via_box yMax] + $dy}]]
                }
            }
            lappend conductors $rects
        }
    }

    # join conductors whose rects touch on one layer
    set count [llength $conductors]
    for {set i 0} {$i < $count} {incr i} {
        set parent($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set touch 0
            foreach a [lindex $conductors $i] {
                lassign $a layer ax1 ay1 ax2 ay2
                foreach b [lindex $conductors $j] {
                    lassign $b other bx1 by1 bx2 by2
                    if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                        set touch 1
                        break
                    }
                }
                if {$touch} {
                    break
                }
            }
            if {$touch} {
                set root_i $i
                while {$parent($root_i) != $root_i} {
                    set root_i $parent($root_i)
                }
                set root_j $j
                while {$parent($root_j) != $root_j} {
                    set root_j $parent($root_j)
                }
                set parent($root_j) $root_i
            }
        }
    }
    set pieces 0
    for {set i 0} {$i < $count} {incr i} {
        if {$parent($i) == $i} {
            incr pieces
        }
    }
    return $pieces
}

# check the listed nets and every other net for opens
proc check_opens {block listed} {
    set open_listed {}
    foreach name $listed {
        set net [$block findNet $name]
        set pieces [net_pieces $net]
        if {$pieces != 1} {
            lappend open_listed "$name ($pieces pieces)"
        }
    }
    set open_other {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $listed} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend open_other [$net getName]
        }
    }
    puts "eco route: [llength $open_listed] of [llength $listed] listed nets open, [llength $open_other] other nets without wires"
    if {[llength $open_listed]} {
        error "eco route: open listed nets: [lrange $open_listed 0 19]"
    }
    if {[llength $open_other]} {
        error "eco route: nets not listed have no wires: [lrange $open_other 0 19]"
    }
}

# count the violations in a router report
proc drc_count {report} {
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# read the list of changed nets
if {![info exists ::env(ECO_NETS)]} {
    error "eco route: ECO_NETS must name the list of changed nets"
}
set channel [open $::env(ECO_NETS)]
set listed {}
foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name ne "" && $name ni $listed} {
        lappend listed $name
    }
}
close $channel
if {![llength $listed]} {
    error "eco route: $::env(ECO_NETS) lists no nets"
}
puts "eco route: [llength $listed] listed nets in $::env(ECO_NETS)"

# read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef] $memory_lefs] {
    read_lef $lef
}

# check and save the spliced layout in a fresh session
# The final files go only to a folder named by ECO_BUILD. BUILD_DIR is the
# main flow's folder, and a default there would overwrite its final layout.
if {[info exists ::env(ECO_SPLICED_DEF)]} {
    if {![info exists ::env(ECO_BUILD)]} {
        error "eco route: ECO_BUILD must name the folder of the final files"
    }
    read_def $::env(ECO_SPLICED_DEF)
    set block [ord::get_db_block]
    foreach name $listed {
        if {[$block findNet $name] eq "NULL"} {
            error "eco route: listed net $name is not in $::env(ECO_SPLICED_DEF)"
        }
    }
    check_opens $block $listed

    # check the rules on the whole spliced layout
    set final_report $eco_build/reports/eco_route_drc_final.rpt
    file delete -force $final_report
    detailed_route -check_only -output_drc $final_report
    set violations [drc_count $final_report]
    puts "eco route: $violations router DRC violations in the spliced layout"
    if {$violations} {
        error "eco route: $violations violations, see $final_report"
    }

    # save the final layout
    write_db $eco_build/final.odb
    write_def $eco_build/final.def
    puts "eco route: wrote $eco_build/final.odb and $eco_build/final.def"
    exit
}

if {![info exists ::env(ECO_DEF)]} {
    error "eco route: ECO_DEF must name the DEF of the changed layout"
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# read the list of nets that had wires above M5
if {![info exists ::env(ECO_UPPER_NETS)]} {
    error "eco route: ECO_UPPER_NETS must name the list of changed nets with wires above M5"
}
set channel [open $::env(ECO_UPPER_NETS)]
set upper {}
foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {$name ni $listed} {
        error "eco route: $name is in $::env(ECO_UPPER_NETS) but not in $::env(ECO_NETS)"
    }
    lappend upper $name
}
close $channel
set lower [lmap name $listed {expr {$name in $upper ? [continue] : $name}}]
puts "eco route: [llength $lower] listed nets routed on M2 to M5, then [llength $upper] that had wires above M5 on M2 to M7"

# check the listed nets
# A listed net that comes with wiring, one that only gains pins, keeps it as
# a start for the router.
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach name $listed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: listed net $name is not in $::env(ECO_DEF)"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "eco route: listed net $name is a supply or special net"
    }
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set layers {}
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            set layer [$shape getTechLayer]
            if {$layer ni $layers} {
                lappend layers $layer
            }
        }
    }
    puts "eco route: listed net $name keeps its wiring on [lsort [lmap layer $layers {$layer getName}]]"
}

# hold a net's wiring as special wiring
# The router moves regular wires to make way, whatever their type, but
# routes around special shapes.
proc hold_net {net} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set wire [$net getWire]
    set count 0
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net FIXED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set origin [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr count
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    return $count
}

# route the nets that are not held, globally and in detail
# The detailed route starts with M2 as the lowest layer, as in the main
# route. A spare's pin can sit under held M2 wires with one free track shared
# by its neighbours' pins, and M2 alone then has no legal access, so further
# calls free M1 for short jogs. Each goes on from the wires of the one
# before, at most six times, while violations remain.
proc route_pass {name top report} {
    set_routing_layers -signal M2-$top -clock M2-$top
    global_route -congestion_iterations 100 -verbose
    file delete -force $report
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top -via_in_pin_bottom_layer M4 \
        -output_drc $report -verbose 1
    set violations [drc_count $report]
    puts "eco route: $name: $violations router DRC violations with M2 as the lowest layer"
    set passes 0
    while {$violations && $passes < 6} {
        incr passes
        file delete -force $report
        detailed_route -bottom_routing_layer M1 -top_routing_layer $top -via_in_pin_bottom_layer M4 \
            -output_drc $report -verbose 1
        set violations [drc_count $report]
        puts "eco route: $name: $violations router DRC violations with M1 as the lowest layer, call $passes"
    }
    if {$violations} {
        error "eco route: $name: $violations violations, see $report"
    }
}

# report the layers of routed nets
proc report_layers {block names label} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set layer_length [dict create]
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {![$shape isVia]} {
                dict incr layer_length [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
            }
        }
    }
    foreach layer [lsort [dict keys $layer_length]] {
        puts [format "eco route: %s: %s %.2f um of wire" $label $layer \
            [expr {double([dict get $layer_length $layer]) / [$block getDbUnitsPerMicron]}]]
    }
}

# hold every net that is not listed
set start [clock milliseconds]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $listed} {
        continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "eco route: net [$net getName] has pins but no wiring and is not listed"
    }
    incr held_shapes [hold_net $net]
    incr held_nets
}
puts "eco route: $held_nets nets held with $held_shapes shapes in [expr {[clock milliseconds] - $start}] ms"

# first pass: every listed net on M2 to M5
# The nets that had wires above M5 take part, so that the others leave room
# at their pins; their wires of this pass are then dropped, before the
# scratch layout of this pass is written.
route_pass "first pass" M5 $eco_build/reports/eco_route_drc.rpt
check_opens $block $lower
report_layers $block $lower "first pass"
foreach name $upper {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_def $eco_build/eco_scratch.def
puts "eco route: wrote $eco_build/eco_scratch.def"

# second pass: the nets that had wires above M5, again on M2 to M7
# Every other listed net is held, so only these nets reach M6 and M7, as
# they did in the layout the ECO starts from.
foreach name $lower {
    hold_net [$block findNet $name]
}
route_pass "second pass" M7 $eco_build/reports/eco_route_upper_drc.rpt
check_opens $block $upper
report_layers $block $upper "second pass"

# save the second pass for the splice
write_def $eco_build/eco_scratch_upper.def
puts "eco route: wrote $eco_build/eco_scratch_upper.def"
