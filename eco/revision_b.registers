# Registers of revision B that take over a register of the late change's layout, read by the netlist
# patch (scripts/eco_patch.py --registers). Each rule is a regular expression on the name that
# synthesis gives the revision's register, without its cell suffix, and the name of the late change's
# register that holds the same state. The builder's first two records are the old head and second
# record, with their valid flags and clock gates; the third record is new. The ring node's held write
# data is the old access data register, which the revision reads only after the data word's cycle.
# Admission's lowest credit bit resets to 1 with the third credit, and keeps its register.
u_builder\.g_record\[0\]\.held\[(\d+)\]          u_builder.head[\1]
u_builder\.g_record\[1\]\.held\[(\d+)\]          u_builder.second[\1]
u_builder\.g_record\[0\]\.u_record_gate\.u_icg   u_builder.u_head_gate.u_icg
u_builder\.g_record\[1\]\.u_record_gate\.u_icg   u_builder.u_second_gate.u_icg
u_builder\.filled\[0\]                           u_builder.head_valid
u_builder\.filled\[1\]                           u_builder.second_valid
u_builder\.asked\[0\]                            u_builder.read_issued
u_config\.u_ring_node\.held_wdata\[(\d+)\]       u_config.u_ring_node.access_wdata[\1]
u_admission\.credits\[0\]                       u_admission.credits[0]
