source [file join [file dirname [info script]] common.tcl]
load_start
report_round start
