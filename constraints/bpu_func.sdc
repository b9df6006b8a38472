# Functional mode: test_mode and scan_en low, every clock at its functional period

set sdc_mode func
source [file join [file dirname [info script]] bpu.sdc]
