# Scan flops in place of plain ones, before placement. OpenROAD's scan_replace
# crashes on this kit, and odb's swapMaster refuses a twin with more pins, so
# each flop is made again under its own name. SI stays open until the chains
# are stitched by location after global placement.

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net to drive the scan enables"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan(flop_map) $master]} {
    set twin [[ord::get_db] findMaster [dict get $scan(flop_map) $master]]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend kept [list [$inst getName] $master]
  }
}

# Only the TAP flops with an asynchronous reset or the falling edge stay
# plain; they have no scan twin in the kit.
foreach flop $kept {
  lassign $flop name master
  if {![string match DFFASRHQN* $master]} {
    error "flop left without a scan twin: $name ($master)"
  }
}
puts "scan swap: $swapped flops swapped, [llength $kept] kept plain"
