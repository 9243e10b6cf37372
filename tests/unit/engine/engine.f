+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
rtl/dpd_sched_pkg.sv
rtl/dpd_sram_256x32.sv
rtl/dpd_skid_buffer.sv
rtl/dpd_isqrt.sv
rtl/dpd_reciprocal.sv
rtl/dpd_train_ctl.sv
rtl/dpd_coef_out.sv
rtl/dpd_rotparam.sv
rtl/dpd_lane.sv
tests/unit/engine/tb_engine.sv
