# ----------------------------------------------------------------------------
# corridor_tm_950_func.sdc : functional mode of the 950 MHz revision
# ----------------------------------------------------------------------------

# The revision changes only the core clock's period. Port delays, fabric
# clock, crossings and derates are those of the base revision, so the port
# budgets keep their absolute values.
set core_period 1052.6
source constraints/corridor_tm_func.sdc
