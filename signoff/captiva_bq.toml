# Captiva-BQ sign-off at the 1067 MHz speed grade
include = ["signoff/captiva_bq.limits.toml", "signoff/captiva_bq.sources.toml", "signoff/captiva_bq.layout.toml", "signoff/captiva_bq.design.toml"]
design = "design.json"

# Both grades read the same constraints: in the functional mode SPEED_GRADE picks the core
# period (constraints/captiva_bq_grades.sdc); scan shift is the same at both grades.
[[mode]]
name = "func"
sdc = ["constraints/captiva_bq_func.sdc"]
vars = { SPEED_GRADE = "1067" }

[[mode]]
name = "shift"
sdc = ["constraints/captiva_bq_shift.sdc"]
