# ============================================================================
# pins.tcl
# Parity slice pins on the port edge
# ============================================================================
# Every port is on the south edge, which faces the top's south strip in all
# four slice instances. The pin placer orders them along the edge by the
# placed logic.

set port_names {}
foreach port [get_ports *] {
  lappend port_names [get_full_name $port]
}
set_io_pin_constraint -region bottom:* -pin_names $port_names
