set stripe_dir build/nae_stripe
if {[info exists ::env(STRIPE_DIR)]} {
  set stripe_dir $::env(STRIPE_DIR)
}
set block_lefs [list $stripe_dir/nae_stripe.lef]
set block_libs [dict create SS $stripe_dir/nae_stripe_slow.lib TT $stripe_dir/nae_stripe_typical.lib FF $stripe_dir/nae_stripe_fast.lib]

# FLOORPLAN
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20
set core_margin 1.08
set macro_halo 1.08
set west_strip 38.88                     ;# the ingress and the hold repair of 777 input ports
set east_strip 19.872
set north_strip 25.92
set south_strip 15.12
set middle_channel 11.88
set hub_reach 6.0                      ;# half width of the clock hub region at the channel mouth
set column_channel 11.664
set pin_layer_vertical M5
set pin_layer_horizontal M4

# SPARE CELLS
set spare_pitch 35.0                   ;# um between cluster centres; see the plan's section on spare cells
set spare_mix {INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1
  OA21x2_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x2_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1 ICGx1_ASAP7_75t_R 1}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_merge 28.0                  ;# um; a cluster nearer than this to another is left out
set spare_avoid_regions {clock_hub}            ;# the clock multiplexers' own region

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.216
set m5_strap_pitch 4.32
set m6_strap_width 0.288
set m6_strap_pitch 4.32
set m7_strap_width 0.544
set m7_pair_spacing 0.2                 ;# a VDD and a VSS strap side by side, astride each stripe column's centre line
set m7_pairs_per_column 14             ;# pairs in one column pitch (148.176 um): 10.584 um apart, 10.3% of M7
set upper_strap_width 1.96              ;# M8 and M9 carry power only: 65% of each, VDD and VSS in turn
set upper_strap_pitch 6.0
set bump_pitch 50.0
set bump_pad 24.0                        ;# each bump feeds the M9 straps of its net under its pad

# SCAN
set scan_chains 16
set scan_max_length 700
set scan_order rows                    ;# chains leave from the east edge and come back
set scan_exclude {*reset_sync* *shift_clock_gen* u_egress.reset_reg* u_bus_stage*.reset_reg* spare_*}
set scan_groups {{passthru u_passthru* 2} {core * 14}}  ;# name, flops, chains
set scan_port_in scan_in
set scan_port_out scan_out
set scan_enable scan_en
set scan_out_driver BUFx4f_ASAP7_75t_SL

# PLACEMENT
set output_buffer BUFx2_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R          ;# an input port that setup repair leaves bare gets one again (pix_rst_n)
set kept_load_ports {test_mode scan_en}   ;# the clock multiplexers' selects are kept cells
set kept_load_buffer BUFx4f_ASAP7_75t_R
set control_ports {test_mode scan_en}     ;# constant in func, repaired for slew with their case analysis lifted
set control_slew_margin 20               ;# percent, for the gap to the sign-off's extraction
set setup_margin 5
set signal_wire_layer M6               ;# top nets are long and leave the rows for M4 to M7
set routing_layers M2-M7
set routing_layer_max M7
set supply_layer_max M9
set place_density 0.55

# CLOCK TREE
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
set clock_max_slew 45                  ;# at the slow corner, so that the typical one stays under 60
set hold_margin 5                      ;# the top has no block boundary of its own to cover
set input_hold_margin 14               ;# whole-engine timing counts core inputs from a stripe register 10.9 ps earlier at FF
set input_hold_ports {core_clk {query_t* key_t* value_t* result_tready mbist_start}}
set stripe_clock_buffer BUFx12f_ASAP7_75t_L
set shift_delay_buffer BUFx2_ASAP7_75t_R
set shift_delay_buffers {4 4 3 0}        ;# per group, between the shift clock generator and the group's multiplexer
set pixel_shift_delay_buffers 0        ;# the pass-through stood 7 to 46 ps after group 0's mean at SS with two (run r12)

# ROUTING
set route_adjustments {M2 0.3 M3 0.2}
set route_time_limit 3600
set routed_setup_margin 15               ;# the sign-off's extraction reads the top's long nets up to 13 ps slower
set routed_slew_margin 5                 ;# percent; the sign-off's extraction read one routed data net 1.7% over the limit
set slew_fix_buffer BUFx4f_ASAP7_75t_R
set slew_fix_above 310                   ;# ps, 3% under the libraries' 320; the sign-off read two wires 1.4% slower (run r12)
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}   ;# each threshold implant has its own
set clock_routing_layers M4-M7                ;# long clock wires stay on the layers that the tree was built for
