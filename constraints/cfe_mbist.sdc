# MODE
# Memory BIST runs at speed with scan and test logic inactive
set_case_analysis 0 [get_ports test_mode]
# Memory BIST runs at speed with scan and test logic inactive
set_case_analysis 0 [get_ports scan_en]
# The enable register (bist_active_q, named after bist_en) holds every macro on its BIST port group
set_case_analysis 1 [get_pins {u_mbist.bist_en$*/Q}]

source [file join [file dirname [info script]] cfe_mission.sdc]
