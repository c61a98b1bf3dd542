# Register slack on clock leaves

source flow/settings.tcl
source flow/corners.tcl
set corner $::env(LEAF_CORNER)
set output $::env(LEAF_OUTPUT)
read_corners $corner

# read the netlist and its extracted parasitics
foreach lef [concat [list $tech_lef] $cell_lefs [list $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef] $memory_lefs] {
    read_lef $lef
}
read_verilog $::env(LEAF_NETLIST)
link_design pisces_rsb
read_spef $::env(LEAF_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# list each register on the named leaves with its worst slack
# A pin's slack is the worst of the paths through it, so D gives the paths
# that end at the register and QN the ones that start there.
set channel [open $output w]
puts $channel "leaf,register,setup_d_ps,setup_q_ps,hold_d_ps,hold_q_ps"
set count 0
foreach leaf [split $::env(LEAF_NETS) ,] {
    set net [get_nets $leaf]
    if {$net eq ""} {
        error "leaf slack: no net $leaf"
    }
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
            continue
        }
        set register [get_full_name [get_cells -of_objects $pin]]
        set values {}
        foreach {pin_name property} {D slack_max QN slack_max D slack_min QN slack_min} {
            set slack [get_property [get_pins $register/$pin_name] $property]
            lappend values [expr {$slack eq "INF" || $slack > 1e9 ? "" : [format %.1f $slack]}]
        }
        puts $channel "$leaf,$register,[join $values ,]"
        incr count
    }
}
close $channel
puts "leaf slack: $count registers on [llength [split $::env(LEAF_NETS) ,]] leaves at $corner, written to $output"
