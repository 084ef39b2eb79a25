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

# Speed grade
# Revision A and B run at 1.05 GHz. The 1.15 GHz grade of revision A keeps
# the neighbours' shares of the period: south 65%, north 45% and west 50%.
if {![info exists SPEED_GRADE]} {
  if {[info exists ::env(SPEED_GRADE)]} {
    set SPEED_GRADE $::env(SPEED_GRADE)
  } else {
    set SPEED_GRADE 1050
  }
}
set speed_grades {
  1050 {period 952.0 south 620.0 north 430.0 west 475.0}
  1150 {period 869.0 south 565.0 north 393.0 west 434.0}
}
if {![dict exists $speed_grades $SPEED_GRADE]} {
  error "parowan_dme.sdc: unknown speed grade $SPEED_GRADE"
}
set grade [dict get $speed_grades $SPEED_GRADE]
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
