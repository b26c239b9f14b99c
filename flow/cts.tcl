# Clock trees, then timing repair against the built trees at both corners
source [file join [file dirname [info script]] common.tcl]
load_stage $build/place/3_detail.odb $tree_corners
set block [ord::get_db_block]

# SRAM clock pins off the register tree
# The read data of an SRAM comes 5.2 to 5.4 ns after its clock at the slow
# corner, and its inputs ask for up to 1.0 ns of hold. Its clock is therefore
# taken off the register tree and led by a branch of its own, which reaches
# the SRAMs earlier than the registers by the lead of the settings.
set core_clock [[$block findBTerm clk_core] getNet]
set sram_clock [odb::dbNet_create $block clk_core_sram]
set sram_pins {}
foreach iterm [$core_clock getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    $iterm disconnect
    $iterm connect $sram_clock
    lappend sram_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
if {[llength $sram_pins] != $sram_clock_pins} {
    error "cts: [llength $sram_pins] SRAM clock pins on clk_core, not $sram_clock_pins"
}

# Register trees of clk_core and clk_buf
# The fanout limit of 8 binds the tree as well, so clusters hold 8 sinks.
# The tree builder stops on a dont_touch sink, so the spare flip-flops are
# free while it runs.
set spare_flops [lmap inst [$block getInsts] {
    if {![string match spare_*_dfrbp_* [$inst getName]]} continue
    set inst
}]
foreach inst $spare_flops { $inst setDoNotTouch 0 }
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew {*}$cts_options
foreach inst $spare_flops { $inst setDoNotTouch 1 }

# SRAM branch
# A root buffer by the clk_core pin feeds a tree of its own over the eleven
# macros. Buffers between root and tree then delay the branch until its
# latency at the slow corner is at least the registers' mean less the lead.
set pin_box [[$block findBTerm clk_core] getBBox]
set root_place [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMin] - [dbu 20]}]]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $sram_root_cell] clk_core_sram_root]
[$root findITerm A] connect $core_clock
[$root findITerm X] connect $sram_clock
$root setLocation {*}$root_place
$root setPlacementStatus PLACED
global_connect
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -clk_nets [$sram_clock getName] {*}$cts_options

# Constraints again, so that the port budgets count from the built trees
set ::clock_tree_built 1
read_constraints $flow_period
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk_core slow]
set target [expr {$register_mean - $sram_clock_lead}]
proc sram_latency {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
}
set stages 0
while {[sram_latency $sram_pins] < $target} {
    if {[incr stages] > 12} { error "cts: the SRAM branch stays under $target ns after 12 delay stages" }
    set driver [lindex [get_pins -of_objects [get_cells [$root getName]] -filter "direction == output"] 0]
    set buffer [insert_buffer -buffer_cell $sram_delay_cell -net [get_nets -of_objects $driver] \
        -location [lmap value $root_place { um $value }] -buffer_name clk_core_sram_delay -net_name clk_core_sram_delay]
    set root [$block findInst [get_full_name $buffer]]
    estimate_parasitics -placement
}
set report [open [report_file cts 1_sram_clock.rpt] w]
puts $report [format "registers' mean latency %.3f ns, SRAM target %.3f ns, %d delay stages" $register_mean $target $stages]
foreach pin $sram_pins {
    puts $report [format "%-50s %.3f" $pin [get_property [get_pins $pin] arrival_max_rise]]
}
puts $report "end sram_clock"
close $report

# Timing repair against the built trees
# Setup first, then hold with scan_en set free, so that the scan paths of
# shift get their hold cells as well. The SRAM inputs take most of their hold
# from the branch's lead, and the rest from the margin that every end gets.
estimate_parasitics -placement
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
legalize_outside_corridor
check_placement -verbose

# Reports after the tree
estimate_parasitics -placement
report_design_area > [report_file cts 1_area.rpt]
report_cell_usage > [report_file cts 1_cells.rpt]
set path [report_file cts 1_clocks.rpt]
report_clock_latency > $path
report_clock_skew >> $path
foreach corner $tree_corners {
    report_clock_skew -scenes $corner >> $path
}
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
