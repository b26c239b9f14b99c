# Parasitics of the routed slot, nominal and the corners' scales as in the encoder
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
if {[string first "*C_UNIT 1 PF" $text] < 0} { error "extract: no *C_UNIT 1 PF line in $nominal" }
foreach {corner scale} $capacitance_scales {
    set file [open $build/final/$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
}
