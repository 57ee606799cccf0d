source [file join [file dirname [info script]] final_report.tcl]
source [file join [file dirname [info script]] register_file_report.tcl]
