# Pisces-RSB netlist from a layout

# read the layout
set layout $::env(LAYOUT_ODB)
read_db $layout

# write the logic cells only
# Taps, fillers and decaps have no function and no simulation model.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            lappend physical_cells $name
        }
    }
}
set netlist $::env(NETLIST_FILE)
write_verilog -remove_cells $physical_cells $netlist
puts "write netlist: $netlist from $layout"
