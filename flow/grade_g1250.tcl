# CORE CLOCK
set core_period 800                 ;# ps, 1.25 GHz
