rtl/nto_pkg.sv
rtl/nto_clock_gate.sv
rtl/nto_sync.sv
rtl/nto_reset_sync.sv
rtl/nto_sram_sp.sv
rtl/nto_sram_tp.sv
rtl/nto_reset_ctrl.sv
rtl/nto_ring_node.sv
rtl/nto_ring_bridge.sv
rtl/nto_core_bridge.sv
rtl/nto_registers.sv
rtl/nto_config.sv
rtl/nto_qp_state.sv
rtl/nto_capsule_in.sv
rtl/nto_capsule_buf.sv
rtl/nto_admission.sv
rtl/nto_lid_pool.sv
rtl/nto_context.sv
rtl/nto_builder.sv
rtl/nto_lsq_sched.sv
rtl/nto_entry_fifo.sv
rtl/nto_prp_resp.sv
rtl/nto_cqe_fifo.sv
rtl/nto_matcher.sv
rtl/nto_wr_fifo.sv
rtl/nto_wc_in.sv
rtl/appledore_nto.sv
