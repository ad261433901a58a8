set block_lefs {}
set block_libs {}

# FLOORPLAN
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20
set place_utilization 0.585            ;# scan netlist over free core, so that the routed stripe lands near 62.6%
set core_aspect 0.94                   ;# height over width
set core_margin 1.08
set macro_halo 1.08
set macro_stack_gap 2.16               ;# between the two macros of a column
set outer_rows 10.8                    ;# west and east of the pairs, halo included
set south_band 8.64                    ;# memory test under the macros
set pin_layer_vertical M5
set pin_layer_horizontal M4

# SPARE CELLS
set spare_pitch 27.0                   ;# um between cluster centres; see the plan's section on spare cells
set spare_mix {INVx1_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AO21x1_ASAP7_75t_R 1
  OA21x2_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 2 XOR2x2_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 3 ICGx1_ASAP7_75t_R 1}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_merge 13.5                  ;# um; a cluster nearer than this to another is left out
set spare_avoid_regions {}

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.216
set m5_strap_pitch 3.456                 ;# each rail meets a via stack of its net every 3.456 um; at 4.32 the rails' dead ends beside the macros dropped 0.85%
set m6_strap_width 0.288
set m6_strap_pitch 4.32
set macro_pad_length 0.528              ;# V4 pads on the macros' M4 bars, past M4.W.3's 481 nm reach

# SCAN
set scan_chains 16
set scan_max_length 700
set scan_order columns                 ;# chains rise from the south edge and come back
set scan_exclude {rst_reg* spare_*}
set scan_groups {{stripe * 16}}         ;# name, flops, chains
set scan_port_in scan_in
set scan_port_out scan_out
set scan_enable scan_en
set scan_out_driver BUFx4f_ASAP7_75t_SL

# PLACEMENT
set output_buffer BUFx4f_ASAP7_75t_R     ;# stripe outputs cross the top on M7
set setup_margin 5
set routing_layers M2-M6
set routing_layer_max M6
set supply_layer_max M6
set place_density 0.62

# CLOCK TREE
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
set clock_max_slew 45                  ;# at the slow corner, so that the typical one stays under 60
set hold_margin 10                     ;# flat timing reads hold inside a block a few ps worse

# ROUTING
set route_adjustments {M2 0.3 M3 0.2}
set route_time_limit 3600
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}   ;# each threshold implant has its own
set clock_routing_layers M2-M6
