# Speed grades, in ps

# GRADE names the grade that the constraints are read for. The layout closes
# the 1ghz grade, and every sign-off configuration names its grade in each
# mode. The port budgets are the requirements' shares of the core clock
# period (read channel in 45%, C1 in and out 40%, pass-through in 55% and
# out 50%). At 900 MHz the requirements give them in ps, which lie within
# about 1 ps of those shares.
if {![info exists ::env(GRADE)]} {
  error "constraints/grades.sdc: GRADE is not set (900mhz or 1ghz)"
}

switch -- $::env(GRADE) {
  900mhz {
    set core_period 1111
    set read_channel_budget 500
    set c1_budget 445
    set pass_in_budget 610
    set pass_out_budget 555
  }
  1ghz {
    set core_period 1000
    set read_channel_budget 450
    set c1_budget 400
    set pass_in_budget 550
    set pass_out_budget 500
  }
  default {
    error "constraints/grades.sdc: unknown GRADE $::env(GRADE)"
  }
}
