# Memory BIST: functional pins low, the BIST select held at 1

set sdc_mode mbist
source [file join [file dirname [info script]] bpu.sdc]
