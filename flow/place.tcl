# Pisces-RSB global placement

source flow/settings.tcl
set_thread_count $thread_count
read_db $build_dir/scan_swap.odb
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# buffer the ports
buffer_ports -inputs -outputs

# place timing-driven
global_placement -timing_driven -density $place_density

# repair slew, load and fanout
estimate_parasitics -placement
repair_design

# find the free stretches of each row
# Spares are placed FIRM on their lattice points once the logic is placed,
# so the legalizer moves the logic aside and no later stage moves them.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# fit a row of cells from a point eastward
# Cells skip over taps and must stay on one piece of the row. Returns the
# placements, or nothing if the row cannot take them.
proc fit_row {y x cells} {
    global row_pieces taken site_dbu
    if {![dict exists $row_pieces $y]} {
        return {}
    }
    set placements {}
    foreach {cell master} $cells {
        set width [$master getWidth]
        set moved 1
        while {$moved} {
            set moved 0
            foreach interval [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
                lassign $interval x0 x1
                if {$x < $x1 && $x + $width > $x0} {
                    set x $x1
                    set moved 1
                }
            }
        }
        set piece ""
        foreach candidate [dict get $row_pieces $y] {
            lassign $candidate x0 x1 orient
            if {$x >= $x0 && $x + $width <= $x1 && ($x - $x0) % $site_dbu == 0} {
                set piece $candidate
            }
        }
        if {$piece eq ""} {
            return {}
        }
        lappend placements [list $cell $master $x $y [lindex $piece 2]]
        set x [expr {$x + $width}]
    }
    return $placements
}

# split each cluster over two rows
set spare_rows {{} {}}
set index 0
foreach {cell stem} $spare_cells {
    set master [$db findMaster ${stem}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
        error "place: no spare master ${stem}_ASAP7_75t_$spare_vt"
    }
    lset spare_rows [expr {$index % 2}] end+1 $cell
    lset spare_rows [expr {$index % 2}] end+1 $master
    incr index
}
set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_$spare_vt]
lset spare_rows 1 end+1 tie
lset spare_rows 1 end+1 $tie_master

# create the spare clusters on the lattice
# A lattice point takes a cluster where both rows have room for it.
set columns [expr {round($core_width / $spare_pitch)}]
set levels [expr {round($core_height / $spare_pitch)}]
set clusters 0
for {set level 0} {$level < $levels} {incr level} {
    for {set column 0} {$column < $columns} {incr column} {
        set centre_x [expr {$core_margin + ($column + 0.5) * $spare_pitch}]
        set centre_y [expr {$core_margin + ($level + 0.5) * $spare_pitch}]
        set row [expr {round(($centre_y - $core_margin) / $row_height) - 1}]
        set placements {}
        foreach cells $spare_rows {
            set y [expr {round($core_margin * $dbu) + $row * $row_dbu}]
            set width 0
            foreach {cell master} $cells {
                incr width [$master getWidth]
            }
            set x [expr {round(($centre_x * $dbu - $width / 2.0 - $core_margin * $dbu) / $site_dbu) * $site_dbu + round($core_margin * $dbu)}]
            set fitted [fit_row $y $x $cells]
            if {![llength $fitted]} {
                set placements {}
                break
            }
            lappend placements {*}$fitted
            incr row
        }
        if {![llength $placements]} {
            continue
        }
        set cluster [format c%02d $clusters]
        set low [odb::dbNet_create $block spare_${cluster}_low]
        foreach placement $placements {
            lassign $placement cell master x y orient
            set inst [odb::dbInst_create $block $master spare_${cluster}_$cell]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                    $iterm connect $low
                }
            }
            if {$cell eq "tie"} {
                [$inst findITerm L] connect $low
            }
            if {![string match SDF* [$master getName]]} {
                $inst setDoNotTouch 1
            }
        }
        $low setDoNotTouch 1
        incr clusters
    }
}
puts "place: $clusters spare clusters of [expr {[llength $spare_cells] / 2 + 1}] cells on a $spare_pitch um lattice"
if {$clusters != $spare_cluster_count} {
    error "place: $clusters spare clusters, $spare_cluster_count expected"
}
global_connect

# report and save
report_design_area
report_worst_slack -max
report_tns
write_db $build_dir/place.odb
