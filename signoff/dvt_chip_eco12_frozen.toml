# written by scripts/eco_frozen.py from the start and final layouts of the release 1.2 ECO
[frozen]
start = "build/frozen/route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_041179_", "_041473_", "_041683_", "_042179_", "_042288_", "_042289_", "_042292_", "_042293_", "_042294_", "_042295_", "_042296_", "_042298_", "_042299_", "_042300_", "_042301_", "_042302_", "_042303_", "_042485_", "_042486_", "_043284_", "_043285_", "_043286_", "_044869_", "_045585_", "_045586_", "_045587_", "_045588_", "_045995_", "_045996_", "_045997_", "_046772_", "_046888_", "_046944_", "_046945_", "_046947_", "_047184_", "_047185_", "_047239_", "_047240_", "_047241_", "_047242_", "_047243_", "_047244_", "_047245_", "_047246_", "_047247_", "_047262_", "_047263_", "_047264_", "_047265_", "_047266_", "_047267_", "_047268_", "_047297_", "_047864_", "_047929_", "_047930_", "_047931_", "_047932_", "_047933_", "_047934_", "_047935_", "_047936_", "_047937_", "_047938_", "_047939_", "_047940_", "_047941_", "_047942_", "_047943_", "_047944_", "_047945_", "_047946_", "_047947_", "_047948_", "_047949_", "_047950_", "_047951_", "_047952_", "_047953_", "_047954_", "_047955_", "_047956_", "_047957_", "_047958_", "_047959_", "_048059_", "_048090_", "_049873_", "_050440_", "_050698_", "_050699_", "_050701_", "_050787_", "_050788_", "_050795_", "_050796_", "_050801_", "_050814_", "_050816_", "_050817_", "_050837_", "_051832_", "_051833_", "_051834_", "_052064_", "_052066_", "_052067_", "_052118_", "_052119_", "_052121_", "_052122_", "_052123_", "_052124_", "_052125_", "_052126_", "_052127_", "_052252_", "_052620_", "_052621_", "_052622_", "_052623_", "_052745_", "_054511_", "_054844_", "_054918_", "_054919_", "_054926_", "_054927_", "_054928_", "_054939_", "_054940_", "_054948_", "_055015_", "_055025_", "_055026_", "_055592_", "_055593_", "_055594_", "_055595_", "_055596_", "_055597_", "_055598_", "_055599_", "_055872_", "_056839_", "_056840_", "_056841_", "_056842_", "_056843_", "_056844_", "_056845_", "_056846_", "_056847_", "_056848_", "_057073_", "_057074_", "_057075_", "_057076_", "_057077_", "_057078_", "_057079_", "_057080_", "_057081_", "_057082_", "_057386_", "_058284_", "_059148_", "_059149_", "_059150_", "_059151_", "_059155_", "_059156_", "_059157_", "_059158_", "_059167_", "_059211_", "_059212_", "_059214_", "_059358_", "_059359_", "_060280_", "_060415_", "_060416_", "_060468_", "_060469_", "_060470_", "_060471_", "_060472_", "_060473_", "_060474_", "_060475_", "_060477_", "_060478_", "_060479_", "_060893_", "_060915_", "_060928_", "_060929_", "_060930_", "_060931_", "_060932_", "_060934_", "_062365_", "_062376_", "_063186_", "_063279_", "_063280_", "_063281_", "_063288_", "_063363_", "_063364_", "_063365_", "_063366_", "_063411_", "_063412_", "_063413_", "_063414_", "_063415_", "_063416_", "_063417_", "_063418_", "_063420_", "_063421_", "_063422_", "_063423_", "_063425_", "_063428_", "_063429_", "_063430_", "_063644_", "_064735_", "_066096_", "_066198_", "_066199_", "_066200_", "_066201_", "_066202_", "_066203_", "_066204_", "_066205_", "_066206_", "_067432_", "_067592_", "_068295_", "_068697_", "_071292_", "_071293_", "_071606_", "_073126_", "_074331_", "_074599_", "_074897_", "_074983_", "_074997_", "_074998_", "_074999_", "_076278_", "_076279_", "_076344_", "_076376_", "_076394_", "_076395_", "_076396_", "_076398_", "_076457_", "_076513_", "_076522_", "_076523_", "_076578_", "_076603_", "_076604_", "_076923_", "_076924_", "_076925_", "_076926_", "_078227_", "_078314_", "_078315_", "_078358_", "_078359_", "_078361_", "_078362_", "_078363_", "_078364_", "_078367_", "_078368_", "rebuffer1071", "rebuffer1454", "rebuffer4233", "rebuffer4234", "rebuffer4235", "rebuffer4236", "rebuffer6836", "_041176_", "_041177_", "_041178_", "_041379_", "_041602_", "_041690_", "_041752_", "_041776_", "_042186_", "_042208_", "_042210_", "_042216_", "_042227_", "_042236_", "_042259_", "_042297_", "_046336_", "_046442_", "_046605_", "_046754_", "_046770_", "_047235_", "_047982_", "_051745_", "_051774_", "_051806_", "_051860_", "_051886_", "_051887_", "_052471_", "_052626_", "_052676_", "_054952_", "_055609_", "_055620_", "_055807_", "_055818_", "_060140_", "_063253_", "_065540_", "_065546_", "_065604_", "_065613_", "_067462_", "_067813_", "_068557_", "_069406_", "_069613_", "_070002_", "_070073_", "_071248_", "_071468_", "_071469_", "_072868_", "_073080_", "_073084_", "_073086_", "_073677_", "_073700_", "_074088_", "_074666_", "_074734_", "_074738_", "_075000_", "_076369_", "_076884_", "_076988_", "_077866_", "_078217_", "_078218_", "_078219_", "fanout6317", "max_cap4960", "rebuffer1768", "rebuffer1802", "rebuffer1898", "rebuffer1973", "rebuffer3046", "rebuffer4013", "rebuffer4417", "rebuffer48", "rebuffer6940", "rebuffer855", "u_core.u_vld.done[21]$_DFFE_PN0P_", "u_core.u_vld.done[6]$_DFFE_PN0P_", "u_core.u_vld.over_room[0]$_DFFE_PN0P_", "u_core.u_vld.request_mb[1]$_DFFE_PN0P_"]
reason = "release 1.2 is an ECO on release 1.1's routed database: it removes the 294 cells of the old cones of the changed pins, and legalisation moves 87 cells by a few sites to make room"
