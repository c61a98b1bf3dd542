# Pisces-RSB resolved constraints of one mode

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $thread_count

# read the layout at all three corners with their parasitics
# The corner sessions of flow/views.tcl write the parasitics first.
set mode $::env(VIEW_MODE)
set layout [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "$build_dir/final.odb"}]
set view_dir $build_dir/views
set raw_dir $view_dir/raw
set corners {SS TT FF}
read_db $layout
read_corners {*}$corners
source $platform_dir/setRC.tcl
foreach corner $corners {
    set stem [string tolower $corner]
    read_spef -corner $stem $view_dir/pisces_rsb_$stem.spef
}

# read the mode as sign-off reads it
# The port budgets then count from the register clock pin nearest the mean
# arrival at every corner.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# note each clock's reference pin and its arrival at every corner
# The timer offsets a late port delay by the late arrival at the pin and an
# early one by the early arrival. The mean is the sign-off's own figure.
set arrivals [open $raw_dir/${mode}_arrivals.txt w]
foreach clock {clk pclk} {
    set reference [lindex [at_mean_arrival $clock] end]
    set name [get_full_name $reference]
    set sinks [::clock_arrival::sinks $clock]
    foreach corner $corners {
        set stem [string tolower $corner]
        set mean [::clock_arrival::mean [dict get $sinks $stem]]
        with_output_to_variable text [list report_arrival -scene $stem -digits 6 $reference]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            error "view_sdc: no rising arrival of $clock at $name"
        }
        puts $arrivals [format "%s %s %s %.3f %.3f %.3f" $clock $corner $name $early $late $mean]
        puts [format "view_sdc: %s %s at %s, early %.1f ps, late %.1f ps, mean of the registers %.1f ps" $mode $clock $corner $early $late $mean]
    }
}
close $arrivals

# write the constraints as the timer resolved them
write_sdc -digits 3 $raw_dir/$mode.sdc
puts "view_sdc: $raw_dir/$mode.sdc and $raw_dir/${mode}_arrivals.txt"
