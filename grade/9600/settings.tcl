# routing
# The grade's RTL already holds both revisions, so its top keeps setup only for the sign-off
# extraction, as the slice does, and not the 90 ps that ECO 1 needs on the base's router.
set top_routed_setup_margin 20

# threshold voltages after routing
# Flat timing reads the top's outputs against a reference register of all five levels, about
# 11 ps earlier at SS than the top's own, so the top keeps more than the slice's 10 ps.
set top_power_setup_floor 20.0
