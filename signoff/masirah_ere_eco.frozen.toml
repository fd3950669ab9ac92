# Written by eco/frozen_table.py from the counter ECO's patch report (444 swept cells,
# 106 new flops); 'make eco-frozen-table' writes it again.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the named cells of release 1.1 are the old read multiplexer and decode, swept as dead once the changed registers took their new cones; the new flops are the counters, the clear pulse and rdata[29:22], added as sinks of existing clock leaves"
except = [
    "_65728_",
    "_65730_",
    "_65732_",
    "_65733_",
    "_65734_",
    "_65736_",
    "_65737_",
    "_65738_",
    "_65739_",
    "_65740_",
    "_65743_",
    "_65745_",
    "_65746_",
    "_65747_",
    "_65750_",
    "_65751_",
    "_65752_",
    "_65753_",
    "_65754_",
    "_65755_",
    "_65756_",
    "_65758_",
    "_65759_",
    "_65760_",
    "_65761_",
    "_65762_",
    "_65763_",
    "_65764_",
    "_65765_",
    "_65767_",
    "_65768_",
    "_65769_",
    "_65770_",
    "_65771_",
    "_65772_",
    "_65773_",
    "_65774_",
    "_65776_",
    "_65777_",
    "_65778_",
    "_65779_",
    "_65781_",
    "_65782_",
    "_65783_",
    "_65784_",
    "_65786_",
    "_65787_",
    "_65788_",
    "_65789_",
    "_65790_",
    "_65791_",
    "_65792_",
    "_65794_",
    "_65795_",
    "_65797_",
    "_65799_",
    "_65800_",
    "_65801_",
    "_65803_",
    "_65805_",
    "_65806_",
    "_65807_",
    "_65808_",
    "_65809_",
    "_65810_",
    "_65811_",
    "_65813_",
    "_65814_",
    "_65816_",
    "_65817_",
    "_65818_",
    "_65819_",
    "_65820_",
    "_65821_",
    "_65826_",
    "_65827_",
    "_65828_",
    "_65829_",
    "_65830_",
    "_65831_",
    "_65833_",
    "_65834_",
    "_65835_",
    "_65837_",
    "_65838_",
    "_65839_",
    "_65840_",
    "_65841_",
    "_65843_",
    "_65844_",
    "_65845_",
    "_65846_",
    "_65847_",
    "_65848_",
    "_65849_",
    "_65850_",
    "_65851_",
    "_65852_",
    "_65853_",
    "_65854_",
    "_65855_",
    "_65857_",
    "_65858_",
    "_65859_",
    "_65861_",
    "_65862_",
    "_65863_",
    "_65864_",
    "_65865_",
    "_65866_",
    "_65867_",
    "_65868_",
    "_65869_",
    "_65871_",
    "_65872_",
    "_65873_",
    "_65874_",
    "_65875_",
    "_65876_",
    "_65877_",
    "_65878_",
    "_65879_",
    "_65880_",
    "_65881_",
    "_65882_",
    "_65883_",
    "_65884_",
    "_65885_",
    "_65886_",
    "_65887_",
    "_65888_",
    "_65889_",
    "_65890_",
    "_65891_",
    "_65892_",
    "_65893_",
    "_65894_",
    "_65895_",
    "_65896_",
    "_65897_",
    "_65898_",
    "_65899_",
    "_65900_",
    "_65901_",
    "_65902_",
    "_65903_",
    "_65904_",
    "_65905_",
    "_65906_",
    "_65907_",
    "_65908_",
    "_65909_",
    "_65910_",
    "_65911_",
    "_65912_",
    "_65913_",
    "_65914_",
    "_65915_",
    "_65916_",
    "_65917_",
    "_65918_",
    "_65919_",
    "_65920_",
    "_65921_",
    "_65922_",
    "_65923_",
    "_65924_",
    "_65925_",
    "_65926_",
    "_65927_",
    "_65928_",
    "_65929_",
    "_65930_",
    "_65931_",
    "_65932_",
    "_65933_",
    "_65934_",
    "_65935_",
    "_65936_",
    "_65937_",
    "_65938_",
    "_65939_",
    "_65940_",
    "_65941_",
    "_65942_",
    "_65943_",
    "_65944_",
    "_65945_",
    "_65946_",
    "_65947_",
    "_65948_",
    "_65949_",
    "_65950_",
    "_65951_",
    "_65952_",
    "_65954_",
    "_65955_",
    "_65956_",
    "_65957_",
    "_65958_",
    "_65959_",
    "_65960_",
    "_65961_",
    "_65962_",
    "_65963_",
    "_65964_",
    "_65965_",
    "_65966_",
    "_65967_",
    "_65968_",
    "_65969_",
    "_65970_",
    "_65971_",
    "_65972_",
    "_65973_",
    "_65974_",
    "_65975_",
    "_65976_",
    "_65977_",
    "_65978_",
    "_65979_",
    "_65980_",
    "_65981_",
    "_65982_",
    "_65983_",
    "_65984_",
    "_65985_",
    "_65986_",
    "_65987_",
    "_65988_",
    "_65989_",
    "_65990_",
    "_65991_",
    "_65992_",
    "_65993_",
    "_65994_",
    "_65995_",
    "_65996_",
    "_65997_",
    "_65998_",
    "_65999_",
    "_66000_",
    "_66001_",
    "_66002_",
    "_66003_",
    "_66004_",
    "_66005_",
    "_66006_",
    "_66007_",
    "_66008_",
    "_66009_",
    "_66010_",
    "_66011_",
    "_66012_",
    "_66013_",
    "_66014_",
    "_66015_",
    "_66016_",
    "_66017_",
    "_66018_",
    "_66019_",
    "_66020_",
    "_66021_",
    "_66022_",
    "_66023_",
    "_66024_",
    "_66025_",
    "_66026_",
    "_66027_",
    "_66028_",
    "_66029_",
    "_66030_",
    "_66031_",
    "_66032_",
    "_66033_",
    "_66034_",
    "_66035_",
    "_66036_",
    "_66037_",
    "_66038_",
    "_66039_",
    "_66040_",
    "_66041_",
    "_66042_",
    "_66043_",
    "_66044_",
    "_66045_",
    "_66046_",
    "_66047_",
    "_66048_",
    "_66049_",
    "_66050_",
    "_66051_",
    "_66052_",
    "_66053_",
    "_66054_",
    "_66055_",
    "_66056_",
    "_66057_",
    "_66058_",
    "_66059_",
    "_66060_",
    "_66061_",
    "_66062_",
    "_66063_",
    "_66064_",
    "_66065_",
    "_66066_",
    "_66067_",
    "_66068_",
    "_66069_",
    "_66070_",
    "_66071_",
    "_66072_",
    "_66073_",
    "_66074_",
    "_66075_",
    "_66076_",
    "_66077_",
    "_66078_",
    "_66079_",
    "_66080_",
    "_66081_",
    "_66082_",
    "_66083_",
    "_66084_",
    "_66085_",
    "_66086_",
    "_66087_",
    "_66088_",
    "_66089_",
    "_66090_",
    "_66091_",
    "_66092_",
    "_66093_",
    "_66094_",
    "_66095_",
    "_66096_",
    "_66097_",
    "_66098_",
    "_66099_",
    "_66100_",
    "_66101_",
    "_66102_",
    "_66103_",
    "_66104_",
    "_66105_",
    "_66106_",
    "_66107_",
    "_66108_",
    "_66109_",
    "_66110_",
    "_66111_",
    "_66112_",
    "_66113_",
    "_66114_",
    "_66115_",
    "_66116_",
    "_66117_",
    "_66118_",
    "_66119_",
    "_66120_",
    "_66121_",
    "_66122_",
    "_66123_",
    "_66124_",
    "_66125_",
    "_66126_",
    "_68193_",
    "_68194_",
    "_68195_",
    "_68196_",
    "_68197_",
    "_68198_",
    "_68199_",
    "_68200_",
    "_68201_",
    "_68202_",
    "_68203_",
    "_68204_",
    "_68205_",
    "_68206_",
    "_68207_",
    "_68208_",
    "_68209_",
    "_68210_",
    "_68211_",
    "_68212_",
    "_68213_",
    "_68214_",
    "_68215_",
    "_68216_",
    "_68217_",
    "_68218_",
    "_68219_",
    "_68220_",
    "_68221_",
    "_68222_",
    "_68223_",
    "_68224_",
    "_68225_",
    "_68226_",
    "_68227_",
    "_68228_",
    "_68229_",
    "_68233_",
    "_68235_",
    "_68236_",
    "_68237_",
    "_68238_",
    "_68239_",
    "_71788_",
    "_71789_",
    "_71790_",
    "_71791_",
    "_71792_",
    "_71793_",
    "_71794_",
    "_77091_",
    "_77093_",
    "place3299",
    "place3300",
    "place3333",
    "place3334",
    "place3335",
    "place3336",
    "place3337",
    "place3426",
    "place3427",
    "place3431",
    "place3432",
    "place3433",
    "place6271",
    "place6272",
    "place6273",
    "place6281",
    "place6282",
    "place6283",
    "place6461",
    "place6462",
    "place6463",
    "place6464",
    "place6465",
    "wire16694",
    "u_counters.read_count0[0]$_SDFF_PP0_",
    "u_counters.read_count0[10]$_SDFF_PP0_",
    "u_counters.read_count0[11]$_SDFF_PP0_",
    "u_counters.read_count0[12]$_SDFF_PP0_",
    "u_counters.read_count0[13]$_SDFF_PP0_",
    "u_counters.read_count0[14]$_SDFF_PP0_",
    "u_counters.read_count0[15]$_SDFF_PP0_",
    "u_counters.read_count0[16]$_SDFF_PP0_",
    "u_counters.read_count0[17]$_SDFF_PP0_",
    "u_counters.read_count0[18]$_SDFF_PP0_",
    "u_counters.read_count0[19]$_SDFF_PP0_",
    "u_counters.read_count0[1]$_SDFF_PP0_",
    "u_counters.read_count0[20]$_SDFF_PP0_",
    "u_counters.read_count0[21]$_SDFF_PP0_",
    "u_counters.read_count0[22]$_SDFF_PP0_",
    "u_counters.read_count0[23]$_SDFF_PP0_",
    "u_counters.read_count0[24]$_SDFF_PP0_",
    "u_counters.read_count0[25]$_SDFF_PP0_",
    "u_counters.read_count0[26]$_SDFF_PP0_",
    "u_counters.read_count0[27]$_SDFF_PP0_",
    "u_counters.read_count0[28]$_SDFF_PP0_",
    "u_counters.read_count0[29]$_SDFF_PP0_",
    "u_counters.read_count0[2]$_SDFF_PP0_",
    "u_counters.read_count0[30]$_SDFF_PP0_",
    "u_counters.read_count0[31]$_SDFF_PP0_",
    "u_counters.read_count0[3]$_SDFF_PP0_",
    "u_counters.read_count0[4]$_SDFF_PP0_",
    "u_counters.read_count0[5]$_SDFF_PP0_",
    "u_counters.read_count0[6]$_SDFF_PP0_",
    "u_counters.read_count0[7]$_SDFF_PP0_",
    "u_counters.read_count0[8]$_SDFF_PP0_",
    "u_counters.read_count0[9]$_SDFF_PP0_",
    "u_counters.read_count1[0]$_SDFF_PP0_",
    "u_counters.read_count1[10]$_SDFF_PP0_",
    "u_counters.read_count1[11]$_SDFF_PP0_",
    "u_counters.read_count1[12]$_SDFF_PP0_",
    "u_counters.read_count1[13]$_SDFF_PP0_",
    "u_counters.read_count1[14]$_SDFF_PP0_",
    "u_counters.read_count1[15]$_SDFF_PP0_",
    "u_counters.read_count1[16]$_SDFF_PP0_",
    "u_counters.read_count1[17]$_SDFF_PP0_",
    "u_counters.read_count1[18]$_SDFF_PP0_",
    "u_counters.read_count1[19]$_SDFF_PP0_",
    "u_counters.read_count1[1]$_SDFF_PP0_",
    "u_counters.read_count1[20]$_SDFF_PP0_",
    "u_counters.read_count1[21]$_SDFF_PP0_",
    "u_counters.read_count1[22]$_SDFF_PP0_",
    "u_counters.read_count1[23]$_SDFF_PP0_",
    "u_counters.read_count1[24]$_SDFF_PP0_",
    "u_counters.read_count1[25]$_SDFF_PP0_",
    "u_counters.read_count1[26]$_SDFF_PP0_",
    "u_counters.read_count1[27]$_SDFF_PP0_",
    "u_counters.read_count1[28]$_SDFF_PP0_",
    "u_counters.read_count1[29]$_SDFF_PP0_",
    "u_counters.read_count1[2]$_SDFF_PP0_",
    "u_counters.read_count1[30]$_SDFF_PP0_",
    "u_counters.read_count1[31]$_SDFF_PP0_",
    "u_counters.read_count1[3]$_SDFF_PP0_",
    "u_counters.read_count1[4]$_SDFF_PP0_",
    "u_counters.read_count1[5]$_SDFF_PP0_",
    "u_counters.read_count1[6]$_SDFF_PP0_",
    "u_counters.read_count1[7]$_SDFF_PP0_",
    "u_counters.read_count1[8]$_SDFF_PP0_",
    "u_counters.read_count1[9]$_SDFF_PP0_",
    "u_counters.rebuild_count[0]$_SDFF_PP0_",
    "u_counters.rebuild_count[10]$_SDFF_PP0_",
    "u_counters.rebuild_count[11]$_SDFF_PP0_",
    "u_counters.rebuild_count[12]$_SDFF_PP0_",
    "u_counters.rebuild_count[13]$_SDFF_PP0_",
    "u_counters.rebuild_count[14]$_SDFF_PP0_",
    "u_counters.rebuild_count[15]$_SDFF_PP0_",
    "u_counters.rebuild_count[16]$_SDFF_PP0_",
    "u_counters.rebuild_count[17]$_SDFF_PP0_",
    "u_counters.rebuild_count[18]$_SDFF_PP0_",
    "u_counters.rebuild_count[19]$_SDFF_PP0_",
    "u_counters.rebuild_count[1]$_SDFF_PP0_",
    "u_counters.rebuild_count[20]$_SDFF_PP0_",
    "u_counters.rebuild_count[21]$_SDFF_PP0_",
    "u_counters.rebuild_count[22]$_SDFF_PP0_",
    "u_counters.rebuild_count[23]$_SDFF_PP0_",
    "u_counters.rebuild_count[24]$_SDFF_PP0_",
    "u_counters.rebuild_count[25]$_SDFF_PP0_",
    "u_counters.rebuild_count[26]$_SDFF_PP0_",
    "u_counters.rebuild_count[27]$_SDFF_PP0_",
    "u_counters.rebuild_count[28]$_SDFF_PP0_",
    "u_counters.rebuild_count[29]$_SDFF_PP0_",
    "u_counters.rebuild_count[2]$_SDFF_PP0_",
    "u_counters.rebuild_count[30]$_SDFF_PP0_",
    "u_counters.rebuild_count[31]$_SDFF_PP0_",
    "u_counters.rebuild_count[3]$_SDFF_PP0_",
    "u_counters.rebuild_count[4]$_SDFF_PP0_",
    "u_counters.rebuild_count[5]$_SDFF_PP0_",
    "u_counters.rebuild_count[6]$_SDFF_PP0_",
    "u_counters.rebuild_count[7]$_SDFF_PP0_",
    "u_counters.rebuild_count[8]$_SDFF_PP0_",
    "u_counters.rebuild_count[9]$_SDFF_PP0_",
    "u_counters.rebuild_event_q$_SDFF_PP0_",
    "u_regs.counter_clear_pulse$_SDFF_PN0_",
    "u_regs.rdata[22]$_SDFFE_PN0P_",
    "u_regs.rdata[23]$_SDFFE_PN0P_",
    "u_regs.rdata[24]$_SDFFE_PN0P_",
    "u_regs.rdata[25]$_SDFFE_PN0P_",
    "u_regs.rdata[26]$_SDFFE_PN0P_",
    "u_regs.rdata[27]$_SDFFE_PN0P_",
    "u_regs.rdata[28]$_SDFFE_PN0P_",
    "u_regs.rdata[29]$_SDFFE_PN0P_",
]
