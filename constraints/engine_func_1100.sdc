# Tap engine, functional mode of the 1.1 GHz grade (909 ps)
set clock_period 909
set scan_enable 0
source [file join [file dirname [info script]] engine.sdc]
