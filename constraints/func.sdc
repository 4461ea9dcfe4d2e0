# CLOCKS
# A faster grade of the block sets grade_core_period before it reads this file.
set core_period 1250
if {[info exists grade_core_period]} {
  set core_period $grade_core_period
}
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 37 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join [file dirname [info script]] electrical.sdc]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# TRANSPORT (west)
set transport_inputs [get_ports {tp_cap_valid tp_cap_data[*] tp_cap_last tp_cap_qp[*] tp_cap_rbuf[*]
                                 tp_wr_ready tp_wc_valid tp_wc_tag[*] tp_wc_kind tp_wc_error}]
set transport_outputs [get_ports {tp_cap_ready tp_wr_valid tp_wr_data[*] tp_wc_ready}]
set_input_delay {*}$core_clock -max 500 $transport_inputs
set_input_delay {*}$core_clock -min 0 $transport_inputs
set_output_delay {*}$core_clock -max 500 $transport_outputs
set_output_delay {*}$core_clock -min 0 $transport_outputs

# NVME QUEUE ENGINE (east)
set engine_inputs [get_ports {nq_sqe_ready nq_cqe_valid nq_cqe_data[*] nq_prp_req_valid
                              nq_prp_req_addr[*] nq_prp_rsp_ready}]
set engine_outputs [get_ports {nq_sqe_valid nq_sqe_data[*] nq_sqe_sq[*] nq_cqe_ready
                               nq_prp_req_ready nq_prp_rsp_valid nq_prp_rsp_data[*] nq_prp_rsp_error}]
set_input_delay {*}$core_clock -max 625 $engine_inputs
set_input_delay {*}$core_clock -min 0 $engine_inputs
set_output_delay {*}$core_clock -max 625 $engine_outputs
set_output_delay {*}$core_clock -min 0 $engine_outputs

# REGISTER RING (north)
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# RESETS AND SCAN (south)
# Scan chain 11 holds the ring clock's flops, the others the core clock's.
set core_scan_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                 scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_clock -max 625 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 625 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 5000 [get_ports {ring_rst_n scan_in[11]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_rst_n scan_in[11]}]
set_output_delay {*}$ring_clock -max 5000 [get_ports scan_out[11]]
set_output_delay {*}$ring_clock -min 0 [get_ports scan_out[11]]

source [file join [file dirname [info script]] crossings.sdc]
