source flow/open.tcl
flow_open 2_2_pins

flow_connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# M4 straps are of minimum width and lie midway between two followpin rails, because a wider strap or one
# on top of a rail cuts the via stacks from the rails to M5
set row_height 0.27
set strap_width 0.024
set strap_pitch 10.8
set strap_offset [expr {20.5 * $row_height - $strap_width / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M4 -width $strap_width -spacing [expr {$row_height - $strap_width}] \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}
pdngen

flow_check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

flow_save 2_3_pdn
