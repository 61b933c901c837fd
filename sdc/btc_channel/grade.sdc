# Channel partition: figures of the memory controllers' speed grade

# Pick the grade
# The full-rate source mem_hi, and ch_clk behind the switch, run at the memory controllers' clock. The base grade is LPDDR5X-8533 (1066.7 MHz). A flow run sets SPEED_GRADE in its environment, and a sign-off mode as one of its variables, to build another grade.
if {[info exists ::SPEED_GRADE]} {
  set speed_grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ne ""} {
  set speed_grade $::env(SPEED_GRADE)
} else {
  set speed_grade 8533
}

# Set the full rate's figures
# Period and setup uncertainty (3% of the period) come from the specification. The memory port budgets are the top's (40% of the period) widened as Timing constraints, Port budgets derives them: inputs by 70 ps for the data buffer and the forwarded clock's buffer, outputs by 25 ps for their mismatch.
switch -- $speed_grade {
  8533 {
    set full_period 937.5
    set full_setup_uncertainty 28
    set full_input_budget 445
    set full_output_budget 400
  }
  9600 {
    set full_period 833.3
    set full_setup_uncertainty 25
    set full_input_budget 403.3
    set full_output_budget 358.3
  }
  default {
    error "speed grade $speed_grade is neither 8533 nor 9600"
  }
}
