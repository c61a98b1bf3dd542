# Pisces-RSB synthesis

set netlist [lindex $argv 0]
set sources [lrange $argv 1 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# read the SS libraries, RVT first
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}

# read the memories last
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# bar cells the flow cannot take
# Every flop but DFFHQN is barred, because only DFFHQN has an SDFH of the same
# drive for the scan swap, and so is every latch, since the lockups come with
# the scan stitch. The fractional-drive cells stay out for pin access.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}

# keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the design and constraints
read_rtl -top pisces_rsb $sources
set_thread_count 4
read_sdc -read_dir /opt/signoff constraints/func.sdc

# keep the instantiated clock gates
set_dont_touch [get_cells -hierarchical *u_icg*]

# build and write
# The equivalence run sets SYNTH_STAGES for the inner stages that guide
# eqcheck. They leave the netlist as it is.
if {[info exists ::env(SYNTH_STAGES)]} {
    synthesize -stages $::env(SYNTH_STAGES)
} else {
    synthesize
}
report_results
report_cell_usage
write_netlist $netlist
