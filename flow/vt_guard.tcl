# Pisces-RSB scan shift guard of the Vt recovery

source flow/settings.tcl
source flow/corners.tcl
set_thread_count 8
read_db $build_dir/recovered.odb

# Time scan shift as the sign-off does, with scan_en held high.
read_corners SS TT FF
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_case_analysis 1 [get_ports scan_en]
source $platform_dir/setRC.tcl
foreach corner {ss tt ff} {
    read_spef -corner $corner $build_dir/eco.spef
}

proc corner_slacks {} {
    set slacks {}
    foreach corner {ss tt ff} {
        dict set slacks $corner max [worst_slack -max -corner $corner]
        dict set slacks $corner min [worst_slack -min -corner $corner]
    }
    return $slacks
}

# after, on the recovered layout
set slacks_after [corner_slacks]

# before, with every swap of the recovery returned
set swaps [open $build_dir/reports/vt_swaps.csv]
gets $swaps header
set returned 0
while {[gets $swaps line] >= 0} {
    lassign [split $line ,] name master twin
    set cell [get_cells $name]
    if {$cell eq "" || [get_property $cell ref_name] ne $twin} {
        error "vt_guard: $name is not the $twin that the recovery left"
    }
    replace_cell $cell [get_lib_cells */$master]
    incr returned
}
close $swaps
set slacks_before [corner_slacks]
puts "vt_guard: $returned swaps returned for the figures before the recovery"

# compare and report
set lost {}
set channel [open $build_dir/reports/vt_guard_shift.rpt w]
puts $channel "# Vt recovery in scan shift, parasitics of $build_dir/eco.spef, before with the swaps returned"
foreach corner {ss tt ff} {
    foreach side {max min} name {setup hold} {
        set before [dict get $slacks_before $corner $side]
        set after [dict get $slacks_after $corner $side]
        puts [format "vt_guard: shift %s at %s, %.1f ps before, %.1f ps after" $name $corner $before $after]
        puts $channel [format "shift_%s_%s_ps_before %.2f" $name $corner $before]
        puts $channel [format "shift_%s_%s_ps_after %.2f" $name $corner $after]
        if {$after < $before} {
            lappend lost "$name at $corner"
        }
    }
}
close $channel

if {[llength $lost] > 0} {
    error "vt_guard: scan shift timing lost by the recovery: [join $lost {, }]"
}
puts "vt_guard: scan shift holds its setup and hold at every corner"
