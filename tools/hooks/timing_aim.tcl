# REPAIR AIM
# The core has about three times the cells' area free, so repair may spend
# area on speed: far from the target, 1% of the period is worth 20% of area,
# and the ends within reach are closed even where the worst is not. Port
# buffers stay, with the inputs' buffers at their pins.
set_opt_config -area_per_period 20 -close_reachable 1 -keep_port_buffers 1
