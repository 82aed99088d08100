# View check case, scan shift mode

set core_period 10000
set apb_period 10000
set stream_budget 5000
set group_budget 5000
set apb_budget 5000

source [file join [file dirname [info script]] common.sdc]
