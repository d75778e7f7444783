# ----------------------------------------------------------------------------
# corridor_tm_settings.tcl : layout settings by stage
# ----------------------------------------------------------------------------

set platform_dir       $::env(FLOW_HOME)/platforms/asap7
set thread_count       8

# Core clock period (ps) of the revision being built, which the functional
# constraints read. Without it they keep the base revision's.
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}

# Small and hold-buffer cells crowd the pins, and flops without a scan twin
# or with a reset stay out, as in synthesis.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFL*_ASAP7* DFFASRHQN*_ASAP7*
    DHL*_ASAP7* DLL*_ASAP7* ICGx*DC_ASAP7*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization        0.56
set aspect_ratio       1.4
set core_margin_x      1.512             ;# 28 sites
set core_margin_y      1.080             ;# 4 rows
set site_name          asap7sc7p5t
set row_height         0.270
set site_width         0.054

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macro origins sit on the M4 track pitch in y, so that their M4 pins meet
# tracks, and on whole sites in x. Table macros are then moved east by less
# than one M5 pitch in flow/macros.tcl, so that their pins lie between tracks.
set macro_grid_x       0.108
set macro_grid_y       0.048
set table_channel      6.0               ;# between two table columns whose pins face
set quad_channel_min   5.0               ;# least width left for a bank quad channel
set macro_halo         1.0               ;# rows cut around every macro

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set horizontal_pins    M4
set vertical_pins      M5
set clock_pin_span     20.0              ;# width of the clock window, south centre

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.018
set m5_width           0.120
set m5_pitch           5.400
set m6_width           0.288
set m6_pitch           5.400
set macro_m5_width     0.120
set macro_m5_pitch     2.160
set m7_width           0.544
set top_width          1.600
set top_pitch          21.600

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set tap_distance       25
set place_density      0.62
set critical_paths     400               ;# worst endpoints looked at for padding
set critical_slack     60                ;# ps, the ECO's 50.5 ps period cut and margin
set critical_pad       2                 ;# sites each side of a critical cell
# M1 holds the cell pins and rails, so signal routing starts on M2.
set routing_layers     M2-M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set core_chains        7
set fabric_chain       7                 ;# scan_in/scan_out index of the fabric chain
