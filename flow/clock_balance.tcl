# Pisces-RSB clock tree balance

# Each cell of the tree below the root, from the top level down, takes the Vt
# that brings the mean arrival of its registers nearest to the median of all
# registers. A cell's delay is taken to scale by 1.35 from LVT to RVT and by
# 0.8 from LVT to SLVT. The cells keep their footprint and pins, so nothing
# moves and a routed tree needs no new wires.
#
# With a tolerance, each leaf driver (leaf buffer, gate copy and memory gate)
# instead takes the lowest-leakage Vt that keeps the mean arrival of its
# registers within the tolerance of the median, and falls back to the nearest
# otherwise. Every pass takes the median again, so a tolerance given to more
# than one pass lets the arrivals creep later.

proc clock_driver_output {inst} {
    $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

proc clock_driver_input {inst} {
    $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc clock_pin_arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc clock_level {inst} {
    foreach {level pattern} {skip {^clock_(trunk|root)} h1 {^clock_h1_} h2 {^clock_h2_} h3 {^clock_h3_} sector {^clock_sector} branch {^clock_branch}} {
        if {[regexp $pattern [$inst getName]]} {
            return $level
        }
    }
    return leaf
}

proc mean_pin_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

proc sink_spread {pins} {
    set arrivals [lsort -real [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
    list [lindex $arrivals 0] [lindex $arrivals [expr {[llength $arrivals] / 2}]] [lindex $arrivals end]
}

proc balance_clock_tree {stage {tolerance 0.0}} {
    set block [ord::get_db_block]
    # Vt classes in order of leakage, lowest first
    set vt_scale {R 1.35 L 1.0 SL 0.8}

    # walk the clk tree and note each cell's registers
    set cell_sinks {}
    set parents {}
    set nets [list [[$block findBTerm clk] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set driver [$net getFirstOutput]
            set owner [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
                    dict set parents [$load getName] $owner
                    dict set cell_sinks [$load getName] {}
                    lappend next [[clock_driver_output $load] getNet]
                    continue
                }
                set pin "[$load getName]/[[$iterm getMTerm] getName]"
                for {set cell $owner} {$cell ne ""} {set cell [dict get $parents $cell]} {
                    dict lappend cell_sinks $cell $pin
                    if {![dict exists $parents $cell]} {
                        break
                    }
                }
            }
        }
        set nets $next
    }
    set all_sinks {}
    set levels [dict create h1 {} h2 {} h3 {} sector {} branch {} leaf {}]
    dict for {name sinks} $cell_sinks {
        set inst [$block findInst $name]
        set level [clock_level $inst]
        if {$level ne "skip"} {
            dict lappend levels $level $inst
        }
        if {$level eq "leaf"} {
            lappend all_sinks {*}$sinks
        }
    }

    lassign [sink_spread $all_sinks] earliest target latest
    puts [format "%s: clk arrivals %.1f to %.1f ps before balancing, median %.1f" $stage $earliest $latest $target]
    for {set round 1} {$round <= 2} {incr round} {
        dict for {level insts} $levels {
            set changed 0
            foreach inst $insts {
                set master [[$inst getMaster] getName]
                if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
                    continue
                }
                set arrival [mean_pin_arrival [dict get $cell_sinks [$inst getName]]]
                set delay [expr {[clock_pin_arrival [clock_driver_output $inst]] - [clock_pin_arrival [clock_driver_input $inst]]}]
                set best ""
                if {$tolerance > 0.0 && $level eq "leaf"} {
                    foreach {candidate scale} $vt_scale {
                        set predicted [expr {$arrival + $delay * ($scale / [dict get $vt_scale $vt] - 1.0)}]
                        if {abs($predicted - $target) <= $tolerance} {
                            set best $candidate
                            break
                        }
                    }
                }
                if {$best eq ""} {
                    set best $vt
                    set best_error [expr {abs($arrival - $target)}]
                    foreach {candidate scale} $vt_scale {
                        set predicted [expr {$arrival + $delay * ($scale / [dict get $vt_scale $vt] - 1.0)}]
                        if {abs($predicted - $target) < $best_error - 3.0} {
                            set best $candidate
                            set best_error [expr {abs($predicted - $target)}]
                        }
                    }
                }
                if {$best ne $vt} {
                    set kept [$inst isDoNotTouch]
                    $inst setDoNotTouch 0
                    replace_cell [$inst getName] ${stem}$best
                    $inst setDoNotTouch $kept
                    incr changed
                }
            }
            lassign [sink_spread $all_sinks] earliest median latest
            puts [format "%s: round %d %-6s %4d cells changed, arrivals %.1f to %.1f ps, median %.1f" \
                $stage $round $level $changed $earliest $latest $median]
        }
    }
}
