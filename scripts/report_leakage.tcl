# Pisces-RSB logic leakage report

source flow/settings.tcl
source flow/corners.tcl
set def_file [expr {[info exists ::env(LEAKAGE_DEF)] ? $::env(LEAKAGE_DEF) : "$build_dir/final.def"}]

proc fail {message} {
    puts "report_leakage: FAIL: $message"
    exit 1
}

# read the layout
puts "report_leakage: reading $def_file"
foreach path [concat [list $tech_lef $def_file $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef] $cell_lefs $memory_lefs] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef] $memory_lefs] {
    read_lef $lef
}
if {[catch {read_def $def_file} message]} {
    fail "cannot read $def_file: $message"
}

# load the typical corner alone
read_corners TT
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# sum the leakage by group
# design_power gives internal, switching, leakage and total for the whole
# design, then the same four for the sequential, combinational, clock, macro
# and pad groups. The logic cells are the first three groups.
set scene [sta::find_scene tt]
set power [sta::design_power $scene]
if {[llength $power] < 24} {
    fail "unexpected power result: $power"
}
foreach {name index} {sequential 6 combinational 10 clock 14 memories 18} {
    set group_leakage($name) [expr {[lindex $power $index] * 1e6}]
}
set logic [expr {$group_leakage(sequential) + $group_leakage(combinational) + $group_leakage(clock)}]
if {$logic <= 0.0} {
    fail "no leakage in the logic cells"
}
puts [format "report_leakage: TT leakage by group, sequential %.3f uW, combinational %.3f uW, clock %.3f uW, memories %.3f uW" \
    $group_leakage(sequential) $group_leakage(combinational) $group_leakage(clock) $group_leakage(memories)]

# count the spare cells' own leakage
set spare_leakage 0.0
set spare_count 0
foreach cell [get_cells -quiet spare_*] {
    lassign [sta::instance_power $cell $scene] internal switching leakage
    set spare_leakage [expr {$spare_leakage + $leakage * 1e6}]
    incr spare_count
}
set spare_expected [expr {$spare_cluster_count * ([llength $spare_cells] / 2 + 1)}]
if {$spare_count != $spare_expected} {
    fail "$spare_count spare cells, expected $spare_expected"
}

# judge the logic cells against the target
# The target is release 1.1's figure after the Vt recovery, to which the
# spare clusters of release 1.2 add their own leakage.
set logic_target 52.1
set limit [expr {$logic_target + $spare_leakage}]
puts [format "report_leakage: TT leakage %.3f uW in the logic cells, of which %.3f uW in %d spare cells; limit %.1f uW plus the spares' %.3f uW, %.3f uW" \
    $logic $spare_leakage $spare_count $logic_target $spare_leakage $limit]
if {$logic > $limit} {
    fail [format "logic cells' TT leakage %.3f uW is over %.3f uW" $logic $limit]
}
puts "report_leakage: PASS: logic cells' TT leakage within $logic_target uW plus the spares' own"
