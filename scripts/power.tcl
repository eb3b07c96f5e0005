# Standard-cell power of one level for each activity table, in openroad

source [file join [file dirname [info script]] power_session.tcl]

# One report for each table: {NAME TABLE} ...
foreach {name table} $::env(POWER_RUNS) {
    lassign [read_activity $table] annotated unknown
    set text ""
    tee -variable text {report_power -digits 6}
    set total [lindex [regexp -inline -line {^Total\s.*$} $text] 0]
    set macro [lindex [regexp -inline -line {^Macro\s.*$} $text] 0]
    puts "POWER $name total [lindex $total 4] macro [lindex $macro 4] annotated $annotated unknown $unknown pins [dict size $pins]"
}
