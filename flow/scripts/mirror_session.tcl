# optimize_mirroring on a database just read, for mirror.tcl
read_db $::env(MIRROR_DB)
set_thread_count 1
optimize_mirroring
set handle [open $::env(MIRROR_RESULT) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $handle [list [$inst getName] [$inst getOrient]]
}
close $handle
