# Pisces-RSB threshold voltage recovery on the routed layout
#
# Swaps LVT and SLVT logic cells to their RVT twins where the setup slack at
# the slow corner allows, and reports the leakage at the typical corner before
# and after, from the same routed database. The twins share their footprint
# and pins, so the wiring stays as it is. Cells on a clock net (the tree's
# buffers, the clock gates and the registers) keep their threshold, so the
# tree's loads, delays and skew do not move, and the slower data paths can
# only gain hold slack.

source flow/settings.tcl
source flow/corners.tcl
set_thread_count 8
read_db $build_dir/eco.odb

read_corners SS TT FF
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Hold scan_en low, as the functional mode runs. The flow's constraints leave
# it free, which times the scan paths at the core clock too.
set_case_analysis 0 [get_ports scan_en]
source $platform_dir/setRC.tcl
file mkdir $build_dir/reports
set block [ord::get_db_block]

# read the parasitics
# The recovery and its guard time the layout on OpenROAD's extraction
# (flow/extract.tcl), as the sign-off does, since the router's own reads more
# setup slack. The swaps leave every wire as it is, so one extraction serves
# before and after.
foreach corner {ss tt ff} {
    read_spef -corner $corner $build_dir/eco.spef
}

# least setup slack that every swapped cell keeps at the slow corner, in ps
# VT_KEEP_SLACK and VT_GUARD_REPAIR=0, which keeps every band whole, serve only
# the guard's failing test.
set keep_slack 12.0
set guard_repair 1
if {[info exists ::env(VT_GUARD_REPAIR)]} {
    set guard_repair $::env(VT_GUARD_REPAIR)
}
# slack bands, widest first; each band's cells are swapped together
set bands {400 200 120 80 60 45 35 28 22 17 12 0}

proc leakage_tt {} {
    # design_power: internal, switching, leakage, total for the whole design,
    # then the same four for the sequential, combinational, clock, macro and
    # pad groups
    set power [sta::design_power [sta::find_corner tt]]
    if {[llength $power] < 24} {
        error "vt_recovery: unexpected power report: $power"
    }
    set cells [expr {[lindex $power 6] + [lindex $power 10] + [lindex $power 14]}]
    puts [format "vt_recovery: TT leakage by group, sequential %.3f uW, combinational %.3f uW, clock %.3f uW, memories %.3f uW" \
        [expr {[lindex $power 6] * 1e6}] [expr {[lindex $power 10] * 1e6}] [expr {[lindex $power 14] * 1e6}] [expr {[lindex $power 18] * 1e6}]]
    return [list $cells [lindex $power 2]]
}

# leakage of the spare cells at TT, which the logic figure includes
proc spare_leakage_tt {} {
    set total 0.0
    set count 0
    foreach cell [get_cells -quiet spare_*] {
        lassign [sta::instance_power $cell [sta::find_corner tt]] internal switching leakage
        set total [expr {$total + $leakage}]
        incr count
    }
    return [list $count $total]
}

# worst setup and hold slack at each corner, in ps
proc corner_slacks {} {
    set slacks {}
    foreach corner {ss tt ff} {
        dict set slacks $corner max [worst_slack -max -corner $corner]
        dict set slacks $corner min [worst_slack -min -corner $corner]
    }
    return $slacks
}

proc timing_summary {label slacks} {
    set text $label
    foreach corner {ss tt ff} {
        append text [format ", %s setup %.1f hold %.1f" $corner \
            [dict get $slacks $corner max] [dict get $slacks $corner min]]
    }
    return "$text ps"
}

# the checks that read less slack than before, as corner and min or max
proc lost_checks {before after} {
    set lost {}
    foreach corner {ss tt ff} {
        foreach side {max min} {
            if {[dict get $after $corner $side] < [dict get $before $corner $side]} {
                lappend lost [list $corner $side]
            }
        }
    }
    return $lost
}

# the RVT twin of a master, or "" when it has none in the libraries
proc rvt_twin {master} {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> stem]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_R]
    if {$twin eq "NULL" || [get_lib_cells -quiet */${stem}_ASAP7_75t_R] eq ""} {
        return ""
    }
    return ${stem}_ASAP7_75t_R
}

proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# the worst setup slack over a cell's pins at the slow corner
proc cell_slack {name} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# swap a list of candidates to their RVT twins, or back
proc apply_swaps {entries} {
    foreach entry $entries {
        lassign $entry name master twin
        replace_cell [get_cells $name] [get_lib_cells */$twin]
    }
}

proc return_swaps {entries} {
    foreach entry $entries {
        lassign $entry name master twin
        replace_cell [get_cells $name] [get_lib_cells */$master]
    }
}

# keep the swapped entries that cost no figure
# A swap can lower a path that does not pass the swapped cell by a few
# femtoseconds, through the slews and loads around it, so the figures are
# checked rather than the cells' own slack. A group that lowers a figure goes
# back and is tried again in halves, down to four cells, which stay back.
proc settle_swaps {entries} {
    global slacks_before settle_checks settle_returned
    incr settle_checks
    if {[llength [lost_checks $slacks_before [corner_slacks]]] == 0} {
        return $entries
    }
    return_swaps $entries
    if {[llength $entries] <= 4} {
        incr settle_returned [llength $entries]
        return {}
    }
    set half [expr {[llength $entries] / 2}]
    set kept {}
    foreach part [list [lrange $entries 0 [expr {$half - 1}]] [lrange $entries $half end]] {
        apply_swaps $part
        lappend kept {*}[settle_swaps $part]
    }
    return $kept
}

# before
lassign [leakage_tt] cells_before total_before
set slacks_before [corner_slacks]
set summary_before [timing_summary "before" $slacks_before]
puts "vt_recovery: $summary_before"
puts [format "vt_recovery: before, TT leakage %.3f uW in logic cells, %.3f uW with the memories" \
    [expr {$cells_before * 1e6}] [expr {$total_before * 1e6}]]

# the setup slack that every swapped cell keeps
# A swapped cell must also keep the worst setup slack at SS from before the
# recovery, or a path through it would give up setup. Port paths are left out
# of that figure: their budgets count from the register nearest the mean clock
# arrival, which a session of one corner picks apart from this one, so the
# sign-off read the worst port path 3 ps better than this stage on the new
# layout, and an inner path then fell to the port path's figure here.
proc inner_setup_slack {corner} {
    foreach path_end [find_timing_paths -path_delay max -corner $corner -sort_by_slack \
            -group_path_count 5000 -endpoint_path_count 1] {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        if {[$start is_top_level_port] || [$end is_top_level_port]} {
            continue
        }
        return [expr {[$path_end slack] * 1e12}]
    }
    error "vt_recovery: no path between registers or memories at $corner"
}
set inner_before [inner_setup_slack ss]
puts [format "vt_recovery: worst setup slack at SS between registers and memories %.1f ps" $inner_before]
set keep_slack [expr {max($keep_slack, $inner_before, [dict get $slacks_before ss max])}]
if {[info exists ::env(VT_KEEP_SLACK)]} {
    set keep_slack $::env(VT_KEEP_SLACK)
}
puts [format "vt_recovery: every swapped cell keeps %.1f ps of setup slack at SS" $keep_slack]

# candidates
set candidates {}
set clock_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set twin [rvt_twin $master]
    if {$twin eq "" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[on_clock $inst]} {
        incr clock_cells
        continue
    }
    lappend candidates [list [$inst getName] $master $twin]
}
puts "vt_recovery: [llength $candidates] LVT and SLVT logic cells with an RVT twin, $clock_cells cells on clock nets kept"

# swap band by band
# A band's cells are swapped together. Any swapped cell whose slack then falls
# under the kept slack goes back, the worst first, until the band holds.
set swapped 0
set swapped_cells {}
set returned 0
set settle_checks 0
set settle_returned 0
foreach band $bands {
    # read every slack before the first swap, so timing updates once
    set batch {}
    set remaining {}
    foreach entry $candidates {
        if {[cell_slack [lindex $entry 0]] >= $band + $keep_slack} {
            lappend batch $entry
        } else {
            lappend remaining $entry
        }
    }
    set candidates $remaining
    foreach entry $batch {
        lassign $entry name master twin
        replace_cell [get_cells $name] [get_lib_cells */$twin]
    }
    for {set round 0} {$round < 8} {incr round} {
        set late {}
        foreach entry $batch {
            set slack [cell_slack [lindex $entry 0]]
            if {$slack < $keep_slack} {
                lappend late [list $slack $entry]
            }
        }
        if {[llength $late] == 0} {
            break
        }
        # return the worse half (at least one) of the late cells
        set late [lsort -real -index 0 $late]
        set count [expr {max(1, ([llength $late] + 1) / 2)}]
        set back {}
        foreach item [lrange $late 0 [expr {$count - 1}]] {
            lassign [lindex $item 1] name master twin
            replace_cell [get_cells $name] [get_lib_cells */$master]
            lappend back $name
            incr returned
        }
        set kept {}
        foreach entry $batch {
            if {[lsearch -exact $back [lindex $entry 0]] < 0} {
                lappend kept $entry
            }
        }
        set batch $kept
    }
    # a band that still misses after its rounds goes back whole
    foreach entry $batch {
        if {[cell_slack [lindex $entry 0]] < $keep_slack} {
            foreach entry2 $batch {
                lassign $entry2 name master twin
                replace_cell [get_cells $name] [get_lib_cells */$master]
                incr returned
            }
            set batch {}
            break
        }
    }
    set settle_before $settle_returned
    if {$guard_repair} {
        set batch [settle_swaps $batch]
    }
    incr swapped [llength $batch]
    foreach entry $batch {
        lappend swapped_cells [lrange $entry 0 1]
    }
    puts [format "vt_recovery: band %g ps, %d cells kept on RVT, %d returned as they cost a figure, setup at SS %.1f ps" \
        $band [llength $batch] [expr {$settle_returned - $settle_before}] [worst_slack -max -corner ss]]
}
puts "vt_recovery: $settle_checks timing checks of swapped groups, $settle_returned cells returned by them"

# after
lassign [leakage_tt] cells_after total_after
set slacks_after [corner_slacks]
set summary_after [timing_summary "after" $slacks_after]
puts "vt_recovery: $summary_after"
puts [format "vt_recovery: after, TT leakage %.3f uW in logic cells, %.3f uW with the memories" \
    [expr {$cells_after * 1e6}] [expr {$total_after * 1e6}]]
lassign [spare_leakage_tt] spare_count spare_leakage
puts [format "vt_recovery: %d spare cells, TT leakage %.3f uW, included in the logic cells" $spare_count [expr {$spare_leakage * 1e6}]]
puts [format "vt_recovery: %d cells to RVT (%d tried and returned), logic-cell leakage at TT %.1f%% lower" \
    $swapped $returned [expr {100.0 * (1.0 - $cells_after / $cells_before)}]]


# list the swaps for the scan shift guard
set channel [open $build_dir/reports/vt_swaps.csv w]
puts $channel "instance,master,twin"
foreach entry [lsort -index 0 $swapped_cells] {
    lassign $entry name master
    puts $channel "$name,$master,[[[[ord::get_db_block] findInst $name] getMaster] getName]"
}
close $channel

set channel [open $build_dir/reports/vt_recovery.rpt w]
puts $channel "# threshold voltage recovery on $build_dir/eco.odb, functional mode, parasitics of $build_dir/eco.spef"
puts $channel [format "leakage_tt_logic_uw_before %.3f" [expr {$cells_before * 1e6}]]
puts $channel [format "leakage_tt_logic_uw_after %.3f" [expr {$cells_after * 1e6}]]
puts $channel [format "leakage_tt_total_uw_before %.3f" [expr {$total_before * 1e6}]]
puts $channel [format "leakage_tt_total_uw_after %.3f" [expr {$total_after * 1e6}]]
puts $channel [format "leakage_tt_spare_uw %.3f" [expr {$spare_leakage * 1e6}]]
puts $channel "spare_cells $spare_count"
puts $channel "cells_swapped $swapped"
puts $channel [format "keep_slack_ps %.2f" $keep_slack]
puts $channel "cells_returned_as_costing_a_figure $settle_returned"
foreach corner {ss tt ff} {
    foreach side {max min} name {setup hold} {
        puts $channel [format "func_%s_%s_ps_before %.2f" $name $corner [dict get $slacks_before $corner $side]]
        puts $channel [format "func_%s_%s_ps_after %.2f" $name $corner [dict get $slacks_after $corner $side]]
    }
}
puts $channel "# $summary_before"
puts $channel "# $summary_after"
close $channel

write_db $build_dir/recovered.odb
write_def $build_dir/recovered.def

# The recovery may give up no setup or hold slack at any corner. The layout
# is written first so that the guard's test can time it in scan shift, and
# make removes it when this stops.
set lost [lost_checks $slacks_before $slacks_after]
if {[llength $lost] > 0} {
    error "vt_recovery: functional timing lost at [join $lost {, }]: $summary_before; $summary_after"
}
