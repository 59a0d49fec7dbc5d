read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# Signal and clock wires over the cells. Fill cells and the supply grid are
# left out, so the wires stay readable at this size.
save_image -area $area -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option {Misc/Instances/Pins false} \
  $::env(PICTURE_PNG)
exit
