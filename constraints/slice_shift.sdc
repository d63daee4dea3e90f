# Convolver slice, scan shift at 100 MHz
set clock_period 10000
set scan_enable 1
# The reset's bound stays one functional cycle, of the faster grade (909 ps)
set functional_period 909
source [file join [file dirname [info script]] slice.sdc]
