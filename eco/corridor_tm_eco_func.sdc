# ----------------------------------------------------------------------------
# corridor_tm_eco_func.sdc : functional mode of the 850 MHz revision
# ----------------------------------------------------------------------------

# The revision changes only the core clock's period. Port delays, fabric
# clock, crossings and derates are those of the base revision.
set core_period 1176.4
source constraints/corridor_tm_func.sdc
