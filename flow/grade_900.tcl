# POWER GRID
# The grade keeps the 800 MHz grid except over the free pool. An M8 strap there blocked the via stacks
# of the macro's supply pins within about 2 um of it, so 29 of the even macro's 44 VDD pins had no stack
# at either M9 strap and its current ran along 0.096 um M4 to the others (run R18). The two pool macros
# take a stack at every pin and no M8 straps.
set stack_only_macros $pool_macros
