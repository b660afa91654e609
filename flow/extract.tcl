set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(THREADS)
read_db $::env(EXTRACT_ODB)

# Extraction rewrites the wires of every net in the session's database,
# which the detailed router then reads as non-orthogonal (DRT-1010), so it
# runs here on its own and the database is not written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
