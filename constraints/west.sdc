# West, reset and test

if {$SIGNOFF_MODE eq "shift"} {
  set west_budget [expr {0.50 * $clock_period}]
} else {
  set west_budget [dict get $grade west]
}

set_input_delay {*}$outside -max $west_budget [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $west_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
