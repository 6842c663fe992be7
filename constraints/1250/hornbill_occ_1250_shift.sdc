# Scan shift mode of the 1.25 GHz speed grade: 100 MHz on the core clock
# port, as in the 1.125 GHz grade.

set clock_period 10000

# The tester holds scan_en high for the whole shift, so only the chains are
# timed and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] .. hornbill_occ_common.sdc]
