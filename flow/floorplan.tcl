# Pisces-RSB floorplan

source flow/settings.tcl
set_thread_count $thread_count

# read the kit and the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef $memory_lefs {
    read_lef $lef
}
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design pisces_rsb
read_sdc constraints/func.sdc

# set the outline
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_x1 $die_y1 $core_width $core_height]

# lay the kit's routing tracks
source $platform_dir/openRoad/make_tracks.tcl

# find the memories
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
set stages {}
set coefs {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128" && [regexp {u_bank_(\d+)} [$inst getName] -> index]} {
        lappend banks [list $index $inst]
    } elseif {$master eq "fakeregfile_64x64"} {
        lappend stages [list [$inst getName] $inst]
    } elseif {$master eq "fakeregfile_128x64"} {
        lappend coefs [list [$inst getName] $inst]
    }
}
puts "floorplan: [llength $banks] banks, [llength $stages] staging memories, [llength $coefs] coefficient memory"
if {[llength $banks] != 16 || [llength $stages] != 2 || [llength $coefs] != 1} {
    error "floorplan: expected 16 banks, 2 staging memories and 1 coefficient memory"
}

# size the bank pairs
# Each pair is a whole number of sites wide, so every bank edge that faces
# rows lands on the site grid. The odd bank of a pair ends exactly where the
# next pair begins, since a gap under the M4 spacing between the banks' M4
# obstructions is a violation the router cannot clear. The channel takes the
# rest of the pitch and is a little wider than the setting.
proc snap {value step {origin 0}} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set pair_pitch [expr {ceil((2 * $bank_width + $channel_width) / $site_width) * $site_width}]
set east_offset [expr {$pair_pitch - $bank_width}]
set bank_y [expr {$core_y0 + $bank_bottom_space}]
set bank_top [expr {$bank_y + $bank_height}]
set west_group_x [snap [expr {$core_x0 + $west_column_width}] $site_width $core_x0]
set east_group_x [expr {$west_group_x + floor(($core_x1 - $west_group_x - 4 * $pair_pitch) / $site_width) * $site_width}]
set centre_x0 [expr {$west_group_x + 4 * $pair_pitch}]
set centre_x1 $east_group_x
puts [format "floorplan: pair pitch %.3f um, channel %.3f um, centre %.3f to %.3f um (%.1f um wide)" \
    $pair_pitch [expr {$east_offset - $bank_width}] $centre_x0 $centre_x1 [expr {$centre_x1 - $centre_x0}]]
if {$centre_x1 - $centre_x0 < 100} {
    error "floorplan: the centre between the bank groups is too narrow"
}

# place the banks in facing pairs
# Banks 0-7 form the west group and 8-15 the east group. In pair k the even
# bank is mirrored (MY) so its pins face east into the channel, and the odd
# bank (R0) faces west across it.
set channels {}
foreach entry [lsort -integer -index 0 $banks] {
    lassign $entry index inst
    set pair [expr {$index / 2}]
    if {$pair < 4} {
        set pair_x [expr {$west_group_x + $pair * $pair_pitch}]
    } else {
        set pair_x [expr {$east_group_x + ($pair - 4) * $pair_pitch}]
    }
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $pair_x $bank_y] -orientation MY -exact
        lappend channels [list [expr {$pair_x + $bank_width}] $bank_y [expr {$pair_x + $east_offset}] $bank_top]
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$pair_x + $east_offset}] $bank_y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
}

# check the M4 obstruction gaps between neighbouring banks
# Each bank's M4 obstructions are mapped through its orientation, and the
# gap to the next bank east must be zero or at least the wide-metal spacing.
set m4 [[[ord::get_db] getTech] findLayer M4]
set obstruction_x {}
foreach entry $banks {
    lassign $entry index inst
    set master [$inst getMaster]
    set width [$master getWidth]
    set x [[$inst getBBox] xMin]
    set x0 ""
    set x1 ""
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne $m4} {
            continue
        }
        if {[$inst getOrient] eq "MY"} {
            set left [expr {$x + $width - [$box xMax]}]
            set right [expr {$x + $width - [$box xMin]}]
        } else {
            set left [expr {$x + [$box xMin]}]
            set right [expr {$x + [$box xMax]}]
        }
        set x0 [expr {$x0 eq "" ? $left : min($x0, $left)}]
        set x1 [expr {$x1 eq "" ? $right : max($x1, $right)}]
    }
    if {$x0 eq ""} {
        error "floorplan: bank $index has no M4 obstruction"
    }
    lappend obstruction_x [list $x0 $x1 $index]
}
set obstruction_x [lsort -integer -index 0 $obstruction_x]
set wide_spacing [$m4 getSpacing [$bank_master getWidth] [$bank_master getHeight]]
set abutted 0
for {set next 1} {$next < [llength $obstruction_x]} {incr next} {
    lassign [lindex $obstruction_x $next-1] -> west_x1 west_index
    lassign [lindex $obstruction_x $next] east_x0 -> east_index
    set gap [expr {$east_x0 - $west_x1}]
    if {$gap < 0 || ($gap > 0 && $gap < $wide_spacing)} {
        error [format "floorplan: M4 obstructions of banks %d and %d are %.3f um apart" $west_index $east_index [expr {double($gap) / $dbu}]]
    }
    if {$gap == 0} {
        incr abutted
    }
}
puts [format "floorplan: %d bank edges abutted, every other M4 obstruction gap at least %.3f um" $abutted [expr {double($wide_spacing) / $dbu}]]

# place the small memories beside the lanes
# They stand in one column on the west side of the centre, mirrored so their
# pins face east into the centre, with the coefficient memory on top. Every
# memory sits on a multiple of eight rows, which keeps its M4 pins on tracks.
set column_x [snap [expr {$centre_x0 + 2 * $macro_halo}] $site_width $core_x0]
set column [concat $coefs [lsort -index 0 $stages]]
set column_height [expr {2 * $macro_halo * ([llength $column] - 1)}]
foreach entry $column {
    set column_height [expr {$column_height + double([[[lindex $entry 1] getMaster] getHeight]) / $dbu}]
}
set macro_grid [expr {8 * $row_height}]
set y [expr {$core_y0 + ($core_height + $column_height) / 2}]
foreach entry $column {
    set inst [lindex $entry 1]
    set y [expr {floor(($y - double([[$inst getMaster] getHeight]) / $dbu) / $macro_grid) * $macro_grid}]
    place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation MY -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y - 2 * $macro_halo}]
}

# cut the rows around the memories
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# clear the bank channels
# The rows left between the two banks of a pair are removed and the channel
# gets a hard placement blockage, so it carries only routing.
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {[$box xMin] >= round($x0 * $dbu) && [$box xMax] <= round($x1 * $dbu) && [$box yMin] >= round(($y0 - $macro_halo) * $dbu) && [$box yMax] <= round(($y1 + $macro_halo) * $dbu)} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
foreach channel $channels {
    create_blockage -region $channel
}
puts "floorplan: [llength $channels] bank channels blocked, $removed row pieces removed"

# insert taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# place the pins from the table of release 1.1
# Each pin is a single rectangle, placed at its centre and size, so the
# integration's copy of the abstract stays valid.
set table [open $pin_table]
set placed_pins 0
while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string match pin,* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign [split $line ,] name layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed_pins
}
close $table
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
puts "floorplan: $placed_pins of $signal_pins pins placed from $pin_table"
if {$placed_pins != $signal_pins} {
    error "floorplan: the pin table lists $placed_pins pins, the netlist has $signal_pins"
}

# report and save
report_design_area
write_db $build_dir/floorplan.odb
