# Top: figures of the memory controllers' speed grade

# Pick the grade
# The full-rate sources memK_hi_clk, and the partitions' ch_clk behind their switches, run at the memory controllers' clock. The base grade is LPDDR5X-8533 (1066.7 MHz). A flow run sets SPEED_GRADE in its environment, and a sign-off mode as one of its variables, to build another grade.
if {[info exists ::SPEED_GRADE]} {
  set speed_grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ne ""} {
  set speed_grade $::env(SPEED_GRADE)
} else {
  set speed_grade 8533
}

# Set the full rate's figures
# Period, setup uncertainty (3% of the period) and the memory port budget (40% of the period) come from the specification.
switch -- $speed_grade {
  8533 {
    set full_period 937.5
    set full_setup_uncertainty 28
    set full_port_budget 375
  }
  9600 {
    set full_period 833.3
    set full_setup_uncertainty 25
    set full_port_budget 333.3
  }
  default {
    error "speed grade $speed_grade is neither 8533 nor 9600"
  }
}
