# View check case speed grades

set speed_grade $::env(SPEED_GRADE)
switch -- $speed_grade {
  1067 { set grade_period 937 }
  1200 { set grade_period 833 }
  default { error "view check case: unknown speed grade '$speed_grade'" }
}
