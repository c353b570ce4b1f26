# Timing views at the slow corner

set_thread_count $::env(THREADS)
read_liberty $::env(LIB_SLOW)
foreach lib $::env(SRAM_RUN_LIBS) {
  read_liberty $lib
}
