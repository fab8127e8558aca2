# Herat-SAR parasitic extraction, as sign-off extracts

# Give each cut layer its resistance per cut before extraction, in ohms. The
# technology LEF gives the cuts none, so that extraction alone leaves every
# via out; sign-off's extraction counts these, and on run r09 the flow's
# extraction without them read one subtree of core_clk 0.2 ns earlier than
# sign-off did.
proc set_cut_resistance {} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [$tech findLayer $layer] setResistance $ohms
    }
}

# The kit's extraction rules for a corner: maximum RC at the slow corner,
# minimum at the fast one, nominal at the typical one
proc extraction_rules {corner} {
    set rules [dict create ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom]
    return $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
}

# Extract each corner of the session and write its SPEF as PREFIX_CORNER.spef.
# Extraction drops the detailed router's patches from the database: write
# the database first.
proc extract_corners {prefix} {
    set_cut_resistance
    foreach corner $::corners {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file [extraction_rules $corner]
        write_spef ${prefix}_$corner.spef
    }
}

# Read each corner's SPEF back for its corner
proc read_corner_spefs {prefix} {
    foreach corner $::corners {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}
