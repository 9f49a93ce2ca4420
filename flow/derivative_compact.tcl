# OUTLINE
# A die of at most 40,000 um2 at 1.2:1 in place of the 54% starting utilization of the RTL freeze (doc/plan.rst,
# compact derivative). 3,976 sites by 660 rows with the released core margin give a die of 219.024 x 182.520 um.
set frozen_core {214.704 178.200}
set die_area_limit 40000.0          ;# um2
# The starting utilization follows from the die. The checks hold the placed and routed design to this figure, with
# the same room for the clock tree and repair as the released outline.
set core_utilization 0.65

# REGIONS
# The bank rows keep their released width, so the side columns give their width to the spine, and the fill band is
# cut to what the fill writer and its pins need.
set side_column 2.16
set fill_band 7.56                  ;# core's north edge to the top of the bank field, on the macro step

# PLACEMENT
set place_density 0.70

# CLOCK TREE
set clock_roots_at_pins 1
