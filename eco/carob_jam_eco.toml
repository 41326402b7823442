include = ["signoff/carob_jam.limits.toml", "signoff/carob_jam.common.toml"]
name = "carob_jam_eco"
design = "designs/carob_jam_eco.json"

# results of the ECO on the released top
[files]
synth = "build/flow/carob_jam_eco/1_2_yosys.v"
odb = "build/flow/carob_jam_eco/6_final.odb"
gds = "build/flow/carob_jam_eco/6_final.gds"

[frozen]
start = "build/flow/carob_jam/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]
reason = "the TX slot fix of review item D24 goes into the released top's routed database as an ECO, so its ports, pins, outline and clock tree, every placed cell and the M8-M9 grid under the bump feed points stay as released; the cells under except are the gates that the patch leaves without loads and sweeps"
# scripts/eco_except.py writes this list from the ECO's edits
# swept gates, written by make eco-except
except = [
  "_22283_",
  "_22346_",
  "_22351_",
  "_22355_",
  "_22360_",
  "_22361_",
  "_22376_",
  "_22377_",
  "_22378_",
  "_22389_",
  "_22390_",
  "_22396_",
  "_22400_",
  "_22404_",
  "_22409_",
  "_22410_",
  "_22411_",
  "_22434_",
  "_22955_",
  "_22957_",
  "_22958_",
  "_22967_",
  "_22988_",
  "_23006_",
  "_23007_",
  "_23008_",
  "_23009_",
  "_23010_",
  "_23015_",
  "_23016_",
  "_23017_",
  "_23018_",
  "_23019_",
  "_23020_",
  "_23022_",
  "_23023_",
  "_23115_",
  "_23116_",
  "_23118_",
  "_23119_",
  "_23120_",
  "_23121_",
  "_23122_",
  "_23123_",
  "_23124_",
  "_23125_",
  "_23126_",
  "_23127_",
  "_23128_",
  "_23129_",
  "_23130_",
  "_23131_",
  "_23132_",
  "_23133_",
  "_23134_",
  "_23135_",
  "_23136_",
  "_23137_",
  "_23138_",
  "_23139_",
  "_23141_",
  "_23142_",
  "_23143_",
  "_23144_",
  "_23145_",
  "_23146_",
  "_23147_",
  "_23149_",
  "_23150_",
  "_23151_",
  "_23152_",
  "_23153_",
  "_23154_",
  "_23156_",
  "_23157_",
  "_23158_",
  "_23159_",
  "_23160_",
  "_23161_",
  "_23169_",
  "_23170_",
  "_23172_",
  "_23173_",
  "_23176_",
  "_23177_",
  "_23179_",
  "_23180_",
  "_23181_",
  "_23182_",
  "_23183_",
  "_23184_",
  "_23185_",
  "_23187_",
  "_23190_",
  "_23191_",
  "_23192_",
  "_23193_",
  "_23194_",
  "_23196_",
  "_23199_",
  "_23201_",
  "_23202_",
  "_23203_",
  "_23204_",
  "_23205_",
  "_23207_",
  "_23211_",
  "_23215_",
  "_23216_",
  "_23217_",
  "_23221_",
  "_23222_",
  "_23223_",
  "_23224_",
  "_23226_",
  "_23229_",
  "_23230_",
  "_23232_",
  "_23234_",
  "_23236_",
  "_23238_",
  "_23240_",
  "_23242_",
  "_23243_",
  "_23244_",
  "_23245_",
  "_23248_",
  "_23249_",
  "_23251_",
  "_23252_",
  "_23257_",
  "_23258_",
  "_23259_",
  "_23260_",
  "_23261_",
  "_23262_",
  "_23263_",
  "_23264_",
  "_23265_",
  "_23266_",
  "_23267_",
  "_23268_",
  "_23269_",
  "_23270_",
  "_23271_",
  "_23272_",
  "_23274_",
  "_23275_",
  "_23276_",
  "_23278_",
  "_23279_",
  "_23280_",
  "_23407_",
  "_23409_",
  "_23422_",
  "_23446_",
  "_23448_",
  "_23449_",
  "_24500_",
  "_24566_",
  "_24570_",
  "_24571_",
  "_24573_",
  "_24574_",
  "_24575_",
  "_24580_",
  "_24584_",
  "_24587_",
  "_24590_",
  "_24596_",
  "_24597_",
  "_24600_",
  "_24604_",
  "_24607_",
  "_24610_",
  "_24611_",
  "_24612_",
  "_24614_",
  "_24615_",
  "_24616_",
  "_24618_",
  "_24619_",
  "_24620_",
  "_24621_",
  "_24622_",
  "_24623_",
  "_24625_",
  "_24626_",
  "_24627_",
  "_24628_",
  "_24629_",
  "_24630_",
  "_24631_",
  "_24632_",
  "_24633_",
  "_25173_",
  "_25174_",
  "_25175_",
  "_25183_",
  "_25184_",
  "_25185_",
  "_25186_",
  "_25210_",
  "_25229_",
  "_25230_",
  "_25231_",
  "_25232_",
  "_25233_",
  "_25238_",
  "_25239_",
  "_25240_",
  "_25241_",
  "_25242_",
  "_25243_",
  "_25245_",
  "_25246_",
  "_25332_",
  "_25333_",
  "_25334_",
  "_25337_",
  "_25340_",
  "_25341_",
  "_25343_",
  "_25347_",
  "_25348_",
  "_25349_",
  "_25350_",
  "_25352_",
  "_25353_",
  "_25354_",
  "_25355_",
  "_25356_",
  "_25357_",
  "_25358_",
  "_25359_",
  "_25360_",
  "_25361_",
  "_25362_",
  "_25364_",
  "_25365_",
  "_25366_",
  "_25367_",
  "_25368_",
  "_25369_",
  "_25370_",
  "_25371_",
  "_25372_",
  "_25373_",
  "_25374_",
  "_25375_",
  "_25376_",
  "_25377_",
  "_25382_",
  "_25383_",
  "_25384_",
  "_25385_",
  "_25391_",
  "_25392_",
  "_25393_",
  "_25394_",
  "_25395_",
  "_25400_",
  "_25401_",
  "_25402_",
  "_25404_",
  "_25409_",
  "_25411_",
  "_25417_",
  "_25418_",
  "_25419_",
  "_25421_",
  "_25422_",
  "_25427_",
  "_25429_",
  "_25431_",
  "_25433_",
  "_25434_",
  "_25435_",
  "_25436_",
  "_25437_",
  "_25438_",
  "_25441_",
  "_25442_",
  "_25444_",
  "_25446_",
  "_25448_",
  "_25450_",
  "_25452_",
  "_25454_",
  "_25455_",
  "_25456_",
  "_25457_",
  "_25460_",
  "_25461_",
  "_25463_",
  "_25464_",
  "_25470_",
  "_25471_",
  "_25472_",
  "_25473_",
  "_25474_",
  "_25475_",
  "_25476_",
  "_25477_",
  "_25478_",
  "_25479_",
  "_25480_",
  "_25481_",
  "_25482_",
  "_25483_",
  "_25484_",
  "_25485_",
  "_25487_",
  "_25488_",
  "_25489_",
  "_25491_",
  "_25492_",
  "_25493_",
  "_25614_",
  "_25627_",
  "_25630_",
  "_25642_",
  "_25656_",
  "_25663_",
  "_26709_",
  "_26777_",
  "_26778_",
  "_26779_",
  "_26780_",
  "_26781_",
  "_26782_",
  "_26784_",
  "_26785_",
  "_26786_",
  "_26787_",
  "_26788_",
  "_26789_",
  "_26790_",
  "_26791_",
  "_26794_",
  "_26795_",
  "_26797_",
  "_26798_",
  "_26799_",
  "_26800_",
  "_26801_",
  "_26806_",
  "_26811_",
  "_26822_",
  "_26827_",
  "_26838_",
  "_26839_",
  "_26843_",
  "_26844_",
  "_26849_",
  "_26850_",
  "_26855_",
  "_26859_",
  "_26860_",
  "_26865_",
  "_26866_",
  "_26867_",
  "_27351_",
  "_27353_",
  "_27354_",
  "_27364_",
  "_27388_",
  "_27389_",
  "_27391_",
  "_27413_",
  "_27414_",
  "_27415_",
  "_27416_",
  "_27422_",
  "_27423_",
  "_27424_",
  "_27425_",
  "_27426_",
  "_27427_",
  "_27428_",
  "_27429_",
  "_27520_",
  "_27521_",
  "_27522_",
  "_27523_",
  "_27525_",
  "_27526_",
  "_27527_",
  "_27528_",
  "_27529_",
  "_27530_",
  "_27531_",
  "_27534_",
  "_27535_",
  "_27536_",
  "_27537_",
  "_27538_",
  "_27539_",
  "_27540_",
  "_27541_",
  "_27542_",
  "_27545_",
  "_27546_",
  "_27547_",
  "_27549_",
  "_27550_",
  "_27551_",
  "_27555_",
  "_27556_",
  "_27557_",
  "_27558_",
  "_27559_",
  "_27562_",
  "_27563_",
  "_27564_",
  "_27565_",
  "_27566_",
  "_27568_",
  "_27574_",
  "_27575_",
  "_27576_",
  "_27578_",
  "_27583_",
  "_27584_",
  "_27585_",
  "_27587_",
  "_27588_",
  "_27593_",
  "_27594_",
  "_27595_",
  "_27598_",
  "_27601_",
  "_27602_",
  "_27603_",
  "_27604_",
  "_27606_",
  "_27608_",
  "_27616_",
  "_27617_",
  "_27619_",
  "_27622_",
  "_27623_",
  "_27624_",
  "_27625_",
  "_27627_",
  "_27630_",
  "_27631_",
  "_27632_",
  "_27633_",
  "_27634_",
  "_27636_",
  "_27639_",
  "_27640_",
  "_27642_",
  "_27644_",
  "_27646_",
  "_27648_",
  "_27650_",
  "_27652_",
  "_27653_",
  "_27654_",
  "_27655_",
  "_27658_",
  "_27660_",
  "_27661_",
  "_27664_",
  "_27665_",
  "_27667_",
  "_27669_",
  "_27670_",
  "_27671_",
  "_27672_",
  "_27674_",
  "_27675_",
  "_27676_",
  "_27677_",
  "_27678_",
  "_27679_",
  "_27680_",
  "_27681_",
  "_27682_",
  "_27684_",
  "_27685_",
  "_27687_",
  "_27688_",
  "_27819_",
  "_27833_",
  "_27838_",
  "_27840_",
  "_27850_",
  "_27866_",
  "_28907_",
  "_28967_",
  "_28968_",
  "_28992_",
  "_28997_",
  "_28998_",
  "_29002_",
  "_29003_",
  "_29009_",
  "_29014_",
  "_29015_",
  "_29020_",
  "_29031_",
  "_29041_",
  "_29045_",
  "_29050_",
  "_29051_",
  "_29052_",
  "_29057_",
  "_29058_",
  "_29541_",
  "_29542_",
  "_29545_",
  "_29546_",
  "_29547_",
  "_29551_",
  "_29552_",
  "_29574_",
  "_29602_",
  "_29603_",
  "_29604_",
  "_29605_",
  "_29606_",
  "_29613_",
  "_29614_",
  "_29615_",
  "_29616_",
  "_29617_",
  "_29618_",
  "_29619_",
  "_29620_",
  "_29709_",
  "_29710_",
  "_29711_",
  "_29715_",
  "_29716_",
  "_29719_",
  "_29720_",
  "_29722_",
  "_29726_",
  "_29727_",
  "_29728_",
  "_29729_",
  "_29730_",
  "_29731_",
  "_29732_",
  "_29733_",
  "_29734_",
  "_29735_",
  "_29736_",
  "_29737_",
  "_29738_",
  "_29739_",
  "_29740_",
  "_29742_",
  "_29743_",
  "_29744_",
  "_29745_",
  "_29746_",
  "_29747_",
  "_29748_",
  "_29750_",
  "_29751_",
  "_29752_",
  "_29753_",
  "_29754_",
  "_29755_",
  "_29762_",
  "_29763_",
  "_29765_",
  "_29769_",
  "_29770_",
  "_29771_",
  "_29773_",
  "_29774_",
  "_29778_",
  "_29779_",
  "_29780_",
  "_29781_",
  "_29783_",
  "_29784_",
  "_29790_",
  "_29792_",
  "_29799_",
  "_29801_",
  "_29805_",
  "_29806_",
  "_29807_",
  "_29809_",
  "_29810_",
  "_29816_",
  "_29817_",
  "_29820_",
  "_29821_",
  "_29823_",
  "_29825_",
  "_29827_",
  "_29829_",
  "_29831_",
  "_29833_",
  "_29834_",
  "_29835_",
  "_29836_",
  "_29839_",
  "_29841_",
  "_29842_",
  "_29845_",
  "_29846_",
  "_29848_",
  "_29850_",
  "_29851_",
  "_29852_",
  "_29853_",
  "_29855_",
  "_29856_",
  "_29857_",
  "_29858_",
  "_29859_",
  "_29860_",
  "_29861_",
  "_29862_",
  "_29863_",
  "_29864_",
  "_29866_",
  "_29867_",
  "_29868_",
  "_29870_",
  "_29871_",
  "_29872_",
  "_30006_",
  "_30017_",
  "_30023_",
  "_30046_",
  "_31081_",
  "_31168_",
  "_31177_",
  "_31183_",
  "_31184_",
  "_31188_",
  "_31192_",
  "_31193_",
  "_31197_",
  "_31202_",
  "_31203_",
  "_31204_",
  "_31206_",
  "_31213_",
  "_31218_",
  "_31219_",
  "_31741_",
  "_31742_",
  "_31743_",
  "_31751_",
  "_31778_",
  "_31780_",
  "_31798_",
  "_31799_",
  "_31800_",
  "_31801_",
  "_31805_",
  "_31806_",
  "_31807_",
  "_31808_",
  "_31809_",
  "_31810_",
  "_31811_",
  "_31812_",
  "_31813_",
  "_31902_",
  "_31903_",
  "_31905_",
  "_31906_",
  "_31907_",
  "_31908_",
  "_31909_",
  "_31910_",
  "_31913_",
  "_31914_",
  "_31915_",
  "_31916_",
  "_31917_",
  "_31918_",
  "_31920_",
  "_31921_",
  "_31922_",
  "_31923_",
  "_31924_",
  "_31925_",
  "_31927_",
  "_31928_",
  "_31931_",
  "_31932_",
  "_31933_",
  "_31935_",
  "_31937_",
  "_31938_",
  "_31939_",
  "_31940_",
  "_31941_",
  "_31942_",
  "_31944_",
  "_31945_",
  "_31946_",
  "_31947_",
  "_31948_",
  "_31949_",
  "_31950_",
  "_31951_",
  "_31952_",
  "_31953_",
  "_31955_",
  "_31961_",
  "_31963_",
  "_31969_",
  "_31970_",
  "_31973_",
  "_31975_",
  "_31976_",
  "_31977_",
  "_31978_",
  "_31979_",
  "_31981_",
  "_31983_",
  "_31984_",
  "_31985_",
  "_31986_",
  "_31987_",
  "_31988_",
  "_31989_",
  "_31992_",
  "_31994_",
  "_31995_",
  "_31996_",
  "_31997_",
  "_31999_",
  "_32001_",
  "_32002_",
  "_32003_",
  "_32005_",
  "_32006_",
  "_32008_",
  "_32009_",
  "_32012_",
  "_32013_",
  "_32015_",
  "_32017_",
  "_32019_",
  "_32021_",
  "_32023_",
  "_32025_",
  "_32026_",
  "_32027_",
  "_32028_",
  "_32031_",
  "_32032_",
  "_32034_",
  "_32035_",
  "_32037_",
  "_32038_",
  "_32040_",
  "_32041_",
  "_32042_",
  "_32043_",
  "_32044_",
  "_32045_",
  "_32046_",
  "_32047_",
  "_32048_",
  "_32049_",
  "_32051_",
  "_32052_",
  "_32053_",
  "_32054_",
  "_32055_",
  "_32057_",
  "_32058_",
  "_32060_",
  "_32061_",
  "_32190_",
  "_32191_",
  "_32203_",
  "_32216_",
  "_32228_",
  "_32229_",
  "_32236_",
  "_33231_",
  "_33259_",
  "_33323_",
  "_33324_",
  "_33328_",
  "_33329_",
  "_33332_",
  "_33358_",
  "_33362_",
  "_33370_",
  "_33373_",
  "_33381_",
  "_33386_",
  "_33387_",
  "_33391_",
  "_33392_",
  "_33393_",
  "_33394_",
  "_33933_",
  "_33934_",
  "_33935_",
  "_33945_",
  "_33966_",
  "_33968_",
  "_33988_",
  "_33989_",
  "_33990_",
  "_33991_",
  "_33996_",
  "_33997_",
  "_33998_",
  "_33999_",
  "_34000_",
  "_34001_",
  "_34002_",
  "_34003_",
  "_34004_",
  "_34094_",
  "_34095_",
  "_34096_",
  "_34098_",
  "_34099_",
  "_34100_",
  "_34101_",
  "_34102_",
  "_34103_",
  "_34104_",
  "_34105_",
  "_34107_",
  "_34108_",
  "_34109_",
  "_34110_",
  "_34111_",
  "_34112_",
  "_34113_",
  "_34114_",
  "_34116_",
  "_34117_",
  "_34118_",
  "_34120_",
  "_34124_",
  "_34125_",
  "_34126_",
  "_34127_",
  "_34128_",
  "_34129_",
  "_34130_",
  "_34132_",
  "_34133_",
  "_34134_",
  "_34135_",
  "_34136_",
  "_34138_",
  "_34144_",
  "_34145_",
  "_34147_",
  "_34153_",
  "_34155_",
  "_34158_",
  "_34159_",
  "_34160_",
  "_34161_",
  "_34164_",
  "_34166_",
  "_34167_",
  "_34168_",
  "_34169_",
  "_34170_",
  "_34172_",
  "_34179_",
  "_34181_",
  "_34183_",
  "_34184_",
  "_34185_",
  "_34186_",
  "_34188_",
  "_34194_",
  "_34195_",
  "_34198_",
  "_34199_",
  "_34201_",
  "_34203_",
  "_34205_",
  "_34207_",
  "_34209_",
  "_34211_",
  "_34212_",
  "_34213_",
  "_34214_",
  "_34217_",
  "_34218_",
  "_34220_",
  "_34221_",
  "_34224_",
  "_34225_",
  "_34227_",
  "_34228_",
  "_34229_",
  "_34230_",
  "_34231_",
  "_34232_",
  "_34233_",
  "_34234_",
  "_34235_",
  "_34236_",
  "_34237_",
  "_34238_",
  "_34239_",
  "_34240_",
  "_34241_",
  "_34243_",
  "_34244_",
  "_34246_",
  "_34247_",
  "_34380_",
  "_34384_",
  "_34392_",
  "_34395_",
  "_34398_",
  "_34408_",
  "_34422_",
  "_34423_",
  "_35448_",
  "_35517_",
  "_35519_",
  "_35530_",
  "_35535_",
  "_35543_",
  "_35548_",
  "_35554_",
  "_35555_",
  "_35558_",
  "_35560_",
  "_35567_",
  "_35568_",
  "_35586_",
  "_36127_",
  "_36130_",
  "_36131_",
  "_36132_",
  "_36136_",
  "_36137_",
  "_36158_",
  "_36174_",
  "_36175_",
  "_36176_",
  "_36177_",
  "_36178_",
  "_36183_",
  "_36184_",
  "_36185_",
  "_36186_",
  "_36187_",
  "_36188_",
  "_36189_",
  "_36190_",
  "_36191_",
  "_36279_",
  "_36280_",
  "_36281_",
  "_36283_",
  "_36285_",
  "_36286_",
  "_36287_",
  "_36288_",
  "_36289_",
  "_36290_",
  "_36291_",
  "_36293_",
  "_36294_",
  "_36295_",
  "_36296_",
  "_36297_",
  "_36298_",
  "_36299_",
  "_36300_",
  "_36301_",
  "_36302_",
  "_36303_",
  "_36304_",
  "_36305_",
  "_36306_",
  "_36307_",
  "_36310_",
  "_36311_",
  "_36312_",
  "_36313_",
  "_36315_",
  "_36317_",
  "_36318_",
  "_36319_",
  "_36320_",
  "_36321_",
  "_36323_",
  "_36324_",
  "_36325_",
  "_36326_",
  "_36327_",
  "_36328_",
  "_36329_",
  "_36330_",
  "_36331_",
  "_36332_",
  "_36334_",
  "_36337_",
  "_36338_",
  "_36339_",
  "_36340_",
  "_36344_",
  "_36346_",
  "_36349_",
  "_36350_",
  "_36351_",
  "_36352_",
  "_36354_",
  "_36357_",
  "_36358_",
  "_36359_",
  "_36360_",
  "_36361_",
  "_36362_",
  "_36363_",
  "_36364_",
  "_36366_",
  "_36368_",
  "_36369_",
  "_36370_",
  "_36371_",
  "_36372_",
  "_36374_",
  "_36375_",
  "_36381_",
  "_36382_",
  "_36385_",
  "_36386_",
  "_36388_",
  "_36390_",
  "_36392_",
  "_36394_",
  "_36396_",
  "_36399_",
  "_36400_",
  "_36401_",
  "_36402_",
  "_36405_",
  "_36407_",
  "_36408_",
  "_36409_",
  "_36411_",
  "_36412_",
  "_36413_",
  "_36414_",
  "_36416_",
  "_36417_",
  "_36418_",
  "_36419_",
  "_36421_",
  "_36422_",
  "_36423_",
  "_36424_",
  "_36425_",
  "_36426_",
  "_36427_",
  "_36428_",
  "_36429_",
  "_36430_",
  "_36432_",
  "_36433_",
  "_36434_",
  "_36436_",
  "_36437_",
  "_36438_",
  "_36562_",
  "_36566_",
  "_36574_",
  "_36577_",
  "_36602_",
  "_37613_",
  "_37677_",
  "_37682_",
  "_37683_",
  "_37686_",
  "_37691_",
  "_37708_",
  "_37711_",
  "_37716_",
  "_37718_",
  "_37719_",
  "_37725_",
  "_37726_",
  "_37727_",
  "_37729_",
  "_37751_",
  "_38292_",
  "_38293_",
  "_38299_",
  "_38321_",
  "_38323_",
  "_38328_",
  "_38329_",
  "_38330_",
  "_38335_",
  "_38336_",
  "_38337_",
  "_38338_",
  "_38339_",
  "_38340_",
  "_38341_",
  "_38342_",
  "_38343_",
  "_38445_",
  "_38446_",
  "_38448_",
  "_38453_",
  "_38454_",
  "_38456_",
  "_38457_",
  "_38458_",
  "_38459_",
  "_38462_",
  "_38464_",
  "_38468_",
  "_38469_",
  "_38470_",
  "_38471_",
  "_38472_",
  "_38473_",
  "_38474_",
  "_38475_",
  "_38476_",
  "_38477_",
  "_38478_",
  "_38479_",
  "_38480_",
  "_38481_",
  "_38482_",
  "_38483_",
  "_38484_",
  "_38486_",
  "_38487_",
  "_38488_",
  "_38489_",
  "_38490_",
  "_38492_",
  "_38494_",
  "_38495_",
  "_38496_",
  "_38497_",
  "_38498_",
  "_38500_",
  "_38506_",
  "_38508_",
  "_38510_",
  "_38511_",
  "_38512_",
  "_38513_",
  "_38514_",
  "_38516_",
  "_38517_",
  "_38522_",
  "_38523_",
  "_38524_",
  "_38527_",
  "_38532_",
  "_38534_",
  "_38539_",
  "_38542_",
  "_38545_",
  "_38547_",
  "_38548_",
  "_38549_",
  "_38550_",
  "_38552_",
  "_38553_",
  "_38554_",
  "_38557_",
  "_38558_",
  "_38560_",
  "_38562_",
  "_38564_",
  "_38566_",
  "_38568_",
  "_38570_",
  "_38571_",
  "_38572_",
  "_38573_",
  "_38576_",
  "_38578_",
  "_38579_",
  "_38580_",
  "_38582_",
  "_38583_",
  "_38584_",
  "_38585_",
  "_38587_",
  "_38588_",
  "_38589_",
  "_38590_",
  "_38592_",
  "_38593_",
  "_38594_",
  "_38595_",
  "_38596_",
  "_38597_",
  "_38598_",
  "_38599_",
  "_38600_",
  "_38601_",
  "_38603_",
  "_38604_",
  "_38606_",
  "_38607_",
  "_38719_",
  "_38733_",
  "_38745_",
  "_38752_",
  "_38754_",
  "_38757_",
  "_38765_",
  "_38777_",
  "place2465",
  "place2466",
  "place2468",
  "place2470",
  "place2471",
  "place2472",
]
# end of swept gates

# ECO size
# Estimated before routing, from the patch that scripts/eco_patch.py writes
# on release 1.1's layout: 1,734 cells copied in and up to 350 more from the
# slew and hold repairs of their nets; 1,232 gates swept; no cell of the
# frozen layout resized or moved, since the repairs may change only the new
# cells; 2,273 routed nets lose their wires to the patch, and up to 3,000
# with the nets that the router's retries and the repairs clear.
[[goal]]
figure = "cells_added"
max = 2100

[[goal]]
figure = "cells_removed"
max = 1232

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000
