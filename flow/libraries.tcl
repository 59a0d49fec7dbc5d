set_thread_count $::env(NUM_CORES)

# SLOW CORNER
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}

# BARRED CELLS
# As in synthesis: the platform's xp cells, scan flops and clock gates until
# their own steps, DFFHQx4 and every RVT cell. Needs a linked design.
proc bar_cells {} {
  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells $pattern]
  }
}
