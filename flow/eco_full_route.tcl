# ECO route of the whole database (ECO_ROUTE=full), the reference round of
# the sign-off command's closing guide (ECOs): every net stays an ordinary
# net, the nets that the repair touched have lost their wires and have new
# guides, and one detailed route of the whole block routes them and moves
# their neighbours where it must. It costs a full pass of the router, but the
# router keeps every rule between all the nets it routes, which a route of
# the touched nets alone against special wiring did not (run record 014).
# On the machine of run 012 such a route stopped with DRT-1231 on a pin of an
# untouched net; eco_route.sh then destroys that net's wires too and runs
# this again, as the guide says.
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] routing.tcl]
read_db $::env(BUILD_DIR)/9_eco_unrouted.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

set destroyed 0
if {[info exists ::env(ECO_DESTROY_FILE)] && [file exists $::env(ECO_DESTROY_FILE)]} {
  set file [open $::env(ECO_DESTROY_FILE)]
  foreach name [split [read $file] "\n"] {
    if {$name eq "" || [string index $name 0] eq "#"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO route: net $name to destroy is not in the database" }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  close $file
}
puts "ECO route: wires of $destroyed more nets destroyed (named by DRT-1231 or given first)"

# ECO_ROUTE=all destroys every signal wire and routes the block again from
# its global-route guides, as the detailed-route stage does, so no finished
# wire is left for DRT-1231 to stop on. Every net must still have guides.
if {$::env(ECO_ROUTE) eq "all"} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  set unguided 0
  foreach name [wireless_nets $block] {
    if {[llength [[$block findNet $name] getGuides]] == 0} { incr unguided }
  }
  if {$unguided > 0} { error "ECO route: $unguided nets to route have no guides" }
  puts "ECO route: wires of all $cleared routed nets destroyed"
}

# DETAILED ROUTE
# As in the detailed-route stage, with the same seed. With no net left
# without wires (ECO_ROUTE_NOOP=1), the router is not run and the routed
# database passes through: a route of the whole unchanged block would rip up
# and reroute finished nets (run record 006).
set wireless [wireless_nets $block]
set unwired [llength $wireless]
puts "ECO route: $unwired nets without wires"
set report $::env(BUILD_DIR)/reports/eco_route_drc.rpt
if {$unwired > 0 && $::env(ECO_ROUTE) eq "kept"} {
  # ECO_ROUTE=kept stops after the router's first three passes, in which it
  # rips up no net that had wires when it started, so only the unwired nets
  # are routed and every other wire stays as it was. The markers that remain
  # between two such kept nets are the ones that any second route of this
  # block reads on its own finished wiring (run record 006); only markers
  # that touch a routed net count.
  detailed_route -or_seed 42 -droute_end_iter 2 -output_drc $report -verbose 1
  set routed [dict create]
  foreach net [$block getNets] { dict set routed [$net getName] 0 }
  foreach name $wireless { dict set routed $name 1 }
  set file [open $report]
  set text [read $file]
  close $file
  set counted 0
  set others 0
  set release {}
  foreach marker [lrange [split [string map [list "violation type: " \x01] $text] \x01] 1 end] {
    if {![regexp {srcs:([^\n]*)} $marker -> sources]} { error "ECO route: unread marker in $report: $marker" }
    set touches 0
    set kept {}
    foreach source [split [string trim $sources]] {
      if {![regexp {^net:(.+)$} $source -> name] || ![dict exists $routed $name]} continue
      if {[dict get $routed $name]} { set touches 1 } else { lappend kept $name }
    }
    if {$touches} {
      incr counted
      lappend release {*}$kept
    } else {
      incr others
    }
  }
  puts "ECO route: $counted router markers on routed nets, $others between kept nets only"
  # The kept nets beside such a marker lose their wires for the next route.
  if {$counted > 0} {
    set file [open $::env(BUILD_DIR)/9_eco_release.txt w]
    puts -nonewline $file [join [lsort -unique $release] "\n"]
    close $file
    error "ECO route: $counted router markers on routed nets beside [llength [lsort -unique $release]] kept nets, see $report"
  }
  check_antennas
} elseif {$unwired > 0} {
  detailed_route -or_seed 42 -output_drc $report -verbose 1
  puts "ECO route: [drt::detailed_route_num_drvs] router markers"
  check_antennas
}

# FILL
# As in the detailed-route stage.
fill_rows

write_db $::env(BUILD_DIR)/9_eco.odb
