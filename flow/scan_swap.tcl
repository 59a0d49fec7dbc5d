read_db $::env(BUILD_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# SDFH has two pins more than DFFHQN, so swapMaster refuses it. Each flop is
# rebuilt under its own name on the same CLK, D and QN nets instead.
# SI takes the flop's own QN until the chains are stitched after global
# placement, because an open SI is an unconstrained endpoint and stops
# placement. That load is close to the one the chain gives it.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# CHECK
set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops have no scan twin, e.g. [lrange $plain 0 4]"
}
puts "Scan swap: $swapped flops replaced by SDFH, scan_en has [llength [$scan_enable getITerms]] loads"

write_db $::env(BUILD_DIR)/2_scan.odb
