# View check case, functional mode

set core_period 937
set apb_period 10000
set stream_budget 420
set group_budget 610
set apb_budget 5000

source [file join [file dirname [info script]] common.sdc]
