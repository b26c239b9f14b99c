# The slot's two scan chains, stitched by location
source [file join [file dirname [info script]] common.tcl]
load_stage $build/place/1_global.odb
set block [ord::get_db_block]

# One chain for each clock, on the ports after the encoder's nine
set own_chains {clk_core 9 clk_buf 10}

proc is_scan_flop {inst} { string match sg13g2_sdfrbp* [[$inst getMaster] getName] }
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers by clock
set domain {}
foreach clock [dict keys $own_chains] {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || ![is_scan_flop $inst]} continue
        if {[dict exists $domain [$inst getName]]} { error "scan_stitch: [$inst getName] is on two clocks" }
        dict set domain [$inst getName] $clock
    }
}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $domain [$inst getName]]} {
        error "scan_stitch: [$inst getName] is on neither clock"
    }
}

# A synchronizer's first stage stays right ahead of its second
set follower {}
dict for {name clock} $domain {
    set inst [$block findInst $name]
    if {![string match *_reset.u_sync.* $name]} continue
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set next [$iterm getInst]
        if {[is_scan_flop $next] && [[$iterm getMTerm] getName] eq "D"} { dict set follower $name [$next getName] }
    }
}
if {[dict size $follower] != 2} { error "scan_stitch: [dict size $follower] synchronizers found, not 2" }
set followers [dict values $follower]

# Order by location: a serpentine over horizontal strips
set core [$block getCoreArea]
set strip_count 16
set strip_height [expr {([$core yMax] - [$core yMin]) / $strip_count}]
set file [open [report_file place 2_scan_chains.rpt] w]
dict for {clock chain} $own_chains {
    set items {}
    dict for {name clock_of} $domain {
        if {$clock_of ne $clock || $name in $followers} continue
        lassign [centre [$block findInst $name]] x y
        set strip [expr {min($strip_count - 1, ($y - [$core yMin]) / $strip_height)}]
        set key [expr {$strip % 2 ? -$x : $x}]
        lappend items [list $strip $key $name]
    }
    set members {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $items]] {
        set name [lindex $item 2]
        lappend members $name
        if {[dict exists $follower $name]} { lappend members [dict get $follower $name] }
    }
    if {[llength $members] == 0} { error "scan_stitch: no register on $clock" }

    # From the scan input's port buffer, or the port itself
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    } else {
        foreach iterm [$previous getITerms] {
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set previous [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    foreach name $members {
        set inst [$block findInst $name]
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The output's port buffer leaves its tie cell for the last register.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [[$scan_out getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "scan_stitch: scan_out\[$chain\] is not driven by its port buffer"
    }
    set input [$driver findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $previous
    if {$tied ne "NULL" && [llength [lmap iterm [$tied getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]] == 0} {
        foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tied
    }

    puts $file "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
    foreach name $members {
        lassign [centre [$block findInst $name]] x y
        puts $file [format "flop %s %.2f %.2f" $name [um $x] [um $y]]
    }
}
puts $file "end chains"
close $file

estimate_parasitics -placement
repair_design_with_scan_enable
write_stage_checks 2_stitch place
save_stage $build/place/2_stitch
