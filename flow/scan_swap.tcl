# Pisces-RSB scan flop swap

source flow/settings.tcl
read_db $build_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap every flop for the scan flop of the same drive
# A master swap needs the same pins, so each DFFHQN is rebuilt as an SDFH of
# the same name and drive on the same nets, with SE on scan_en. SI stays open
# until the chains are stitched.
set swapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] || ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan flop SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    dict incr swapped "$master -> [$scan_master getName]"
}

# check that no plain flop is left
set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr left
    }
}
dict for {change count} $swapped {
    puts "scan swap: $count $change"
}
if {$left} {
    error "scan swap: $left plain flops are left"
}

# connect the new cells' supplies and save
global_connect
write_db $build_dir/scan_swap.odb
