# Views, constraints and stage hand-over of the slot, over the encoder's flow
source [file join [file dirname [info script]] .. common.tcl]
set block_views $::env(BLOCK_VIEWS)
dict set corner_views typical {typ_1p20V_25C typ_1p20V_25C}

# The kit's cells and the encoder's hand-off model at each corner
proc read_libraries {{corners slow}} {
    global platform_dir block_views block_master
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set cell_view [lindex [dict get $::corner_views $corner] 0]
        set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$options $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
        read_liberty {*}$options $block_views/${block_master}_[dict get $::block_corners $corner].lib
    }
}

proc read_constraints {period {mode func}} {
    global platform_dir
    set ::core_period $period
    read_sdc constraints/slot/$mode.sdc
    source $platform_dir/setRC.tcl
}

proc load_stage {odb {corners slow}} {
    read_libraries $corners
    read_db $odb
    read_constraints $::flow_period
}

proc block_box {} {
    [[ord::get_db_block] findInst $::block_instance] getBBox
}
