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
set width [expr {[dict get $ring_widths west] + $block_width + [dict get $ring_widths east]}]
set height [expr {[dict get $ring_widths south] + $block_height + [dict get $ring_widths north]}]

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
set x [dict get $ring_widths west]
set y [dict get $ring_widths south]
place_macro -macro_name $block_instance -location [list $x $y] -orientation R0 -exact
[$block findInst $block_instance] setPlacementStatus FIRM
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo

# No signal of the slot over the encoder
# A routing blockage covers the encoder on every signal layer but a thin
# margin along its edges, where the wires end on its pins.
set box [block_box]
set margin [dbu $block_route_margin]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
        [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]
}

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
