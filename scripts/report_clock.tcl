# Pisces-RSB clock tree report

source flow/settings.tcl
source flow/corners.tcl
set def_file [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "$build_dir/final.def"}]

proc fail {message} {
    puts "report_clock: FAIL: $message"
    exit 1
}

# read the layout
puts "report_clock: reading $def_file"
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

# time all three corners with propagated clocks
read_corners SS TT FF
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
    set spef_file [file rootname $def_file].clock.spef
    write_spef $spef_file
    read_spef $spef_file
    puts "report_clock: parasitics extracted from the routed wires and read back from $spef_file"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "report_clock: no routed wires, parasitics estimated from the placement with clock wires as M5"
}

# report skew and insertion per clock and corner
# The sinks are every register clock pin and the memories' clock pins. The
# timer's latency report gives their earliest and latest rising arrivals from
# the clock port, without derates, so insertion is the latest arrival and
# skew its spread over all sinks of the clock.
proc rising_latency {clock corner} {
    with_output_to_variable text [list report_clock_latency -clocks $clock -scenes $corner -digits 2]
    set rise [lindex [regexp -inline {rise -> rise(.*?)(fall -> fall|$)} $text] 1]
    if {![regexp {([-0-9.]+)\s+network latency\s+(\S+)} $rise -> earliest earliest_pin]} {
        return ""
    }
    if {![regexp {\n\s+([-0-9.]+)\s+network latency\s+(\S+)\s*\n-+} $rise -> latest latest_pin]} {
        return ""
    }
    list $earliest $earliest_pin $latest $latest_pin
}

# check clk at SS against the specification's targets
set skew_limit 40.0
set insertion_limit 350.0
set failures {}
puts "report_clock: rising arrivals at every register and memory clock pin, no derates"
foreach corner {ss tt ff} {
    foreach clock {clk pclk} {
        set found [rising_latency $clock $corner]
        if {$found eq ""} {
            fail "no clock latency of $clock at $corner"
        }
        lassign $found earliest earliest_pin latest latest_pin
        set skew [expr {$latest - $earliest}]
        puts [format "report_clock: %-4s %-2s insertion %6.1f ps, skew %6.1f ps (earliest %s, latest %s)" \
            $clock $corner $latest $skew $earliest_pin $latest_pin]
        if {$clock eq "clk" && $corner eq "ss"} {
            if {$skew > $skew_limit} {
                lappend failures [format "clk skew %.1f ps at SS is over %.0f ps" $skew $skew_limit]
            }
            if {$latest > $insertion_limit} {
                lappend failures [format "clk insertion %.1f ps at SS is over %.0f ps" $latest $insertion_limit]
            }
        }
    }
}

# report the clock network's cells, slew and leakage
# The network is every buffer, inverter and clock gate that a clock net
# drives through. Its leakage is read at TT, the corner of the power figures.
set network_cells {}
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
puts "report_clock: clock network of $total cells, [join [lmap {vt count} $vt_counts {format "%s %d" [dict get {SL SLVT L LVT R RVT} $vt] $count}] {, }]"

set worst_slew 0.0
foreach pin [get_pins -hierarchical {*/CLK */clk}] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
        set worst_slew $slew
    }
}
puts [format "report_clock: worst clock slew at SS %.1f ps at a register or memory clock pin" $worst_slew]

with_output_to_variable power_text {report_power -corner tt}
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching clock_leakage]} {
    fail "no clock row in the power report at TT"
}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching total_leakage]} {
    fail "no total row in the power report at TT"
}
puts [format "report_clock: leakage at TT %.1f uW in the clock network of %.1f uW in all cells, memories included" \
    [expr {$clock_leakage * 1e6}] [expr {$total_leakage * 1e6}]]

foreach failure $failures {
    puts "report_clock: FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "report_clock: PASS: clk skew and insertion at SS within $skew_limit ps and $insertion_limit ps"
