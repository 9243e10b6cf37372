# settings of revision B's placement repairs
# revision B keeps revision A's logic (the sign-off's frozen logic item): its repairs may size, buffer and copy
# gates, but may not swap pins or rebuild cones. The setting is stored in the database, so that the clock tree,
# routing and ECO stages of revision B hold to it too; in R18's first layout the routed repair rebuilt 496 cones.
source tools/place_settings.tcl
set_opt_config -keep_logic 1
