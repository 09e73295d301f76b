# Repair after placement

# Keep slew and load in hand on the legal placement, then repair setup, so
# that the tree is built on met paths. The top's long crossings come out of
# placement unrepaired, and a weak gate left on a millimetre of the feeder
# strip missed setup by 0.5 ns at sign-off.
# The detailed placement step sets the kit's nominal RC again: take each
# corner's back.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose
