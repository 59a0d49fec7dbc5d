# METAL-ONLY REVISION 1.2
# Every cell of the base keeps its master and its place. The new logic comes
# from spare gates, which leave their tie nets for the nets named below, and
# the nets whose pins changed lose their wires for the ECO route.
source [file join [file dirname [info script]] .. flow libraries.tcl]
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental

# REGISTERS BY NAME
# Synthesis appends the flop type to each register's name after a '$'.
set registers [dict create]
proc sequential {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]]}]
}
proc register_name {inst} {
  return [string map {\\ ""} [lindex [split [$inst getName] {$}] 0]]
}
foreach inst [$block getInsts] {
  if {![sequential $inst]} continue
  dict set registers [register_name $inst] $inst
}
proc register {name} {
  if {![dict exists $::registers $name]} { error "revision: no register $name" }
  return [dict get $::registers $name]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  error "revision: [$inst getName] drives no net"
}
proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "revision: [$inst getName]/$pin has no net" }
  return [$iterm getNet]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc cell {inst} {
  return [lindex [split [[$inst getMaster] getName] _] 0]
}
proc inputs {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend iterms $iterm }
  }
  return $iterms
}

# Registers and ports that a net depends on, through combinational cells.
proc support {net {depth 40}} {
  set found [dict create]
  set queue [list $net 0]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net level]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] { dict set found port:[$bterm getName] 1 }
    set inst [driver $net]
    if {$inst eq "NULL"} continue
    if {[sequential $inst]} {
      dict set found [register_name $inst] 1
      continue
    }
    if {$level >= $depth} { error "revision: support of [$net getName] deeper than $depth" }
    foreach iterm [inputs $inst] { lappend queue [$iterm getNet] [expr {$level + 1}] }
  }
  return [lsort [dict keys $found]]
}

# Input pins of the combinational cone of a register's D pin.
proc cone_pins {flop} {
  set pins {}
  set queue [list [input_net $flop D]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set inst [driver $net]
    if {$inst eq "NULL" || [sequential $inst]} continue
    foreach iterm [inputs $inst] {
      lappend pins $iterm
      lappend queue [$iterm getNet]
    }
  }
  return $pins
}

# SPARE GATES
# A spare is free while every signal input is on a tie net and its output is
# open. Each role lists the cells that can take it and the pins that its
# inputs go to; inputs left out stay tied low. A compound cell counts a few
# micrometres further away, so that a cluster's plain gates go first.
set spare_roles {
  nand2 {NAND2x1 {A B} 0 OAI21x1 {A1 B} 4 OAI22x1 {A1 B1} 6}
  nor2  {NOR2x1 {A B} 0 NOR3x1 {A B} 2 AOI21x1 {{A1 A2} B} 4 AOI22x1 {{A1 A2} {B1 B2}} 6}
  nand3 {NAND3x1 {A B C} 0}
  oai21 {OAI21x1 {A1 A2 B} 0}
  inv   {INVx1 {A} 0 INVx2 {A} 1 INVx4 {A} 2}
  buf   {BUFx4 {A} 0 BUFx2 {A} 30}
}
set spares [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]] || [sequential $inst]} continue
  set master [cell $inst]
  if {$master eq "TIELOx1"} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie [driver [$iterm getNet]]
      if {$tie eq "NULL" || [cell $tie] ne "TIELOx1"} { set free 0 }
    }
  }
  if {$free} { dict set spares [$inst getName] $inst }
}
puts "revision: [dict size $spares] free spare gates"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Takes the free spare nearest to the drivers of the inputs and to the
# loads, connects it and returns its new output net.
set used {}
set touched [dict create]
proc spare {role name input_nets {load_insts {}}} {
  global block spares spare_roles used touched dbu
  set points {}
  foreach net $input_nets {
    set inst [driver $net]
    if {$inst ne "NULL"} { lappend points [centre $inst] }
  }
  foreach inst $load_insts { lappend points [centre $inst] }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set best {}
  dict for {spare_name inst} $spares {
    set master [cell $inst]
    foreach {candidate pins penalty} [dict get $spare_roles $role] {
      if {$candidate ne $master} continue
      lassign [centre $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y) + $penalty * $dbu}]
      if {$best eq "" || $distance < [lindex $best 0] ||
          ($distance == [lindex $best 0] && $spare_name < [lindex $best 1])} {
        set best [list $distance $spare_name $pins]
      }
    }
  }
  if {$best eq ""} { error "revision: no free spare for $role ($name)" }
  lassign $best distance spare_name pins
  set inst [dict get $spares $spare_name]
  dict unset spares $spare_name
  $inst setDoNotTouch 0
  foreach net $input_nets pin_group $pins {
    foreach pin $pin_group {
      set iterm [$inst findITerm $pin]
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch 1
      dict set touched [$tie getName] $tie
      $iterm connect $net
    }
    dict set touched [$net getName] $net
  }
  set output [odb::dbNet_create $block eco_r12_$name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  $inst setDoNotTouch 1
  dict set touched [$output getName] $output
  lassign [centre $inst] sx sy
  lappend used [format "%s %s %s %.2f %.2f" $spare_name [[$inst getMaster] getName] $name \
    [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]]
  return $output
}

# Moves one input pin of a base cell to a new net.
proc rewire {iterm net} {
  global touched
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set touched [$old getName] $old
  dict set touched [$net getName] $net
  puts "revision: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old getName] to [$net getName]"
}

# INTERRUPT CAUSES
# A cause is set only when the new snapshot's count is nonzero as well as
# changed, so that a core reset, which returns the counts to zero, sets none.
# The snapshot flops hold each bit inverted (QN), so a NAND of two of them is
# the OR of the two bits. Each cause's cone is found from its irq_status bit:
# it holds the 16 snapshot bits of its counter and the AND of snapshot_strobe
# and snapshot_seen, whose pin in that cone takes the new gated term.
set counters {tag_errors revisit_errors aborts frames}
set strobe_loads [dict create]
set cones {}
foreach k {0 1 2 3} {
  lappend cones [cone_pins [register u_config.u_registers.irq_status\[$k\]]]
}
foreach k {0 1 2 3} counter $counters {
  set bits {}
  set previous 0
  set strobe_pins {}
  foreach iterm [lindex $cones $k] {
    set inst [driver [$iterm getNet]]
    if {$inst eq "NULL"} continue
    set name [register_name $inst]
    if {[regexp {^u_config\.u_status_crossing\.snapshot\[(\d+)\]$} $name -> bit]} {
      dict set bits $bit [$iterm getNet]
    } elseif {[string match "u_config.u_registers.previous_$counter\\\[*" $name]} {
      incr previous
    }
    if {[cell $inst] eq "NOR2x1" && [support [$iterm getNet]] eq
        [lsort {u_config.u_registers.snapshot_seen u_config.u_status_crossing.snapshot_strobe}]} {
      lappend strobe_pins $iterm
    }
  }
  set indices [lsort -integer [dict keys $bits]]
  set low [lindex $indices 0]
  if {[llength $indices] != 16 || [lindex $indices end] != $low + 15 || $previous < 16} {
    error "revision: the cone of irq_status\[$k\] holds snapshot bits {$indices} and $previous previous_$counter bits"
  }
  if {[llength $strobe_pins] != 1} {
    error "revision: the cone of irq_status\[$k\] takes snapshot_strobe AND snapshot_seen on [llength $strobe_pins] pins"
  }
  set strobe_pin [lindex $strobe_pins 0]
  foreach j {0 1 2 3} {
    if {$j != $k && [lsearch -exact [lindex $cones $j] $strobe_pin] >= 0} {
      error "revision: [[$strobe_pin getInst] getName] lies in the cones of irq_status\[$k\] and \[$j\]"
    }
  }
  puts "revision: $counter is snapshot\[[expr {$low + 15}]:$low\], gated at [[$strobe_pin getInst] getName]/[[$strobe_pin getMTerm] getName]"

  set level {}
  for {set i 0} {$i < 16} {incr i 2} {
    lappend level [spare nand2 ${counter}_any2_$i [list [dict get $bits [expr {$low + $i}]] [dict get $bits [expr {$low + $i + 1}]]]]
  }
  set zero {}
  foreach {a b} $level index {0 1 2 3} {
    lappend zero [spare nor2 ${counter}_zero4_$index [list $a $b]]
  }
  set any {}
  foreach {a b} $zero index {0 1} {
    lappend any [spare nand2 ${counter}_any8_$index [list $a $b]]
  }
  set blocked [spare oai21 ${counter}_blocked [list {*}$any [$strobe_pin getNet]]]
  dict lappend strobe_loads [[$strobe_pin getNet] getName] [[lindex [$blocked getITerms] 0] getInst]
  set gate [spare inv ${counter}_gate [list $blocked] [list [$strobe_pin getInst]]]
  rewire $strobe_pin $gate
}

# STROBE BUFFER
# The strobe term now runs to an OAI21 beside each counter's snapshot bits,
# spread over both southern rows of clusters. Its NOR2x1 alone drove them with
# 0.39 ns of slew at SS in the first routed trial (limit 0.32 ns), so a spare
# buffer near the middle of the gates drives them.
set index 0
dict for {name gates} $strobe_loads {
  set net [$block findNet $name]
  set buffered [spare buf strobe_$index [list $net] $gates]
  incr index
  foreach inst $gates {
    $inst setDoNotTouch 0
    rewire [$inst findITerm B] $buffered
    $inst setDoNotTouch 1
  }
}

# ID REVISION
# ID reads 0x444D_0002. Each read-data flop loads through an OA211 whose
# other inputs are its own value, the load enable and the fabric reset. Its
# read-data input is the inverse of a term that is also low whenever no load
# is due, so bit 1 is forced high by a NAND with the decode of address 0, and
# bit 0 is forced low only when the decode and the load meet.
proc read_data_inputs {bit} {
  set flop [register u_config.u_ahb_slave.ahb_hrdata\[$bit\]]
  set gate [driver [input_net $flop D]]
  if {[cell $gate] ne "OA211x2"} { error "revision: ahb_hrdata\[$bit\] is loaded by [cell $gate]" }
  set found [dict create]
  foreach iterm [inputs $gate] {
    set support [support [$iterm getNet]]
    if {$support eq [list u_config.u_ahb_slave.ahb_hrdata\[$bit\]]} {
      dict set found hold $iterm
    } elseif {$support eq [list port:fabric_rst_n]} {
      dict set found reset $iterm
    } elseif {$support eq [lsort {u_config.u_ahb_slave.ahb_hreadyout u_config.u_ahb_slave.data_phase u_config.u_ahb_slave.data_phase_write}]} {
      dict set found load $iterm
    } else {
      dict set found data $iterm
    }
  }
  if {[dict size $found] != 4} { error "revision: the inputs of [$gate getName] are [dict keys $found]" }
  set inverter [driver [[dict get $found data] getNet]]
  if {[cell $inverter] ne "INVx1" || [llength [[[dict get $found data] getNet] getITerms]] != 2} {
    error "revision: the read data of ahb_hrdata\[$bit\] is not an inverter's alone"
  }
  dict set found term [input_net $inverter A]
  return $found
}

# Decode of address 0: a NAND2 whose inputs are AND trees over the QN pins of
# the ten address flops, with no inverter between.
proc and_leaves {net} {
  set inst [driver $net]
  if {$inst eq "NULL"} { return x }
  if {[sequential $inst]} {
    set pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} { set pin [[$iterm getMTerm] getName] }
    }
    return [expr {$pin eq "QN" ? [list [register_name $inst]] : "x"}]
  }
  if {![regexp {^(AND[2-5]|BUF)} [cell $inst]]} { return x }
  set leaves {}
  foreach iterm [inputs $inst] { lappend leaves {*}[and_leaves [$iterm getNet]] }
  return $leaves
}
set wanted {}
for {set i 0} {$i < 10} {incr i} { lappend wanted u_config.u_ahb_slave.register_address\[$i\] }
set address_zero {}
foreach iterm [[[[register u_config.u_ahb_slave.register_address\[0\]] findITerm QN] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set queue [list [$iterm getInst]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    set net [output_net $inst]
    if {[cell $inst] eq "NAND2x1"} {
      set leaves {}
      foreach input [inputs $inst] { lappend leaves {*}[and_leaves [$input getNet]] }
      if {[lsort $leaves] eq [lsort $wanted]} { lappend address_zero $inst }
      continue
    }
    if {![regexp {^(AND[2-5]|BUF)} [cell $inst]]} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend queue [$load getInst] }
    }
  }
}
set address_zero [lsort -unique $address_zero]
if {[llength $address_zero] != 1} { error "revision: [llength $address_zero] decodes of address 0" }
set decode [lindex $address_zero 0]
set not_id [output_net $decode]
set id_terms [list [input_net $decode A] [input_net $decode B]]
puts "revision: address 0 decoded by [$decode getName]"

set bit1 [read_data_inputs 1]
set forced [spare nand2 id_bit1 [list [dict get $bit1 term] $not_id] [list [[dict get $bit1 data] getInst]]]
rewire [dict get $bit1 data] $forced

set bit0 [read_data_inputs 0]
set id_load [spare nand3 id_load [list {*}$id_terms [[dict get $bit0 load] getNet]]]
set id_load_high [spare inv id_load_high [list $id_load]]
set cleared [spare nor2 id_bit0 [list [dict get $bit0 term] $id_load_high] [list [[dict get $bit0 data] getInst]]]
rewire [dict get $bit0 data] $cleared

# WIRES
# Every net whose pins changed loses its wires. A net left with its driver
# alone (the read-data inverters above) needs none.
set ripped 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
}
global_route -end_incremental
puts "revision: [llength $used] spares used, [dict size $touched] nets touched, $ripped had wires"

# REPORTS
set file [open $::env(BUILD_DIR)/reports/revision_spares.txt w]
puts $file "# used: instance master function x_um y_um"
foreach line $used { puts $file "used $line" }
set remaining [dict create]
dict for {name inst} $spares { dict incr remaining [[$inst getMaster] getName] }
foreach master [lsort [dict keys $remaining]] { puts $file "remaining $master [dict get $remaining $master]" }
close $file

# HAND-OVER TO THE ECO ROUTE
# The same files as the ECO stage's, so that flow/eco_route.sh routes them.
write_db $::env(BUILD_DIR)/9_eco_unrouted.odb
set names {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend names $name }
}
set file [open $::env(BUILD_DIR)/9_eco_nets.txt w]
puts -nonewline $file [join [lsort $names] "\n"]
close $file
puts "revision: [llength $names] nets handed to the ECO route"
