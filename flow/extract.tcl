set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set spef $::env(EXTRACT_SPEF)

set_thread_count $::env(THREADS)
read_db $::env(EXTRACT_ODB)

# Extraction rewrites the wires of every net in the session's database,
# which the detailed router then reads as non-orthogonal (DRT-1010), so it
# runs here on its own and the database is not written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef

# RC CORNERS
# Sign-off times the slow corner with 12% more wire capacitance and the
# fast one with 12% less (max and min RC). Each corner gets its own copy
# with the capacitance unit scaled. With the nominal file alone the ECO
# read a path of run region-eco-2 0.26 ns better than sign-off at the slow
# corner.
set handle [open $spef]
set text [read $handle]
close $handle
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
        error "no capacitance unit of 1 PF in $spef"
    }
    set handle [open [file rootname $spef]_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
}
