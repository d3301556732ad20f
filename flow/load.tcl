# ----------------------------------------------------------------------
# load.tcl
# Liberty corners, parasitics and threads for a stage
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)

define_corners slow fast
read_liberty -corner slow $::env(SLOW_CELL_LIB)
read_liberty -corner fast $::env(FAST_CELL_LIB)
foreach lib $::env(SLOW_MACRO_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_MACRO_LIBS) {
    read_liberty -corner fast $lib
}

if {[info exists ::env(STAGE_INPUT)]} {
    read_db $::env(STAGE_INPUT)
}
