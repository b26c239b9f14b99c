# Macro placement, halos, keep-outs and the pass-through fences
source [file join [file dirname [info script]] common.tcl]
load_stage $build/floorplan/1_floorplan.odb
set block [ord::get_db_block]

# Sizes of the core, rows and macros, in database units
lassign $macro_masters wide_master narrow_master
set wide [[ord::get_db] findMaster $wide_master]
set narrow [[ord::get_db] findMaster $narrow_master]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set left [$core xMin]
set bottom [$core yMin]
set right [$core xMax]
set top [$core yMax]

proc on_sites {x} { expr {($x / $::site_width) * $::site_width} }
proc span {args} { lmap value $args { format %.3f [um $value] } }

# Bands, from the north edge of the core down
# The head table stands against the north edge, then come the corridor and
# the window rows of window_stack, each row R0 (pins south) or MX (pins
# north) with the space under it. The match tables follow, and the south band
# takes the rest, with the output FIFO against the south edge.
set north_bottom [expr {$top - $north_band_rows * $row_height}]
set corridor_bottom [expr {$north_bottom - $corridor_rows * $row_height}]
set upper_top [expr {$corridor_bottom - $corridor_gap_rows * $row_height}]
set row_tops {}
set row_orients {}
set row_top $upper_top
foreach {orient space} [concat $window_stack [expr {$match_gap_rows * $row_height / [dbu 1]}]] {
    lappend row_tops $row_top
    lappend row_orients $orient
    set row_top [expr {$row_top - [$wide getHeight] - [dbu $space]}]
}
set lower_y [expr {[lindex $row_tops end] - [$wide getHeight]}]
set match_y [expr {$lower_y - $match_gap_rows * $row_height - [$narrow getHeight]}]
if {$match_y - $bottom < 2 * [$wide getHeight]} {
    error "macros: the south band is [format %.1f [um [expr {$match_y - $bottom}]]] um high, too little for the FIFO and its logic"
}
set north_band [span $north_bottom $top]
set corridor [span $corridor_bottom $north_bottom]
set window_field [span $lower_y $upper_top]
set match_band [span $match_y [expr {$match_y + [$narrow getHeight]}]]
set south_band [span $bottom $match_y]

# Channels that the window rows face, each as {bottom top}
set channels {}
set bottoms [lmap row_top $row_tops { expr {$row_top - [$wide getHeight]} }]
set below_tops [concat [lrange $row_tops 1 end] [expr {$match_y + [$narrow getHeight]}]]
set above_bottoms [concat $corridor_bottom [lrange $bottoms 0 end-1]]
foreach row_top $row_tops row_bottom $bottoms orient $row_orients below $below_tops above $above_bottoms {
    if {$orient eq "R0"} {
        lappend channels [list $below $row_bottom]
    } else {
        lappend channels [list $row_top $above]
    }
}
set channels [lsort -unique $channels]
set window_channels [lmap channel $channels { span {*}$channel }]

# Columns
# The width that the window copies leave free is shared out as gaps between
# them and half a gap at each core edge, so that wires from the north band
# also pass the window rows at both edges. With three columns each match table
# is centred under its column, so the gaps between match tables line up with
# those between window copies; with two they are spread over the core alike.
set column_count $window_columns
set gap [expr {($right - $left - $column_count * [$wide getWidth]) / $column_count}]
set columns {}
for {set index 0} {$index < $column_count} {incr index} {
    lappend columns [on_sites [expr {$left + $gap / 2 + $index * ([$wide getWidth] + $gap)}]]
}
if {$column_count == 3} {
    set match_columns [lmap x $columns { on_sites [expr {$x + ([$wide getWidth] - [$narrow getWidth]) / 2}] }]
    set fifo_x [lindex $columns 1]
} else {
    set match_gap [expr {($right - $left - 3 * [$narrow getWidth]) / 3}]
    set match_columns [lmap index {0 1 2} {
        on_sites [expr {$left + $match_gap / 2 + $index * ([$narrow getWidth] + $match_gap)}]
    }]
    set fifo_x [on_sites [expr {($left + $right - [$wide getWidth]) / 2}]]
}
set head_x [on_sites [expr {($left + $right) / 2}]]
if {$head_x + [$wide getWidth] > $right} { error "macros: the head table does not fit east of the centre" }

set macro_places [list u_head_table $wide_master {*}[span $head_x [expr {$top - [$wide getHeight]}]] R0]
set index 0
foreach row_top $row_tops orient $row_orients {
    foreach x $columns {
        lappend macro_places u_window$index $wide_master {*}[span $x [expr {$row_top - [$wide getHeight]}]] $orient
        incr index
    }
}
if {$index != 6} { error "macros: window_stack and window_columns give $index window copies, not 6" }
foreach index {0 1 2} x $match_columns {
    lappend macro_places u_match$index $narrow_master {*}[span $x $match_y] R0
}
lappend macro_places u_fifo $wide_master {*}[span $fifo_x $bottom] MX

# Keep-outs and fences
# Each gap between window copies gets a keep-out in its middle, and each core
# edge half of one, so that the placer keeps the way past the rows for wires.
set soft_blockages {}
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    set middle [expr {($west + [$wide getWidth] + $east) / 2}]
    set half [expr {min([dbu $gap_keepout_width], $east - $west - [$wide getWidth]) / 2}]
    lappend soft_blockages {*}[span [expr {$middle - $half}] $lower_y [expr {$middle + $half}] $upper_top]
}
set half [expr {min([dbu $gap_keepout_width], $gap) / 2}]
lappend soft_blockages {*}[span $left $lower_y [expr {$left + $half}] $upper_top]
lappend soft_blockages {*}[span [expr {$right - $half}] $lower_y $right $upper_top]
set fence [dbu $fence_length]
lappend soft_blockages {*}[span [expr {$left + $fence}] $corridor_bottom [expr {$right - $fence}] $north_bottom]
set stage_one_fence [span $left $corridor_bottom [expr {$left + $fence}] $north_bottom]
set stage_two_fence [span [expr {$right - $fence}] $corridor_bottom $right $north_bottom]

# Channel spans at the gap mouths, which the power grid keeps clear of stacks
lassign $channel_stack_clear before after
set stack_clear_boxes {}
foreach channel $channels {
    lassign $channel channel_bottom channel_top
    foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
        lappend stack_clear_boxes [span [expr {$west + [$wide getWidth] - [dbu $before]}] \
            [expr {$channel_bottom + [dbu $macro_halo]}] [expr {$east + [dbu $after]}] [expr {$channel_top - [dbu $macro_halo]}]]
    }
}

# Pin ranges along the north and south edges
set pin_groups {}
foreach {edge length layers patterns} $pin_sides {
    if {$edge eq "north"} {
        set end [expr {$head_x - [dbu $pin_gap]}]
        set range [span [expr {$end - [dbu $length]}] $end]
    } else {
        set start [expr {$fifo_x + [$wide getWidth] + [dbu $pin_gap]}]
        set range [span $start [expr {$start + [dbu $length]}]]
    }
    lappend pin_groups $edge $range $layers $patterns
}
set die [$block getDieArea]
set die_area [span [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_area [span $left $bottom $right $top]

# Macros by master, each placed by the word of its instance path
set macros [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set inst
}]
set placed {}
foreach {word master x y orient} $macro_places {
    set found [lmap inst $macros {
        if {![regexp "(^|\[./\])$word\[./\]" [$inst getName]]} continue
        set inst
    }]
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances of $master match $word"
    }
    set inst [lindex $found 0]
    if {[[$inst getMaster] getName] ne $master} {
        error "macros: [$inst getName] is a [[$inst getMaster] getName], not a $master"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
}
if {[llength $placed] != [llength $macros]} {
    error "macros: [llength $macros] macros in the netlist, [llength $placed] placed"
}

# Rows stop short of each macro.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft keep-outs over the channels between window copies and the middle of
# the corridor, which repair and legalization may still use
foreach {x0 y0 x1 y1} $soft_blockages {
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setSoft
}

# Pass-through fences
# Stage one goes by the west pins and stage two by the east pins, so the wire
# between them gets the whole clk_buf period. The registers are found by
# structure: stage one loads a pt_in port and stage two drives a pt_out port,
# each through its port buffer, which joins the fence too.
proc register_of {iterm pins} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] in $pins} { return $inst }
    return {}
}

proc behind_buffer {net direction} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set pin [expr {$direction eq "in" ? "X" : "A"}]
        if {[[$iterm getMTerm] getName] eq [expr {$direction eq "in" ? "A" : "X"}]} {
            return [list $inst [[$inst findITerm $pin] getNet]]
        }
    }
    error "macros: the port net [$net getName] has no port buffer"
}

proc fence {name box insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
}

set stage_one {}
set stage_two {}
set stage_one_buffers {}
set stage_two_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[string match pt_in_* [$bterm getName]]} {
        lassign [behind_buffer $net in] buffer net
        lappend stage_one_buffers $buffer
        foreach iterm [$net getITerms] {
            if {[set inst [register_of $iterm D]] ne ""} { lappend stage_one $inst }
        }
    } elseif {[string match pt_out_* [$bterm getName]]} {
        lassign [behind_buffer $net out] buffer net
        lappend stage_two_buffers $buffer
        foreach iterm [$net getITerms] {
            if {[set inst [register_of $iterm {Q Q_N}]] ne ""} { lappend stage_two $inst }
        }
    }
}
set stage_one [lsort -unique $stage_one]
set stage_two [lsort -unique $stage_two]
if {[llength $stage_one] != 145 || [llength $stage_two] != 145} {
    error "macros: pass-through stages hold [llength $stage_one] and [llength $stage_two] registers, not 145 each"
}
fence pass_stage_one $stage_one_fence [concat $stage_one $stage_one_buffers]
fence pass_stage_two $stage_two_fence [concat $stage_two $stage_two_buffers]

set report [open [report_file floorplan 2_macros.rpt] w]
foreach inst $placed {
    set box [$inst getBBox]
    puts $report [format "%-40s %-34s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $report

# The plan as derived, for the later stages and the floorplan check
set plan [open $build/floorplan/plan.tcl w]
puts $plan "# Floorplan of sldc_enc for a die width of $die_width um, derived by flow/macros.tcl"
foreach name {die_area core_area north_band corridor window_field window_channels match_band south_band macro_places
    soft_blockages stage_one_fence stage_two_fence stack_clear_boxes pin_groups} {
    puts $plan "set $name {[set $name]}"
}
close $plan
write_stage_checks 2_macros floorplan
save_stage $build/floorplan/2_macros
