# Outline, fixed at RTL freeze. It was derived from the frozen netlist at
# 63% starting utilization and twice as tall as wide (Floorplan, Outline);
# the floorplan check holds a new netlist to that band.
set die_width 122.688
set die_height 246.240
set start_utilization 0.63
set start_utilization_band 0.01
set core_margin 0.54

# The width is a common multiple of the site and the M2 to M7 pitches, the
# height one of the rows and the M4 pitch, so that the top can put each
# mirrored copy with its pins on the M4 tracks.
set outline_grid_x 1.728
set outline_grid_y 2.16

# macros and taps
set macro_halo 2.0
set pin_keepout 3.0
# A memory's pin edge keeps strap_clearance from a window that starts at
# strap_offset + k strap_pitch and reaches strap_pair_width past it. The
# lattice follows the first grid's M5 pairs. The present grid's core straps
# are set against it (pdn.tcl), so a change here moves both.
set strap_offset 0.972
set strap_pitch 5.4
set strap_pair_width 0.312
set strap_clearance 1.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing and pins
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6
set pin_layers_horizontal M4
set pin_layers_vertical M5
set pin_distance_tracks 2
set pin_pitch 0.096

# scan
set scan_chains 16
set scan_clock_ports clk_core
set scan_band_height 2.16
set scan_walk bands
set scan_domain_order clk_core
set scan_out_buffer BUFx2_ASAP7_75t_R
# scan_en tree: bin size (um) and buffer of each level
set scan_enable_levels {6.0 BUFx4_ASAP7_75t_R 40.0 BUFx8_ASAP7_75t_R 200.0 BUFx12_ASAP7_75t_R}
set scan_enable_port_fanout 8

# spare-cell islands, about 1% of the cells (Floorplan, Spare cells)
set spare_pitch 16.2
set spare_reach 14.0
# an island takes a flop only with a register this near (um, Manhattan)
set spare_clock_reach 25.0
set spare_tie TIELOx1_ASAP7_75t_R
set spare_cells {
  nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R
  inv_0 INVx2_ASAP7_75t_R inv_1 INVx2_ASAP7_75t_R buf_0 BUFx2_ASAP7_75t_R buf_1 BUFx2_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R
}

# clock tree
set tree_blocks {}
set memory_clock_pins {clk wclk rclk}
set memory_clock_buffer BUFx8_ASAP7_75t_SL
# reach (um) from a memory's clock pin to the tree buffers it may hang
# from, and how many of them are timed in place
set memory_clock_reach 60.0
set memory_clock_trials 6
set memory_gate_master ICGx4_ASAP7_75t_R
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_max_slew 50
set cts_max_skew 30
set cts_extra_args {}
set cts_setup_margin 10
# hold inside the partition reads a few ps worse in the top's flat timing
set cts_hold_margin 10
set shift_hold_margin 10

# routing
set min_clock_layer M4
set routing_adjustment 0.25
set grt_setup_margin 5
set grt_hold_margin 5
set droute_end_iter 64
set droute_time_limit 3600
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set netlist_skip_cells {FILLER* TAPCELL*}
