# Parowan-DME constraints, modes func and shift (ps, fF)

if {![info exists SIGNOFF_MODE]} {
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set SIGNOFF_MODE $::env(SIGNOFF_MODE)
  } else {
    set SIGNOFF_MODE func
  }
}
if {$SIGNOFF_MODE ni {func shift}} {
  error "parowan_dme.sdc: unknown mode $SIGNOFF_MODE"
}
set constraint_dir [file dirname [file normalize [info script]]]

source [file join $constraint_dir clocks.sdc]

# Mode pins
if {$SIGNOFF_MODE eq "shift"} {
  # Shift holds scan_en and test_mode high for the whole test, so the clock
  # gates stay open and the SRAM chip enables stay off.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # Functional mode runs with the scan path and the test overrides off.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Neighbour cells at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

source [file join $constraint_dir south.sdc]
source [file join $constraint_dir north.sdc]
source [file join $constraint_dir west.sdc]
