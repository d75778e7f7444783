# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of corridor_tm at the slow corner
# ----------------------------------------------------------------------------

lassign $argv out_dir slices_per_cell
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

set_thread_count 8
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the macros come last.
foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
source $platform/setRC.tcl

# Every flop must have a scan twin of the same polarity (DFFHQN to SDFH), so
# the Q-output, falling-edge and set/reset flops are barred. Latches are barred
# because no unit needs one, and scan flops come in later by swap.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFL*_ASAP7* DFFASRHQN*_ASAP7*
    DHL*_ASAP7* DLL*_ASAP7* SDF*_ASAP7*
    ICGx*DC_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

# Registers keep their names and polarity so that sign-off's register-by-register
# comparison with the RTL can pair them, until the outline is frozen.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

# The scheduler's bearer lists (512 x 11 bits) are flops by design.
set_memory_limit 16384

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top corridor_tm -parameter SLICES_PER_CELL=$slices_per_cell {*}$sources
# A revision at another core clock passes its period (ps) to the constraints.
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
read_sdc -read_dir /opt/signoff constraints/corridor_tm_func.sdc

# Drop the port resets' delay bound here. gatesyn does not carry the test_mode
# case analysis through the reset bypass, so the bound reaches every register
# with a synchronous reset, and an enable under a timing exception gets no
# clock gate. The ports' input delays still time the synchronizers.
unset_path_exceptions -setup -from [get_ports {rst_core_n rst_fabric_n}]

# ----------------------------------------------------------------------------
# Synthesis and reports
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/corridor_tm.v
write_register_record $out_dir/registers.tsv

report_results
report_cell_usage -flat
report_checks -path_count 10
