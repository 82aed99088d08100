# Captiva-BQ speed grades
#
# The one place that gives the core clock period of each speed grade, in ps:
#   1067  1.067 GHz, 0.937 ns, the configuration captiva_bq
#   1200  1.2 GHz, 0.833 ns (one eighth of 9,600 MT/s), the configuration captiva_bq_1200
# The grade comes from SPEED_GRADE, a Tcl variable or an environment variable, which
# each sign-off configuration sets for its modes. Without it the constraints are the
# faster grade's, which the layout is closed against.
if {[info exists SPEED_GRADE]} {
  set speed_grade $SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
  set speed_grade $::env(SPEED_GRADE)
} else {
  set speed_grade 1200
}
switch -- $speed_grade {
  1067 { set grade_period 937 }
  1200 { set grade_period 833 }
  default { error "captiva_bq: unknown speed grade '$speed_grade', expected 1067 or 1200" }
}
