# Flow settings for amalthea_ulbf, read by every stage and by the floorplan check

# Design and kit
set design amalthea_ulbf
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/amalthea_ulbf"}]
set report_dir $build_dir/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeram_256x128.lef \
    $platform_dir/lef/fakeregfile_64x64.lef]

# Slow corner Liberty, one set per threshold flavour
proc slow_libraries {flavour} {
    set lib_dir $::platform_dir/lib/NLDM
    return [list \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
set macro_libs [list \
    $platform_dir/lib/NLDM/fakeram_256x128.lib \
    $platform_dir/lib/NLDM/fakeregfile_64x64.lib]

# Synthesis
# Logic and flops are mapped to LVT only. RVT and SLVT are loaded from
# placement on, and SLVT is kept for timing repair to hold its share low.
set synth_flavour LVT
set clock_period_ps 941
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set scan_flop_pattern {DFFHQNx*}

# Floorplan
# The outline is fixed at RTL freeze: a 1.25:1 die on the site and row grid,
# where the LANES 4 netlist starts at 53.97% utilization.
set die_width 209.574
set die_height 167.670
set core_margin 2.16
set start_utilization 0.54
set aspect_ratio 1.25
set site asap7sc7p5t
set channel_min_width 14.0
set macro_halo 2.0
set row_min_width 10.0
set channel_open_depth 24.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# North band from west to east: instance pattern and orientation
set band_macros {
    {*input_window*ram_a0*  R180}
    {*input_window*ram_a1*  MX}
    {*input_window*ram_b0*  R180}
    {*input_window*ram_b1*  MX}
    {*output_reorder*ram_0* R180}
    {*output_reorder*ram_1* MX}
    {*output_reorder*ram_2* R180}
    {*output_reorder*ram_3* MX}
}
set band_master fakeram_256x128

# South-west register files, bottom first, pins facing east
set corner_macros {
    {*descriptor_fifo*ram_low*  R180}
    {*descriptor_fifo*ram_high* R180}
}
set corner_master fakeregfile_64x64
set corner_macro_offset 16.2

# Pins by edge
# The descriptor pins take the lower quarter of the west edge, the antenna
# pins the quarter above; the layer pins the south half of the east edge.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_low_pins {descriptor_*}
set west_high_pins {antenna_*}
set east_pins {layer_*}
set south_pins {rst_n ring_rst_n ring_clk ring_in_* ring_out_* scan_en scan_in* scan_out*}
set clock_pin_offset 3.0

# Scan
set scan_chains 16
set lockup_cell DLLx1_ASAP7_75t_R

# Power grid
set bump_pitch 50.0
set bump_pad_length 16.0
set m5_strap_pitch 1.8
set m6_strap_pitch 2.7
set m7_strap_pitch 5.4
set m9_strap_pitch 10.0

# Placement
set place_density 0.65
set port_buffer BUFx2_ASAP7_75t_L

# Routing layers
# M1 is left to the cells' pins and M8 and M9 to the power grid.
set signal_layers M2-M7
set clock_layers M4-M7

# Corners
# Sign-off times a slow and a fast corner. The fakeram views are typical only
# and serve both.
proc fast_libraries {flavour} {
    return [string map {_SS_ _FF_} [slow_libraries $flavour]]
}
set corners {ss ff}

# Clock tree
# The tree is built from SLVT buffers. With LVT ones the latest registers
# behind the clock gates were clocked 386 ps after the pin at SS, against the
# limit of 350; SLVT gave 340 ps for about 330 cells.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set sram_clock_pins {clk wclk rclk}
# The SRAM clock pins are clocked this much before the registers' mean
# arrival at SS, and the registers' latest arrival stays within the skew
# limit less the guard of it.
set sram_clock_advance_ps 30
set sram_clock_skew_guard_ps 20
set clock_buffer_site_x 8.3
set clock_buffer_site_y 5.5
set max_insertion_ps 350
# Target for the latest register at the tree stage, which leaves 10 ps for
# routing (route-3 moved it by 3.5 ps).
set clock_insertion_target_ps 340
set max_skew_ps 80
set port_register_window_ps 47
set setup_margin_ps 5
set hold_margin_ps 5
# About 6,000 endpoints miss hold before repair: the scan inputs, the SRAM
# write data, whose hold is about 50 ps, and the input ports.
set hold_buffer_percent 40
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global routing
# M2 carries most of the pin access and the row rails' via landings, so it
# keeps the most spare room for detailed routing.
set route_layer_adjustments {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
# From global route to the extracted routed layout the SRAM inputs lost
# 13.3 ps of hold slack at FF at the 99th percentile and 19.1 ps at worst,
# mostly on the write data (route-3). A hold margin of 20 ps on every
# endpoint took 7,041 more delay cells, so only the SRAM inputs get more:
# their hold uncertainty is the constraints' 8 ps plus 15 ps during repair,
# and the ECO mends the few that lose more. One data pin's slew also rose to
# 336 ps against 320, hence the slew margin.
set route_sram_hold_uncertainty_ps 23
set route_slew_margin_percent 10

# Detailed routing
set route_iterations 64

# ECO
# The ECO repairs hold to 0 ps, on the SPEF of the routed layout itself. With
# the 5 ps of the earlier stages it put 20 delay cells beside routed pins in
# run final, where none was below 0, and its detailed route then stopped at
# a pin without access (DRT-1231) and ended with 364 markers.
set eco_hold_margin_ps 0

# Finishing
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
set layer_map $platform_dir/KLayout/asap7.lyt
set cell_gds [list \
    $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_allow_empty {fake.*}
