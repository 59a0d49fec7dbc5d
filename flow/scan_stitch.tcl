read_db $::env(BUILD_DIR)/4_gplace.odb

set block [ord::get_db_block]
set core [$block getCoreArea]

# CLOCK DOMAINS
# A flop belongs to the clock port found by walking back from its CLK pin
# through clock gates and buffers.
proc clock_port {net} {
  global clock_port_of
  if {![info exists clock_port_of($net)]} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set clock_port_of($net) [[lindex $ports 0] getName]
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "clock net [$net getName] has no driver"
      }
      set inst [$driver getInst]
      set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
      set clock_port_of($net) [clock_port [[$inst findITerm $input] getNet]]
    }
  }
  return $clock_port_of($net)
}

# Scan flops by position
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [clock_port [[$inst findITerm CLK] getNet]]]
}
set flops [lsort -integer -index 1 $flops]

# CHAIN ORDER
# Each chain takes a vertical slice of equal flop count, west to east. It
# climbs the west half of its slice and comes down the east half in serpentine
# bands of eight rows, so both its ends lie near the scan pins on the south edge.
proc serpentine {flops height upward} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $height}] $flop
  }
  set order {}
  set eastward 1
  foreach band [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $band]]
    lappend order {*}[expr {$eastward ? $row : [lreverse $row]}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Flops of one clock domain stay together, so a chain changes domain only once
# for each further domain in its slice. A synchronizer's first stage must feed
# its second stage alone, so none is left last in its group, where it would
# drive a lockup latch or a scan-out port: the group's last other flop moves
# behind it.
proc first_stage {flop} {
  return [string match {*u_*sync.first_stage*} [[lindex $flop 0] getName]]
}

proc chain_order {slice height} {
  set half [expr {[llength $slice] / 2}]
  set order [concat [serpentine [lrange $slice 0 [expr {$half - 1}]] $height 1] \
    [serpentine [lrange $slice $half end] $height 0]]
  set groups {}
  foreach flop $order {
    dict lappend groups [lindex $flop 3] $flop
  }
  set order {}
  dict for {domain members} $groups {
    set index [llength $members]
    while {[incr index -1] >= 0 && [first_stage [lindex $members $index]]} {}
    if {$index < 0} {
      error "every $domain flop of a slice is a synchronizer's first stage"
    }
    lappend order {*}[lreplace $members $index $index] [lindex $members $index]
  }
  return $order
}

# NEW CELLS
# A new cell goes on the site grid and in the row of the cell it serves,
# in that row's orientation. Detailed placement removes the overlap.
set site [[lindex [$block getRows] 0] getSite]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

set added {}
proc place_beside {inst anchor} {
  global core site row_orient added
  lappend added $inst
  set box [$anchor getBBox]
  set x [expr {min([$box xMax], [$core xMax] - [[$inst getMaster] getWidth]) - [$core xMin]}]
  set y [expr {max([$box yMin] - [$core yMin], 0)}]
  set x [expr {[$core xMin] + $x / [$site getWidth] * [$site getWidth]}]
  set y [expr {[$core yMin] + $y / [$site getHeight] * [$site getHeight]}]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# TIE ON SCAN OUT
# Synthesis drives each scan_out bit from a tie cell through buffers. They
# are removed back to the first net that feeds anything else.
proc remove_tie {port_net} {
  set net $port_net
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master] || [llength [$net getITerms]] > 1} {
      error "[$port_net getName] is driven by $master [$inst getName], not by a tie alone"
    }
    set input [expr {[string match BUF* $master] ? [[$inst findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    if {$net ne $port_net} {
      odb::dbNet_destroy $net
    }
    if {$input eq "NULL" || [llength [$input getITerms]] > 1 || [llength [$input getBTerms]]} break
    set net $input
  }
}

# STITCH
# A lockup latch takes the clock net of the flop that launches into it. It is
# open while that clock is low, so a value launched on one shift edge leaves
# it half a period later, and the other domain's tree may run that much late.
set height [expr {8 * [$site getHeight]}]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
# The scan inputs take a hold buffer rather than a plain one. Later stages
# repair hold in functional mode only, where every scan input is timed on
# core_clk; in shift mode scan_in[4] is timed on fabric_clk, so nothing
# repairs it there. With BUFx2 it kept 4.6 ps of hold slack at FF after the
# clock tree (placement parasitics), less than the 10 to 17 ps that
# extraction took from such paths in run 006. HB4xp67 adds about 18 ps at FF
# (30 against 12 ps into a light load); the shift period is 10 ns.
set buffer_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set chain_count 10
set start 0
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set end [expr {($k + 1) * [llength $flops] / $chain_count}]
  set order [chain_order [lrange $flops $start [expr {$end - 1}]] $height]
  set start $end

  # A buffer beside the first flop takes the port, so that every scan input
  # meets a buffer before any logic (run 006 left three ports without one)
  # and the port's wire is not loaded by the flop's pin alone.
  set port_net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$k]
  [$in_buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block scan_in_buffered_$k]
  [$in_buffer findITerm Y] connect $net
  place_beside $in_buffer [lindex [lindex $order 0] 0]
  set previous {}
  set changes 0
  set wire 0
  foreach flop $order {
    lassign $flop inst x y domain
    if {[llength $previous]} {
      lassign $previous launch previous_x previous_y previous_domain
      set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
      if {$domain ne $previous_domain} {
        set latch [odb::dbInst_create $block $latch_master scan_lockup_${k}_[incr changes]]
        [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block [$latch getName]_q]
        [$latch findITerm Q] connect $net
        place_beside $latch $launch
      }
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $flop
  }

  # A buffer beside the last flop drives the port, so that the flop's own
  # functional net does not carry the wire to the pin.
  set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  remove_tie $port_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  place_beside $buffer [lindex $previous 0]

  incr lockups $changes
  puts [format "Scan chain %d: %d flops, %d lockup latches, %.0f um between flops" \
    $k [llength $order] $changes [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
}
puts "Scan chains: $chain_count chains of [llength $flops] flops, $lockups lockup latches"

# SUPPLIES
global_connect
foreach inst $added {
  foreach pin {VDD VSS} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      error "[$inst getName]/$pin is not connected"
    }
  }
}

write_db $::env(BUILD_DIR)/4_scan.odb
