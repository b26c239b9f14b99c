# One round of a timing ECO on a routed database
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]
set input $::env(ECO_INPUT)
set round $::env(ECO_ROUND)
set folder $build/$eco_revision/$round
file mkdir $folder

read_libraries $tree_corners
read_db $input
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $eco_round_period

# Parasitics of the start at both corners
foreach corner $tree_corners {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
}

proc slack_figures {} {
    set figures {}
    foreach side {max min} {
        with_output_to_variable text { report_worst_slack -$side -digits 3 }
        lappend figures [lindex $text end]
        with_output_to_variable text { report_tns -$side -digits 3 }
        lappend figures [lindex $text end]
    }
    return $figures
}

set before [slack_figures]
puts "eco: before setup_wns setup_tns hold_wns hold_tns $before"

# Clock network held
# Every clock net and every cell on one (buffers, gates, registers and the
# SRAMs) is marked dont_touch, so that no repair sizes a register or a tree
# buffer and no clock wire needs to be routed again.
set clock_nets {}
set held_insts {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend clock_nets $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_insts $inst
        }
    }
}
puts "eco: [llength $clock_nets] clock nets and [llength $held_insts] cells on them held"

# Cells before the repair
remove_fillers
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair
# Setup first, by the moves of the settings alone, and without the last
# steps, which would change the clock tree. Hold follows with scan_en set
# free, as in the flow, so that the scan paths of shift keep their hold. It
# runs only where an end misses the hold margin, since on a layout that meets
# it the repair pads several hundred ends that meet hold narrowly.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves -skip_last_gasp
unset_case_analysis [get_ports scan_en]
set hold_slack [lindex [slack_figures] 2]
puts "eco: worst hold slack $hold_slack ns after setup repair"
if {$hold_slack < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
set_case_analysis 0 [get_ports scan_en]

# Touched cells
set touched {}
set resized 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start $name]} {
        lappend touched $inst
        incr added
    } elseif {[lindex [dict get $start $name] 0] ne $master} {
        lappend touched $inst
        incr resized
    }
}
set removed 0
dict for {name record} $start {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
if {$removed} { error "eco: the repair removed $removed cells" }
puts "eco: $resized cells resized and $added added"

# Legal places for the touched cells alone
# Every other cell is LOCKED while the legalizer runs, so that only new and
# resized cells move, and gets its own status back afterwards.
set touched_names {}
foreach inst $touched { dict set touched_names [$inst getName] 1 }
foreach inst [$block getInsts] {
    if {![dict exists $touched_names [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name record} $start {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus [lindex $record 2] }
}
foreach inst $touched {
    if {[$inst getPlacementStatus] ni {PLACED FIRM}} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Wires of the touched nets
# Each net on a pin of a touched cell loses its wire and is routed anew. A
# clock net among them would mean that the tree changed, which stops the
# round.
set moved 0
dict for {name record} $start {
    set inst [$block findInst $name]
    if {[dict exists $touched_names $name]} continue
    if {[$inst getLocation] ne [lindex $record 1]} { incr moved }
}
if {$moved} { error "eco: $moved cells that the repair left alone have moved" }
set rerouted {}
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK"} { error "eco: [$inst getName] is on the clock net [$net getName]" }
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $rerouted] nets to route again"
global_route -end_incremental

# Detailed route of the touched nets
# The router writes the violations that it leaves to its report, which stays
# empty when the route is clean.
set violations_file $folder/violations.rpt
detailed_route -output_drc $violations_file -verbose 1
if {![file exists $violations_file]} { error "eco: the router wrote no $violations_file" }
set markers [expr {[file size $violations_file] > 0}]
set antennas [check_antennas -report_file $folder/antennas.rpt]
set file [open $folder/route.rpt w]
puts $file "markers_file [expr {$markers ? "not empty" : "empty"}]"
puts $file "antenna_violations $antennas"
puts $file "end route"
close $file
if {$markers || $antennas} {
    error "eco: markers in $violations_file, $antennas antenna violations"
}

# Fill and supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Clock network released
foreach net $clock_nets { $net setDoNotTouch 0 }
foreach inst $held_insts { $inst setDoNotTouch 0 }

# Stage checks, database and list of touched cells
write_stage_checks 3_detail_route $eco_revision/$round 1
save_stage $folder/eco
write_verilog $folder/eco.v
set file [open $folder/touched.txt w]
foreach inst $touched {
    set name [$inst getName]
    set old [expr {[dict exists $start $name] ? [lindex [dict get $start $name] 0] : "-"}]
    puts $file "$name $old [[$inst getMaster] getName]"
}
close $file

# Parasitics of the new wires
# The database is saved first, as extraction drops the router's patches. As
# in the flow, the nominal rules give both corners, with 12% more capacitance
# at the slow one and 12% less at the fast one.
restore_lef_resistances
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $folder/nominal.spef
set file [open $folder/nominal.spef]
set text [read $file]
close $file
if {[string first "*C_UNIT 1 PF" $text] < 0} { error "eco: no *C_UNIT 1 PF line in $folder/nominal.spef" }
foreach {corner scale} $capacitance_scales {
    set file [open $folder/$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
    read_spef -corner $corner $folder/$corner.spef
}

set after [slack_figures]
puts "eco: after setup_wns setup_tns hold_wns hold_tns $after"
set file [open $folder/round.rpt w]
puts $file "input $input"
puts $file "period $eco_round_period"
puts $file "before $before"
puts $file "after $after"
puts $file "resized $resized"
puts $file "added $added"
puts $file "rerouted [dict size $rerouted]"
puts $file "end round"
close $file
