# =============================================================================
# layer_rc.tcl : wire parasitics for estimates, fitted to extraction
# =============================================================================

# The kit's estimate gave under half of the extracted wire capacitance on
# the routed partition (net19096: 0.252 pF estimated, 0.551 pF extracted;
# of the SRAM clock trunk's 0.743 pF, 0.395 pF is coupling). Placement, the
# tree and repair then saw long nets at half their load, and the routed
# partition read -5.4 ns where the estimate read -0.5 ns. Capacitances here
# are the kit's times 2.2, resistances and vias are the kit's.
source $::env(PLATFORM_DIR)/setRC.tcl

set capacitance_scale 2.2

foreach {layer resistance capacitance} {
  Metal2  2.53519E-03  1.69121E-04
  Metal3  1.54329E-03  1.82832E-04
  Metal4  6.31424E-04  1.66454E-04
  Metal5  6.84051E-04  8.57431E-05
} {
  set_layer_rc -layer $layer -resistance $resistance \
    -capacitance [expr {$capacitance * $capacitance_scale}]
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $capacitance_scale}]
set_wire_rc -clock  -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $capacitance_scale}]
