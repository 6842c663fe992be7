# Function mode of the 1.25 GHz speed grade. Only the period differs from
# the 1.125 GHz function mode; the stream budgets stay in absolute ps.

set clock_period 800

# The NPU top holds scan_en low outside test, so the scan flops take their
# functional data and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. hornbill_occ_common.sdc]
