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
# and its new registers are new sinks of the clock tree's leaf nets.
# begin: written by make remap-except
except = [
    "u_scheduler.any_stale_q$_DFF_P_",
    "u_scheduler.candidate_rotate$_DFF_P_",
    "u_scheduler.stale_list[0]$_DFF_P_",
    "u_scheduler.stale_list[10]$_DFF_P_",
    "u_scheduler.stale_list[11]$_DFF_P_",
    "u_scheduler.stale_list[12]$_DFF_P_",
    "u_scheduler.stale_list[13]$_DFF_P_",
    "u_scheduler.stale_list[14]$_DFF_P_",
    "u_scheduler.stale_list[15]$_DFF_P_",
    "u_scheduler.stale_list[16]$_DFF_P_",
    "u_scheduler.stale_list[17]$_DFF_P_",
    "u_scheduler.stale_list[18]$_DFF_P_",
    "u_scheduler.stale_list[19]$_DFF_P_",
    "u_scheduler.stale_list[1]$_DFF_P_",
    "u_scheduler.stale_list[20]$_DFF_P_",
    "u_scheduler.stale_list[21]$_DFF_P_",
    "u_scheduler.stale_list[22]$_DFF_P_",
    "u_scheduler.stale_list[23]$_DFF_P_",
    "u_scheduler.stale_list[24]$_DFF_P_",
    "u_scheduler.stale_list[25]$_DFF_P_",
    "u_scheduler.stale_list[26]$_DFF_P_",
    "u_scheduler.stale_list[27]$_DFF_P_",
    "u_scheduler.stale_list[28]$_DFF_P_",
    "u_scheduler.stale_list[29]$_DFF_P_",
    "u_scheduler.stale_list[2]$_DFF_P_",
    "u_scheduler.stale_list[30]$_DFF_P_",
    "u_scheduler.stale_list[31]$_DFF_P_",
    "u_scheduler.stale_list[3]$_DFF_P_",
    "u_scheduler.stale_list[4]$_DFF_P_",
    "u_scheduler.stale_list[5]$_DFF_P_",
    "u_scheduler.stale_list[6]$_DFF_P_",
    "u_scheduler.stale_list[7]$_DFF_P_",
    "u_scheduler.stale_list[8]$_DFF_P_",
    "u_scheduler.stale_list[9]$_DFF_P_",
    "_072038_",
    "_072039_",
    "_072040_",
    "_072041_",
    "_072042_",
    "_072043_",
    "_072044_",
    "_072045_",
    "_072046_",
    "_072047_",
    "_072048_",
    "_072049_",
    "_072050_",
    "_072051_",
    "_072052_",
    "_072053_",
    "_072054_",
    "_072055_",
    "_072060_",
    "_072061_",
    "_072062_",
    "_072063_",
    "_072064_",
    "_072065_",
    "_072066_",
    "_072067_",
    "_072068_",
    "_072069_",
    "_072070_",
    "_072071_",
    "_072072_",
    "_072073_",
    "_072074_",
    "_072075_",
    "_072076_",
    "_072077_",
    "_077104_",
    "_077180_",
    "_077189_",
    "_077190_",
    "_077630_",
    "_077631_",
    "_077632_",
    "_077633_",
    "_077634_",
    "_077635_",
    "_077636_",
    "_077637_",
    "_077638_",
    "_077639_",
    "_077640_",
    "_077641_",
    "_077642_",
    "_077643_",
    "_077644_",
    "_077999_",
    "_078004_",
    "_078023_",
    "_078024_",
    "_078025_",
    "_078028_",
    "_078029_",
    "_078030_",
    "_078032_",
    "_078034_",
    "_078035_",
    "_078042_",
    "_078043_",
    "_078046_",
    "_078443_",
    "_078550_",
    "_078551_",
    "_078553_",
    "_078554_",
    "_078556_",
    "_078557_",
    "_078558_",
    "_078560_",
    "_078561_",
    "_078562_",
    "_079028_",
    "_079029_",
    "_079030_",
    "_079031_",
    "_079234_",
    "_079235_",
    "_079648_",
    "_079649_",
    "_079672_",
    "_079673_",
    "_085615_",
    "_085924_",
    "_086198_",
    "_086199_",
    "_086200_",
    "_086201_",
    "_086202_",
    "_086203_",
    "_086204_",
    "_086205_",
    "_086206_",
    "_086207_",
    "_086208_",
    "_086209_",
    "_086210_",
    "_086211_",
    "_086228_",
    "_086229_",
    "_086230_",
    "_086231_",
    "_086232_",
    "_086233_",
    "_086234_",
    "_086235_",
    "_086236_",
    "_086237_",
    "_086238_",
    "_086239_",
    "_086240_",
    "_086241_",
    "_086242_",
    "_086243_",
    "_086244_",
    "_086245_",
    "_086246_",
    "_086278_",
    "_086279_",
    "_086280_",
    "_086281_",
    "_086632_",
    "_086633_",
    "_086634_",
    "_086640_",
    "_086641_",
    "_086666_",
    "_086667_",
    "_086668_",
    "_086669_",
    "_086670_",
    "_086671_",
    "_086672_",
    "_086673_",
    "_086676_",
    "_086713_",
    "_086714_",
    "_086715_",
    "_086716_",
    "_086717_",
    "_086718_",
    "_086719_",
    "_086720_",
    "_086721_",
    "_086722_",
    "_086723_",
    "_086724_",
    "_086725_",
    "_086726_",
    "_086727_",
    "_086728_",
    "_086729_",
    "_086730_",
    "_086731_",
    "_086732_",
    "_086733_",
    "_086734_",
    "_086735_",
    "_086736_",
    "_086737_",
    "_086738_",
    "_086739_",
    "_086870_",
    "_086872_",
    "_086873_",
    "_086874_",
    "_086875_",
    "_086876_",
    "_087148_",
    "_087149_",
    "_087150_",
    "_087153_",
    "_087154_",
    "_087155_",
    "_087156_",
    "_087157_",
    "_087158_",
    "_087159_",
    "_092498_",
    "_092499_",
    "_093675_",
    "_094008_",
    "_094010_",
    "_094011_",
    "_094036_",
    "_094037_",
    "_094038_",
    "_094039_",
    "_094040_",
    "_094041_",
    "_094042_",
    "_094043_",
    "_094044_",
    "_094045_",
    "_094046_",
    "_094047_",
    "_094048_",
    "_094049_",
    "_094050_",
    "_094051_",
    "_094052_",
    "_094053_",
    "_094054_",
    "_094055_",
    "_094056_",
    "_094057_",
    "_094058_",
    "_094059_",
    "_094060_",
    "_094061_",
    "_094062_",
    "_094063_",
    "_094064_",
    "_094065_",
    "_094066_",
    "_094067_",
    "_094068_",
    "_094069_",
    "_094070_",
    "_094071_",
    "_094072_",
    "_094073_",
    "_094074_",
    "_094075_",
    "_094076_",
    "_094077_",
    "_094078_",
    "_094079_",
    "_094080_",
    "_094137_",
    "_100362_",
    "_100363_",
    "_100364_",
    "_100367_",
    "_100368_",
    "_100369_",
    "_100370_",
    "_100371_",
    "_100372_",
    "_100373_",
    "_100374_",
    "_100375_",
    "_100376_",
    "_100377_",
    "_100378_",
    "_100379_",
    "_100380_",
    "_100381_",
    "_100382_",
    "_100383_",
    "_100384_",
    "_100385_",
    "_100386_",
    "_100387_",
    "_100388_",
    "_100389_",
    "_100390_",
    "_100391_",
    "_100392_",
    "_100393_",
    "_100394_",
    "_100395_",
    "_100396_",
    "_100397_",
    "_100398_",
    "_100399_",
    "_100400_",
    "_100401_",
    "_100402_",
    "_100403_",
    "_100404_",
    "_100405_",
    "_100406_",
    "_100407_",
    "_100408_",
    "_100409_",
    "_100410_",
    "_100411_",
    "_100412_",
    "_100413_",
    "_100414_",
    "_100415_",
    "_100416_",
    "_100417_",
    "_100418_",
    "_100419_",
    "_100420_",
    "_100421_",
    "_100422_",
    "_100423_",
    "_100424_",
    "_100425_",
    "_100426_",
    "_100427_",
    "_100428_",
    "_100429_",
    "_100430_",
    "_100431_",
    "_100432_",
    "_100433_",
    "_100434_",
    "_100435_",
    "_100436_",
    "_100437_",
    "_100438_",
    "_100439_",
    "_100440_",
    "_100441_",
    "_100442_",
    "_100443_",
    "_100444_",
    "_100445_",
    "_100446_",
    "_100447_",
    "_100448_",
    "_100449_",
    "_100450_",
    "_100451_",
    "_100452_",
    "_100453_",
    "_100454_",
    "_100455_",
    "_100456_",
    "_100457_",
    "_100458_",
    "_100459_",
    "_100460_",
    "_100461_",
    "_100462_",
    "_100463_",
    "_100464_",
    "_100465_",
    "_100466_",
    "_100467_",
    "_100468_",
    "_100469_",
    "_100470_",
    "_100471_",
    "_100472_",
    "_100473_",
    "_100474_",
    "_100475_",
    "_100476_",
    "_100509_",
    "_100510_",
    "_100511_",
    "_100512_",
    "_100513_",
    "_100514_",
    "_100515_",
    "_100516_",
    "_100517_",
    "_100518_",
    "_100519_",
    "_100520_",
    "_100521_",
    "_100522_",
    "_100523_",
    "_100524_",
    "_100525_",
    "_100526_",
    "_100527_",
    "_100528_",
    "_100529_",
    "_100530_",
    "_100531_",
    "_100532_",
    "_100533_",
    "_100534_",
    "_100535_",
    "_100536_",
    "_100537_",
    "_100538_",
    "_100539_",
    "_100540_",
    "_100541_",
    "_100542_",
    "_100543_",
    "_100544_",
    "_100545_",
    "_100546_",
    "_100547_",
    "_100548_",
    "_100549_",
    "_100550_",
    "_100551_",
    "_100552_",
    "_100553_",
    "_100554_",
    "_100555_",
    "_100556_",
    "_100557_",
    "_100558_",
    "_100559_",
    "_100560_",
    "_100561_",
    "_100562_",
    "_100563_",
    "_100564_",
    "_100565_",
    "_100566_",
    "_100567_",
    "_100568_",
    "_100569_",
    "_100570_",
    "_100571_",
    "_100572_",
    "_100573_",
    "_100574_",
    "_100575_",
    "_100576_",
    "_100577_",
    "_100578_",
    "_100579_",
    "_100580_",
    "_100581_",
    "_100582_",
    "_100583_",
    "_100584_",
    "_100585_",
    "_100586_",
    "_100587_",
    "_100588_",
    "_100589_",
    "_100590_",
    "_100591_",
    "_100592_",
    "_100593_",
    "_100594_",
    "_100595_",
    "_100596_",
    "_100597_",
    "_100598_",
    "_100599_",
    "_100600_",
    "_100601_",
    "_100602_",
    "_100603_",
    "_100604_",
    "_100605_",
    "_100606_",
    "_100607_",
    "_100608_",
    "_100609_",
    "_100610_",
    "_100611_",
    "_100612_",
    "_100613_",
    "_100614_",
    "_100615_",
    "_100616_",
    "_100617_",
    "_100618_",
    "_100619_",
    "_100620_",
    "_100621_",
    "_100622_",
    "_100623_",
    "_100624_",
    "_100625_",
    "_100626_",
    "_100627_",
    "_100628_",
    "_100629_",
    "_100630_",
    "_100631_",
    "_100632_",
    "_100633_",
    "_100634_",
    "_100635_",
    "_100636_",
    "_100637_",
    "_100638_",
    "_100639_",
    "_100640_",
    "_100641_",
    "_100642_",
    "_100643_",
    "_100644_",
    "_100645_",
    "_100646_",
    "_100647_",
    "_100648_",
    "_100649_",
    "_100650_",
    "_100651_",
    "_100652_",
    "_100653_",
    "_100654_",
    "_100655_",
    "_100656_",
    "_100657_",
    "_100658_",
    "_100659_",
    "_100660_",
    "_100661_",
    "_100662_",
    "_100663_",
    "_100664_",
    "_100665_",
    "_100666_",
    "_100667_",
    "_100668_",
    "_100669_",
    "_100670_",
    "_100671_",
    "_100672_",
    "_100673_",
    "_100674_",
    "_100675_",
    "_104514_",
    "_104515_",
    "_104516_",
    "_104517_",
    "_104518_",
    "_104519_",
    "_104520_",
    "_104521_",
    "_104522_",
    "_104523_",
    "_104524_",
    "_104525_",
    "_104526_",
    "_104527_",
    "_104528_",
    "_104529_",
    "_104534_",
    "_104535_",
    "_104536_",
    "_104537_",
    "_104538_",
    "_104539_",
    "load_slew12871",
    "load_slew12874",
    "rebuffer10715",
    "rebuffer13393",
    "rebuffer1455",
    "rebuffer1554",
    "rebuffer6181",
    "rebuffer8880",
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
