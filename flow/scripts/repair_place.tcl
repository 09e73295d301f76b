# Setup repair after placement

# Repair setup on the legal placement, so that the tree is built on met
# paths. The top's long crossings come out of placement unrepaired. The
# placement stage does not see SETUP_SLACK_MARGIN, so its value is repeated.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
detailed_placement
check_placement -verbose
