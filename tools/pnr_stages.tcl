# laypnr's tree builder spends skew on timing unless a limit bounds it, which moves the port registers
# off the mean clock arrival, and aims at the libraries' slew limit, where sign-off allows 60 ps.
set ::clock_tree_limits {-max_slew 45 -max_skew 25}
