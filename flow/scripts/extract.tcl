# ============================================================================
# extract.tcl  Parasitics of a routed database
# ============================================================================

# EXTRACT_INPUT names the routed database and EXTRACT_OUTPUT the SPEF. The
# kit has one set of extraction rules for every corner. Extraction drops the
# router's patches from the database in memory, so it runs in a session of
# its own, which writes nothing else.
set stage_input $::env(EXTRACT_INPUT)
source [file dirname [info script]]/load.tcl

# Via resistance
# OpenRCX takes a via's resistance from the database's technology, where
# set_layer_rc -via writes it. The top's placement estimate sets its own
# correlated values (rc_estimate.tcl, 77.2 ohm on V3 against the kit's
# 17.2), which its databases kept, so the top's extraction slowed its
# clock paths: on run 40's final top it read hold +14.8 ps on a scan link
# where sign-off read -7.4 ps. The cuts take the kit's own values from
# setRC.tcl, given there in kilohms.
set via_count 0
set rc_in [open $platform_dir/setRC.tcl]
while {[gets $rc_in line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> cut kilohms]} {
        set layer [[ord::get_db_tech] findLayer $cut]
        if {$layer eq "NULL"} {
            error "extract.tcl: cut layer $cut of setRC.tcl is not in the technology"
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr via_count
    }
}
close $rc_in
if {$via_count == 0} {
    error "extract.tcl: setRC.tcl gave no via resistance"
}
puts "extract.tcl: $via_count cut layers take the kit's via resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT)
