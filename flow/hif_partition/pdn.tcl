connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps, M6 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 pairs stand 1.62 um east of the memories' placement lattice
# (strap_offset), which puts a pair within 0.8 um of every row end beside a
# memory. Rails that ran 2.2 um past their last strap dropped 3 to 4 mV
# under the memory clock buffers there.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.92
# That lattice leaves the west row ends 1.9 um past the first pair, and a
# clock buffer at such an end had the level's worst drop (runs power-ir-1
# and part-12), so one more pair stands on the west core edge.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.12 -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Every memory has M5 straps of its own across its M4 supply bars, more than
# 1 um from its pin edge. The core straps stop within the halo on either side
# of a memory, so none comes near the pins.
define_pdn_grid -name memories -macro -default -halo [list $macro_halo 0] -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# The delay memories and the coefficient table draw 3.6 to 7 mW each, five
# to ten times a sum bank, so their straps are wider and 1.08 um apart.
define_pdn_grid -name dense_memories -macro -cells {fakeregfile_.* fakeram7_.*} \
  -halo [list $macro_halo 0] -voltage_domains CORE
add_pdn_stripe -grid dense_memories -layer M5 -width 0.312 -spacing 0.096 -pitch 1.08 -offset 1.3
add_pdn_connect -grid dense_memories -layers {M4 M5}
add_pdn_connect -grid dense_memories -layers {M5 M6}
