# Pisces-RSB timing corners

# The clock trunk and branches use SLVT buffers, so every stage from the
# clock tree on reads the SLVT buffer library beside the flow's own.
proc slvt_buffer_lib {corner} {
    global lib_dir
    return $lib_dir/asap7sc7p5t_INVBUF_SLVT_${corner}_nldm_220122.lib.gz
}

# load the named corners, each with its own libraries
proc read_corners {args} {
    define_corners {*}[lmap corner $args {string tolower $corner}]
    foreach corner $args {
        foreach lib [concat [corner_libs $corner] [list [slvt_buffer_lib $corner]]] {
            read_liberty -corner [string tolower $corner] $lib
        }
    }
}
