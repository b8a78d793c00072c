# Top scan swap

source [file join [file dirname [info script]] .. scan swap.tcl]
