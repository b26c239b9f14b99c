# Scan registers of the slot
# Each of the slot's registers becomes its scan twin before the grid is
# built, its SCD tied to its own Q until the chains are stitched.
source [file join [file dirname [info script]] common.tcl]
load_stage $build/floorplan/1_floorplan.odb
set block [ord::get_db_block]

set plain_flop sg13g2_dfrbp_1
set scan_master [[ord::get_db] findMaster $scan_flop]
set loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $loads] != 1} { error "scan_insert: scan_en does not meet its port buffer alone" }
set scan_enable [[[[lindex $loads 0] getInst] findITerm X] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $plain_flop} {
        if {[$master isSequential] && [$master getName] ne "sg13g2_slgcp_1" && ![$master isBlock]} {
            error "scan_insert: [$inst getName] is a [$master getName], which has no scan twin here"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK RESET_B Q Q_N} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    if {[dict get $nets Q] eq "NULL"} {
        set own [odb::dbNet_create $block "${name}_q"]
        [$scan findITerm Q] connect $own
        dict set nets Q $own
    }
    [$scan findITerm SCD] connect [dict get $nets Q]
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}
if {$swapped == 0} { error "scan_insert: no $plain_flop found" }

set file [open [report_file floorplan 4_scan.rpt] w]
puts $file "swapped $swapped $plain_flop $scan_flop"
close $file
write_stage_checks 4_scan floorplan
save_stage $build/floorplan/4_scan
