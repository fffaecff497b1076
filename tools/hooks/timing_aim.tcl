# REPAIR AIM
# The core has about three times the cells' area free, so repair may spend
# area on speed: far from the target, 1% of the period is worth 20% of area,
# and the ends within reach are closed even where the worst is not.
set_opt_config -area_per_period 20 -close_reachable 1
