read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# Cells and macros only: nets and supply straps would hide the placement.
save_image -area $area -width 1200 \
  -display_option {Nets/* false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(PICTURE_PNG)
