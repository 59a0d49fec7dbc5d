# ECO route of the whole database (ECO_ROUTE=full), the reference round of
# the sign-off command's closing guide (ECOs): every net stays an ordinary
# net, the nets that the repair touched have lost their wires and have new
# guides, and one detailed route of the whole block routes them and moves
# their neighbours where it must. It costs a full pass of the router, but the
# router keeps every rule between all the nets it routes, which the held
# route (ECO_ROUTE=held) does not do against special wiring (run record 014).
# On the machine of run 012 such a route stopped with DRT-1231 on a pin of an
# untouched net; eco_route.sh then destroys that net's wires too and runs
# this again, as the guide says.
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(BUILD_DIR)/9_eco_unrouted.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

set destroyed 0
if {[info exists ::env(ECO_DESTROY_FILE)] && [file exists $::env(ECO_DESTROY_FILE)]} {
  set file [open $::env(ECO_DESTROY_FILE)]
  foreach name [split [read $file] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO route: net $name to destroy is not in the database" }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  close $file
}
puts "ECO route: wires of $destroyed more nets destroyed after DRT-1231"

# DETAILED ROUTE
# As in the detailed-route stage, with the same seed. With no net left
# without wires (ECO_ROUTE_NOOP=1), the router is not run and the routed
# database passes through: a route of the whole unchanged block would rip up
# and reroute finished nets (run record 006).
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr unwired }
}
puts "ECO route: $unwired nets without wires"
if {$unwired > 0} {
  detailed_route -or_seed 42 \
    -output_drc $::env(BUILD_DIR)/reports/eco_route_drc.rpt -verbose 1
  puts "ECO route: [drt::detailed_route_num_drvs] router markers"
  check_antennas
}

# FILL
# As in the detailed-route stage.
set fillers {}
foreach vt {L SL R} {
  foreach cell {FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(BUILD_DIR)/9_eco.odb
