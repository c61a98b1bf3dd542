# Pisces-RSB clock tree checks

# count the stages from clk to each sink
# Every buffer, inverter and clock gate passed on the way from the clk port
# counts as one stage. The proc prints how many sinks sit at each depth and
# fails unless every register and memory clock pin sits at exactly $stages.
# With the ECO table (ECO_TABLE, see below) it then checks the listed spare
# flops as sinks.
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
    if {[eco_table_given]} {
        check_eco_clock_sinks $stage $stages
    }
}

# check that every clock gate's test enable is scan_en
# The test enable of each clock gate, memory gates included, must reach
# scan_en through buffers and pairs of inverters, so that scan shift opens
# every gate. A spare
# gate passes with its clock, enable and test enable on its cluster's tie
# cell, and is counted apart. With the ECO table (ECO_TABLE, see below) a
# listed spare gate is checked as a functional gate, and every unlisted one
# must be held on its tie.
proc check_gate_test_enables {stage} {
    set block [ord::get_db_block]
    set reached {}
    set inverted {}
    set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
    while {[llength $nets]} {
        set next {}
        foreach entry $nets {
            lassign $entry net odd
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set inverts [expr {[string match INV* $master] || [string match CKINV* $master]}]
                if {$inverts || [string match BUF* $master]} {
                    set output [$inst findITerm Y]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$inverts ? !$odd : $odd}]]
                    }
                } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "SE"} {
                    if {$odd} {
                        lappend inverted [$inst getName]
                    } else {
                        dict set reached [$inst getName] 1
                    }
                }
            }
        }
        set nets $next
    }
    if {[llength $inverted]} {
        error "$stage: [llength $inverted] clock gates with the test enable inverted from scan_en, for example [join [lrange $inverted 0 4] {, }]"
    }
    set gates 0
    set memory_gates 0
    set spare_gates 0
    set missing {}
    # With the ECO table, a listed spare gate is a functional gate, and every
    # unlisted one must be held on its tie whatever its test enable reaches.
    set eco_given [eco_table_given]
    set eco [eco_table_cells]
    set listed_gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        if {[string match spare_* [$inst getName]] && ![dict exists $eco [$inst getName]] \
                && ($eco_given || ![dict exists $reached [$inst getName]])} {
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
        if {[dict exists $eco [$inst getName]]} {
            incr listed_gates
        }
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
    if {$eco_given} {
        puts "$stage: ECO table $::env(ECO_TABLE): $listed_gates listed spare clock gates counted with the functional gates, every unlisted spare gate held on its tie"
    }
    if {[llength $missing]} {
        # name the driver of each of the first test enables off scan_en
        foreach name [lrange $missing 0 4] {
            set net [[[$block findInst $name] findITerm SE] getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL"} {
                puts "$stage: $name test enable has no driver"
            } else {
                puts "$stage: $name test enable from [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
            }
        }
        error "$stage: [llength $missing] clock gates with the test enable off scan_en, for example [join [lrange $missing 0 4] {, }]"
    }
}

# read the ECO table
# ECO_TABLE, when set, names the table of the spare cells that a metal-only
# ECO uses (eco/<name>/cells.csv), with the header instance,master,function,
# inputs,output,clock_leaf,chain,position. Without it every check above is
# that of release 1.2. The table's cells are returned as a dict by instance,
# each a dict of master, clock_leaf, chain, position and line.
proc eco_table_given {} {
    expr {[info exists ::env(ECO_TABLE)] && $::env(ECO_TABLE) ne ""}
}

proc eco_csv_fields {line} {
    set fields {}
    set field ""
    set quoted 0
    set length [string length $line]
    for {set index 0} {$index < $length} {incr index} {
        set char [string index $line $index]
        if {$quoted} {
            if {$char ne "\""} {
                append field $char
            } elseif {[string index $line [expr {$index + 1}]] eq "\""} {
                append field "\""
                incr index
            } else {
                set quoted 0
            }
        } elseif {$char eq "\""} {
            set quoted 1
        } elseif {$char eq ","} {
            lappend fields [string trim $field]
            set field ""
        } else {
            append field $char
        }
    }
    lappend fields [string trim $field]
    return $fields
}

proc eco_table_cells {} {
    if {![eco_table_given]} {
        return {}
    }
    set path $::env(ECO_TABLE)
    if {[catch {open $path} channel]} {
        error "ECO table: cannot read $path: $channel"
    }
    set lines [split [read $channel] "\n"]
    close $channel
    set expected {instance master function inputs output clock_leaf chain position}
    set header ""
    set cells {}
    set number 0
    foreach line $lines {
        incr number
        if {[string trim $line] eq "" || [string match #* [string trimleft $line]]} {
            continue
        }
        set fields [eco_csv_fields [string trimright $line "\r"]]
        if {$header eq ""} {
            if {$fields ne $expected} {
                error "ECO table: $path:$number: expected the header [join $expected ,]"
            }
            set header $fields
            continue
        }
        if {[llength $fields] != [llength $expected]} {
            error "ECO table: $path:$number: [llength $fields] fields, expected [llength $expected]"
        }
        lassign $fields name master function inputs output leaf chain position
        set name [string map {\\ ""} $name]
        if {$name eq "" || $master eq ""} {
            error "ECO table: $path:$number: no instance or no master"
        }
        if {[dict exists $cells $name]} {
            error "ECO table: $path:$number: $name is listed twice"
        }
        set filled [expr {($leaf ne "") + ($chain ne "") + ($position ne "")}]
        if {$filled != 0 && $filled != 3} {
            error "ECO table: $path:$number: $name fills only some of clock_leaf, chain and position"
        }
        if {$filled && (![string is digit -strict $chain] || ![string is digit -strict $position])} {
            error "ECO table: $path:$number: the chain and position of $name are not whole numbers"
        }
        dict set cells $name [dict create master $master clock_leaf [string map {\\ ""} $leaf] chain $chain position $position line $number]
    }
    if {$header eq ""} {
        error "ECO table: $path has no header line"
    }
    return $cells
}

# check the listed spare flops as clock sinks
# Each spare flop that the ECO table lists must be a clk sink like any other
# register: its CLK on its listed leaf, an ungated leaf $stages stages from
# the clk port. No unlisted spare cell may be a clk sink.
proc check_eco_clock_sinks {stage stages} {
    set block [ord::get_db_block]
    set cells [eco_table_cells]
    set sinks {}
    set nets [list [list [[$block findBTerm clk] getNet] 0 0]]
    while {[llength $nets]} {
        set next {}
        foreach item $nets {
            lassign $item net depth gated
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[regexp {^(BUF|INV|ICG)} $master] && $pin in {A CLK}} {
                    set is_gate [string match ICG* $master]
                    set output [$inst findITerm [expr {$is_gate ? "GCLK" : "Y"}]]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$depth + 1}] [expr {$gated || $is_gate}]]
                    }
                    continue
                }
                if {[string match ICG* $master] || [regexp {^(BUF|INV)} $master]} {
                    continue
                }
                dict set sinks [$inst getName] [list $pin $depth $gated [$net getName]]
            }
        }
        set nets $next
    }
    set faults {}
    set flops 0
    dict for {name row} $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is not in the layout"
            continue
        }
        set master [[$inst getMaster] getName]
        if {$master ne [dict get $row master]} {
            lappend faults "$name is $master, not [dict get $row master] as listed"
            continue
        }
        if {![regexp {^(DFF|DFH|SDF|ASYNC_DFF)} $master]} {
            if {[dict get $row clock_leaf] ne ""} {
                lappend faults "$name is no flop but has a clock leaf"
            }
            continue
        }
        incr flops
        if {![dict exists $sinks $name]} {
            set clock_net [[$inst findITerm CLK] getNet]
            lappend faults "$name is no clk sink (CLK on [expr {$clock_net eq "NULL" ? "no net" : [$clock_net getName]}])"
            continue
        }
        lassign [dict get $sinks $name] pin depth gated leaf
        if {$pin ne "CLK" || $depth != $stages || $gated} {
            lappend faults "$name $pin at $depth stages[expr {$gated ? " behind a clock gate" : ""}]"
        }
        if {[string map {\\ ""} $leaf] ne [dict get $row clock_leaf]} {
            lappend faults "$name on $leaf, listed on [dict get $row clock_leaf]"
        }
    }
    dict for {name sink} $sinks {
        if {[string match spare_* $name] && ![dict exists $cells $name]} {
            lappend faults "unlisted spare $name is a clk sink"
        }
    }
    if {[llength $faults]} {
        error "$stage: [llength $faults] faults of the ECO table's spare flops as clk sinks, for example [join [lrange $faults 0 4] {; }]"
    }
    puts "$stage: ECO table $::env(ECO_TABLE): $flops listed spare flops are clk sinks at $stages stages on their ungated leaves, no unlisted spare cell is a clk sink"
}
