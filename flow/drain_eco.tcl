# Pisces-RSB drain interrupt ECO: connections

source flow/settings.tcl
set_thread_count 4
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "eco/drain_irq"}]
set eco_build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/drain_irq"}]
file mkdir $eco_build
read_db $build_dir/final.odb
set block [ord::get_db_block]

# read a table of the ECO
# Every line must hold the header's number of fields, since a comma inside a
# field would shift the ones after it.
proc read_table {path} {
    set channel [open $path]
    set rows {}
    set header {}
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line ,]
        if {$header eq ""} {
            set header $fields
            continue
        }
        if {[llength $fields] != [llength $header]} {
            error "drain_eco: $path line $line_number has [llength $fields] fields, the header [llength $header]"
        }
        set row {}
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $channel
    return $rows
}

# find a net, or make one of the ECO's own
proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    if {![string match eco_* $name]} {
        error "drain_eco: net $name is not in the layout"
    }
    return [odb::dbNet_create $::block $name]
}

# move one pin onto a net and note both nets as changed
proc move_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "drain_eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed [$old getName] 1
        dict set ::lost [$old getName] 1
        $iterm disconnect
    }
    set net [eco_net $net_name]
    $iterm connect $net
    dict set ::changed $net_name 1
}
set changed [dict create]
set lost [dict create]

# connect the spare cells
# The spares and their tie nets are dont_touch in the layout. A used spare
# becomes a functional cell and loses the attribute; its tie net gets it back
# once the ECO is connected.
set cells [read_table $eco_dir/cells.csv]
set flops 0
set tie_nets {}
foreach row $cells {
    set name [dict get $row instance]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        error "drain_eco: $name is not a spare cell of the layout"
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $row master]} {
        error "drain_eco: $name is a $master, the table says [dict get $row master]"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
            $net setDoNotTouch 0
            dict set tie_nets [$net getName] 1
        }
    }
    foreach connection [concat [dict get $row inputs] [dict get $row output]] {
        lassign [split $connection =] pin net_name
        move_pin $inst $pin $net_name
    }
    if {[dict get $row clock_leaf] ne ""} {
        move_pin $inst CLK [dict get $row clock_leaf]
        incr flops
    }
}
foreach name [dict keys $tie_nets] {
    [$block findNet $name] setDoNotTouch 1
}
puts "drain_eco: [llength $cells] spare cells connected, $flops of them flops"

# move the pins of existing cells
set rewires [read_table $eco_dir/rewire.csv]
foreach row $rewires {
    set inst [$block findInst [dict get $row instance]]
    if {$inst eq "NULL"} {
        error "drain_eco: no cell [dict get $row instance]"
    }
    set iterm [$inst findITerm [dict get $row pin]]
    set old [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    if {$old ne [dict get $row old_net]} {
        error "drain_eco: [dict get $row instance]/[dict get $row pin] is on '$old', the table says [dict get $row old_net]"
    }
    move_pin $inst [dict get $row pin] [dict get $row new_net]
}
puts "drain_eco: [llength $rewires] pins of existing cells moved"

# check the nets the ECO touched
# A new net needs one driver and at least one load, and no changed net may be
# left with loads but no driver.
set undriven {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    set drivers [expr {$drivers + [llength [lsearch -all -inline [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]]}]
    if {$loads > 0 && $drivers != 1} {
        lappend undriven "$name ($drivers drivers)"
    }
    if {[string match eco_* $name] && $loads == 0} {
        lappend undriven "$name (no load)"
    }
}
if {[llength $undriven] > 0} {
    error "drain_eco: nets without one driver or without load: [lrange $undriven 0 9]"
}

# remove the wiring of every net that lost a pin
# A net that only gains loads keeps its wiring, and the router adds the new
# branches to it, so its upper layers stay as they are.
# The changed nets with wires above M5 are listed apart, since the ECO's
# route takes them again on M2 to M7 after all other changed nets.
set upper_channel [open $eco_build/upper_nets.txt w]
set upper 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set top_level [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
set channel [open $eco_build/changed_nets.txt w]
set destroyed 0
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set above 0
        $iterator begin $wire
        while {!$above && [$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                set above 1
            }
        }
        if {$above} {
            puts $upper_channel $name
            incr upper
        }
    }
    if {$wire ne "NULL" && [dict exists $lost $name]} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    puts $channel $name
}
close $channel
close $upper_channel
puts "drain_eco: [dict size $changed] nets changed, listed in $eco_build/changed_nets.txt"
puts "drain_eco: $upper of them have wires above M5, listed in $eco_build/upper_nets.txt"
puts "drain_eco: $destroyed nets lost a pin and are routed again, the others keep their wiring"

write_db $eco_build/connected.odb
write_def $eco_build/connected.def
