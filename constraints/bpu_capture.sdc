# Scan capture: test_mode high, scan_en low, clocks at their functional periods

set sdc_mode capture
source [file join [file dirname [info script]] bpu.sdc]
