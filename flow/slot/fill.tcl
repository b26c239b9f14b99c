# Filler cells in the ring's rows, plain fillers only
source [file join [file dirname [info script]] common.tcl]
load_stage $build/route/1_global_route.odb

filler_placement $filler_cells
global_connect
check_placement -verbose

write_stage_checks 2_fill route 1
save_stage $build/route/2_fill
