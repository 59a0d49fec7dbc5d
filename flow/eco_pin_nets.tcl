# Prints the net of each pin named in PINS (one "instance/pin" a line), for
# the whole-database ECO route's repeat after DRT-1231.
read_db $::env(BUILD_DIR)/9_eco_unrouted.odb
set block [ord::get_db_block]
foreach name [split [string trim $::env(PINS)] "\n"] {
  set name [string trim $name]
  set cut [string last / $name]
  # The message may print the instance name with or without its escapes.
  set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} [string range $name 0 [expr {$cut - 1}]]]]
  }
  if {$inst eq "NULL"} { error "no instance for pin $name" }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net on pin $name" }
  puts "pin net: [[$iterm getNet] getName]"
}
