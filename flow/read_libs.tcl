set results $::env(RESULTS)
set_thread_count $::env(THREADS)
foreach lib $slow_libs {
  read_liberty $lib
}
