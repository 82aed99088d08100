# View check case, functional mode

source [file join [file dirname [info script]] grades.sdc]
set core_period $grade_period
set apb_period 10000
set stream_budget 420
set group_budget 610
set apb_budget 5000

source [file join [file dirname [info script]] common.sdc]
