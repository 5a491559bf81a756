source [file join [file dirname [info script]] level_session.tcl]

# the constraints as the timer holds them, one port a line
write_sdc -no_timestamp $prefix.sdc
item constraints/$mode 1 $prefix.sdc
stop
