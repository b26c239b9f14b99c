# Labelled picture of the routed layout for the documents

set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $sram_dir/lef/$master.lef
}
read_def $::env(IMAGE_DEF)

# Batch mode ignores labels and highlights, so the viewer must run with -gui.
if {![gui::enabled]} {
    error "the labelled picture needs the viewer in -gui mode"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {rect} {
    global dbu
    return [list [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
        [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
}

# Picture frame
# The top and bottom of the frame follow the pin label rows, at the end.
set die [microns [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set image_width $::env(IMAGE_WIDTH)
set side_margin [expr {0.11 * ($die_x1 - $die_x0)}]
set frame_x0 [expr {$die_x0 - $side_margin}]
set frame_x1 [expr {$die_x1 + $side_margin}]
set pixel [expr {($frame_x1 - $frame_x0) / double($image_width)}]
set row_pitch [expr {22 * $pixel}]
set label_size 15
set small_size 12

# Labels
# Each label is drawn over a black outline to stay legible on routing and on
# highlighted cells. Its box is estimated from a glyph of 0.8 em, which is a
# little wider than the viewer's font, and kept so that later labels avoid it.
set label_boxes {}

proc label_box {x y anchor size text} {
    global pixel
    set width [expr {[string length $text] * 0.8 * $size * $pixel}]
    set height [expr {1.3 * $size * $pixel}]
    switch -glob -- $anchor {
        *left*  { set x0 $x }
        *right* { set x0 [expr {$x - $width}] }
        default { set x0 [expr {$x - $width / 2}] }
    }
    switch -glob -- $anchor {
        bottom* { set y0 $y }
        top*    { set y0 [expr {$y - $height}] }
        default { set y0 [expr {$y - $height / 2}] }
    }
    return [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}

proc overlaps {box} {
    global label_boxes
    lassign $box x0 y0 x1 y1
    foreach other $label_boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            return 1
        }
    }
    return 0
}

proc put_label {x y anchor size color text} {
    global pixel label_boxes
    foreach {dx dy} {-1 0 1 0 0 -1 0 1 -1 -1 1 1 -1 1 1 -1} {
        add_label -position [list [expr {$x + $dx * $pixel}] [expr {$y + $dy * $pixel}]] \
            -anchor $anchor -size $size -color black $text
    }
    add_label -position [list $x $y] -anchor $anchor -size $size -color $color $text
    lappend label_boxes [label_box $x $y $anchor $size $text]
}

# Display
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Blockages/Placement" visible true

# Routing is dimmed so that the labels and highlights read above it
gui::set_display_controls "Layers/*" visible false
foreach {layer color} {
    Metal1 #40607a70 Metal2 #4a7a4a70 Metal3 #806a3a70 Metal4 #6a4a8070 Metal5 #803a4a70
} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color $color
}

# Macros
set roles {
    {head_table         "head table"}
    {window([0-9]+)     "window copy %s"}
    {match([0-9]+)      "match table %s"}
    {fifo               "output FIFO"}
}
set macro_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set role ""
    foreach entry $roles {
        lassign $entry pattern text
        if {[regexp -- "u_$pattern\\." $name -> index]} {
            set role [format $text $index]
            break
        }
    }
    if {$role eq ""} {
        error "no role for macro $name"
    }
    gui::highlight_inst $name 0
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    put_label $x $y "bottom center" $label_size white $role
    put_label $x [expr {$y - 0.3 * $row_pitch}] "top center" $small_size white [regsub {\.u_macro$} $name ""]
    lappend macro_rows [format %.0f $y]
}
puts "Labelled [llength $macro_rows] macros"

# Fences and corridor
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [list [$region getName] {*}[microns $box]]
    }
}
if {[llength $fences] != 2} {
    error "expected the two fences of the pass-through, found [llength $fences]"
}
foreach fence $fences {
    lassign $fence name x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    put_label $x $y "bottom center" $small_size yellow "fence"
    put_label $x $y "top center" $small_size yellow $name
}
lassign [lindex $fences 0] - - corridor_y0 - corridor_y1

set corridor_found 0
foreach blockage [$block getBlockages] {
    lassign [microns [$blockage getBBox]] x0 y0 x1 y1
    if {abs($y0 - $corridor_y0) < 0.01 && abs($y1 - $corridor_y1) < 0.01} {
        set corridor_found 1
        set length [format %.0f [expr {$x1 - $x0}]]
        put_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] "center" $label_size yellow \
            "pass-through corridor (clk_buf), $length um between the fences"
    }
}
if {!$corridor_found} {
    error "no soft blockage fills the corridor between the fences"
}

# Unit clock gates, each at the root of its unit's tree
# A gate can stand close to another or to a fence, so its label takes the
# first of a few rows above and below the cell that no earlier label covers.
proc put_free_label {x y1 y0 size color text} {
    global row_pitch
    foreach step {0 1 2 3 4} {
        foreach {y anchor} [list [expr {$y1 + $step * 0.8 * $row_pitch}] "bottom center" \
            [expr {$y0 - $step * 0.8 * $row_pitch}] "top center"] {
            if {![overlaps [label_box $x $y $anchor $size $text]]} {
                put_label $x $y $anchor $size $color $text
                return
            }
        }
    }
    error "no free place for the label $text"
}

set unit_gates 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(u_[a-z_]+)\.u_unit_gate\.u_cell$} $name -> unit]} {
        continue
    }
    gui::highlight_inst $name 1
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    put_free_label [expr {($x0 + $x1) / 2}] $y1 $y0 $small_size cyan "clock gate [string range $unit 2 end]"
    incr unit_gates
}
if {$unit_gates != 8} {
    error "expected the eight unit clock gates, found $unit_gates"
}
puts "Labelled $unit_gates unit clock gates"

# Pin groups
# The stream and pass-through buses form one group each, and every other
# port a group of its own name.
set groups [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^(s_axis|m_axis|pt_in|pt_out)_} $name -> bus]} {
        set group "${bus}_*"
    } else {
        set group [regsub {\[[0-9]+\]$} $name ""]
    }
    lassign [microns [$bterm getBBox]] x0 y0 x1 y1
    if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] count gx0 gy0 gx1 gy1
        dict set groups $group [list [expr {$count + 1}] [expr {min($x0, $gx0)}] \
            [expr {min($y0, $gy0)}] [expr {max($x1, $gx1)}] [expr {max($y1, $gy1)}]]
    } else {
        dict set groups $group [list 1 $x0 $y0 $x1 $y1]
    }
}

set edges [dict create north {} south {} west {} east {}]
set group_edges [dict create]
dict for {group entry} $groups {
    lassign $entry count x0 y0 x1 y1
    if {$y1 >= $die_y1 - 1} {
        set edge north
    } elseif {$y0 <= $die_y0 + 1} {
        set edge south
    } elseif {$x0 <= $die_x0 + 1} {
        set edge west
    } else {
        set edge east
    }
    dict set group_edges $group $edge
    if {$count > 1} {
        set group "$group ($count)"
    }
    dict lappend edges $edge [list $group $x0 $y0 $x1 $y1]
}

# North and south labels are listed outward from the edge, one list for
# each cluster of pins, in the order of the pins. A gap of 40 pixels starts a
# new cluster, whose list is moved right where the previous list is wider.
set rows_used [dict create]
foreach edge {north south} {
    set clusters {}
    set last_x ""
    foreach entry [lsort -real -index 1 [dict get $edges $edge]] {
        lassign $entry text x0 y0 x1
        if {$last_x eq "" || $x0 - $last_x > 40 * $pixel} {
            lappend clusters [list $x0]
        }
        lset clusters end [list {*}[lindex $clusters end] $text]
        set last_x $x1
    }

    set rows 0
    set list_end -inf
    foreach cluster $clusters {
        set start [expr {max([lindex $cluster 0] - 3 * $pixel, $list_end)}]
        set row 0
        foreach text [lrange $cluster 1 end] {
            set offset [expr {(1.6 + $row) * $row_pitch}]
            if {$edge eq "north"} {
                put_label $start [expr {$die_y1 + $offset}] "bottom left" $small_size cyan $text
            } else {
                put_label $start [expr {$die_y0 - $offset}] "top left" $small_size cyan $text
            }
            lassign [lindex $label_boxes end] - - box_x1
            set list_end [expr {max($list_end, $box_x1 + 4 * $pixel)}]
            incr row
        }
        set rows [expr {max($rows, $row)}]
    }
    dict set rows_used $edge $rows
}

foreach entry [dict get $edges west] {
    lassign $entry text x0 y0 x1 y1
    put_label [expr {$die_x0 - 0.4 * $row_pitch}] [expr {($y0 + $y1) / 2}] "right center" \
        $small_size cyan $text
}
foreach entry [dict get $edges east] {
    lassign $entry text x0 y0 x1 y1
    put_label [expr {$die_x1 + 0.4 * $row_pitch}] [expr {($y0 + $y1) / 2}] "left center" \
        $small_size cyan $text
}

# Data flow
set input_edge [dict get $group_edges s_axis_*]
set output_edge [dict get $group_edges m_axis_*]
set north_top [expr {$die_y1 + ([dict get $rows_used north] + 2.0) * $row_pitch}]
set south_bottom [expr {$die_y0 - ([dict get $rows_used south] + 2.0) * $row_pitch}]
set middle [expr {($die_x0 + $die_x1) / 2}]
put_label $middle $north_top "bottom center" $label_size white \
    "The input stream enters in the $input_edge, and data flows to the output stream in the $output_edge"
set arrows [dict create north,south "\u2193" south,north "\u2191"]
if {[dict exists $arrows $input_edge,$output_edge]} {
    foreach y [lsort -unique -integer $macro_rows] {
        put_label [expr {$die_x1 + 0.5 * $side_margin}] $y "center" 28 white \
            [dict get $arrows $input_edge,$output_edge]
    }
}
put_label [expr {$frame_x0 + 6 * $pixel}] $south_bottom "top left" $small_size light_gray \
    [format "%s, routed, die %.1f x %.1f um" [$block getName] [expr {$die_x1 - $die_x0}] \
        [expr {$die_y1 - $die_y0}]]

# Logic units
# A unit's cells can spread well beyond their center, so its label goes on
# the densest square of its cells that no other label covers.
set units {
    framer      "input framer"
    candidate   "candidate unit"
    comparator  "comparator"
    cost        "cost unit"
    emitter     "emitter"
}
set unit_names [dict keys $units]
set square_size 100
set square [expr {$square_size * $dbu}]
set squares [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    if {![regexp {^u_([a-z_]+)\.} [$inst getName] -> unit] || ![dict exists $units $unit]} {
        continue
    }
    gui::highlight_inst [$inst getName] [expr {[lsearch $unit_names $unit] + 1}]
    set box [$inst getBBox]
    dict incr squares [list $unit [expr {[$box xMin] / $square}] [expr {[$box yMin] / $square}]]
}

dict for {unit text} $units {
    set candidates {}
    dict for {key count} $squares {
        lassign $key square_unit column row
        if {$square_unit eq $unit} {
            lappend candidates [list $count [expr {($column + 0.5) * $square_size}] \
                [expr {($row + 0.5) * $square_size}]]
        }
    }
    set placed 0
    foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
        lassign $candidate count x y
        lassign [label_box $x $y "center" $label_size $text] x0 y0 x1 y1
        if {$x0 < $die_x0 || $x1 > $die_x1 || [overlaps [list $x0 $y0 $x1 $y1]]} {
            continue
        }
        put_label $x $y "center" $label_size white $text
        set placed 1
        break
    }
    if {!$placed} {
        error "no free place for the label of u_$unit"
    }
}

# Spare clusters
# Highlight group 8 is the viewer's orange, which no other mark here uses.
set spare_places {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
        gui::highlight_inst [$inst getName] 8
        lassign [microns [$inst getBBox]] x0 y0 x1 y1
        dict lappend spare_places $cluster [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
}
set spare_clusters [dict keys $spare_places]
if {![llength $spare_clusters]} {
    error "no spare cells to mark"
}

# A cluster is a few cells wide, so a cross marks its mean place.
dict for {cluster places} $spare_places {
    set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
    put_label $x $y "center" 20 orange "+"
}
put_label [expr {$frame_x1 - 6 * $pixel}] $south_bottom "top right" $small_size orange \
    "spare clusters ([llength $spare_clusters])"

set frame_y1 [expr {$north_top + 1.6 * $row_pitch}]
set frame_y0 [expr {$south_bottom - 1.2 * $row_pitch}]
save_image -area [list $frame_x0 $frame_y0 $frame_x1 $frame_y1] -width $image_width $::env(IMAGE_PNG)
