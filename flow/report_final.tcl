source [file join [file dirname [info script]] stage_report.tcl]
stage_report final
