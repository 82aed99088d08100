# Captiva-BQ sign-off of the compact derivative, at the 1067 MHz speed grade
include = ["signoff/captiva_bq_compact.limits.toml", "signoff/captiva_bq_compact.sources.toml",
  "signoff/captiva_bq_compact.layout.toml", "signoff/captiva_bq.design.toml"]
name = "captiva_bq_compact"
design = "design.json"

# The derivative reads the block's constraints: in the functional mode SPEED_GRADE picks the
# 1.067 GHz period (constraints/captiva_bq_grades.sdc); scan shift is the same at every grade.
[[mode]]
name = "func"
sdc = ["constraints/captiva_bq_func.sdc"]
vars = { SPEED_GRADE = "1067" }

[[mode]]
name = "shift"
sdc = ["constraints/captiva_bq_shift.sdc"]
