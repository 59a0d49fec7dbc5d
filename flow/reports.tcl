# AREA AND VT MIX
report_design_area
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr total
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
puts [format "SLVT share: %d of %d cells (%.1f%%)" $slvt $total [expr {100.0 * $slvt / max($total, 1)}]]

# TIMING AT THE SLOW CORNER
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
