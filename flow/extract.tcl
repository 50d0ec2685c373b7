# Extraction of a routed database into a SPEF, in a session of its own: extraction rewrites the wires it
# reads, and the router then refuses them (DRT-1010, non-orthogonal wires), so a stage that routes again
# reads the SPEF and never extracts itself. EXTRACT_DB and EXTRACT_SPEF name the two files.
set database $::env(EXTRACT_DB)
source [file join [file dirname [info script]] setup.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
