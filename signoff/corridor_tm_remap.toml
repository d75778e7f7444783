# ----------------------------------------------------------------------------
# corridor_tm_remap.toml : sign-off configuration of the remap revision
# ----------------------------------------------------------------------------

include = ["signoff/corridor_tm.limits.toml", "signoff/corridor_tm_common.toml"]
name    = "corridor_tm-remap"
design  = "build/remap/design.json"

# make remap writes the patched sources, the revision's synthesis and its
# functional ECO on the routed 850 MHz database.
[files]
synth = "build/remap/synth/corridor_tm.v"
def   = "build/remap/eco/corridor_tm.def"
gds   = "build/remap/eco/corridor_tm.gds"

# ----------------------------------------------------------------------------
# Modes and the revision's core clock
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["eco/corridor_tm_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/corridor_tm_shift.sdc"]

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.1764         # 850 MHz
uncertainty_ns = [0.008, 0.035]

# ----------------------------------------------------------------------------
# Frozen 850 MHz revision
# ----------------------------------------------------------------------------

# The revision's layout is compared with the routed ECO revision, whose
# database it starts from. Its logic changes by design, so logic is not
# kept; the revision's equivalence with its own synthesis and RTL proves the
# patch, and the project's ECO check bounds the cells touched and moved.
[frozen]
start  = "build/eco/round1/corridor_tm.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "functional ECO of the routed 850 MHz database: the scheduler's background rotation of lists that hold a stale bearer"

# The patch removes the start cells that its new cones leave without loads,
# its new registers are new sinks of the clock tree's leaf nets, and the
# ECO's legalizer moves a few start cells, each within the ECO check's 5 um.
# begin: written by make remap-except
except = [
    "u_scheduler.any_stale_q$_DFF_P_",
    "u_scheduler.candidate_rotate$_DFF_P_",
    "_088781_",
    "_089004_",
    "_089005_",
    "_089006_",
    "_089007_",
    "_089008_",
    "_089009_",
    "_089011_",
    "_089012_",
    "_089013_",
    "_089014_",
    "_089015_",
    "_089016_",
    "_089017_",
    "_089056_",
    "_089110_",
    "_089113_",
    "_089127_",
    "_089128_",
    "_089129_",
    "_089130_",
    "_089131_",
    "_089132_",
    "_089133_",
    "_089136_",
    "_089137_",
    "_089138_",
    "_089139_",
    "_089140_",
    "_089834_",
    "_089835_",
    "_089836_",
    "_089837_",
    "_089838_",
    "_089839_",
    "_089840_",
    "_089841_",
    "_089842_",
    "_089843_",
    "_089844_",
    "_089845_",
    "_089846_",
    "_089847_",
    "_089848_",
    "_089849_",
    "_089850_",
    "_089851_",
    "_089852_",
    "_089853_",
    "_089854_",
    "_089855_",
    "_089856_",
    "_089857_",
    "_089858_",
    "_089859_",
    "_089860_",
    "_089861_",
    "_089862_",
    "_089863_",
    "_089864_",
    "_089865_",
    "_089866_",
    "_089867_",
    "_089868_",
    "_089869_",
    "_089888_",
    "_089889_",
    "_089890_",
    "_089904_",
    "_089942_",
    "_090010_",
    "_090011_",
    "_090038_",
    "_090039_",
    "_090040_",
    "_090041_",
    "_090042_",
    "_090044_",
    "_090045_",
    "_090046_",
    "_090047_",
    "_090048_",
    "_090234_",
    "_090235_",
    "_090236_",
    "_090237_",
    "_090238_",
    "_090239_",
    "_090240_",
    "_095355_",
    "_095356_",
    "_095357_",
    "_095358_",
    "_095359_",
    "_095360_",
    "_095361_",
    "_095362_",
    "_095363_",
    "_095364_",
    "_095365_",
    "_095366_",
    "_095367_",
    "_095368_",
    "_095369_",
    "_095370_",
    "_095371_",
    "_095372_",
    "_095373_",
    "_095374_",
    "_095375_",
    "_095376_",
    "_095377_",
    "_095378_",
    "_095379_",
    "_095380_",
    "_095381_",
    "_095382_",
    "_095383_",
    "_095384_",
    "_095385_",
    "_095386_",
    "_095387_",
    "_095388_",
    "_095582_",
    "_096053_",
    "_096056_",
    "_096057_",
    "_096059_",
    "_096060_",
    "_096061_",
    "_096064_",
    "_096065_",
    "_096066_",
    "_096068_",
    "_096069_",
    "_096070_",
    "_096071_",
    "_096075_",
    "_096076_",
    "_096077_",
    "_096079_",
    "_096082_",
    "_096083_",
    "_096084_",
    "_096087_",
    "_096090_",
    "_096091_",
    "_096093_",
    "_096096_",
    "_096098_",
    "_096100_",
    "_096101_",
    "_096102_",
    "_096104_",
    "_096105_",
    "_096106_",
    "_096108_",
    "_096110_",
    "_096112_",
    "_096117_",
    "_096118_",
    "_096121_",
    "_102971_",
    "_102972_",
    "_102973_",
    "_102974_",
    "_102975_",
    "_102976_",
    "_102977_",
    "_102978_",
    "_102979_",
    "_102980_",
    "_102981_",
    "_102982_",
    "_102983_",
    "_102984_",
    "_102985_",
    "_102986_",
    "_102987_",
    "_102988_",
    "_102989_",
    "_102990_",
    "_102991_",
    "_102992_",
    "_102993_",
    "_102994_",
    "_102995_",
    "_102996_",
    "_102997_",
    "_102998_",
    "_102999_",
    "_103000_",
    "_103001_",
    "_103002_",
    "_103003_",
    "_103004_",
    "_103005_",
    "_103006_",
    "_103007_",
    "_103008_",
    "_103009_",
    "_103010_",
    "_103011_",
    "_103012_",
    "_103013_",
    "_103014_",
    "_103015_",
    "_103016_",
    "_103017_",
    "_103018_",
    "_103019_",
    "_103020_",
    "_103021_",
    "_103022_",
    "_103023_",
    "_103024_",
    "_103025_",
    "_103794_",
    "_103795_",
    "_103796_",
    "_103797_",
    "_103798_",
    "_103799_",
    "_103800_",
    "_103801_",
    "_103802_",
    "_103803_",
    "_103804_",
    "_103805_",
    "_103963_",
    "_103964_",
    "_103965_",
    "_103966_",
    "_109842_",
    "_110226_",
    "_110227_",
    "_110228_",
    "_110229_",
    "_110230_",
    "_110231_",
    "_110232_",
    "_110233_",
    "_110234_",
    "_110235_",
    "_110236_",
    "_110237_",
    "_110238_",
    "_110239_",
    "_110240_",
    "_110241_",
    "_110242_",
    "_110243_",
    "_110244_",
    "_110245_",
    "_110246_",
    "_110247_",
    "_110248_",
    "_110249_",
    "_110250_",
    "_110251_",
    "_110252_",
    "_110253_",
    "_110254_",
    "_110255_",
    "_110256_",
    "_110257_",
    "_110258_",
    "_110259_",
    "_110260_",
    "_110261_",
    "_110262_",
    "_110263_",
    "_110264_",
    "_110265_",
    "_110266_",
    "_110267_",
    "_110268_",
    "_110269_",
    "_110270_",
    "_110271_",
    "_110272_",
    "_110273_",
    "_110274_",
    "_110275_",
    "_110276_",
    "_110277_",
    "_110278_",
    "_110279_",
    "_110280_",
    "_110281_",
    "_110282_",
    "_110283_",
    "_110284_",
    "_110285_",
    "_110286_",
    "_110287_",
    "_110288_",
    "_110289_",
    "_110290_",
    "_110292_",
    "_110293_",
    "_110294_",
    "_110295_",
    "_110296_",
    "_110297_",
    "_110298_",
    "_110299_",
    "_110300_",
    "_110301_",
    "_110302_",
    "_110303_",
    "_110304_",
    "_110305_",
    "_110306_",
    "_110307_",
    "_110308_",
    "_110309_",
    "_110310_",
    "_110313_",
    "_110314_",
    "_110315_",
    "_110316_",
    "_110317_",
    "_110318_",
    "_110319_",
    "_110320_",
    "_110321_",
    "_110322_",
    "_110323_",
    "_110324_",
    "_110325_",
    "_110326_",
    "_110327_",
    "_110328_",
    "_110329_",
    "_110330_",
    "_110331_",
    "_110332_",
    "_110333_",
    "_110334_",
    "_110335_",
    "_110336_",
    "_110337_",
    "_110338_",
    "_110339_",
    "_110340_",
    "_110341_",
    "_110342_",
    "_110343_",
    "_110344_",
    "_110345_",
    "_110346_",
    "_110347_",
    "_110348_",
    "_110349_",
    "_110350_",
    "_110351_",
    "_110352_",
    "_110353_",
    "_110354_",
    "_110355_",
    "_110565_",
    "_111156_",
    "_115249_",
    "_115250_",
    "_115251_",
    "_115252_",
    "_115253_",
    "_115340_",
    "_115784_",
    "_115803_",
    "_116103_",
    "_116104_",
    "_116197_",
    "_116213_",
    "_116214_",
    "_116215_",
    "_116216_",
    "_116217_",
    "_119095_",
    "_119096_",
    "_119097_",
    "_119098_",
    "_119099_",
    "_119100_",
    "_119101_",
    "_119102_",
    "_119103_",
    "_119104_",
    "_119105_",
    "_119106_",
    "_119107_",
    "_119108_",
    "_119109_",
    "_119110_",
    "_119111_",
    "_119112_",
    "_119113_",
    "_119114_",
    "_119115_",
    "_119116_",
    "_119117_",
    "_119118_",
    "_119119_",
    "_119120_",
    "_119121_",
    "_119122_",
    "_119123_",
    "_119124_",
    "_119125_",
    "_119126_",
    "_119127_",
    "_119128_",
    "_119129_",
    "_119130_",
    "_119131_",
    "_119133_",
    "_119134_",
    "_119135_",
    "_119136_",
    "_119137_",
    "_119138_",
    "_119139_",
    "_119140_",
    "_119141_",
    "_119143_",
    "_119144_",
    "_119145_",
    "_119146_",
    "_119147_",
    "_119148_",
    "_119149_",
    "_119150_",
    "_119151_",
    "_119152_",
    "_119153_",
    "_119154_",
    "_119155_",
    "_119156_",
    "_119157_",
    "_119158_",
    "_119159_",
    "_119160_",
    "_119161_",
    "_119162_",
    "_119163_",
    "_119164_",
    "_119165_",
    "_119166_",
    "_119167_",
    "_119168_",
    "_119169_",
    "_119170_",
    "_119171_",
    "_119172_",
    "_119262_",
    "_122316_",
    "_122317_",
    "_122318_",
    "_122319_",
    "_122320_",
    "_122321_",
    "_122322_",
    "_122323_",
    "_122324_",
    "_122325_",
    "_122326_",
    "_122327_",
    "_122328_",
    "_122329_",
    "_122330_",
    "_122331_",
    "_122332_",
    "_122333_",
    "_122334_",
    "_122335_",
    "_122336_",
    "_122337_",
    "_122338_",
    "_122339_",
    "_122340_",
    "_122341_",
    "_122342_",
    "_122343_",
    "_122344_",
    "_122345_",
    "_122346_",
    "_122347_",
    "_122348_",
    "_122349_",
    "_122350_",
    "_122351_",
    "_122352_",
    "_122353_",
    "_122354_",
    "_122355_",
    "_122356_",
    "_122357_",
    "_122358_",
    "_122359_",
    "_122360_",
    "_122361_",
    "_122379_",
    "_122380_",
    "_122381_",
    "_122382_",
    "_122383_",
    "_122384_",
    "_122385_",
    "_122386_",
    "_122387_",
    "_122388_",
    "_122389_",
    "_122390_",
    "_122391_",
    "_122392_",
    "_122393_",
    "_122394_",
    "_122395_",
    "_122396_",
    "_122397_",
    "_122398_",
    "_122399_",
    "_122400_",
    "_122401_",
    "_122402_",
    "_122403_",
    "_122404_",
    "_122405_",
    "_122406_",
    "_122407_",
    "_122408_",
    "_122409_",
    "_122410_",
    "_122411_",
    "_122412_",
    "_122413_",
    "_122414_",
    "_122415_",
    "_122416_",
    "_122417_",
    "_122418_",
    "_122419_",
    "_122420_",
    "_122421_",
    "_122422_",
    "_122423_",
    "_122424_",
    "_122425_",
    "_122426_",
    "_122427_",
    "_122428_",
    "_122429_",
    "_122430_",
    "_122431_",
    "_122432_",
    "_122433_",
    "_122434_",
    "_122435_",
    "_122436_",
    "_122437_",
    "_122438_",
    "_122439_",
    "_122440_",
    "_122441_",
    "_122442_",
    "_122443_",
    "_122444_",
    "_122445_",
    "_122446_",
    "_122447_",
    "_122448_",
    "_122449_",
    "_122450_",
    "_122451_",
    "_122452_",
    "_122453_",
    "_122454_",
    "_122455_",
    "_126886_",
    "_127778_",
    "_127779_",
    "_127780_",
    "_127781_",
    "_127782_",
    "_127783_",
    "_127784_",
    "_127785_",
    "_127786_",
    "_127787_",
    "_127951_",
    "_127952_",
    "_127953_",
    "_127954_",
    "_127955_",
    "_127956_",
    "_127957_",
    "_127958_",
    "_127959_",
    "_127960_",
    "_127961_",
    "_127962_",
    "_127963_",
    "_127964_",
    "_127965_",
    "_127966_",
    "_127967_",
    "_127968_",
    "_127969_",
    "_127970_",
    "_127971_",
    "_127972_",
    "_127973_",
    "_127974_",
    "_127975_",
    "_127976_",
    "_127977_",
    "_127978_",
    "_127979_",
    "_127980_",
    "_127981_",
    "_127982_",
    "_127983_",
    "_127984_",
    "_127985_",
    "_127986_",
    "_127987_",
    "_127988_",
    "_127989_",
    "_127990_",
    "_127991_",
    "_127992_",
    "_127993_",
    "_127994_",
    "_132286_",
    "_132582_",
    "_140200_",
    "rebuffer10290",
    "rebuffer10300",
    "rebuffer10306",
    "rebuffer10307",
    "rebuffer10326",
    "rebuffer10327",
    "rebuffer10329",
    "rebuffer1465",
    "rebuffer1466",
    "rebuffer9148",
    "rebuffer9149",
    "rebuffer9156",
    "rebuffer9172",
    "remap18070",
    "remap18456",
    "remap18457",
    "rebuffer9161",
]
# end: written by make remap-except

# ----------------------------------------------------------------------------
# Faults of the scheduler's remap lines
# ----------------------------------------------------------------------------

# The bench passes every run with each of these, so the scheduler's own
# tests catch them.
[[fault]]
patch   = "tests/faults/remap_no_guard.patch"
command = "make remap-unit"
says    = "remap_unit: FAIL +case=front "

[[fault]]
patch   = "tests/faults/remap_no_regrant.patch"
command = "make remap-regrant"
says    = "remap_regrant: FAIL +busy=0, BOUND bearer 65 left list 21"

[[fault]]
patch   = "tests/faults/remap_map_blocks.patch"
command = "make remap-unit"
says    = "remap_unit: FAIL +case=starve +writes=300 +busy=1 +spacing=40"
