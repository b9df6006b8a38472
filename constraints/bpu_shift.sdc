# Scan shift: test_mode and scan_en high, all three clocks at 50 MHz and related

set sdc_mode shift
source [file join [file dirname [info script]] bpu.sdc]
