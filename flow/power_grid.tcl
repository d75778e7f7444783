# ----------------------------------------------------------------------------
# power_grid.tcl : rails, straps, macro grid and M9 supply pins
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The kit's RC values give M8 and M9 no resistance, which stops the drop
# analysis, so the extraction rules' sheet values are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core_grid -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core_grid -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width $m7_width -spacing $m7_width -pitch $top_pitch -offset 2.0
add_pdn_stripe -grid core_grid -layer M8 -width $top_width -spacing 1.0 -pitch $top_pitch -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width $top_width -spacing 1.0 -pitch $top_pitch -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# M6 reaches M8 only through sparse M7 straps, since the via stack cannot
# skip a layer. Default via arrays on V6 and V8 break the spacing rules, so
# their cut pitch is given.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 stripes across their full width, joined by
# M5 straps that the M6 grid above picks up.
define_pdn_grid -name macro_grid -macro -cells {fakeram_256x64 fakeregfile_128x64} -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macro_grid -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

pdngen
