# A revision north whose egress breaks its pin sides: egr_data[0] goes to the west half of the
# north edge and egr_credit back to the base's east edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set north [ord::dbu_to_microns [$die yMax]]
set east [ord::dbu_to_microns [$die xMax]]
set west_half [ord::dbu_to_microns [expr {[$die xMin] + [$die dx] / 4}]]

place_pin -pin_name {egr_data[0]} -layer M5 -pin_size {0.024 0.24} -location [list $west_half $north] \
  -force_to_die_boundary
place_pin -pin_name egr_credit -layer M4 -pin_size {0.24 0.024} -location [list $east 200] \
  -force_to_die_boundary
