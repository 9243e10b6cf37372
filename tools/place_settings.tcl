# port buffers
# laypnr's repairs take out a port buffer that does not pay for itself, and sign-off wants one at every port
set_opt_config -keep_port_buffers 1
