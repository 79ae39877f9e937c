# Scan flop swap, run after floorplan

# Every DFFHQN becomes the SDFH of the same drive and Vt. SDFH has QN only, like
# DFFHQN, so the logic is unchanged and only the chains come out inverted.
# Flops with an asynchronous reset (the reset synchronizers) have no scan twin
# and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 101 "scan_en net not found, cannot connect scan enables"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master_name -> plain vt] } {
    if { [string match DFF* $master_name] } {
      incr kept
    }
    continue
  }
  set scan_base [dict get $::env(SCAN_FLOP_MAP) $plain]
  set scan_master [$db findMaster ${scan_base}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 102 "no scan master ${scan_base}_ASAP7_75t_$vt"
  }
  # SDFH has more pins than DFFHQN, so odb cannot swap the master in place:
  # the flop is rebuilt under its own name on the same nets, in its fence.
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if { $group != "NULL" } {
    $group addInst $scan_flop
  }
  foreach pin {CLK D} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Until the chains are stitched, each flop shifts its own output back in.
  set qn_net [dict get $nets QN]
  if { $qn_net == "NULL" } {
    set qn_net [odb::dbNet_create $block ${name}_scan_qn]
  }
  [$scan_flop findITerm QN] connect $qn_net
  [$scan_flop findITerm SI] connect $qn_net
  incr swapped
}

utl::info FLW 103 "scan swap: $swapped flops to SDFH, $kept other flops kept"

# Clock gates from synthesis come with the test enable tied low. In shift every
# gate must pass the clock, so the test enable goes to scan_en.
set retied 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set tied 1
  if { $net != "NULL" } {
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] && ![string match TIELO* [[[$term getInst] getMaster] getName]] } {
        set tied 0
      }
    }
    if { [llength [$net getBTerms]] > 0 } {
      set tied 0
    }
  }
  if { $tied } {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr retied
    if { $net != "NULL" } {
      set loads 0
      foreach term [$net getITerms] {
        if { [$term isInputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 } {
        foreach term [$net getITerms] {
          odb::dbInst_destroy [$term getInst]
        }
        odb::dbNet_destroy $net
      }
    }
  }
}
utl::info FLW 104 "scan swap: $retied clock gates take their test enable from scan_en"
