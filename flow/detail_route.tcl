set fast_corner 1
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] routing.tcl]
read_db $::env(BUILD_DIR)/7_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
# The layers are those set above (M2 to M7). The seed is pinned so that a
# rerun gives the same wires. Fill goes in after routing, as in the
# platform's own flow: placed first (run 005), fillers and decaps more than
# doubled the instances and M1 shapes that the router checks, and its first
# pass took 69 minutes on 12 threads.
detailed_route -or_seed 42 \
  -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -verbose 1

# ANTENNAS
# The technology LEF has no antenna rules, so this only confirms that there
# is nothing to repair.
check_antennas

# FILL
# fill_rows (flow/routing.tcl), as in the ECO route and the finish stage:
# only plain fillers, which carry nothing but the M1 rails: the decaps' own
# M1 shapes, placed beside finished pin-access wires, can break spacing, so
# the decap cells go in at the end of global routing (flow/decap.tcl), before
# the router runs. Each Vt has its own fillers, which must match the implant
# of the cells beside them.
fill_rows

write_db $::env(BUILD_DIR)/8_route.odb
