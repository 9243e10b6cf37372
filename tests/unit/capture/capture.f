+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
tb/cells/sg13g2_slgcp_1.sv
rtl/dpd_sync.sv
rtl/dpd_reset_sync.sv
rtl/dpd_clock_gate.sv
rtl/dpd_sram_512x64.sv
rtl/dpd_stream_in.sv
rtl/dpd_async_fifo.sv
rtl/dpd_align.sv
rtl/dpd_capture.sv
rtl/dpd_basis.sv
tests/unit/capture/tb_capture.sv
