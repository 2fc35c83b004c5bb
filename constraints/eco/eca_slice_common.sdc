# credit error flag to the top's register block, and its clear from there
set_output_delay {*}$core_outside -max 800 [get_ports credit_error]
set_output_delay {*}$core_outside -min 0 [get_ports credit_error]
set_input_delay {*}$core_outside -max 800 [get_ports credit_error_clear]
set_input_delay {*}$core_outside -min 0 [get_ports credit_error_clear]
