# Core clock

if {$SIGNOFF_MODE eq "shift"} {
  set clock_period 10000.0
} else {
  set clock_period [dict get $grade period]
}

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
