# Constraints for the timing views

set clock_period 889

# The timing model can count the clock port's driving cell into every arc, so
# the common file's set_driving_cell is skipped here. scan_en has no case
# analysis, which keeps the scan inputs' checks in the views.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source $::env(FLOW_ROOT)/constraints/hornbill_occ_common.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
