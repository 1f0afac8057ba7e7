set_thread_count $::env(THREADS)

read_db $::env(HOLD_NAMES_DB)

# The hold repair names its buffers hold<N> in every stage, the ECO included.
set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend names [$inst getName]
    }
}
set out [open $::env(HOLD_NAMES) w]
puts $out [join [lsort $names] \n]
close $out
puts "[llength $names] hold buffers in $::env(HOLD_NAMES_DB)"
