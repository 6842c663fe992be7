# Layout constraints of the 1.25 GHz speed grade at its function clock.
# scan_en has no case analysis here, so the router also sees the scan paths
# and repairs their hold.

set clock_period 800

source [file join [file dirname [info script]] .. hornbill_occ_common.sdc]
