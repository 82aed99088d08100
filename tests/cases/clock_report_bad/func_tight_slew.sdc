# Functional mode with a clock slew limit that no tree meets

source [file join [file dirname [info script]] .. .. .. constraints captiva_bq_func.sdc]

# 1 ps on every clock path
set_max_transition -clock_path 1 [all_clocks]
