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
    estimate_parasitics -placement
    puts "report_clock: no routed wires, parasitics estimated from the placement"
}

# report skew and insertion per clock and corner
# The timer's latency report covers the register clock pins and the
# memories' clock pins. Its earliest and latest rising arrivals give the
# insertion delay and the skew of the tree.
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

foreach failure $failures {
    puts "report_clock: FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "report_clock: PASS: clk skew and insertion at SS within $skew_limit ps and $insertion_limit ps"
