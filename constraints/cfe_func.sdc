# MODE
# Functional mode keeps scan and test logic inactive
set_case_analysis 0 [get_ports test_mode]
# Functional mode keeps scan and test logic inactive
set_case_analysis 0 [get_ports scan_en]
# Memory BIST has its own mode, so its enable register (bist_active_q, named after bist_en) stays off
set_case_analysis 0 [get_pins {u_mbist.bist_en$*/Q}]

source [file join [file dirname [info script]] cfe_mission.sdc]
