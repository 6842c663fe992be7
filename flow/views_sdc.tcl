# Constraints for the timing views

# The build passes the function-mode period of the configuration's own mode
# SDC in VIEW_CLOCK_PERIOD.
set clock_period $::env(VIEW_CLOCK_PERIOD)

# The timing model can count the clock port's driving cell into every arc, so
# the common file's set_driving_cell is skipped here. scan_en has no case
# analysis, which keeps the scan inputs' checks in the views.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source $::env(FLOW_ROOT)/constraints/hornbill_occ_common.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
