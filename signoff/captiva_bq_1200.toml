# Captiva-BQ sign-off at the 1200 MHz speed grade
include = ["signoff/captiva_bq_1200.limits.toml", "signoff/captiva_bq.sources.toml", "signoff/captiva_bq.layout.toml", "signoff/captiva_bq.design.toml"]
name = "captiva_bq_1200"
design = "designs/captiva_bq_1200.json"

# Both grades read the same constraints: in the functional mode SPEED_GRADE picks the core
# period (constraints/captiva_bq_grades.sdc); scan shift is the same at both grades.
[[mode]]
name = "func"
sdc = ["constraints/captiva_bq_func.sdc"]
vars = { SPEED_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/captiva_bq_shift.sdc"]
