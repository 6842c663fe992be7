# Layout constraints of the 1.25 GHz speed grade at its function clock.
# scan_en has no case analysis here, so the router also sees the scan paths
# and repairs their hold.

set clock_period 800

source [file join [file dirname [info script]] .. hornbill_occ_common.sdc]

# scan_en's paths to the scan flops' and clock gates' SE pins are never
# timed at this clock in sign-off: the function mode holds scan_en at 0 by
# case analysis, and the shift mode times those paths at its 10 ns clock
# against scan_en's half-period budget of 5 ns. With the common file's half
# period outside (400 ps here), those paths through the 8,400-load scan_en
# tree missed by about 100 ps on the placement and made the setup repair
# take the whole clock as out of reach (RSZ-9960), which left function
# paths unrepaired. Here scan_en gets the whole period; its minimum delay
# of 0 stays, so hold is still repaired on it.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
