# outline
set core_margin 1.08
set partition_channel 9.72
set sensor_channel 11.0
set bank_channel 24.0
set bank_pair_gap 4.32
set bank_row_gap 4.32
set spine_margin 2.16
set south_end 25.92

# macros and taps
set macro_halo 2.0
set pin_keepout 3.0
# A memory's pin edge keeps strap_clearance from a window that starts at the
# second strap of each M5 pair (strap_offset + k strap_pitch) and reaches
# strap_pair_width past it
set strap_offset 1.512
set strap_pitch 5.4
set strap_pair_width 0.312
set strap_clearance 1.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing and pins
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_distance_tracks 2

# scan
set scan_chains 8
set scan_clock_ports {hclk clk_core}
set scan_band_height 2.16
# Each chain walks an upright strip and back, so its ends sit at the south
# edge, where its scan pins are.
set scan_walk strips
# The chains start in clk_core, as scan_in is timed against it; the hclk
# flops come last, in the last chain.
set scan_domain_order {clk_core hclk}
set scan_out_buffer BUFx2_ASAP7_75t_R
# scan_en tree: bin size (um) and buffer of each level
set scan_enable_levels {6.0 BUFx4_ASAP7_75t_R 40.0 BUFx8_ASAP7_75t_R 200.0 BUFx12_ASAP7_75t_R}
set scan_enable_port_fanout 8

# spare-cell islands, about 1% of the cells (Floorplan, Spare cells)
set spare_pitch 36.0
set spare_reach 32.0
# an island takes a flop only with a register this near (um, Manhattan)
set spare_clock_reach 25.0
set spare_tie TIELOx1_ASAP7_75t_R
set spare_cells {
  nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R
  inv_0 INVx2_ASAP7_75t_R inv_1 INVx2_ASAP7_75t_R buf_0 BUFx2_ASAP7_75t_R buf_1 BUFx2_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R
}

# clock tree
# The partitions stay sinks of the tree, which leaves their registers these
# gaps (ps) ahead of the top's mean arrival. A chain of buffers at each
# clk_core pin takes them up.
set tree_blocks {hif_partition}
set block_clock_gap {slow 91 fast 54}
set block_clock_pin clk_core
set block_clock_buffer BUFx4_ASAP7_75t_SL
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
# port registers moved to another leaf of their branch on the routed
# layout when further than this from their mean arrival (ps), and the reach
# of that leaf (um)
set port_skew_target 20.0
set port_skew_reach 40.0
set cts_extra_args {}
set cts_setup_margin 10
set cts_hold_margin 5
# Shift paths share the memories and the spine with functional ones, and
# padding them past need took setup from the functional paths.
set shift_hold_margin 0

# routing
set min_clock_layer M4
set routing_adjustment 0.25
set grt_setup_margin 5
set grt_hold_margin 5
set droute_end_iter 64
set droute_time_limit 3600
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set netlist_skip_cells {FILLER* TAPCELL*}
