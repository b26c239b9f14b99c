# Parasitics of the routed layout for the slow and the fast corner
# The kit's extraction rules are nominal only. The slow corner takes 12% more
# capacitance and the fast one 12% less, the spread of the kit's other rule
# sets, as the sign-off timing does.
source [file join [file dirname [info script]] common.tcl]
load_stage $build/route/3_detail_route.odb

restore_lef_resistances
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
file mkdir $build/final
set nominal $build/final/nominal.spef
write_spef $nominal

set file [open $nominal]
set text [read $file]
close $file
foreach {corner scale} $capacitance_scales {
    if {[string first "*C_UNIT 1 PF" $text] < 0} { error "extract: no *C_UNIT 1 PF line in $nominal" }
    set file [open $build/final/$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
}
