# ----------------------------------------------------------------------------
# corners.tcl : kit views at the slow and fast corners
# ----------------------------------------------------------------------------

set nldm $platform_dir/lib/NLDM

# The slow corner times setup and the fast one hold, as at sign-off.
define_corners ss ff

# Technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef

# Cell timing by corner
foreach {corner tag} {ss SS ff FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
}

# The macros have a typical view only, which both corners share.
foreach corner {ss ff} {
    read_liberty -corner $corner $nldm/fakeram_256x64.lib
    read_liberty -corner $corner $nldm/fakeregfile_128x64.lib
}

set_dont_use $dont_use_cells
