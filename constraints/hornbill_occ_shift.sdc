# Scan shift at 100 MHz on the core clock port.

set clock_period 10000

# scan_en is left free, with the half-period budget of the reset and scan
# inputs in the common file, so this mode times every register and scan port.
# Holding it at 1 by case analysis leaves each clock gate's rising edge
# disabled in the timer (the ICG's default arc gives way to its conditional
# one), and some 3,300 registers behind the gates untimed. Holding only the scan
# flops' SE pins would leave scan_en's own tree untimed. Free, scan_en's setup
# and hold into every SE pin are timed against that budget, and the
# functional paths at the shift clock, whose hold is the function mode's.

source [file join [file dirname [info script]] hornbill_occ_common.sdc]
