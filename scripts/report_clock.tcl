# Pisces-RSB clock tree report

source flow/settings.tcl
source flow/corners.tcl
set def_file [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "$build_dir/final.def"}]
set corner [string tolower [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss"}]]

proc fail {message} {
    global corner
    puts "report_clock: $corner: FAIL: $message"
    exit 1
}

if {$corner ni {ss tt ff}} {
    fail "unknown corner $corner"
}

# read the layout
puts "report_clock: $corner: reading $def_file"
foreach path [concat [list $tech_lef $def_file $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef] $cell_lefs $memory_lefs] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]] {
    read_lef $lef
}
foreach lef $memory_lefs {
    read_lef $lef
}
if {[catch {read_def $def_file} message]} {
    fail "cannot read $def_file: $message"
}

# read the ECO table
# ECO_TABLE, when set, names the table of the spare cells that a metal-only
# ECO uses (eco/<name>/cells.csv). Its spare flops are clk sinks like any
# other register, and the report fails unless each is one and no unlisted
# spare flop is. Without it the report is that of release 1.2.
set eco_given [expr {[info exists ::env(ECO_TABLE)] && $::env(ECO_TABLE) ne ""}]
set eco_cells {}
if {$eco_given} {
    source flow/clock_checks.tcl
    if {[catch {eco_table_cells} eco_cells]} {
        fail $eco_cells
    }
}

# time one corner with propagated clocks
# One corner a session, so that every pin property is that corner's.
read_corners [string toupper $corner]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Take the OCV derates out, so that skew and insertion are those of the
# tree itself and not of the margins that timing adds on top.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# extract the routed wires, or estimate them from the placement
source $platform_dir/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# Timing sees extracted wires only once they are read back as SPEF. Without
# that step the report counted pin loads alone and read 160 ps less insertion.
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef_file [file rootname $def_file].clock_$corner.spef
    write_spef $spef_file
    read_spef $spef_file
    puts "report_clock: $corner: parasitics extracted from the routed wires and read back from $spef_file"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "report_clock: $corner: no routed wires, parasitics estimated from the placement with clock wires as M5"
}

# report skew and insertion per clock
# The sinks are the clock pins of every register and memory of the clock.
# Insertion is the latest rising arrival from the clock port, and skew the
# spread of the rising arrivals over the sinks, both from the late analysis
# without derates. The early analysis gives each pin a somewhat earlier
# arrival, from its smaller slews, so the report also prints the spread from
# the earliest early arrival to the latest late one, which is not judged.
set skew_limit 40.0
set insertion_limit 350.0
set failures {}
puts "report_clock: $corner: rising arrivals at every register and memory clock pin, late analysis, no derates"
foreach clock {clk pclk} {
    set late {}
    set earliest_early ""
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$arrival eq "" || $early eq "" || $arrival < -1e6 || $early < -1e6} {
            fail "no arrival at [get_full_name $pin]"
        }
        lappend late [list $arrival [get_full_name $pin]]
        if {$earliest_early eq "" || $early < $earliest_early} {
            set earliest_early $early
        }
    }
    if {![llength $late]} {
        fail "no register clock pins of $clock"
    }
    set late [lsort -real -index 0 $late]
    lassign [lindex $late 0] earliest earliest_pin
    lassign [lindex $late end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts [format "report_clock: %s: %-4s insertion %6.1f ps, skew %6.1f ps over %d sinks (earliest %s, latest %s); early to late spread %.1f ps" \
        $corner $clock $latest $skew [llength $late] $earliest_pin $latest_pin [expr {$latest - $earliest_early}]]
    if {$eco_given && $clock eq "clk"} {
        set sink_names {}
        foreach entry $late {
            dict set sink_names [lindex $entry 1] 1
        }
        set listed 0
        set eco_faults {}
        dict for {name row} $eco_cells {
            if {[dict get $row clock_leaf] eq "" && ![regexp {^(DFF|DFH|SDF|ASYNC_DFF)} [dict get $row master]]} {
                continue
            }
            incr listed
            if {![dict exists $sink_names "$name/CLK"]} {
                lappend eco_faults "$name/CLK"
            }
        }
        set unlisted {}
        dict for {pin_name _} $sink_names {
            if {[string match spare_* $pin_name] && ![dict exists $eco_cells [lindex [split $pin_name /] 0]]} {
                lappend unlisted $pin_name
            }
        }
        puts [format "report_clock: %s: clk sinks include %d of the %d spare flops listed in %s, and %d unlisted spare flops" \
            $corner [expr {$listed - [llength $eco_faults]}] $listed $::env(ECO_TABLE) [llength $unlisted]]
        if {[llength $eco_faults]} {
            lappend failures "[llength $eco_faults] listed spare flops are no clk sinks, for example [join [lrange $eco_faults 0 2] {, }]"
        }
        if {[llength $unlisted]} {
            lappend failures "[llength $unlisted] unlisted spare flops are clk sinks, for example [join [lrange $unlisted 0 2] {, }]"
        }
    }
    if {$clock eq "clk" && $corner eq "ss"} {
        if {$skew > $skew_limit} {
            lappend failures [format "clk skew %.1f ps at SS is over %.0f ps" $skew $skew_limit]
        }
        if {$latest > $insertion_limit} {
            lappend failures [format "clk insertion %.1f ps at SS is over %.0f ps" $latest $insertion_limit]
        }
    }
}

# report the clock network's cells, slew and leakage
# The network is every buffer, inverter and clock gate that a clock net
# drives through.
set network_cells {}
set network_names {}
set nets [list [[ord::get_db_block] findBTerm clk] [[ord::get_db_block] findBTerm pclk]]
set nets [lmap bterm $nets {$bterm getNet}]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|ICG)} $master] || [[$iterm getMTerm] getName] ni {A CLK}} {
                continue
            }
            dict incr network_cells $master
            lappend network_names [$inst getName]
            set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
                lappend next [$output getNet]
            }
        }
    }
    set nets $next
}
set vt_counts {}
set total 0
dict for {master count} $network_cells {
    regexp {_(SL|L|R)$} $master -> vt
    dict incr vt_counts $vt $count
    incr total $count
}
puts "report_clock: $corner: clock network of $total cells, [join [lmap {vt count} $vt_counts {format "%s %d" [dict get {SL SLVT L LVT R RVT} $vt] $count}] {, }]"

set worst_slew 0.0
foreach clock {clk pclk} {
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
        }
    }
}
puts [format "report_clock: %s: worst clock slew %.1f ps at a register or memory clock pin" $corner $worst_slew]

# The leakage of the clock network is the sum over its cells at this corner.
set power_file [file rootname $def_file].clock_power_$corner.rpt
# Names with escaped brackets do not match as patterns, so the timer's
# instances are looked up by their full names, without escapes.
set timer_cells {}
foreach cell [get_cells -hierarchical *] {
    dict set timer_cells [string map {\\ ""} [get_full_name $cell]] $cell
}
set network_cells_sta {}
foreach name $network_names {
    set key [string map {\\ ""} $name]
    if {![dict exists $timer_cells $key]} {
        fail "no timer instance for $name"
    }
    lappend network_cells_sta [dict get $timer_cells $key]
}
report_power -instances $network_cells_sta > $power_file
set channel [open $power_file]
set text [read $channel]
close $channel
set network_leakage 0.0
set counted 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$} $line -> internal switching leakage sum name]} {
        set network_leakage [expr {$network_leakage + $leakage}]
        incr counted
    }
}
if {$counted != [llength $network_cells_sta]} {
    fail "power report lists $counted of [llength $network_cells_sta] clock network cells"
}
with_output_to_variable power_text {report_power}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching total_leakage]} {
    fail "no total row in the power report"
}
puts [format "report_clock: %s: leakage %.1f uW in the clock network's cells, %.1f uW in all cells, memories included" \
    $corner [expr {$network_leakage * 1e6}] [expr {$total_leakage * 1e6}]]

# report the memory gates' enable slack
# Each memory's clock gate must see its enable settle before the rising edge
# at the gate, one stage ahead of the memory. The constraints are read again
# so that these slacks carry the OCV derates.
read_sdc constraints/func.sdc
set memory_gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ([string match spare_* [$inst getName]] && ![dict exists $eco_cells [$inst getName]])} {
        continue
    }
    set memory ""
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
            foreach far [[[$load findITerm Y] getNet] getITerms] {
                if {[[[$far getInst] getMaster] isBlock]} {
                    set memory [[$far getInst] getName]
                }
            }
        }
    }
    if {$memory eq ""} {
        continue
    }
    set pin [get_pins "[string map {\\ ""} [$inst getName]]/ENA"]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "" || $hold eq "" || abs($setup) > 1e6 || abs($hold) > 1e6} {
        fail "no enable slack at the gate of $memory"
    }
    puts [format "report_clock: %s: memory gate %-40s enable setup slack %6.1f ps, hold slack %6.1f ps" $corner [$inst getName] $setup $hold]
    incr memory_gates
}
if {$memory_gates == 0} {
    fail "no memory clock gates found"
}

foreach failure $failures {
    puts "report_clock: $corner: FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
if {$corner eq "ss"} {
    puts "report_clock: $corner: PASS: clk skew and insertion at SS within $skew_limit ps and $insertion_limit ps"
}
