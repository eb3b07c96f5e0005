# Routed wire length of every net of a database, in database units
read_db $::env(WIRES_ODB)
set out [open $::env(WIRES_OUT) w]
foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    puts $out "[$net getName]\t[expr {$wire eq "NULL" ? 0 : [$wire getLength]}]"
}
close $out
