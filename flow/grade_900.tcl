# POWER GRID
# The grade keeps the 800 MHz grid. Wider via stacks at the free pool's macros, where the drop is
# worst, did not lower it (run R14): the drop sits in the macros' own M4 pins and in the M9 straps
# between the landing rows, which the slot fixes. A macro listed here would take the wide stacks.
set wide_stack_macros {}
