# Pisces-RSB parasitics for the Vt recovery

source flow/settings.tcl
set layout_def $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)

# read the routed layout
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]] {
    read_lef $lef
}
foreach lef $memory_lefs {
    read_lef $lef
}
read_def $layout_def

# set the via resistance
# The technology LEF gives the cut layers no resistance. Each takes the
# platform's via figure in ohms, as in its RC settings.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}

# extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
puts "extract: $spef_file from $layout_def"
