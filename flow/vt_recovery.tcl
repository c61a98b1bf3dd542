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
source $platform_dir/setRC.tcl
file mkdir $build_dir/reports
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# setup slack that every swapped cell keeps at the slow corner, in ps
# The sign-off's timing reads less slack than this stage's on paths through
# swapped cells: on route_18, keeping 12 ps here left 5.1 ps at sign-off,
# where 18.6 ps stood before the swaps. Each swapped cell keeps 30 ps.
set keep_slack 30.0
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

proc timing_summary {label} {
    set text $label
    foreach corner {ss tt ff} {
        append text [format ", %s setup %.1f hold %.1f" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    return "$text ps"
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

# before
lassign [leakage_tt] cells_before total_before
set setup_before [worst_slack -max -corner ss]
set hold_before [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner tt], [worst_slack -min -corner ff])}]
set summary_before [timing_summary "before"]
puts "vt_recovery: $summary_before"
puts [format "vt_recovery: before, TT leakage %.3f uW in logic cells, %.3f uW with the memories" \
    [expr {$cells_before * 1e6}] [expr {$total_before * 1e6}]]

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
set returned 0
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
    incr swapped [llength $batch]
    puts [format "vt_recovery: band %g ps, %d cells kept on RVT, setup at SS %.1f ps" $band [llength $batch] [worst_slack -max -corner ss]]
}

# after
lassign [leakage_tt] cells_after total_after
set setup_after [worst_slack -max -corner ss]
set hold_after [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner tt], [worst_slack -min -corner ff])}]
set summary_after [timing_summary "after"]
puts "vt_recovery: $summary_after"
puts [format "vt_recovery: after, TT leakage %.3f uW in logic cells, %.3f uW with the memories" \
    [expr {$cells_after * 1e6}] [expr {$total_after * 1e6}]]
lassign [spare_leakage_tt] spare_count spare_leakage
puts [format "vt_recovery: %d spare cells, TT leakage %.3f uW, included in the logic cells" $spare_count [expr {$spare_leakage * 1e6}]]
puts [format "vt_recovery: %d cells to RVT (%d tried and returned), logic-cell leakage at TT %.1f%% lower" \
    $swapped $returned [expr {100.0 * (1.0 - $cells_after / $cells_before)}]]

# The recovery must give up neither setup nor hold in the functional mode,
# and hold keeps the ECO's margin of 5 ps where it had it.
set setup_floor [expr {min($setup_before, 0.0)}]
set hold_floor [expr {min($hold_before, 5.0)}]
if {$setup_after < $setup_floor || $hold_after < $hold_floor} {
    error [format "vt_recovery: timing lost, setup %.1f ps (floor %.1f), hold %.1f ps (floor %.1f)" \
        $setup_after $setup_floor $hold_after $hold_floor]
}

set channel [open $build_dir/reports/vt_recovery.rpt w]
puts $channel "# threshold voltage recovery on $build_dir/eco.odb, functional mode, extracted parasitics"
puts $channel [format "leakage_tt_logic_uw_before %.3f" [expr {$cells_before * 1e6}]]
puts $channel [format "leakage_tt_logic_uw_after %.3f" [expr {$cells_after * 1e6}]]
puts $channel [format "leakage_tt_total_uw_before %.3f" [expr {$total_before * 1e6}]]
puts $channel [format "leakage_tt_total_uw_after %.3f" [expr {$total_after * 1e6}]]
puts $channel [format "leakage_tt_spare_uw %.3f" [expr {$spare_leakage * 1e6}]]
puts $channel "spare_cells $spare_count"
puts $channel "cells_swapped $swapped"
puts $channel "# $summary_before"
puts $channel "# $summary_after"
close $channel

write_db $build_dir/recovered.odb
write_def $build_dir/recovered.def
