# Scan shift mode of the 1 GHz grade
set core_period 1000
source [file join [file dirname [info script]] .. shift.sdc]
