# Power pricing of the router

# Price power beside area from global placement on
# At a weight of 1 the placer lines registers up for their clock, which shortened the clock tree's wire by 14%
# (runs/19-recovery.rst). The router keeps the setting in the database, so the clock tree and the repairs
# after placement price power too.
set_opt_config -area_per_power 1
