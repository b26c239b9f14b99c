# Clock trees of the slot, balanced against the encoder's reference register
source [file join [file dirname [info script]] common.tcl]
load_stage $build/place/3_detail.odb $tree_corners
set block [ord::get_db_block]
set db [ord::get_db]

# Trees of the slot's registers
# The encoder's clock pins leave the port nets while the tree builder runs,
# so that it builds and balances the slot's registers alone, the gated
# branches included, and they return to the port nets after it.
set block_pins {}
foreach clock {clk_core clk_buf} {
    set iterm [[$block findInst $block_instance] findITerm $clock]
    dict set block_pins $clock [list $iterm [$iterm getNet]]
    $iterm disconnect
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew {*}$cts_options
set roots {}
dict for {clock item} $block_pins {
    lassign $item iterm net
    set loads [lmap load [$net getITerms] { list [[$load getInst] getName] [[$load getMTerm] getName] }]
    if {[llength $loads] == 0} { error "cts: the port net of $clock meets no cell of the tree" }
    dict set roots $clock $loads
    $iterm connect $net
}

# Balance
# The target at each corner is the arrival at the encoder's clock pin plus
# the latency from that pin to the encoder's reference register, which the
# encoder's hand-off reports give for the corner. Delay stages go in below
# the root until the registers' mean arrival at the slow corner reaches it.
set ::clock_tree_built 1
read_constraints $flow_period
estimate_parasitics -placement

set report [open [report_file cts 1_balance.rpt] w]
foreach clock {clk_core clk_buf} {
    set loads [lmap load [dict get $roots $clock] { get_pins [join $load /] }]
    # The stages stand by the tree's root, so that each adds a cell's delay
    # and no wire; the port's wire to the root stays as it is.
    set box [[$block findInst [lindex [dict get $roots $clock] 0 0]] getBBox]
    set place [list [um [$box xMin]] [um [$box yMin]]]
    lassign [block_latency $clock slow] latency reference
    set target [expr {[pin_arrival $block_instance/$clock slow] + $latency}]
    # Whole stages until the mean reaches the target, then the last stage
    # takes the size, or goes, that leaves the mean nearest to it.
    set stages 0
    set mean [slot_mean $clock slow]
    set before $mean
    set buffer ""
    while {$mean < $target} {
        if {[incr stages] > $balance_max_stages} { error "cts: $clock stays under $target ns after $balance_max_stages stages" }
        set buffer [insert_buffer -buffer_cell $balance_cell -net [get_nets -of_objects [lindex $loads 0]] \
            -load_pins $loads -location $place -buffer_name ${clock}_balance -net_name ${clock}_balance]
        set loads [get_pins -of_objects $buffer -filter "direction == input"]
        estimate_parasitics -placement
        set before $mean
        set mean [slot_mean $clock slow]
    }
    if {$buffer ne ""} {
        set loads [get_pins -of_objects [get_nets -of_objects [lindex [get_pins -of_objects $buffer \
            -filter "direction == output"] 0]] -filter "direction == input"]
        set best [list [expr {abs($target - $before)}] none]
        set tried [list [format "none %+.3f" [expr {$before - $target}]]]
        foreach master [concat $balance_last_cells none] {
            remove_buffers $buffer
            if {$master eq "none"} { set master [lindex $best 1] }
            if {$master eq "none"} break
            set buffer [insert_buffer -buffer_cell $master -net [get_nets -of_objects [lindex $loads 0]] \
                -load_pins $loads -location $place -buffer_name ${clock}_balance -net_name ${clock}_balance]
            estimate_parasitics -placement
            set offset [expr {[slot_mean $clock slow] - $target}]
            lappend tried [format "%s %+.3f" $master $offset]
            if {abs($offset) < [lindex $best 0]} { set best [list [expr {abs($offset)}] $master] }
        }
        if {[lindex $best 1] eq "none"} { incr stages -1 }
        estimate_parasitics -placement
        puts $report "clock $clock last stage tried: [join $tried {, }]; kept [lindex $best 1]"
    }
    puts $report "clock $clock stages $stages reference $block_instance/$reference"
    foreach corner $tree_corners {
        write_balance $report $clock $corner
    }
}
puts $report "end balance"
close $report

# Timing repair against the built trees
estimate_parasitics -placement
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area > [report_file cts 1_area.rpt]
report_cell_usage > [report_file cts 1_cells.rpt]
set path [report_file cts 1_timing.rpt]
set file [open $path w]
puts $file "period $flow_period"
close $file
foreach corner $tree_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end -digits 3 >> $path
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end -digits 3 >> $path
}
report_worst_slack -max -digits 3 >> $path
report_tns -max -digits 3 >> $path
report_worst_slack -min -digits 3 >> $path
report_tns -min -digits 3 >> $path

write_stage_checks 1_tree cts 1
save_stage $build/cts/1_tree
