# Scan chains stitched by location, run after global placement

# The chain layout comes from SCAN_CHAINS, one entry a chain group:
#   {domain first_port count order}
# domain is the clock port that the group's flops hang on; first_port the index
# of its first scan_in and scan_out bit; order is "bands" (horizontal bands,
# west to east) or "branches" (clock branches west to east, serpentine columns
# inside a branch). A lockup latch (DLLx1, transparent while the clock is low)
# goes wherever a chain changes clock branch and, with SCAN_OUT_LOCKUP = 1,
# ahead of every scan output. Every scan output then gets a port buffer
# (BUFx2) beside its pin, as the flow's buffer_ports gave the other outputs
# before the chains existed.

source $::env(FLOW_DIR)/lib/branches.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set ::lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set ::port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc stitch_dbu_x { inst } {
  return [lindex [$inst getLocation] 0]
}

proc stitch_dbu_y { inst } {
  return [lindex [$inst getLocation] 1]
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set clock_pin [$driver findITerm CLK]
    if { $clock_pin == "NULL" } {
      set clock_pin [$driver findITerm A]
    }
    if { $clock_pin == "NULL" } {
      return ""
    }
    set net [$clock_pin getNet]
  }
  return ""
}

proc sort_serpentine { insts column_width } {
  set keyed {}
  foreach inst $insts {
    set column [expr { [stitch_dbu_x $inst] / $column_width }]
    set y [stitch_dbu_y $inst]
    if { $column % 2 } {
      set y [expr { -$y }]
    }
    lappend keyed [list $column $y $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

proc sort_by_x { insts } {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [stitch_dbu_x $inst] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc sort_by_y { insts } {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [stitch_dbu_y $inst] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# A synchronizer's first stage must not end a chain, where the scan output
# would carry a metastable value: it trades places with the flop before it.
proc keep_sync_off_end { chain } {
  set last [expr { [llength $chain] - 1 }]
  if { [string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $chain $last] getName]] } {
    set swap [lindex $chain $last]
    lset chain $last [lindex $chain [expr { $last - 1 }]]
    lset chain [expr { $last - 1 }] $swap
  }
  return $chain
}

proc add_lockup { block master flop net_in } {
  set name "[name_prefix [$flop getName]]scan_lockup_$::lockup_count"
  incr ::lockup_count
  set latch [odb::dbInst_create $block $master $name]
  $latch setLocation {*}[$flop getLocation]
  $latch setPlacementStatus PLACED
  set clock_net [[$flop findITerm CLK] getNet]
  set net_out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm D] connect $net_in
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $net_out
  return [list $latch $net_out]
}

# Hierarchy prefix of an instance name, so that a latch joins its flop's branch
proc name_prefix { name } {
  set cut [string last . $name]
  if { $cut < 0 } {
    return ""
  }
  return [string range $name 0 $cut]
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 111 "scan port $name not found"
  }
  return [$bterm getNet]
}

# Buffer between a net and an output port, placed inside the core beside the
# pin; detailed placement legalizes it.
proc add_port_buffer { block bterm net } {
  set name "[$bterm getName]_buffer"
  regsub -all {[][]} $name _ name
  set buffer [odb::dbInst_create $block $::port_buffer_master $name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set width [$::port_buffer_master getWidth]
  set height [$::port_buffer_master getHeight]
  set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - $width) }]
  set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - $height) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm disconnect
  $bterm connect $port_net
  return $buffer
}

# Buffer between an input port and the net it drives, placed the same way
proc add_input_port_buffer { block bterm } {
  set name "[$bterm getName]_buffer"
  regsub -all {[][]} $name _ name
  set buffer [odb::dbInst_create $block $::port_buffer_master $name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set width [$::port_buffer_master getWidth]
  set height [$::port_buffer_master getHeight]
  set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - $width) }]
  set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - $height) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set chain_net [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm Y] connect $chain_net
  return $chain_net
}

# Chain from a scan_in port through the flops to a scan_out port. The scan
# input gets a port buffer of its own: the flow's port buffering left two of
# the top's scan inputs on a flop's SI pin without one (run T6).
proc stitch_chain { block index chain use_branches out_lockup } {
  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  if { $in_bterm == "NULL" || [$in_bterm getNet] == "NULL" } {
    utl::error FLW 111 "scan port scan_in\[$index\] not found or not connected"
  }
  set net [add_input_port_buffer $block $in_bterm]
  set previous ""
  set lockups 0
  foreach flop $chain {
    if { $previous != "" && $use_branches
         && [clock_branch [$previous getName]] != [clock_branch [$flop getName]] } {
      set latch [add_lockup $block $::lockup_master $previous $net]
      set net [lindex $latch 1]
      incr lockups
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
    set previous $flop
  }
  if { $out_lockup } {
    set latch [add_lockup $block $::lockup_master $previous $net]
    set net [lindex $latch 1]
    incr lockups
  }

  # The scan output was tied low until now.
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  add_port_buffer $block $out_bterm $net
  if { $old_net != "NULL" } {
    set tie_loads 0
    foreach term [$old_net getITerms] {
      if { [$term isInputSignal] } {
        incr tie_loads
      }
    }
    if { $tie_loads == 0 && [llength [$old_net getBTerms]] == 0 } {
      foreach term [$old_net getITerms] {
        set driver [$term getInst]
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old_net
    }
  }
  utl::info FLW 112 "scan chain $index: [llength $chain] flops, $lockups lockup latches"
  return [llength $chain]
}

# Scan flops by clock domain
set flops_of [dict create]
set unclocked 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if { $root == "" } {
    utl::warn FLW 113 "scan flop [$inst getName] has no traceable clock"
    incr unclocked
    continue
  }
  dict lappend flops_of $root $inst
}
if { $unclocked > 0 } {
  utl::error FLW 114 "$unclocked scan flops have no traceable clock"
}

set ::lockup_count 0
set stitched 0
foreach group $::env(SCAN_CHAINS) {
  lassign $group domain first count order
  if { ![dict exists $flops_of $domain] } {
    utl::error FLW 115 "no scan flops on clock $domain"
  }
  set flops [dict get $flops_of $domain]
  dict unset flops_of $domain

  if { $order == "bands" } {
    # Chains run west to east, one horizontal band each, bands in the order of
    # their scan_in pins from south to north.
    set ordered [sort_by_y $flops]
    set use_branches 0
  } else {
    set column [expr { 20 * [$block getDbUnitsPerMicron] }]
    set ordered {}
    foreach branch $::env(CLOCK_BRANCH_ORDER) {
      set members {}
      foreach flop $flops {
        if { [clock_branch [$flop getName]] == $branch } {
          lappend members $flop
        }
      }
      lappend ordered {*}[sort_serpentine $members $column]
    }
    if { [llength $ordered] != [llength $flops] } {
      utl::error FLW 116 "scan branches cover [llength $ordered] of [llength $flops] flops on $domain"
    }
    set use_branches 1
  }

  set pins {}
  for { set index $first } { $index < $first + $count } { incr index } {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if { $bterm == "NULL" } {
      utl::error FLW 119 "scan_in\[$index\] not found"
    }
    lappend pins [list [[$bterm getBBox] yMin] $index]
  }
  if { $order == "bands" } {
    set pins [lsort -integer -index 0 $pins]
  }

  set total [llength $ordered]
  set rank 0
  foreach pin $pins {
    set index [lindex $pin 1]
    set start [expr { $rank * $total / $count }]
    set end [expr { ($rank + 1) * $total / $count - 1 }]
    incr rank
    set chain [lrange $ordered $start $end]
    if { $order == "bands" } {
      set chain [sort_by_x $chain]
    }
    set chain [keep_sync_off_end $chain]
    incr stitched [stitch_chain $block $index $chain $use_branches $::env(SCAN_OUT_LOCKUP)]
  }
}

if { [dict size $flops_of] > 0 } {
  utl::error FLW 117 "scan flops on clocks without chains: [dict keys $flops_of]"
}
utl::info FLW 118 "scan stitch: $stitched flops in chains, $::lockup_count lockup latches"
