# Captiva-BQ scan shift mode

# The tester drives both clocks at 100 MHz in one phase, so paths between
# them are timed as synchronous and need no exception.
set core_period 10000
set apb_period 10000
set scan_enable 1
set stream_budget 5000
set group_budget 5000
set apb_budget 5000

source [file join [file dirname [info script]] captiva_bq_common.sdc]
