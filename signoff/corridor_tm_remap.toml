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
    "_094168_",
    "_094170_",
    "_094171_",
    "_094341_",
    "_094410_",
    "_096261_",
    "_096375_",
    "_096539_",
    "_096540_",
    "_096542_",
    "_096543_",
    "_096544_",
    "_096545_",
    "_096546_",
    "_096547_",
    "_096548_",
    "_096549_",
    "_096550_",
    "_096551_",
    "_096552_",
    "_096553_",
    "_096554_",
    "_096555_",
    "_096556_",
    "_096557_",
    "_096558_",
    "_096559_",
    "_096560_",
    "_096561_",
    "_096842_",
    "_102190_",
    "_102191_",
    "_102192_",
    "_102193_",
    "_102620_",
    "_102622_",
    "_102625_",
    "_102626_",
    "_102629_",
    "_102631_",
    "_102632_",
    "_102639_",
    "_102643_",
    "_102644_",
    "_102645_",
    "_102647_",
    "_102648_",
    "_102649_",
    "_102651_",
    "_102652_",
    "_102654_",
    "_102655_",
    "_102656_",
    "_102657_",
    "_102882_",
    "_103251_",
    "_103252_",
    "_103253_",
    "_103254_",
    "_106054_",
    "_106055_",
    "_106056_",
    "_106058_",
    "_106059_",
    "_106060_",
    "_106061_",
    "_106063_",
    "_106064_",
    "_106065_",
    "_106066_",
    "_106067_",
    "_106078_",
    "_106080_",
    "_106082_",
    "_106083_",
    "_107001_",
    "_107002_",
    "_107003_",
    "_107004_",
    "_107005_",
    "_107006_",
    "_107007_",
    "_107008_",
    "_107009_",
    "_107322_",
    "_107323_",
    "_107324_",
    "_107325_",
    "_107326_",
    "_107327_",
    "_107354_",
    "_107355_",
    "_107366_",
    "_107367_",
    "_107368_",
    "_107481_",
    "_107513_",
    "_113856_",
    "_113857_",
    "_113930_",
    "_113931_",
    "_113932_",
    "_113933_",
    "_113934_",
    "_113935_",
    "_113936_",
    "_113937_",
    "_113938_",
    "_113939_",
    "_113940_",
    "_113941_",
    "_113942_",
    "_113943_",
    "_113944_",
    "_113945_",
    "_113946_",
    "_113947_",
    "_113948_",
    "_113949_",
    "_113950_",
    "_113951_",
    "_113952_",
    "_113953_",
    "_113954_",
    "_113955_",
    "_113956_",
    "_113957_",
    "_113958_",
    "_113959_",
    "_113960_",
    "_113961_",
    "_113962_",
    "_113963_",
    "_113964_",
    "_113976_",
    "_113977_",
    "_113978_",
    "_113979_",
    "_113980_",
    "_113981_",
    "_113982_",
    "_113983_",
    "_113984_",
    "_113985_",
    "_113986_",
    "_113987_",
    "_113988_",
    "_113989_",
    "_113990_",
    "_114002_",
    "_114003_",
    "_114004_",
    "_114005_",
    "_114006_",
    "_114007_",
    "_114008_",
    "_114009_",
    "_114010_",
    "_114011_",
    "_114012_",
    "_114013_",
    "_114014_",
    "_114015_",
    "_114028_",
    "_114029_",
    "_114061_",
    "_114062_",
    "_114063_",
    "_114064_",
    "_114065_",
    "_114066_",
    "_114067_",
    "_114068_",
    "_114069_",
    "_114070_",
    "_114071_",
    "_114072_",
    "_114073_",
    "_114074_",
    "_114075_",
    "_114137_",
    "_114138_",
    "_114139_",
    "_114140_",
    "_114148_",
    "_114149_",
    "_114150_",
    "_114151_",
    "_114154_",
    "_114155_",
    "_114156_",
    "_114157_",
    "_114158_",
    "_114159_",
    "_114160_",
    "_114161_",
    "_121893_",
    "_121894_",
    "_121895_",
    "_121896_",
    "_121897_",
    "_121898_",
    "_121899_",
    "_121900_",
    "_121901_",
    "_121902_",
    "_121903_",
    "_121904_",
    "_121905_",
    "_121907_",
    "_121908_",
    "_121909_",
    "_121910_",
    "_121911_",
    "_121912_",
    "_121913_",
    "_121914_",
    "_121915_",
    "_121916_",
    "_121917_",
    "_121918_",
    "_121919_",
    "_121920_",
    "_121921_",
    "_121922_",
    "_121923_",
    "_121930_",
    "_121931_",
    "_121932_",
    "_121933_",
    "_121934_",
    "_121937_",
    "_121938_",
    "_121939_",
    "_121940_",
    "_121941_",
    "_121942_",
    "_121943_",
    "_121944_",
    "_121945_",
    "_121946_",
    "_121947_",
    "_121948_",
    "_121949_",
    "_121950_",
    "_121951_",
    "_121952_",
    "_121953_",
    "_121954_",
    "_121955_",
    "_121956_",
    "_121957_",
    "_121958_",
    "_121959_",
    "_121960_",
    "_121961_",
    "_121962_",
    "_121963_",
    "_121964_",
    "_121965_",
    "_121966_",
    "_121967_",
    "_121968_",
    "_121969_",
    "_121970_",
    "_121971_",
    "_121972_",
    "_121973_",
    "_121974_",
    "_121975_",
    "_121976_",
    "_121977_",
    "_121978_",
    "_121979_",
    "_121980_",
    "_121981_",
    "_121982_",
    "_121983_",
    "_121984_",
    "_121985_",
    "_121986_",
    "_121987_",
    "_121988_",
    "_121989_",
    "_121990_",
    "_121991_",
    "_121992_",
    "_121993_",
    "_121994_",
    "_121995_",
    "_121996_",
    "_121997_",
    "_121998_",
    "_121999_",
    "_122000_",
    "_122047_",
    "_122048_",
    "_122049_",
    "_122050_",
    "_122051_",
    "_122052_",
    "_122053_",
    "_122054_",
    "_122055_",
    "_122056_",
    "_122058_",
    "_122059_",
    "_122060_",
    "_122061_",
    "_122062_",
    "_122063_",
    "_122064_",
    "_122065_",
    "_122066_",
    "_122067_",
    "_122068_",
    "_122069_",
    "_122070_",
    "_122071_",
    "_122072_",
    "_122073_",
    "_122074_",
    "_122075_",
    "_122079_",
    "_122080_",
    "_122081_",
    "_122089_",
    "_122090_",
    "_122091_",
    "_122092_",
    "_122093_",
    "_122094_",
    "_122095_",
    "_122096_",
    "_122097_",
    "_122098_",
    "_122099_",
    "_122100_",
    "_122101_",
    "_122102_",
    "_122103_",
    "_122104_",
    "_122105_",
    "_122106_",
    "_122107_",
    "_122108_",
    "_122109_",
    "_122110_",
    "_122111_",
    "_122112_",
    "_122113_",
    "_122114_",
    "_122115_",
    "_122116_",
    "_122117_",
    "_122118_",
    "_122119_",
    "_122120_",
    "_122121_",
    "_122122_",
    "_122126_",
    "_122127_",
    "_122128_",
    "_122129_",
    "_122130_",
    "_122131_",
    "_122132_",
    "_122133_",
    "_122134_",
    "_122135_",
    "_122136_",
    "_122137_",
    "_122138_",
    "_122139_",
    "_122140_",
    "_122141_",
    "_122142_",
    "_122143_",
    "_122145_",
    "_122146_",
    "_122147_",
    "_122148_",
    "_122149_",
    "_122150_",
    "_122151_",
    "_122152_",
    "_122153_",
    "_122154_",
    "_122155_",
    "_122156_",
    "_122157_",
    "_122158_",
    "_122159_",
    "_122160_",
    "_122161_",
    "_122162_",
    "_122163_",
    "_122164_",
    "_122165_",
    "_122166_",
    "_122167_",
    "_122168_",
    "_122169_",
    "_122170_",
    "_122171_",
    "_122172_",
    "_122173_",
    "_122174_",
    "_122175_",
    "_122176_",
    "_122177_",
    "_122178_",
    "_122179_",
    "_122180_",
    "_122181_",
    "_122182_",
    "_122183_",
    "_122184_",
    "_122185_",
    "_122186_",
    "_122187_",
    "_122188_",
    "_122189_",
    "_122190_",
    "_122191_",
    "_122192_",
    "_122193_",
    "_122194_",
    "_122195_",
    "_122196_",
    "_122197_",
    "_122198_",
    "_122199_",
    "_122200_",
    "_122201_",
    "_122202_",
    "_122203_",
    "_122204_",
    "_122205_",
    "_122206_",
    "_122207_",
    "_122208_",
    "_122209_",
    "_122210_",
    "_122211_",
    "_122212_",
    "_122213_",
    "_122214_",
    "_122215_",
    "_122216_",
    "_122217_",
    "_122218_",
    "_122219_",
    "_122220_",
    "_122221_",
    "_122222_",
    "_122223_",
    "_122224_",
    "_122225_",
    "_122226_",
    "_122227_",
    "_122228_",
    "_122229_",
    "_122230_",
    "_122231_",
    "_122232_",
    "_122233_",
    "_122234_",
    "_122235_",
    "_122236_",
    "_122237_",
    "_122238_",
    "_122239_",
    "_122240_",
    "_122241_",
    "_122242_",
    "_122243_",
    "_122244_",
    "_122245_",
    "_122246_",
    "_122247_",
    "_122248_",
    "_122249_",
    "_122250_",
    "_122251_",
    "_122252_",
    "_122253_",
    "_122254_",
    "_122255_",
    "_122256_",
    "_122257_",
    "_122258_",
    "_122259_",
    "_122260_",
    "_122261_",
    "_122262_",
    "_122263_",
    "_122264_",
    "_122265_",
    "_122266_",
    "_122267_",
    "_122268_",
    "_122269_",
    "_122270_",
    "_122271_",
    "_122272_",
    "_122273_",
    "_122274_",
    "_122275_",
    "_122276_",
    "_122277_",
    "_122278_",
    "_122279_",
    "_122280_",
    "_122281_",
    "_122282_",
    "_122283_",
    "_122284_",
    "_122285_",
    "_122286_",
    "_122287_",
    "_122288_",
    "_122289_",
    "_122290_",
    "_122291_",
    "_122292_",
    "_122293_",
    "_122294_",
    "_122295_",
    "_122296_",
    "_122297_",
    "_122298_",
    "_122299_",
    "_122300_",
    "_122301_",
    "_122302_",
    "_122303_",
    "_122304_",
    "_122305_",
    "_122306_",
    "_122307_",
    "_122308_",
    "_122309_",
    "_122310_",
    "_122311_",
    "_122312_",
    "_122313_",
    "_122314_",
    "_122315_",
    "_122316_",
    "_122317_",
    "_127183_",
    "_128873_",
    "_128874_",
    "_128875_",
    "_128876_",
    "_128877_",
    "_128878_",
    "_128879_",
    "_128880_",
    "_128881_",
    "_128882_",
    "_128883_",
    "_128884_",
    "_128885_",
    "_128886_",
    "_128887_",
    "_128888_",
    "_128889_",
    "_128890_",
    "_128891_",
    "_128892_",
    "_128893_",
    "_128894_",
    "_128895_",
    "_128896_",
    "_128897_",
    "_128898_",
    "_128899_",
    "_128900_",
    "_128901_",
    "_128902_",
    "_128903_",
    "_128904_",
    "_128905_",
    "_128906_",
    "_128907_",
    "_128908_",
    "_128909_",
    "_128910_",
    "_128911_",
    "_128912_",
    "_128913_",
    "_128914_",
    "_128915_",
    "_128916_",
    "_128917_",
    "_128918_",
    "_128919_",
    "_128920_",
    "_128921_",
    "_128922_",
    "_128923_",
    "_128924_",
    "_128925_",
    "_128926_",
    "_128927_",
    "_128928_",
    "_128929_",
    "_128930_",
    "_128931_",
    "_128932_",
    "_128933_",
    "_128934_",
    "_128935_",
    "_128936_",
    "_128937_",
    "_128938_",
    "_128939_",
    "_128940_",
    "_128941_",
    "_128942_",
    "_128943_",
    "_128965_",
    "_128966_",
    "_128967_",
    "_128968_",
    "_128969_",
    "_128970_",
    "_128971_",
    "_128973_",
    "_128974_",
    "_128975_",
    "_134008_",
    "rebuffer10475",
    "rebuffer10476",
    "rebuffer15019",
    "rebuffer1678",
    "rebuffer19982",
    "rebuffer6250",
    "rebuffer6286",
    "remap17454",
    "remap17495",
    "remap17607",
    "remap17608",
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
