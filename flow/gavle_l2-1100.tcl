# layout settings of the 1.1 GHz speed grade (level gavle_l2-1100), read after the base's (flow/settings.tcl)
# The grade keeps the base's outline, pins, macro places, power grid and starting utilization. What it changes,
# and the report that shows why, stands below.
