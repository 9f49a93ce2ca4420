# PLATFORM
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]

set design_top harbory_sre
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Threshold flavours, by the letter of the library names (L = LVT, R = RVT, SL = SLVT).
set vt_flavours {L R}

set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]

set log_bank_master fakeram_256x64
set skew_buffer_master fakeregfile_64x64
set macro_masters [list $log_bank_master $skew_buffer_master]
set macro_lefs [lmap name $macro_masters { file join $lef_dir $name.lef }]

# LIBERTY
# Macros come last, because the first library sets the units (ps and fF).
proc corner_libs {corner} {
  global lib_dir vt_flavours macro_masters
  set libs {}
  foreach vt $vt_flavours {
    lappend libs [file join $lib_dir asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz]
    lappend libs [file join $lib_dir asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz]
    lappend libs [file join $lib_dir asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz]
    lappend libs [file join $lib_dir asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
    lappend libs [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz]
  }
  foreach name $macro_masters {
    lappend libs [file join $lib_dir $name.lib]
  }
  return $libs
}

# SYNTHESIS
# DFFHQx4 has no scan twin, and the scan swap only knows DFFHQNx1..3.
# Negative-edge flops, latches, scan flops and clock gates are never inferred.
set synth_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG*
}

# FLOORPLAN
set core_utilization 0.54
set core_aspect 1.2                 ;# width over height
# Outline of the RTL freeze, 4,344 sites by 724 rows.
set frozen_core {234.576 195.480}
# Clock tree, hold and timing repair are expected to add this share to the scan netlist.
set placement_growth 0.10
set core_margin 2.16                ;# die edge to core, in um

set macro_halo 1.08                 ;# placement keep-out around every macro
set bank_channel 10.80              ;# shared pin channel of a mirrored bank pair
set pair_gap 2.16                   ;# backs of two neighbouring bank pairs
set bank_row_gap 2.16               ;# between the two bank rows of a block
set side_column 6.48                ;# west and east core edges to the bank blocks
set least_spine 10.80
set least_port_band 21.60
set north_share 0.25                ;# fill band, as a share of the height that the macro rows leave
set south_margin 1.08               ;# skew buffers to the south core edge
set macro_step 2.16                 ;# rows (0.27) and M4 tracks (0.048) meet every 2.16 um
set macro_column 0.432              ;# sites (0.054) and M5 tracks (0.048) meet every 0.432 um

set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.480

# PLACEMENT
set place_density 0.62
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* ICG*}
set min_route_layer M2
set max_route_layer M7

# SCAN
set scan_chain_count 8
set fabric_chain 7                  ;# the hclk chain
# Flops that stay out of the chains: the first stage of every sre_sync, so that nothing but its second stage reads it,
# and both flops of the core reset synchronizer, whose first flop samples the asynchronous pin. Matched against the
# flat instance names.
set unscanned_flops {\.first_stage\$|^u_core_reset\.reset_sync_(first|second)\$}

# CLOCK TREE
# The tree is estimated on M5, and its buffers come from the BUFx12 family, with a BUFx24 at the root.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_roots_at_pins 0           ;# move the clock ports' buffers to their pins
set clock_wire_layer M5
# Clock nets above the leaves, the trunk among them, route on the two top signal layers. The width table of M6 and
# M7 allows no wire between 0.032 and 0.16 um, so the trunk takes 0.16 um, the narrowest wide wire, at twice the
# 0.072 um that the spacing table asks of it.
set clock_trunk_layers M6-M7
set clock_trunk_width {M6:M7 0.16}
set clock_trunk_spacing {M6:M7 0.144}
# SRAM clock pins, each behind a clock gate of its own that stands as a leaf of the register tree.
set sram_clock_pins {fakeram_256x64 {clk} fakeregfile_64x64 {rclk wclk}}
# The strongest LVT gate: an ICGx3 took 98 ps at SS into the 25 fF pin and put the SRAMs 55 ps behind the registers.
set sram_clock_gate ICGx8DC_ASAP7_75t_L
set setup_margin 5                  ;# ps
set hold_margin 15                  ;# ps, the SRAM inputs' 9 ps gap between flow and sign-off extraction, and what routing takes

# ROUTING
set route_layer_adjustment 0.25
# Detailed routing starts only from a global route without overflow and with setup missed by no more than this.
set route_least_slack -20           ;# ps
set route_iterations 64

# EXTRACTION
# The layout tool's extractor reads about 16% more capacitance per net than sign-off's from the same rules, and half
# an ohm less at every via. A grade may fit it to sign-off's, layer by layer (flow/extraction.tcl).
set fitted_extraction 0

# ECO
# The ECO mends setup on what still fails. Hold keeps 10 ps in hand, because the flow's extraction reads more hold slack
# than sign-off's: up to 2.3 ps on port paths, 4.8 ps between flops and 9.1 ps at the log-bank SRAM inputs.
set eco_setup_margin 0              ;# ps
set eco_hold_margin 10              ;# ps

# CHECKS
set clock_insertion_limit 350       ;# ps, core_clk pin to every flop and SRAM clock pin
set clock_skew_limit 80             ;# ps
set slvt_share_limit 0.28           ;# of all logic cells

# SPEED GRADE
# A faster grade of the block sets its own values of the settings above in a file of its own.
if {[info exists ::env(SPEED_GRADE)]} {
  source [file join flow grade_$::env(SPEED_GRADE).tcl]
}

# DERIVATIVE
# A derivative in another outline sets its own layout settings in a file of its own.
if {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) ne ""} {
  source [file join flow derivative_$::env(DERIVATIVE).tcl]
}

# LIBRARIES OF THE FLAVOURS IN USE
set cell_lefs [lmap vt $vt_flavours { file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# FILL
# Each gap is filled in the flavour of its neighbours, so every flavour in use brings its own decaps and fillers.
set fill_masters {}
foreach vt $vt_flavours {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
