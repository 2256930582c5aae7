# FRESH EXTRACTION
# The ECO and final stages extract in a fresh OpenROAD session on a DEF of the layout as it stands, as the sign-off
# run does, and the next write_spef hands that file on.
if {[llength [info commands extract_parasitics]] && ![llength [info commands extract_parasitics_in_router]]} {
    rename extract_parasitics extract_parasitics_in_router
    rename write_spef write_spef_in_router
    proc extract_parasitics {args} {
        write_def $::build/extract.def
        exec sed {s/+ VIARULE viagen56 /+ VIARULE viaTop1Array /} $::build/extract.def > $::build/extract_kit_vias.def
        exec env DEF=$::build/extract_kit_vias.def SPEF_PREFIX=$::build/extract \
            openroad -no_init -exit scripts/final_extract.tcl >& $::build/extract.log
        set ::extracted_spef $::build/extract_typical.spef
        puts "Parasitics: extracted from the DEF in a fresh session ($::build/extract_typical.spef)"
    }
    proc write_spef {args} {
        if {[info exists ::extracted_spef]} {
            file copy -force $::extracted_spef [lindex $args end]
            unset ::extracted_spef
        } else {
            write_spef_in_router {*}$args
        }
    }
}
