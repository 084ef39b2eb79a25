# A port buffer beside its pin on the west edge
# The buffer takes the first site after the row's end cap, in the row whose
# height holds the pin's centre, and is set FIRM there, so that legalizing
# moves the cells around it and not the buffer itself. West pins stand one to
# a row (flow/pins.tcl), so no two buffers meet. Pins on other edges are left
# to the legalizer, which finds room beside them; returns 1 if placed here.
proc place_beside_pin {inst term} {
  global tap_master
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pin [$term getBBox]
  if {[$pin xMin] != [$die xMin]} {
    return 0
  }
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set core [$block getCoreArea]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [$core xMin] && [$box yMin] <= $y && $y < [$box yMax]} {
      set cap [[ord::get_db] findMaster $tap_master]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[$box xMin] + [$cap getWidth]}] [$box yMin]
      $inst setPlacementStatus FIRM
      return 1
    }
  }
  error "pin_buffers.tcl: no row at the core's west edge holds pin [$term getName]"
}
