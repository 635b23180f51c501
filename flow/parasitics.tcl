# ============================================================================
# parasitics.tcl  Extracted parasitics of the slow and fast corners
# ============================================================================

# The kit's reference extraction rules are nominal. Its minimum and maximum
# rule sets differ from them by about 11 percent in capacitance, so the
# slow corner takes 12 percent more and the fast corner 12 percent less.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 fast 0.88}

# Extracts the routed design, writes PREFIX_slow.spef and PREFIX_fast.spef
# and gives each corner its own. Write the database before this: the
# extraction drops the router's patches.
proc extract_corners {prefix} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $prefix.spef
    set channel [open $prefix.spef]
    set text [read $channel]
    close $channel
    file delete $prefix.spef
    dict for {corner scale} $::capacitance_scale {
        set channel [open ${prefix}_$corner.spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $channel
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}
