# Placement and repair time every mode's paths at once: the test and BIST controls stay free, so their
# nets are buffered and the shift paths are timed at the functional clock.
source [file join [file dirname [info script]] cfe_mission.sdc]
