# North, encoded output

if {$SIGNOFF_MODE eq "shift"} {
  set north_budget [expr {0.45 * $clock_period}]
} else {
  set north_budget [dict get $grade north]
}

set_input_delay {*}$outside -max $north_budget [get_ports n_ready]
set_input_delay {*}$outside -min 0.0 [get_ports n_ready]
set_output_delay {*}$outside -max $north_budget [get_ports {n_data[*] n_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {n_data[*] n_valid}]
