+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
tb/cells/sg13g2_slgcp_1.sv
rtl/dpd_sched_pkg.sv
rtl/dpd_sync.sv
rtl/dpd_reset_sync.sv
rtl/dpd_clock_gate.sv
rtl/dpd_sram_512x64.sv
rtl/dpd_sram_256x32.sv
rtl/dpd_skid_buffer.sv
rtl/dpd_stream_in.sv
rtl/dpd_async_fifo.sv
rtl/dpd_align.sv
rtl/dpd_capture.sv
rtl/dpd_basis.sv
rtl/dpd_isqrt.sv
rtl/dpd_reciprocal.sv
rtl/dpd_train_ctl.sv
rtl/dpd_coef_out.sv
rtl/dpd_rotparam.sv
rtl/dpd_lane.sv
rtl/dpd_packet_rx.sv
rtl/dpd_packet_tx.sv
rtl/dpd_registers.sv
rtl/dpd_run_ctl.sv
rtl/dpd_pktctl.sv
rtl/santorini_dpd.sv
tests/unit/pktctl/tb_top_smoke.sv
