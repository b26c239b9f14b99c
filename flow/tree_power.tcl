# Power of the clock trees at the typical corner, with the timer's default
# activities (clocks at their rate, other nets at its default toggle rate),
# to compare trees at the tree stage before routing
source [file join [file dirname [info script]] common.tcl]
set out $::env(TREE_POWER_OUT)
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(TREE_POWER_DB)
set ::clock_tree_built 1
read_constraints $::env(TREE_POWER_PERIOD)
if {$::env(TREE_POWER_SPEF) ne ""} {
    read_spef $::env(TREE_POWER_SPEF)
} else {
    estimate_parasitics -placement
}
report_power > $out/tree_power.rpt
set file [open $out/tree_power.rpt]
set text [read $file]
close $file
foreach group {Sequential Clock Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts]} {
        error "tree_power: no $group line in the power report"
    }
    puts [format "tree_power: %s %.3f mW" [string tolower $group] [expr {1000.0 * $watts}]]
}
