# Labelled picture of the routed slot for the documents

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(BLOCK_LEF)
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

# Labels over a black outline, to stay legible on routing
lassign [microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set pixel [expr {($die_x1 - $die_x0) / double($::env(IMAGE_WIDTH))}]
proc put_label {x y anchor size color text} {
    global pixel
    foreach {dx dy} {-1 0 1 0 0 -1 0 1 -1 -1 1 1 -1 1 1 -1} {
        add_label -position [list [expr {$x + $dx * $pixel}] [expr {$y + $dy * $pixel}]] \
            -anchor $anchor -size $size -color black $text
    }
    add_label -position [list $x $y] -anchor $anchor -size $size -color $color $text
}

# Display: cells and signal routing dimmed, the chip's straps and the
# encoder's straps shown, fillers hidden
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Layers/*" visible false
foreach {layer color} {
    Metal2 #4a7a4a90 Metal3 #806a3a90 Metal4 #6a4a8090 Metal5 #803a4a90 TopMetal1 #3a8aa060 TopMetal2 #c0608040
} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color $color
}

# The slot's register groups, each highlighted and labelled beside its pins
set groups {
    u_input_slice  0 "input stream slice (clk_core)"  north
    u_output_slice 1 "output stream slice (clk_core)" south
    u_launch       2 "launch register of pt_in (clk_buf)" west
    u_capture      3 "capture register of pt_out (clk_buf)" east
}
foreach {prefix group text side} $groups {
    set box {}
    foreach inst [$block getInsts] {
        if {![string match $prefix.* [$inst getName]]} continue
        gui::highlight_inst [$inst getName] $group
        lassign [microns [$inst getBBox]] x0 y0 x1 y1
        if {$box eq ""} {
            set box [list $x0 $y0 $x1 $y1]
        } else {
            lassign $box bx0 by0 bx1 by1
            set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
        }
    }
    if {$box eq ""} { error "no cell of $prefix" }
    lassign $box x0 y0 x1 y1
    switch $side {
        north { put_label [expr {($x0 + $x1) / 2}] [expr {$y0 - 30}] "top center" 14 white $text }
        south { put_label [expr {($x0 + $x1) / 2}] [expr {$y1 + 30}] "bottom center" 14 white $text }
        west  { put_label [expr {$x1 + 30}] [expr {($y0 + $y1) / 2}] "left center" 14 white $text }
        east  { put_label [expr {$x0 - 30}] [expr {($y0 + $y1) / 2}] "right center" 14 white $text }
    }
}

# Clock roots and the balance stages, by the north pins
set stages 0
foreach inst [$block getInsts] {
    if {![string match *_balance* [$inst getName]]} continue
    gui::highlight_inst [$inst getName] 4
    incr stages
}
if {$stages == 0} { error "no balance stage found" }

# The encoder
set encoder [$block findInst u_enc]
lassign [microns [$encoder getBBox]] x0 y0 x1 y1
put_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2 + 40}] "bottom center" 20 white "u_enc: sldc_enc, hard macro"
put_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] "top center" 14 white \
    [format "%.1f x %.1f um, TopMetal1 straps joined to the slot's TopMetal2 straps" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
put_label [expr {($x0 + $x1) / 2}] [expr {$y1 + 8}] "bottom center" 12 yellow \
    "clock roots, $stages balance stages and reset synchronizers by the north pins"

set margin [expr {0.02 * ($die_x1 - $die_x0)}]
save_image -area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin}] [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]] \
    -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
