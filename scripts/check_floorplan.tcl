set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/demod"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_scan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/5_dplace.odb"}]
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

set target_utilization 46.0
set min_channel 8.0                     ;# clear width in front of every macro pin edge
set band_step 2.16                      ;# macros sit on this grid below the core's top

set failures 0
proc item {name ok detail} {
  global failures
  puts [format "%-4s %-20s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
  if {!$ok} { incr failures }
}

proc open_block {path} {
  if {![file exists $path]} { error "$path does not exist" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc box_microns {block box} {
  return [list [microns $block [$box xMin]] [microns $block [$box yMin]] \
    [microns $block [$box xMax]] [microns $block [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

# R0 and MX keep the macro pins on the west edge, MY and R180 turn them east.
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

proc check_utilization {block} {
  global target_utilization
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set utilization [expr {100 * $used / ([microns $block [$core dx]] * [microns $block [$core dy]])}]
  item utilization [expr {abs($utilization - $target_utilization) <= 1}] \
    [format "%.2f%% of the core with scan flops, before placement (target %.0f +/- 1)" $utilization $target_utilization]
}

proc check_settings {flow_dir} {
  set channel [open [file join $flow_dir floorplan.tcl]]
  set text [read $channel]
  close $channel
  set utilization [expr {[regexp {\nset target_utilization\s+(\S+)} $text -> value] ? $value : "none"}]
  set aspect [expr {[regexp {\nset aspect\s+(\S+)} $text -> value] ? $value : "none"}]
  item floorplan_settings [expr {$utilization eq "0.46" && $aspect eq "1.5"}] \
    "floorplan.tcl sizes the core at utilization $utilization and aspect $aspect (targets 0.46 and 1.5)"
}

proc check_outline {block} {
  set die [$block getDieArea]
  set width [microns $block [$die dx]]
  set height [microns $block [$die dy]]
  set ratio [expr {$width / $height}]
  item aspect [expr {abs($ratio / 1.5 - 1) <= 0.005}] \
    [format "die %.3f x %.3f um, width over height %.4f (target 1.5, long side east-west)" $width $height $ratio]
}

proc check_macros {block} {
  global min_channel band_step
  set core [box_microns $block [$block getCoreArea]]
  lassign $core core_left core_bottom core_right core_top

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set unplaced {}
  foreach inst $macros {
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
  }
  item macro_count [expr {[llength $macros] == 10 && ![llength $unplaced]}] \
    "[llength $macros] macros, unplaced: [expr {[llength $unplaced] ? $unplaced : "none"}]"

  # North band
  set deepest 0.0
  set outside {}
  foreach inst $macros {
    lassign [box_microns $block [$inst getBBox]] x0 y0 x1 y1
    set deepest [expr {max($deepest, $y1 - $y0)}]
    if {$core_top - $y1 > $band_step + 0.001 || $y1 > $core_top || $x0 < $core_left || $x1 > $core_right} {
      lappend outside [$inst getName]
    }
  }
  item north_band [expr {![llength $outside] && [llength $macros]}] \
    [format "top edges within %.2f um of the core's top; outside: %s" $band_step \
      [expr {[llength $outside] ? $outside : "none"}]]

  # West to east: context, window store, traceback
  set groups {context u_context.* window u_window_store.* traceback u_traceback.*}
  set spans {}
  foreach {group pattern} $groups {
    set lefts {}
    set rights {}
    foreach inst $macros {
      if {![string match $pattern [$inst getName]]} continue
      lassign [box_microns $block [$inst getBBox]] x0 y0 x1 y1
      lappend lefts $x0
      lappend rights $x1
    }
    if {![llength $lefts]} {
      lappend spans [list $group {} {}]
    } else {
      lappend spans [list $group [tcl::mathfunc::min {*}$lefts] [tcl::mathfunc::max {*}$rights]]
    }
  }
  lassign $spans context window traceback
  set ordered [expr {[lindex $context 2] ne "" && [lindex $window 1] ne "" && [lindex $traceback 1] ne ""
    && [lindex $context 2] <= [lindex $window 1] && [lindex $window 2] <= [lindex $traceback 1]}]
  item macro_groups $ordered \
    [format "context %s, window store %s, traceback %s (um, west to east)" \
      [lrange $context 1 2] [lrange $window 1 2] [lrange $traceback 1 2]]

  # Pin edges face a clear channel that a soft blockage keeps for the hold buffers
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [box_microns $block [$blockage getBBox]] }
  }
  set bad_channel {}
  set bad_keepout {}
  foreach inst $macros {
    lassign [box_microns $block [$inst getBBox]] x0 y0 x1 y1
    if {[pin_side $inst] eq "west"} {
      set front [list [expr {$x0 - $min_channel}] $y0 $x0 $y1]
    } else {
      set front [list $x1 $y0 [expr {$x1 + $min_channel}] $y1]
    }
    set clear [contains $core $front]
    foreach other $macros {
      if {$other ne $inst && [overlaps $front [box_microns $block [$other getBBox]]]} { set clear 0 }
    }
    if {!$clear} { lappend bad_channel "[$inst getName] [$inst getOrient]" }
    set kept 0
    foreach box $soft {
      if {[contains $box $front]} { set kept 1 }
    }
    if {!$kept} { lappend bad_keepout [$inst getName] }
  }
  item pin_edges [expr {![llength $bad_channel] && [llength $macros]}] \
    [format "every pin edge faces %.0f um of clear channel; blocked: %s" $min_channel \
      [expr {[llength $bad_channel] ? $bad_channel : "none"}]]
  item channel_keepouts [expr {![llength $bad_keepout] && [llength $macros]}] \
    "soft placement blockage in front of every pin edge; missing: [expr {[llength $bad_keepout] ? $bad_keepout : "none"}]"

  # Facing pairs: the two front macros and each bank-0 and bank-1 window pair
  set pairs {
    u_context.u_front_ram0.u_macro u_context.u_front_ram1.u_macro
    u_window_store.u_bank0_ram0.u_macro u_window_store.u_bank1_ram0.u_macro
    u_window_store.u_bank0_ram1.u_macro u_window_store.u_bank1_ram1.u_macro
    u_window_store.u_bank0_ram2.u_macro u_window_store.u_bank1_ram2.u_macro
  }
  set bad_pairs {}
  foreach {first second} $pairs {
    set a [$block findInst $first]
    set b [$block findInst $second]
    if {$a eq "NULL" || $b eq "NULL"} {
      lappend bad_pairs "$first/$second missing"
      continue
    }
    lassign [box_microns $block [$a getBBox]] ax0 ay0 ax1 ay1
    lassign [box_microns $block [$b getBBox]] bx0 by0 bx1 by1
    if {$ax1 <= $bx0} {
      set facing [expr {[pin_side $a] eq "east" && [pin_side $b] eq "west" && $bx0 - $ax1 <= 3 * $min_channel}]
    } else {
      set facing [expr {[pin_side $a] eq "west" && [pin_side $b] eq "east" && $ax0 - $bx1 <= 3 * $min_channel}]
    }
    if {!$facing} { lappend bad_pairs "$first/$second" }
  }
  item facing_pairs [expr {![llength $bad_pairs]}] \
    "front pair and three bank-0/bank-1 window pairs share one channel; not facing: [expr {[llength $bad_pairs] ? $bad_pairs : "none"}]"
}

proc check_pins {block} {
  set die [box_microns $block [$block getDieArea]]
  lassign $die die_left die_bottom die_right die_top
  set height [expr {$die_top - $die_bottom}]
  set sides {
    west  {core_clk core_rst_n sample_*}
    east  {frame_*}
    south {fabric_clk fabric_rst_n ahb_* irq scan_*}
  }
  set wrong {}
  set north {}
  set off_middle {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set expected $side }
      }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend wrong "$name (no pin)"
      continue
    }
    foreach pin $pins {
      lassign [box_microns $block [$pin getBBox]] x0 y0 x1 y1
      if {$y1 >= $die_top} {
        set side north
      } elseif {$y0 <= $die_bottom} {
        set side south
      } elseif {$x0 <= $die_left} {
        set side west
      } elseif {$x1 >= $die_right} {
        set side east
      } else {
        set side inside
      }
      if {$side eq "north"} { lappend north $name }
      if {$side ne $expected} { lappend wrong "$name ($side, expected [expr {$expected eq "" ? "none" : $expected}])" }
      set middle [expr {(($y0 + $y1) / 2 - $die_bottom) / $height}]
      if {$expected eq "west" && ($middle < 0.35 || $middle > 0.65)} { lappend off_middle $name }
    }
  }
  item pin_sides [expr {![llength $wrong]}] \
    "samples and core clock west, frames east, AHB-Lite, fabric clock, irq and scan south; wrong: [expr {[llength $wrong] ? [lrange $wrong 0 9] : "none"}]"
  item west_mid_height [expr {![llength $off_middle]}] \
    "west pins within 35-65% of the height; outside: [expr {[llength $off_middle] ? [lrange $off_middle 0 9] : "none"}]"
  item no_north_pins [expr {![llength $north]}] "pins on the north edge: [expr {[llength $north] ? [lrange $north 0 9] : "none"}]"
}

proc layer_number {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { error "layer $name is not in the technology" }
  return [$layer getRoutingLevel]
}

proc check_layers {block flow_dir} {
  set tech [[$block getDataBase] getTech]
  set top_level [layer_number $tech M7]

  # Flow settings: every set_routing_layers in the flow ends at M7 or below
  set settings {}
  set too_high {}
  foreach file [lsort [glob -directory $flow_dir *.tcl]] {
    set text [read [set channel [open $file]]]
    close $channel
    foreach line [split $text \n] {
      if {![string match *set_routing_layers* $line]} continue
      foreach {match range} [regexp -all -inline -- {-(?:signal|clock)\s+(\S+)} $line] {
        lappend settings "[file tail $file]:$range"
        if {![regexp {^(M\d)-(M\d)$} $range -> low high] || [layer_number $tech $high] > $top_level} {
          lappend too_high "[file tail $file]:$range"
        }
      }
    }
  }

  # Database: no pin or supply shape above M7 (signal wires come after this stage)
  set above {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above "pin [$bterm getName]" }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend above "supply [$net getName]" }
      }
    }
  }
  item routing_layers [expr {[llength $settings] && ![llength $too_high] && ![llength $above]}] \
    "flow settings [join $settings {, }]; above M7: [expr {[llength $too_high] + [llength $above] ? [lrange [concat $too_high $above] 0 5] : "none"}]"
}

proc check_reserved_tracks {block} {
  set tech [[$block getDataBase] getTech]
  set m7 [$tech findLayer M7]
  set grid [$block findTrackGrid $m7]
  lassign [$grid getGridPatternX 0] first count pitch
  set reserved_pitch [expr {3 * $pitch}]
  set half [expr {[$m7 getWidth] / 2}]
  set inset 1                           ;# obstructions stand 1 nm inside the wire's edges
  set die [$block getDieArea]

  set covers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend covers [list [$box xMin] [$box xMax]]
    }
  }
  set covers [lsort -integer -index 0 $covers]

  set tracks 0
  set open {}
  set index 0
  for {set x $first} {$x < [$die xMax]} {incr x $reserved_pitch} {
    incr tracks
    while {$index < [llength $covers] && [lindex $covers $index 1] < $x + $half - $inset} { incr index }
    if {$index >= [llength $covers] || [lindex $covers $index 0] > $x - $half + $inset} {
      lappend open [format %.3f [microns $block $x]]
    }
  }
  item m7_reserved_blocked [expr {$tracks > 0 && ![llength $open]}] \
    "[expr {$tracks - [llength $open]}] of $tracks reserved M7 tracks blocked over the die height; open at x: [expr {[llength $open] ? [lrange $open 0 5] : "none"}]"

  # Our own M7 shapes keep off the reserved tracks
  set hits {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m7} continue
        set step [expr {int(floor(double([$box xMin] - $half - $first) / $reserved_pitch)) + 1}]
        if {$first + $step * $reserved_pitch < [$box xMax] + $half} {
          lappend hits "[$net getName]@[format %.3f [microns $block [$box xMin]]]"
        }
      }
    }
  }
  item m7_straps_free [expr {![llength $hits]}] \
    "M7 supply shapes on reserved tracks: [expr {[llength $hits] ? "[llength $hits], e.g. [lrange $hits 0 3]" : "none"}]"
}

if {[catch {
  check_settings $flow_dir
  check_utilization [open_block $floorplan_db]
  set placed [open_block $placed_db]
  check_outline $placed
  check_macros $placed
  check_pins $placed
  check_layers $placed $flow_dir
  check_reserved_tracks $placed
} message]} {
  puts "MISS check could not run: $message"
  exit 1
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures item(s)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
