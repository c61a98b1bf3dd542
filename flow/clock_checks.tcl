# Pisces-RSB clock tree checks

# count the stages from clk to each sink
# Every buffer, inverter and clock gate passed on the way from the clk port
# counts as one stage. The proc prints how many sinks sit at each depth and
# fails unless every register and memory clock pin sits at exactly $stages.
proc check_clock_stages {stage stages} {
    set block [ord::get_db_block]
    set depths {}
    set wrong {}
    set nets [list [list [[$block findBTerm clk] getNet] 0]]
    while {[llength $nets]} {
        set next {}
        foreach item $nets {
            lassign $item net depth
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[regexp {^(BUF|INV|ICG)} $master] && $pin in {A CLK}} {
                    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$depth + 1}]]
                    }
                    continue
                }
                if {[string match ICG* $master] || [regexp {^(BUF|INV)} $master]} {
                    continue
                }
                dict incr depths $depth
                if {$depth != $stages && [llength $wrong] < 10} {
                    lappend wrong "[$inst getName]/$pin at $depth"
                }
            }
        }
        set nets $next
    }
    set counts [lmap depth [lsort -integer [dict keys $depths]] {format "%d stages %d sinks" $depth [dict get $depths $depth]}]
    puts "$stage: clk sinks by stage count: [join $counts {, }]"
    if {[dict keys $depths] ne [list $stages]} {
        error "$stage: clk sinks off $stages stages, for example [join $wrong {, }]"
    }
}

# check that every clock gate's test enable is scan_en
# The test enable of each clock gate, memory gates included, must reach
# scan_en through buffers alone, so that scan shift opens every gate. A spare
# gate passes with its clock, enable and test enable on its cluster's tie
# cell, and is counted apart.
proc check_gate_test_enables {stage} {
    set block [ord::get_db_block]
    set reached {}
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    set output [$inst findITerm Y]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "SE"} {
                    dict set reached [$inst getName] 1
                }
            }
        }
        set nets $next
    }
    set gates 0
    set memory_gates 0
    set spare_gates 0
    set missing {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        if {[string match spare_* [$inst getName]] && ![dict exists $reached [$inst getName]]} {
            set tied 1
            foreach pin {CLK ENA SE} {
                set net [[$inst findITerm $pin] getNet]
                set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
                    set tied 0
                }
            }
            if {$tied} {
                incr spare_gates
            } else {
                lappend missing [$inst getName]
            }
            continue
        }
        incr gates
        set gated_net [[$inst findITerm GCLK] getNet]
        set drives_memory 0
        if {$gated_net ne "NULL"} {
            foreach iterm [$gated_net getITerms] {
                set load [$iterm getInst]
                if {[string match BUF* [[$load getMaster] getName]]} {
                    set buffer_net [[$load findITerm Y] getNet]
                    foreach far [$buffer_net getITerms] {
                        if {[[[$far getInst] getMaster] isBlock]} {
                            set drives_memory 1
                        }
                    }
                }
                if {[[$load getMaster] isBlock]} {
                    set drives_memory 1
                }
            }
        }
        incr memory_gates $drives_memory
        if {![dict exists $reached [$inst getName]]} {
            lappend missing [$inst getName]
        }
    }
    puts "$stage: $gates clock gates, $memory_gates of them memory gates, [expr {$gates - [llength $missing]}] with the test enable on scan_en"
    puts "$stage: $spare_gates spare clock gates with clock, enable and test enable on their tie cells"
    if {[llength $missing]} {
        error "$stage: [llength $missing] clock gates with the test enable off scan_en, for example [join [lrange $missing 0 4] {, }]"
    }
}
