# Cell mirroring in a session of its own
#
# optimize_mirroring breaks ties between equal gains by the order of the cells in memory. After the
# multi-threaded steps of a stage that order differs from run to run, and two runs of the partition's
# clock-tree stage on one input ended with two cells mirrored differently. Started on a database just
# read, in one thread, it gave the same result every time, so each stage writes its database, mirrors
# it in a new OpenROAD process and takes over the orientations.
set mirror_session [file join [file dirname [info script]] mirror_session.tcl]
proc mirror_cells {scratch} {
    global mirror_session
    set block [ord::get_db_block]
    write_db $scratch.odb
    exec env MIRROR_DB=$scratch.odb MIRROR_RESULT=$scratch.txt \
        openroad -no_splash -no_init -threads 1 -exit $mirror_session \
        > $scratch.log 2>@1
    set handle [open $scratch.txt]
    set flipped 0
    while {[gets $handle line] >= 0} {
        lassign $line name orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "Mirror: no cell $name"
        }
        if {[$inst getOrient] ne $orient} {
            set location [$inst getLocation]
            $inst setOrient $orient
            $inst setLocation {*}$location
            incr flipped
        }
    }
    close $handle
    file delete $scratch.odb
    puts "Mirror: $flipped cells mirrored"
}
