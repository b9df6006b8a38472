# Faults that the spares check must catch, planted in a copy of the placed
# design: one bank channel without its groups, one group without its
# buffer, and a spare flop moved to the end of a scan chain.

set build $::env(FLOW_BUILD)
read_db $build/3_place.odb
set block [ord::get_db_block]

set groups {}
set macros {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[dict size $groups] == 0} {
  error "no spare groups in $build/3_place.odb"
}

# The macro west of the bank channel that holds every cell of a group
proc channel_of {cells} {
  global macros
  foreach west $macros {
    set west_box [$west getBBox]
    set east_box ""
    foreach other $macros {
      set box [$other getBBox]
      if {[$box yMin] == [$west_box yMin] && [$box xMin] >= [$west_box xMax] && ($east_box eq "" || [$box xMin] < [$east_box xMin])} {
        set east_box $box
      }
    }
    if {$east_box eq ""} {
      continue
    }
    set inside 1
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box xMin] < [$west_box xMax] || [$box xMax] > [$east_box xMin] || [$box yMin] < [$west_box yMin] || [$box yMax] > [$west_box yMax]} {
        set inside 0
        break
      }
    }
    if {$inside} {
      return [$west getName]
    }
  }
  return ""
}

# The flow keeps the spares and their tie nets dont_touch
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

# The groups of the first bank channel that holds any
set in_channel {}
foreach group [lsort -integer [dict keys $groups]] {
  set west [channel_of [dict get $groups $group]]
  if {$west ne ""} {
    dict lappend in_channel $west $group
  }
}
if {[dict size $in_channel] == 0} {
  error "no spare group lies in a bank channel"
}
set channel [lindex [dict keys $in_channel] 0]
set removed [dict get $in_channel $channel]

# Channel groups removed. Their flops leave the chains with the chains
# closed behind them.
foreach group $removed {
  foreach inst [dict get $groups $group] {
    release $inst
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
      set upstream [$scan_in getNet]
      set downstream [[$inst findITerm QN] getNet]
      odb::dbInst_destroy $inst
      if {$downstream ne "NULL"} {
        foreach iterm [$downstream getITerms] {
          $iterm disconnect
          $iterm connect $upstream
        }
        foreach bterm [$downstream getBTerms] {
          $bterm disconnect
          $bterm connect $upstream
        }
      }
    } else {
      odb::dbInst_destroy $inst
    }
  }
}
puts "removed groups [join $removed {, }] from the channel east of $channel"

# Buffer removed from the lowest-numbered other group
set kept [dict remove $groups {*}$removed]
set group [lindex [lsort -integer [dict keys $kept]] 0]
foreach inst [dict get $groups $group] {
  if {[string match spare_${group}_buf_* [$inst getName]]} {
    release $inst
    odb::dbInst_destroy $inst
  }
}
puts "removed the buffer of group $group"

# Chain 0 ends on a spare flop: the flop takes the port side of the last
# flop's output and its old neighbours join up
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set port_side [$block findBTerm {scan_out[0]}]
set net [$port_side getNet]
set source [driver $net]
while {[regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
  set port_side [[$source getInst] findITerm A]
  set net [$port_side getNet]
  set source [driver $net]
}
set last [$source getInst]

set moved ""
foreach inst [concat {*}[dict values $kept]] {
  if {![string match spare_*_flop_* [$inst getName]]} {
    continue
  }
  set loads [[[$inst findITerm QN] getNet] getITerms]
  if {[llength $loads] == 2} {
    set next [lsearch -inline -not $loads [$inst findITerm QN]]
    if {[[$next getMTerm] getName] eq "SI" && [$next getInst] ne $last} {
      set moved $inst
      break
    }
  }
}
if {$moved eq ""} {
  error "no spare flop with a single flop after it on its chain"
}
set upstream [[$moved findITerm SI] getNet]
set downstream [[$moved findITerm QN] getNet]
$next disconnect
$next connect $upstream
[$moved findITerm SI] disconnect
[$moved findITerm SI] connect $net
$port_side disconnect
$port_side connect $downstream
puts "moved [$moved getName] behind [$last getName] to the end of chain 0"

file mkdir $build/tests
write_db $build/tests/spare_faults.odb
