# Die, the encoder in the middle, rows, pins and port buffers
source [file join [file dirname [info script]] common.tcl]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $block_views/$block_master.lef
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints $flow_period

# Die: the encoder and its ring
set db [ord::get_db]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set master [$db findMaster $block_master]
set block_width [expr {double([$master getWidth]) / $scale}]
set block_height [expr {double([$master getHeight]) / $scale}]
# The encoder's origin lies on the slot's tracks, as its pins lie on its
# own, so that a wire of the slot meets each pin on the pin's centre line.
set block_x [expr {round(ceil([dict get $ring_widths west] / $track_pitch_x - 1e-9) * $track_pitch_x * 1000) / 1000.0}]
set block_y [expr {round(ceil([dict get $ring_widths south] / $track_pitch_y - 1e-9) * $track_pitch_y * 1000) / 1000.0}]
set width [expr {$block_x + $block_width + [dict get $ring_widths east]}]
set height [expr {$block_y + $block_height + [dict get $ring_widths north]}]

# Core on the cell grid, the inset from each die edge
set site_master [lmap lib [$db getLibs] {
    set found [$lib findSite $site]
    if {$found eq "NULL"} continue
    set found
}]
set site_width [expr {double([$site_master getWidth]) / $scale}]
set row_height [expr {double([$site_master getHeight]) / $scale}]
set core_left [expr {ceil($core_inset / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_inset / $row_height) * $row_height}]
set core_right [expr {$core_left + floor(($width - $core_inset - $core_left) / $site_width) * $site_width}]
set core_top [expr {$core_bottom + floor(($height - $core_inset - $core_bottom) / $row_height) * $row_height}]
set die_area [list 0 0 $width $height]
set core_area [lmap value [list $core_left $core_bottom $core_right $core_top] { format %.3f $value }]
puts "floorplan: die $die_area, core $core_area"
initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# The encoder, fixed, with rows cut around it
set block [ord::get_db_block]
place_macro -macro_name $block_instance -location [list $block_x $block_y] -orientation R0 -exact
[$block findInst $block_instance] setPlacementStatus FIRM
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo

# No signal of the slot over the encoder
# A routing blockage covers the encoder on every signal layer but a strip
# along its edges, as deep as its pins, and in that strip it covers all but
# the pins of the layer, so a wire of the slot can only run straight onto a
# pin and never along the edge inside the encoder's outline.
set box [block_box]
set margin [dbu $block_route_margin]
set tech [ord::get_db_tech]
set inst [$block findInst $block_instance]
set pins {}
foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set rect [odb::Rect]
            $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            [$inst getTransform] apply $rect
            dict lappend pins [[$shape getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
}
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
set blockages 0
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    odb::dbObstruction_create $block $layer [expr {$x0 + $margin}] [expr {$y0 + $margin}] \
        [expr {$x1 - $margin}] [expr {$y1 - $margin}]
    incr blockages
    # Edge strips: along x for north and south, along y for west and east
    set layer_pins [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}]
    foreach {edge low high fixed0 fixed1 along} [list \
        south $x0 $x1 $y0 [expr {$y0 + $margin}] x north $x0 $x1 [expr {$y1 - $margin}] $y1 x \
        west [expr {$y0 + $margin}] [expr {$y1 - $margin}] $x0 [expr {$x0 + $margin}] y \
        east [expr {$y0 + $margin}] [expr {$y1 - $margin}] [expr {$x1 - $margin}] $x1 y] {
        set cuts {}
        foreach pin $layer_pins {
            lassign $pin px0 py0 px1 py1
            if {$along eq "x" && $py1 > $fixed0 && $py0 < $fixed1} { lappend cuts [list $px0 $px1] }
            if {$along eq "y" && $px1 > $fixed0 && $px0 < $fixed1} { lappend cuts [list $py0 $py1] }
        }
        set start $low
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut from to
            if {$from > $start} {
                if {$along eq "x"} {
                    odb::dbObstruction_create $block $layer $start $fixed0 $from $fixed1
                } else {
                    odb::dbObstruction_create $block $layer $fixed0 $start $fixed1 $from
                }
                incr blockages
            }
            set start [expr {max($start, $to)}]
        }
        if {$start < $high} {
            if {$along eq "x"} {
                odb::dbObstruction_create $block $layer $start $fixed0 $high $fixed1
            } else {
                odb::dbObstruction_create $block $layer $fixed0 $start $fixed1 $high
            }
            incr blockages
        }
    }
}
puts "floorplan: $blockages routing blockages over the encoder"

# Port buffers, as in the encoder
buffer_ports -buffer_cell $port_buffer_cell
foreach name {scan_en test_mode} {
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports $name]] \
        -buffer_name ${name}_port -net_name ${name}_buffered]
    set_dont_touch $buffer
}

# Tracks on the cells' grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Pins in line with the encoder's
# Each port of the slot stands on the die edge beside the encoder's pin of
# the same name, on its layer, so that the wire between them crosses the
# ring straight. The slot's own scan ports follow the last of the north pins.
set die_right [[$block getDieArea] xMax]
set inst [$block findInst $block_instance]
set placed 0
set north_last_x 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $own_scan_ports} continue
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "floorplan: the encoder has no pin $name" }
    set pin [lindex [[$iterm getMTerm] getMPins] 0]
    set shape [lindex [$pin getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set box [$iterm getBBox]
    set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set inner [block_box]
    if {[$box yMax] == [$inner yMax]} {
        set location [list $centre_x [um [[$block getDieArea] yMax]]]
        set north_last_x [expr {max($north_last_x, $centre_x)}]
    } elseif {[$box yMin] == [$inner yMin]} {
        set location [list $centre_x 0]
    } elseif {[$box xMin] == [$inner xMin]} {
        set location [list 0 $centre_y]
    } elseif {[$box xMax] == [$inner xMax]} {
        set location [list [um $die_right] $centre_y]
    } else {
        error "floorplan: the encoder's pin $name is on none of its edges"
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr placed
}
set x [expr {$north_last_x + $own_pin_pitch}]
foreach name $own_scan_ports {
    place_pin -pin_name $name -layer $own_pin_layer -location [list $x [um [[$block getDieArea] yMax]]] \
        -force_to_die_boundary
    set x [expr {$x + $own_pin_pitch}]
    incr placed
}
puts "floorplan: $placed pins placed"

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced] > 0} { error "floorplan: [llength $unplaced] pins unplaced, such as [lindex $unplaced 0]" }

report_design_area > [report_file floorplan 1_area.rpt]
write_stage_checks 1_floorplan floorplan
save_stage $build/floorplan/1_floorplan
