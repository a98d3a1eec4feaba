# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_scan_swap

global_placement -timing_driven -density $placement_density

save_stage 4_global_place
