set corner $::env(VIEWS_CORNER)
set stage $::env(DB_STAGE)
set views_dir $::env(VIEWS_DIR)
set model [expr {[info exists ::env(CHECKED_LIB)] ? $::env(CHECKED_LIB) : "$views_dir/demod_$corner.lib"}]
set model_sdc $views_dir/demod_${corner}_model.sdc
set tolerance 2.0                       ;# ps between the model and the flat timing

set input_ports {sample_tdata[0] sample_tvalid core_rst_n frame_tready ahb_haddr[2] ahb_hwdata[0] ahb_hsel}
set output_ports {sample_tready frame_tdata[0] frame_tvalid frame_tlast ahb_hrdata[0] ahb_hreadyout irq}
set clock_ports {core_clk fabric_clk}

set failures 0
proc item {name ok detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
  if {!$ok} { incr failures }
}

# LIBERTY TEXT
# The model's layout is regular. A pin group opens at four spaces and closes
# at the first line that holds only a brace at that depth.
proc pin_group {text name} {
  set start [string first "\n    pin(\"$name\") \{" $text]
  if {$start < 0} { error "$name is not in the model" }
  set end [string first "\n    \}" $text [expr {$start + 1}]]
  return [string range $text $start $end]
}

proc timing_groups {pin_text} {
  set starts {}
  foreach match [regexp -all -inline -indices {timing\(\) \{} $pin_text] {
    lappend starts [lindex $match 0]
  }
  lappend starts [string length $pin_text]
  set groups {}
  foreach start [lrange $starts 0 end-1] next [lrange $starts 1 end] {
    lappend groups [string range $pin_text $start [expr {$next - 1}]]
  }
  return $groups
}

proc group_value {group attribute} {
  if {![regexp "$attribute : \"?(\[^\";\]+)\"?;" $group -> value]} { return "" }
  return $value
}

# {index values} of a table such as cell_rise or rise_constraint
proc group_table {group table} {
  if {![regexp "$table\\(\[^)\]*\\) \\{(\[^\}\]*)\\}" $group -> body]} { return "" }
  set index {}
  regexp {index_1\("([^"]*)"\)} $body -> index
  regexp {values\("([^"]*)"\)} $body -> values
  return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
}

# Linear between the two index points around the load, and beyond the ends
# along the nearest segment.
proc table_at {table load} {
  lassign $table index values
  if {[llength $index] < 2} { return [lindex $values 0] }
  set i [expr {[llength $index] - 2}]
  for {set k 0} {$k < [llength $index] - 1} {incr k} {
    if {$load <= [lindex $index [expr {$k + 1}]]} {
      set i $k
      break
    }
  }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The model gives each output pin the capacitance of its wire inside the
# block, and a timing session at the top adds that pin capacitance to the
# load of the net it drives: with the slow model of run 006 alone in a
# one-instance top and no external load, OpenSTA timed frame_tdata[0] with
# 1.25 fF, the model pin's capacitance. The flat timing here has no external
# load either, so a clock-to-output table is read at that capacitance.
proc pin_load {text port} {
  set pin_text [pin_group $text $port]
  set first [string first "timing() \{" $pin_text]
  if {$first < 0} { set first [string length $pin_text] }
  if {![regexp {capacitance : ([0-9.]+);} [string range $pin_text 0 $first] -> cap]} {
    error "$port has no pin capacitance in the model"
  }
  return $cap
}

proc model_value {text port kind rf} {
  set groups [timing_groups [pin_group $text $port]]
  foreach group $groups {
    set type [group_value $group timing_type]
    switch $kind {
      setup { if {$type ne "setup_rising"} continue }
      hold { if {$type ne "hold_rising"} continue }
      output { if {$type ne "rising_edge"} continue }
      tree_min { if {$type ne "min_clock_tree_path"} continue }
      tree_max { if {$type ne "max_clock_tree_path"} continue }
    }
    if {$kind in {setup hold}} {
      set table [group_table $group ${rf}_constraint]
      set load 0.0
    } else {
      set table [group_table $group cell_$rf]
      set load [expr {$kind eq "output" ? [pin_load $text $port] : 0.0}]
    }
    if {$table eq ""} continue
    return [table_at $table $load]
  }
  return ""
}

# FLAT TIMING
# The values are formed as write_timing_model forms them. An input's setup
# value is the data delay from the port plus the check, less the capture
# clock's latency, and its hold value is that latency less the data delay,
# plus the check. An output's value is its arrival after the launching edge,
# which is at time zero for both clocks.
proc flat_value {port kind rf} {
  switch $kind {
    setup { set ends [find_timing_paths -${rf}_from [get_ports $port] -path_delay max] }
    hold { set ends [find_timing_paths -${rf}_from [get_ports $port] -path_delay min] }
    output { set ends [find_timing_paths -${rf}_to [get_ports $port] -path_delay max] }
    output_min { set ends [find_timing_paths -${rf}_to [get_ports $port] -path_delay min] }
  }
  set end [lindex $ends 0]
  if {$end eq ""} { return "" }
  set path [$end path]
  set data [expr {[$path arrival] - [[$path start_path] arrival]}]
  switch $kind {
    setup { set value [expr {$data + [$end margin] - [$end target_clk_delay]}] }
    hold { set value [expr {[$end target_clk_delay] - $data + [$end margin]}] }
    default { set value [$path arrival] }
  }
  return [sta::time_sta_ui $value]
}

proc flat_latency {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks $clock]
  set text [sta::redirect_string_end]
  if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text -> low high]} {
    error "no latency line in report_clock_latency for $clock"
  }
  return [list $low $high]
}

proc flat_values {} {
  global input_ports output_ports clock_ports
  set values [dict create]
  foreach port $input_ports {
    foreach kind {setup hold} {
      foreach rf {rise fall} { dict set values $port,$kind,$rf [flat_value $port $kind $rf] }
    }
  }
  foreach port $output_ports {
    foreach kind {output output_min} {
      foreach rf {rise fall} { dict set values $port,$kind,$rf [flat_value $port $kind $rf] }
    }
  }
  foreach clock $clock_ports {
    lassign [flat_latency $clock] low high
    dict set values $clock,tree_min,rise $low
    dict set values $clock,tree_max,rise $high
  }
  return $values
}

proc check_liberty {} {
  global corner stage model model_sdc tolerance input_ports output_ports clock_ports

  foreach file [list $::env(VIEWS_DB) $model $model_sdc] {
    if {![file exists $file]} { error "$file does not exist" }
  }
  set channel [open $model]
  set text [read $channel]
  close $channel

  # SESSION OF THE MODEL
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach file $::env(VIEWS_LIB_FILES) {
    read_liberty $file
  }
  read_db $::env(VIEWS_DB)
  source [file join [file dirname [info script]] .. flow views_stage.tcl]
  check_stage $stage
  if {$stage eq "routed"} {
    read_spef $::env(VIEWS_SPEF)
    set ::clock_tree_built 1
    read_sdc $model_sdc
  } else {
    read_sdc $model_sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }

  # The model carries no derate, so it is held to the flat timing without
  # one. The derated figure shows the on-chip variation that the top must
  # add for the paths inside the block.
  set derated [flat_values]
  unset_timing_derate
  set plain [flat_values]

  puts [format "%-18s %-10s %-4s %10s %10s %10s %8s" port check edge derated flat liberty diff]
  set rows {}
  foreach port $input_ports { foreach kind {setup hold} { foreach rf {rise fall} { lappend rows [list $port $kind $rf] } } }
  foreach port $output_ports { foreach rf {rise fall} { lappend rows [list $port output $rf] } }
  foreach clock $clock_ports { foreach kind {tree_min tree_max} { lappend rows [list $clock $kind rise] } }
  foreach row $rows {
    lassign $row port kind rf
    set flat [dict get $plain $port,$kind,$rf]
    set ocv [dict get $derated $port,$kind,$rf]
    set lib [model_value $text $port $kind $rf]
    if {$flat eq "" || $lib eq ""} {
      item "$port $kind $rf" 0 "flat '$flat', liberty '$lib': a side has no value"
      continue
    }
    set diff [expr {$lib - $flat}]
    puts [format "%-18s %-10s %-4s %10.2f %10.2f %10.2f %8.2f" $port $kind $rf $ocv $flat $lib $diff]
    if {abs($diff) > $tolerance} {
      item "$port $kind $rf" 0 [format "liberty %.2f ps against flat %.2f ps" $lib $flat]
    }
  }

  # The model has one clock-to-output table, the latest arrival. A hold check
  # at the top sees that time, so it is late by the spread below.
  puts "\nClock-to-output spread, flat earliest against the model's only table:"
  foreach port $output_ports {
    foreach rf {rise fall} {
      set early [dict get $plain $port,output_min,$rf]
      set lib [model_value $text $port output $rf]
      if {$early ne "" && $lib ne ""} {
        puts [format "  %-18s %-4s earliest %9.2f  liberty %9.2f  spread %8.2f" $port $rf $early $lib [expr {$lib - $early}]]
      }
    }
  }
}

if {[catch check_liberty message]} {
  puts "MISS check could not run: $message"
  exit 1
}

if {$failures} {
  puts "LIBERTY CHECK FAILED at corner $corner: $failures item(s)"
  exit 1
}
puts "LIBERTY CHECK PASSED at corner $corner"
exit 0
