rtl/dpd_skid_buffer.sv
rtl/dpd_packet_rx.sv
rtl/dpd_packet_tx.sv
rtl/dpd_registers.sv
rtl/dpd_run_ctl.sv
rtl/dpd_pktctl.sv
tests/unit/pktctl/tb_pktctl.sv
