# the RTL register that each spare flip-flop of the change implements, by the role that eco/metal.tcl gives it
flag coef_held$_DFFE_PP0P_
done_flag u_pktctl.u_packet_tx.done_status[11]$_DFFE_PP0P_
