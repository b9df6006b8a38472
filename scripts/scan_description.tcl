# Scan chains of the final bpu as STIL (IEEE 1450) for the chip's test
# generation, traced through the loaded database between each scan_in and its
# scan_out. Sourced by flow/views.tcl, which sets $scan_file.

set block [ord::get_db_block]

# Clock port behind a clock pin, through the tree's buffers and clock gates
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      error "the clock of a chain element passes through [$driver getName] ($master)"
    }
  }
  error "clock trace deeper than 64 stages from [[$iterm getInst] getName]"
}

# The chain element that drives a net, through buffers and inverters, as
# {kind instance-or-port inversions}. Every net has one driver, so the
# chains are traced from scan_out back to scan_in.
proc scan_driver {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      return [list flop $inst $inversions]
    } elseif {[string match DLL* $master] && $pin eq "Q"} {
      return [list latch $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      incr inversions [string match INV* $master]
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  error "scan path deeper than 64 buffers at [$net getName]"
}

proc scan_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Trace every chain, from its end
set chains {}
set total 0
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set elements {}
  while 1 {
    lassign [scan_driver $net] kind object inversions
    lappend elements [list $kind $object $inversions]
    if {$kind eq "port"} {
      if {$object ne "scan_in\[$chain\]"} {
        error "chain $chain starts at $object"
      }
      break
    }
    set net [[$object findITerm [expr {$kind eq "flop" ? "SI" : "D"}]] getNet]
  }

  # From scan_in on: each flop's inversions since the flop before it, which
  # SDFH's QN-only output makes one more than the inverters on the way
  set cells {}
  set latches {}
  set clocks {}
  set since 0
  set previous ""
  set elements [lreverse $elements]
  foreach element [lrange $elements 1 end] predecessor [lrange $elements 0 end-1] {
    lassign $element kind object
    incr since [lindex $predecessor 2]
    if {$kind eq "port"} {
      continue
    }
    set clock [scan_clock_port [$object findITerm CLK]]
    if {$kind eq "latch"} {
      lappend latches [list [scan_name $object] $clock $previous]
      continue
    }
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    lappend cells [list [scan_name $object] $since]
    set since 1
    set previous [scan_name $object]
    incr total
  }
  set inverters [tcl::mathop::+ {*}[lmap element $elements {lindex $element 2}]]
  lappend chains [list $chain $cells $latches $clocks [expr {([llength $cells] + $inverters) % 2}]]
}
if {![llength $chains]} {
  error "no scan_in ports"
}

# STIL
set out [open $scan_file w]
set count [llength $chains]
set scan_inputs [join [lmap entry $chains {string cat \"scan_in\[ [lindex $entry 0] \]\"}] " + "]
set scan_outputs [join [lmap entry $chains {string cat \"scan_out\[ [lindex $entry 0] \]\"}] " + "]
puts $out "STIL 1.0;"
puts $out ""
puts $out "Header {"
puts $out "  Title \"bpu scan chains\";"
puts $out "  Source \"flow/views.tcl from the final database\";"
puts $out "  Ann {* $count chains, $total scan flops, [tcl::mathop::+ {*}[lmap entry $chains {llength [lindex $entry 2]}]] lockup latches *}"
puts $out "  Ann {* shift: test_mode 1, scan_en 1, clk, ring_clk and tck at 50 MHz together *}"
puts $out "  Ann {* capture: test_mode 1, scan_en 0, each clock at its functional period *}"
puts $out "  Ann {* rst_n, ring_rst_n and trst_n held at 1, tms at 1 throughout *}"
puts $out "}"
puts $out ""
puts $out "Signals {"
foreach signal {clk ring_clk tck rst_n ring_rst_n trst_n test_mode scan_en tms} {
  puts $out "  \"$signal\" In;"
}
foreach entry $chains {
  puts $out "  \"scan_in\[[lindex $entry 0]\]\" In { ScanIn; }"
}
foreach entry $chains {
  puts $out "  \"scan_out\[[lindex $entry 0]\]\" Out { ScanOut; }"
}
puts $out "}"
puts $out ""
puts $out "SignalGroups {"
puts $out "  \"scan_clocks\" = '\"clk\" + \"ring_clk\" + \"tck\"';"
puts $out "  \"held\" = '\"rst_n\" + \"ring_rst_n\" + \"trst_n\" + \"test_mode\" + \"tms\"';"
puts $out "  \"scan_inputs\" = '$scan_inputs' { ScanIn; }"
puts $out "  \"scan_outputs\" = '$scan_outputs' { ScanOut; }"
puts $out "}"
puts $out ""

# One chain each. A "!" before a cell marks an inversion between the element
# before it and the cell, which every flop's QN gives and an inverter on the
# way undoes. ScanInversion is that of the whole chain.
puts $out "ScanStructures {"
foreach entry $chains {
  lassign $entry chain cells latches clocks inversion
  puts $out "  ScanChain \"chain$chain\" {"
  puts $out "    ScanLength [llength $cells];"
  puts $out "    ScanIn \"scan_in\[$chain\]\";"
  puts $out "    ScanOut \"scan_out\[$chain\]\";"
  puts $out "    ScanInversion $inversion;"
  puts $out "    ScanMasterClock [join [lmap clock $clocks {string cat \" $clock \"}] { }];"
  foreach latch $latches {
    lassign $latch name clock after
    puts $out "    Ann {* lockup latch $name, clocked by $clock, after $after *}"
  }
  set position 0
  foreach cell $cells {
    incr position
    if {[string match spare_* [lindex $cell 0]]} {
      puts $out "    Ann {* spare flop [lindex $cell 0], cell $position of [llength $cells] *}"
    }
  }
  puts $out "    ScanCells"
  foreach cell $cells {
    lassign $cell name inversions
    puts $out "      [expr {$inversions % 2 ? "! " : ""}]\"$name\""
  }
  puts $out "    ;"
  puts $out "  }"
}
puts $out "}"
puts $out ""

# Shift at 50 MHz, as the scan shift run drives it: inputs change at the
# start of the period, outputs are strobed before the clocks rise at 10 ns.
puts $out "Timing {"
puts $out "  WaveformTable \"shift\" {"
puts $out "    Period '20ns';"
puts $out "    Waveforms {"
puts $out "      \"scan_clocks\" { 0P { '0ns' D; '10ns' D/U; } }"
puts $out "      \"held\" { 01 { '0ns' D/U; } }"
puts $out "      \"scan_en\" { 01 { '0ns' D/U; } }"
puts $out "      \"scan_inputs\" { 01 { '0ns' D/U; } }"
puts $out "      \"scan_outputs\" { LHX { '0ns' X; '9.5ns' L/H/X; } }"
puts $out "    }"
puts $out "  }"
puts $out "}"
puts $out ""

# Test mode holds the resets' synchronizers bypassed, so the resets act at
# once and are held inactive. The TAP is not on a chain and sits in
# Test-Logic-Reset while tms is high.
puts $out "MacroDefs {"
puts $out "  \"test_setup\" {"
puts $out "    W \"shift\";"
puts $out "    V { \"held\" = 11111; \"scan_en\" = 0; \"scan_clocks\" = 000; }"
puts $out "    Loop 5 { V { \"scan_clocks\" = PPP; } }"
puts $out "  }"
puts $out "}"
puts $out ""
set hashes [string repeat # $count]
puts $out "Procedures {"
puts $out "  \"load_unload\" {"
puts $out "    W \"shift\";"
puts $out "    V { \"held\" = 11111; \"scan_en\" = 1; \"scan_clocks\" = 000; }"
puts $out "    Shift { V { \"scan_inputs\" = $hashes; \"scan_outputs\" = $hashes; \"scan_clocks\" = PPP; } }"
puts $out "  }"
puts $out "}"
close $out

set lengths [lmap entry $chains {llength [lindex $entry 1]}]
puts "scan description: $count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops written to $scan_file"
