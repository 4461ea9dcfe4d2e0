# The 900 MHz grade keeps every budget of the functional mode in nanoseconds.
set grade_core_period 1111
source [file join [file dirname [info script]] func.sdc]
source [file join [file dirname [info script]] reset_order.sdc]
