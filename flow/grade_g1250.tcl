# CORE CLOCK
set core_period 800                 ;# ps, 1.25 GHz

# EXTRACTION
# The stages extract as sign-off does, within 1% of its capacitance at the median net, so that the ECO repairs on
# sign-off's figures (runs/extraction.rst).
set fitted_extraction 1

# ECO
# Hold keeps 10 ps in hand, as in the released grade: the fitted extraction still reads up to 3.7 ps more hold slack
# than sign-off's on single endpoints, and the rest is kept for the port paths, whose reference register the flow and
# sign-off may choose apart. Setup keeps 5 ps, because the fitted extraction can read up to 4.5 ps more setup slack than
# sign-off's on near-critical paths.
set eco_setup_margin 5              ;# ps
