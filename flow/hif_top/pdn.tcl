connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps, M7 joining the M8/M9 mesh under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals, so they are filled close to the deck's limits
# (1.8 um straps against a 2.0 um maximum width). Each bump pad then covers
# about three straps of its net, and eight strap pairs fall in one bump pitch.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.325 -pitch 6.25 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.325 -pitch 6.25 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays from M6 up and between M8 and M9 break the cut
# spacing rules; the pitches below are the ones that pass.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins meet the M7 straps above them
define_pdn_grid -name partitions -macro -cells hif_partition -halo [list $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# transpose banks: their M4 supply bars meet the M5 straps
define_pdn_grid -name banks -macro -cells fakeram7_256x256 -halo [list $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}

# M8 and M9 have no resistance in the platform's values; these are the
# extraction rules' own, so that drop analysis can run.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
