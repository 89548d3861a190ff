# FLOORPLAN
set target_utilization 0.52       ;# scan netlist cell area over core area, taps excluded
set utilization_tolerance 0.005
set max_aspect 1.2
set core_margin 1.08              ;# four rows between the core and the pins
set die_width_step 0.432          ;# site, M3, M4 and M5 pitches
set die_height_step 2.16          ;# rows and M4 pitch
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# UNIT GUIDES
# Each unit is found by its register names and grown by its combinational fan-in up to
# other registers, so that the unit's logic travels with it. The box is sized for the
# unit's cells at guide_density around a center given as a fraction of the core, with
# the given width-to-height ratio. Units claim cells in this order.
set unit_guides {
  regfile  {u_regfile/*}               {0.51 0.36} 1.6
  memory0  {g_memory?0?.u_memory.*}    {0.50 0.90} 4.5
  memory1  {g_memory?1?.u_memory.*}    {0.50 0.10} 4.5
  mac0     {g_mac?0?.u_mac.*}          {0.12 0.50} 0.5
  mac1     {g_mac?1?.u_mac.*}          {0.89 0.62} 0.6
  shifter  {u_shifter.*}               {0.89 0.31} 1.0
  alu0     {g_alu?0?.u_alu.*}          {0.36 0.63} 1.0
  alu1     {g_alu?1?.u_alu.*}          {0.66 0.63} 1.0
}
set guide_density 0.62

# PINS
# Link pins cross the channel straight, so each edge pair shares one layer and one order.
set pin_layer_north_south M3
set pin_layer_east_west M4
set pin_pitch_north_south 0.144   ;# four M3 tracks
set pin_pitch_east_west 0.144     ;# three M4 tracks
set pin_length 0.216
set link_gap 1.44                 ;# between the output and input groups of one edge
set clock_pin_offset 6.048        ;# west of the south link group, on M3
set south_group_gap 2.88          ;# between link, control and test groups on the south edge

# POWER GRID
set rail_layers {M1 M2}
set strap_layers {M5 M6}
set supply_pin_layer M6

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set min_clock_routing_layer M4

# PLACEMENT
set place_density 0.62
set setup_margin_ps 0               ;# repair_timing works against the SDC's own uncertainty
set max_slvt_fraction 0.32

# SCAN CHAINS
set scan_chains 4
set scan_strip_width 3.0            ;# about two flop pitches, which keeps each link short
set lockup_latch DLLx1_ASAP7_75t_L
set port_buffer_cell BUFx2_ASAP7_75t_L

# CLOCK TREE
set clock_port core_clk
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set hold_margin_ps 5                ;# flat timing at the top reads hold inside the tile 4 to 6 ps worse

# GLOBAL ROUTE
# Share of each layer's tracks held back from the global router. At 0.25 on every layer,
# M2 carried 68% of its tracks and 55% of the detailed router's first-pass markers, while
# M5 and M6 stayed near 40%, so M2 and M3 are held back further.
set routing_adjustment {M2 0.45 M3 0.30 M4 0.25 M5 0.25 M6 0.25}

# FILL
# Fill goes in before detailed routing, so that the router sees the decaps' M1.
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
