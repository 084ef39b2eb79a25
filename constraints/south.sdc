# South, displacement input

if {$SIGNOFF_MODE eq "shift"} {
  set south_budget [expr {0.65 * $clock_period}]
} else {
  set south_budget [dict get $grade south]
}

set_input_delay {*}$outside -max $south_budget [get_ports {s_data[*] s_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_data[*] s_valid}]
set_output_delay {*}$outside -max $south_budget [get_ports s_ready]
set_output_delay {*}$outside -min 0.0 [get_ports s_ready]
