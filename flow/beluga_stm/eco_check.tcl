# The router's design-rule check of a whole layout, in a session of its
# own: a session that has routed with the clock nets special keeps the
# router's view of them and misses the markers at their wires.
# Environment: CHECK_DB, CHECK_REPORT, NUM_THREADS.
source flow/beluga_stm/setup.tcl
set_thread_count $num_threads
read_db $::env(CHECK_DB)
drt::check_drc -output_file $::env(CHECK_REPORT)
