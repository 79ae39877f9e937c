# Repair on the routed database, then a routing ECO of the nets it changed

source $::env(SCRIPTS_DIR)/load.tcl
set eco_script [file normalize [info script]]

# Extraction of a database into a SPEF, in a session of its own
# The extractor leaves the wires in a state that the detailed router then
# misreads: on run S8's database it reported 1.75 million violations in its
# first round and crashed. The routing session therefore never extracts
# before the router has run, and reads the SPEF of a separate session.
if { [info exists ::env(ECO_EXTRACT)] } {
  load_design [lindex $::env(ECO_EXTRACT) 0] 5_route.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [lindex $::env(ECO_EXTRACT) 1]
  exit
}

proc read_extracted_parasitics { database spef { estimate 0 } } {
  set ::env(ECO_EXTRACT) [list $database $spef]
  exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) \
    $::eco_script >@ stdout 2>@ stderr
  unset ::env(ECO_EXTRACT)
  # With the SPEF alone, the resizer gives a net that it makes or changes no
  # wire at all: on S12's routed slice, nets of new fanout buffers read 0 fF
  # of wire, and 1.1 to 1.6 fF with a placement estimate made first. Run
  # T24's ECO thus saw setup +0.17 ps where its routed result read -86.0 ps:
  # a buffer that it put ahead of a 128-pin net in metadata bank 2 drove
  # 108 fF and 176 um of M2 to M6 at a 499 ps slew. The estimate made before
  # the SPEF is read stays the resizer's source for the nets it changes; the
  # SPEF overwrites it on every other net.
  if { $estimate } {
    estimate_parasitics -placement
  }
  # A SPEF read without a corner reaches only the first one; the stock final
  # report left hold at the fast corner 6 ps off that way.
  if { [env_var_exists_and_non_empty CORNERS] } {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

proc report_eco_state { when } {
  puts "ECO $when: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps,\
    hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}

proc unroute_nets { names } {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc nets_named_in { file pattern } {
  set names {}
  if { [file exists $file] } {
    set stream [open $file]
    foreach { match name } [regexp -all -inline $pattern [read $stream]] {
      lappend names $name
    }
    close $stream
  }
  return [lsort -unique $names]
}

# The net on a pin given as INSTANCE/PIN, or {} if there is none
proc net_of_pin { block pin } {
  set parts [split $pin /]
  set inst [$block findInst [join [lrange $parts 0 end-1] /]]
  if { $inst != "NULL" } {
    set iterm [$inst findITerm [lindex $parts end]]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      return [[$iterm getNet] getName]
    }
  }
  return {}
}

proc violations_in { file } {
  set stream [open $file]
  set count [regexp -all {violation type} [read $stream]]
  close $stream
  return $count
}

# Settings of the detailed route, shared by both sessions
foreach setting { ECO_LAYER_ADJUSTMENTS ECO_ROUTE_ITERATIONS } {
  if { ![info exists ::env($setting)] } {
    utl::error FLW 500 "$setting is not set in the level's backend.mk"
  }
}
set ::eco_guides $::env(RESULTS_DIR)/5_4_eco.guide
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -output_drc $drc_report \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 -drc_report_iter_step 1]

# Detailed routing of the changed nets, in a session of its own
# The router keeps every net that still has its wires: its rounds 0 to 2 route
# only the nets without them (incremental rip-up), and its marker-driven
# repair from round 3 on may touch a neighbour at a marker. Round 0 visits
# every region of the die, so it takes about as long as the route's own first
# round whatever the number of changed nets; later rounds visit only the
# regions with markers.
# Each attempt starts in a new session, from the repaired and unrouted
# database, or from the last attempt's routed database when that attempt
# left violations (ECO_ROUTE_FROM). Both of run T22's ECO routes stopped with DRT-1231 in round 0 (at
# 3,012 and 6,181 violations), were started again in the same session, and
# then stayed near those counts (3,091 after round 5; 6,181 from round 11
# to 20), which points to markers kept from the stopped round.
if { [info exists ::env(ECO_ROUTE)] } {
  load_design $::env(ECO_ROUTE_FROM) 5_4_eco_unrouted.sdc
  set block [ord::get_db_block]
  set_thread_count $::env(NUM_CORES)
  set_propagated_clock [all_clocks]

  # Nets that an earlier attempt named in DRT-1231 or in a violation it left
  # lose their wires too.
  set stream [open $::env(ECO_ROUTE)]
  set extra [read $stream]
  close $stream
  unroute_nets $extra
  read_guides $::eco_guides

  if { [catch { detailed_route {*}$route_args } message] } {
    puts "ECO: detailed route stopped: $message"
    exit 3
  }
  proc route_status { status } {
    set stream [open $::env(RESULTS_DIR)/5_4_eco_route_status.txt w]
    puts $stream $status
    close $stream
  }

  # Routing that the ECO leaves worse
  # On run S9's first database the incremental route left 14 to 16 M2 shorts,
  # each between a new hold buffer's net and a neighbour's. Routing the nets
  # named in them again, then every net of a cell within 1 or 2 um (up to
  # 1,350 nets), then the whole design from a new global route, gave the same
  # shorts at the same places each time; moving the new cells apart made more,
  # and a detailed route of the whole design on the ECO's own global route
  # stopped at 187 violations in its fifth to eighth rounds. With six new
  # cells the router still lost a scan flop's pin access (DRT-1231) and left
  # 125 violations. An ECO whose routing is still left with violations after
  # its last attempt therefore gives way: the routed database goes on
  # unchanged as 5_4_eco.odb, and the misses it would have repaired stay for
  # sign-off to report.
  set left [violations_in $drc_report]
  set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
  if { ![file exists $route_report] } {
    utl::error FLW 506 "ECO: the route's violation report $route_report is missing"
  }
  set route_left [violations_in $route_report]
  utl::info FLW 504 "ECO: detailed routing left $left violations (the route left $route_left), see $drc_report"
  # Run T25's ECO route ended with one short on M6, where three had stood at
  # one spot for seven rounds, and the ECO gave way. The routed database is
  # now kept, and the next attempt routes the nets named in the violations
  # again.
  if { $left > $route_left } {
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_left.odb
    route_status left
    exit
  }

  # Fill and supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  route_status written

  # Slack on the new database's extraction, for the log
  read_extracted_parasitics 5_4_eco.odb $::env(OBJECTS_DIR)/5_4_eco.spef
  report_eco_state after
  report_check_types -max_slew -max_capacitance -violators
  exit
}

load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
# Level settings of the repair (the level's eco.mk): a placement estimate for
# the nets it changes, and its setup and hold margins. Unset, the repair reads
# the SPEF alone and works to 0 ps, as the slice's ECO of run S12 did.
set eco_estimate [expr { [info exists ::env(ECO_NEW_NET_ESTIMATE)] && $::env(ECO_NEW_NET_ESTIMATE) == "placement" }]
read_extracted_parasitics 5_route.odb $::env(OBJECTS_DIR)/5_route.spef $eco_estimate

# Port budgets from the routed tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

report_eco_state before

# State before the repair
# Every instance's master and location, and every signal net's pins, so that
# the new, resized and moved cells and the nets they touch can be found.
remove_fillers
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set before_nets [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" } {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# Footprint of a master as the router sees it
# Its size, its pins' shapes and its obstructions on routing and cut layers.
# The kit's threshold-voltage variants of a cell differ only in their implant
# layers, so a Vt swap keeps the cell's footprint; the swapped cell stays
# where it is and its nets keep their wires.
proc routing_footprint { master } {
  global footprints
  set name [$master getName]
  if { [info exists footprints($name)] } {
    return $footprints($name)
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [$mterm getName] [lsort $boxes]
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { [$layer getType] == "ROUTING" || [$layer getType] == "CUT" } {
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set footprints($name) $shapes
  return $shapes
}

proc same_footprint { old_name master } {
  if { $old_name == [$master getName] } {
    return 1
  }
  set old [[ord::get_db] findMaster $old_name]
  return [expr { $old != "NULL" && [routing_footprint $old] == [routing_footprint $master] }]
}

# Repair
# The level's global-route capacities hold for the incremental route too.
foreach { layers adjustment } $::env(ECO_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
# The resizer keeps the extracted parasitics of the nets it leaves alone and,
# with ECO_NEW_NET_ESTIMATE = placement, estimates those it changes from their
# placement (see read_extracted_parasitics).
# Hold is repaired to ECO_HOLD_MARGIN (0 ps unless set), not to the level's
# HOLD_SLACK_MARGIN, which the global-route step has applied already. On run
# S9's database the margin of 6 ps took 161 hold buffers into a routed block,
# and the router then left 20 shorts at them (see "Full route" below).
# Setup is repaired to ECO_SETUP_MARGIN where it is set: a placement estimate
# of a changed net reads short of its routed wire.
set ::env(HOLD_SLACK_MARGIN) 0
if { [info exists ::env(ECO_HOLD_MARGIN)] } {
  set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
}
if { [info exists ::env(ECO_SETUP_MARGIN)] } {
  set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
}
utl::info FLW 507 "ECO: new nets estimated [expr { $eco_estimate ? "from placement" : "not at all" }], setup margin [expr { [info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0 }] ps, hold margin $::env(HOLD_SLACK_MARGIN) ps"
global_route -start_incremental
if { [info exists ::env(ECO_CLOCK_SLEW)] } {
  source [file join [file dirname $::eco_script] eco_clock.tcl]
  eco_buffer_slow_clock_pins {*}$::env(ECO_CLOCK_SLEW)
}
if { [info exists ::env(ECO_SPLIT)] } {
  source [file join [file dirname $::eco_script] eco_split.tcl]
  eco_split_slow_nets {*}$::env(ECO_SPLIT)
}
if { [info exists ::env(ECO_REPEAT)] } {
  source [file join [file dirname $::eco_script] eco_split.tcl]
  eco_repeat_slow_nets {*}$::env(ECO_REPEAT)
}
repair_design_helper
# With changed nets estimated, each setup move is judged on wires and the
# repair takes longer: on T24's database with a margin of 10 ps it went from
# -85.3 to -30.9 ps in 154 iterations and 45 minutes. ECO_SETUP_ITERATIONS
# is passed as -max_iterations; on T25, with the slow nets split, the
# repair's table still ran to iteration 333, in 5 minutes.
if { [info exists ::env(ECO_SETUP_ITERATIONS)] } {
  repair_timing_helper -setup -max_iterations $::env(ECO_SETUP_ITERATIONS)
} else {
  repair_timing_helper -setup
}
repair_timing_helper -hold

# Legalization moves only the new and resized cells: every cell that kept its
# footprint is locked for it. A plain detailed_placement also shifted
# neighbours, whose routes then had to be made again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] != "PLACED" || ![dict exists $before_insts $name] } {
    continue
  }
  if { [same_footprint [lindex [dict get $before_insts $name] 0] [$inst getMaster]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
# A net is routed again when its pins changed or one of its cells is new,
# moved or resized to another footprint. On run T20's database the repair's
# 426 Vt swaps alone had put the nets of 426 cells on this list.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before_insts $name] } {
    lassign [dict get $before_insts $name] master location
    if { $location == [$inst getLocation] && [same_footprint $master [$inst getMaster]] } {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $before_nets $name] || [dict get $before_nets $name] != [net_pins $net] } {
    dict set touched $name 1
  }
}

unroute_nets [dict keys $touched]
utl::info FLW 501 "ECO: [llength $locked] cells locked, [dict size $touched] nets to route again"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Every net keeps its guides. The router's incremental rounds (0 to 2) pass
# over the nets that still have wires, whatever their guides; a net whose
# wires it rips up at a marker from round 3 on can be routed again only on
# guides. With the guides of the changed nets alone, run T22's first ECO
# did not converge: 3,303 violations after round 1 and 3,091 after round 5,
# half of them shorts, on M2 to M4 and M6. The repaired database without the
# changed nets' wires and the guides of every net are written, and each
# routing attempt starts from them.
write_guides $::eco_guides
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_unrouted.sdc

# Routing attempts
# The router can stop with DRT-1231 on a pin that the new cells left without
# an access point, on a net that was not changed too (run T22: a scan flop's
# scan-enable pin). The nets of the pins it names then lose their wires as
# well, and the next attempt starts afresh. With a new global route of the
# whole design for them instead, run S9's second ECO left 185 violations.
# An attempt that ends with more violations than the route left keeps its
# routed database, and the next attempt starts from it with the signal nets
# named in those violations unrouted. There are up to three attempts; if the
# last one still leaves violations, the ECO's changes are dropped and the
# routed database goes on unchanged.
#
# Pins that stop the router in this way on every run of a layout can be
# given in a file (ECO_UNROUTE_PINS, one pin a line as the router names it);
# their nets lose their wires from the first attempt on. Runs T30 and T31
# each stopped their first attempt on a scan enable pin in port 2's FIFO,
# about 20 minutes into it.
set extra {}
if { [info exists ::env(ECO_UNROUTE_PINS)] } {
  set stream [open $::env(ECO_UNROUTE_PINS)]
  foreach line [split [read $stream] "\n"] {
    set pin [string trim $line]
    if { $pin == {} || [string index $pin 0] == "#" } {
      continue
    }
    set net [net_of_pin $block $pin]
    if { $net == {} } {
      utl::error FLW 509 "ECO: pin $pin of $::env(ECO_UNROUTE_PINS) has no net"
    }
    lappend extra $net
  }
  close $stream
  utl::info FLW 510 "ECO: [llength $extra] nets unrouted from the first attempt on: $extra"
}
set from 5_4_eco_unrouted.odb
set status_file $::env(RESULTS_DIR)/5_4_eco_route_status.txt
for { set attempt 1 } { 1 } { incr attempt } {
  set extra_file $::env(RESULTS_DIR)/5_4_eco_extra_nets.txt
  set stream [open $extra_file w]
  puts $stream $extra
  close $stream
  file delete -force $status_file
  set attempt_log $::env(LOG_DIR)/5_4_eco_route_$attempt.log
  set ::env(ECO_ROUTE) $extra_file
  set ::env(ECO_ROUTE_FROM) $from
  catch {
    exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) \
      $::eco_script |& tee $attempt_log >@ stdout
  } message
  unset ::env(ECO_ROUTE)
  unset ::env(ECO_ROUTE_FROM)
  set status stopped
  if { [file exists $status_file] } {
    set stream [open $status_file]
    set status [string trim [read $stream]]
    close $stream
  }
  if { $status == "written" } {
    break
  }
  set nets {}
  if { $status == "left" } {
    foreach name [nets_named_in $drc_report {net:(\S+)}] {
      set net [$block findNet $name]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
        lappend nets $name
      }
    }
    set nets [lsort -unique $nets]
    if { $attempt >= 3 || $nets == {} } {
      utl::warn FLW 505 "ECO: [violations_in $drc_report] routing violations left after attempt $attempt, the ECO's changes are dropped and 5_route.odb goes on unchanged"
      file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco.odb
      file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_4_eco.sdc
      break
    }
    utl::warn FLW 508 "ECO: [violations_in $drc_report] violations left in attempt $attempt, routing [llength $nets] nets named in them again from its database"
    set from 5_4_eco_left.odb
    set extra $nets
    continue
  }
  foreach pin [nets_named_in $attempt_log {DRT-1231\] Pin (\S+) does not have}] {
    set net [net_of_pin $block $pin]
    if { $net != {} } {
      lappend nets $net
    }
  }
  if { $attempt >= 3 || $nets == {} } {
    utl::error FLW 502 "ECO detailed route failed in attempt $attempt ($message), see $attempt_log"
  }
  utl::warn FLW 503 "ECO: DRT-1231 on [lsort -unique $nets] in attempt $attempt, routing those nets again"
  set extra [lsort -unique [concat $extra $nets]]
}
