# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so their arcs get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {nq_sqe_valid nq_sqe_data[*] nq_sqe_sq[*] nq_cqe_ready
                        nq_prp_req_ready nq_prp_rsp_valid nq_prp_rsp_data[*] nq_prp_rsp_error}]
