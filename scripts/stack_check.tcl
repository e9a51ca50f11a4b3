read_lef $::env(STACK_TECH_LEF)
read_def $::env(STACK_DEF)
set block [ord::get_db_block]
set stack_report [expr {[info exists ::env(STACK_REPORT)] ? $::env(STACK_REPORT) : ""}]
set stack_exceptions {}
if {[info exists ::env(STACK_EXCEPTIONS)]} { source $::env(STACK_EXCEPTIONS) }
source [file join [file dirname [info script]] .. flow pdn_check.tcl]
