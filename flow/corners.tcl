# Timing views at the slow and fast corners

set_thread_count $::env(THREADS)
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)

# The SRAMs have a typical view only, which serves both corners
foreach lib $::env(SRAM_RUN_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
