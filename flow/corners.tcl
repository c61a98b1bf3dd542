# Pisces-RSB timing corners

# The clock tree takes SLVT buffers and clock gates where its balance needs
# them, so every stage from the clock tree on reads the SLVT buffer and
# sequential libraries beside the flow's own. Repair keeps off SLVT.
proc slvt_clock_libs {corner} {
    global lib_dir
    list $lib_dir/asap7sc7p5t_INVBUF_SLVT_${corner}_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_SEQ_SLVT_${corner}_nldm_220123.lib
}

# load the named corners, each with its own libraries
proc read_corners {args} {
    define_corners {*}[lmap corner $args {string tolower $corner}]
    foreach corner $args {
        foreach lib [concat [corner_libs $corner] [slvt_clock_libs $corner]] {
            read_liberty -corner [string tolower $corner] $lib
        }
    }
}
