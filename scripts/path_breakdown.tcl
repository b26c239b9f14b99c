# Failing endpoints, worst setup paths and the cost recursion's slack of a
# placed or routed layout in the functional mode at the slow corner
source [file join [file dirname [info script]] .. flow common.tcl]
set out $::env(BREAKDOWN_DIR)
set period $::env(PERIOD)
file mkdir $out

read_libraries slow
read_db $::env(LAYOUT_DB)

# A placed layout is timed on estimated wires with ideal clocks, a routed one
# on its extraction with the clock tree.
if {$::env(SPEF) eq ""} {
    read_constraints $period func
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_constraints $period func
}

# Failing endpoints of each path group
set file [open $out/ends.rpt w]
puts $file "period $period"
close $file
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set file [open $out/ends.rpt a]
    puts $file "group $group"
    close $file
    report_checks -path_delay max -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0 -format end -digits 4 >> $out/ends.rpt
}
set file [open $out/ends.rpt a]
puts $file "end ends"
close $file

# The worst paths of the core clock, one for each endpoint
set file [open $out/paths.rpt w]
puts $file "period $period"
close $file
report_checks -path_delay max -path_group clk_core -group_path_count 20 -endpoint_path_count 1 \
    -fields {input_pins} -digits 4 >> $out/paths.rpt
set file [open $out/paths.rpt a]
puts $file "end paths"
close $file

# Worst slack into each class of SRAM pins that the RTL drives
set pin_classes {
    {window address} u_comparator.u_window*.u_macro {A_ADDR* B_ADDR*}
    {window enables} u_comparator.u_window*.u_macro {A_MEN A_WEN A_REN B_MEN B_REN}
    {match table address} u_match_store.u_match*.u_macro {A_ADDR*}
    {match table enables} u_match_store.u_match*.u_macro {A_MEN A_WEN A_REN}
    {head table address} u_candidate.u_head_table.u_macro {A_ADDR* B_ADDR*}
    {head table enables} u_candidate.u_head_table.u_macro {A_MEN A_WEN A_REN B_MEN B_REN}
}
set file [open $out/pins.rpt w]
foreach {class cells names} $pin_classes {
    set pins {}
    foreach name $names { lappend pins {*}[get_pins -quiet $cells/$name] }
    if {[llength $pins] == 0} { error "path_breakdown: no pin of $class" }
    set slack 1e30
    foreach pin $pins {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
    }
    if {$slack == 1e30} { error "path_breakdown: no timed pin of $class" }
    puts $file [format "class %s pins %d slack %.4f" [string map {" " _} $class] [llength $pins] $slack]
}
puts $file "end pins"
close $file

# The cost recursion closes at its first entry
set file [open $out/recursion.rpt w]
puts $file "period $period"
close $file
report_checks -path_delay max -path_group clk_core -to [get_cells {u_cost.cost_first*}] -fields {input_pins} -digits 4 >> $out/recursion.rpt
set file [open $out/recursion.rpt a]
puts $file "end recursion"
close $file
