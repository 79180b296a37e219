# Frozen layout of ECO 1
# Written by scripts/eco_frozen.py from the ECO stage's cell record; make eco1-frozen writes it again.

[frozen]
start = "build/flow/final/barite_me.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 removes the cells of the replaced register cones that drive nothing after the change (995), and adds 17 clock sinks, the clock gate of BACKWARD_BIAS on a leaf of the clk tree and the 16 register flops below it"
except = [
  "_139546_",
  "_139491_",
  "_139480_",
  "_139474_",
  "_139466_",
  "_139459_",
  "_139452_",
  "_139540_",
  "_139532_",
  "_139527_",
  "_139522_",
  "_139516_",
  "_139511_",
  "_139506_",
  "_139501_",
  "_139496_",
  "_146281_",
  "_138950_",
  "_145908_",
  "_138681_",
  "_145906_",
  "_138446_",
  "_145904_",
  "_138204_",
  "_145902_",
  "_137942_",
  "_145900_",
  "_139544_",
  "_139490_",
  "_139478_",
  "_139469_",
  "_139473_",
  "_139464_",
  "_139457_",
  "_139449_",
  "_139538_",
  "_139531_",
  "_139526_",
  "_139521_",
  "_139515_",
  "_139510_",
  "_139505_",
  "_139500_",
  "_139495_",
  "_146280_",
  "_138839_",
  "_138949_",
  "_145907_",
  "_138603_",
  "_138680_",
  "_145905_",
  "_138445_",
  "_145903_",
  "_138140_",
  "_138203_",
  "_145901_",
  "_137899_",
  "_137939_",
  "_137941_",
  "_145899_",
  "_139542_",
  "_139543_",
  "_139486_",
  "_139489_",
  "_139443_",
  "_139475_",
  "_139476_",
  "_139477_",
  "_139470_",
  "_139471_",
  "_139472_",
  "_139461_",
  "_139462_",
  "_139463_",
  "_139454_",
  "_139455_",
  "_139456_",
  "_139448_",
  "_139537_",
  "_139529_",
  "_139530_",
  "load_slew555",
  "_139524_",
  "_139525_",
  "_139519_",
  "_139520_",
  "_139513_",
  "_139514_",
  "_139508_",
  "_139509_",
  "_139503_",
  "_139504_",
  "_139499_",
  "_139493_",
  "_139494_",
  "_138829_",
  "_138835_",
  "_138838_",
  "_138882_",
  "_138887_",
  "_138948_",
  "_138471_",
  "_138554_",
  "_138602_",
  "_138675_",
  "_138677_",
  "_138679_",
  "_138555_",
  "_138678_",
  "_138443_",
  "_138444_",
  "_138306_",
  "_138383_",
  "_138089_",
  "_138092_",
  "_138139_",
  "_138200_",
  "_138202_",
  "_137846_",
  "_137895_",
  "_137898_",
  "_137900_",
  "_137938_",
  "wire7697",
  "load_slew551",
  "_139447_",
  "_139535_",
  "_139536_",
  "load_slew532",
  "_139498_",
  "load_slew552",
  "_138828_",
  "_138834_",
  "_138836_",
  "_138837_",
  "_138881_",
  "_138884_",
  "_138885_",
  "_138886_",
  "_138930_",
  "_138940_",
  "_138945_",
  "_138947_",
  "_138468_",
  "_138469_",
  "_138470_",
  "_138553_",
  "_138583_",
  "_138601_",
  "_138673_",
  "_138674_",
  "_138676_",
  "_138467_",
  "_138384_",
  "_138385_",
  "_138442_",
  "_138235_",
  "_138253_",
  "_138254_",
  "_138305_",
  "_138381_",
  "_138382_",
  "_138078_",
  "_138113_",
  "_138138_",
  "_138141_",
  "_138198_",
  "_138199_",
  "_138201_",
  "_137751_",
  "_137845_",
  "_137886_",
  "_137894_",
  "_137897_",
  "_137937_",
  "wire7698",
  "load_slew533",
  "_138827_",
  "_138833_",
  "_138880_",
  "_138707_",
  "_138915_",
  "_138929_",
  "_138914_",
  "_138939_",
  "_137940_",
  "_138942_",
  "_138944_",
  "_138946_",
  "_138473_",
  "_138552_",
  "_138582_",
  "_138572_",
  "_138597_",
  "_138600_",
  "_138672_",
  "_138466_",
  "_138252_",
  "_138245_",
  "_138386_",
  "_138441_",
  "_138234_",
  "_138275_",
  "_138304_",
  "_138380_",
  "_137974_",
  "_137982_",
  "_137992_",
  "_138112_",
  "_138106_",
  "_138134_",
  "_138137_",
  "_138088_",
  "_138153_",
  "_138190_",
  "_138197_",
  "_138086_",
  "_138091_",
  "_137748_",
  "_137753_",
  "_137881_",
  "_137885_",
  "_137893_",
  "_137896_",
  "_137936_",
  "_138826_",
  "_138831_",
  "_138841_",
  "_138879_",
  "_138901_",
  "_138904_",
  "_138830_",
  "_138928_",
  "_138909_",
  "_138910_",
  "_138911_",
  "_138912_",
  "_138913_",
  "_138888_",
  "_138890_",
  "_138933_",
  "_138938_",
  "_138943_",
  "_138472_",
  "_138475_",
  "_138551_",
  "_138568_",
  "_138570_",
  "_138571_",
  "_138596_",
  "_138447_",
  "_138599_",
  "_138671_",
  "_138465_",
  "_138247_",
  "_138248_",
  "_138249_",
  "_138251_",
  "_138236_",
  "_138244_",
  "_138416_",
  "_138417_",
  "_138440_",
  "_138232_",
  "_138233_",
  "_138274_",
  "_138258_",
  "_138299_",
  "_138303_",
  "_138379_",
  "_137970_",
  "_137972_",
  "_137975_",
  "_137981_",
  "_137984_",
  "_137986_",
  "_137988_",
  "_137991_",
  "_138103_",
  "_138104_",
  "_138105_",
  "_138133_",
  "_138136_",
  "_138083_",
  "_138146_",
  "_138151_",
  "_138189_",
  "_138194_",
  "_138195_",
  "_138196_",
  "_138085_",
  "_138090_",
  "_137747_",
  "_137752_",
  "_137880_",
  "_137884_",
  "_137850_",
  "_137892_",
  "_137742_",
  "_137935_",
  "_138709_",
  "_138825_",
  "_138840_",
  "_138843_",
  "_138844_",
  "_138878_",
  "_138900_",
  "_138902_",
  "_138903_",
  "_138916_",
  "_138927_",
  "_138905_",
  "_138906_",
  "_138907_",
  "_138908_",
  "_138889_",
  "_138931_",
  "_138932_",
  "_138934_",
  "_138935_",
  "_138936_",
  "_138937_",
  "_138832_",
  "_138474_",
  "_138548_",
  "_138550_",
  "_138561_",
  "_138562_",
  "_138563_",
  "_138567_",
  "_138595_",
  "_138670_",
  "_138464_",
  "_138250_",
  "_138237_",
  "_138238_",
  "_138241_",
  "_138243_",
  "_138389_",
  "_138414_",
  "_138415_",
  "_138418_",
  "_138439_",
  "_138388_",
  "_138230_",
  "_138231_",
  "_138265_",
  "_138256_",
  "_138257_",
  "_138298_",
  "_138302_",
  "_138376_",
  "_138378_",
  "_137969_",
  "_137980_",
  "_137978_",
  "_137987_",
  "_137989_",
  "_137990_",
  "_138098_",
  "_138099_",
  "_138100_",
  "_138102_",
  "_138114_",
  "_138132_",
  "_138135_",
  "_138082_",
  "_138142_",
  "_138143_",
  "_138145_",
  "_138149_",
  "_138150_",
  "_138187_",
  "_138188_",
  "_138192_",
  "_138193_",
  "_138152_",
  "_137985_",
  "_137879_",
  "_137848_",
  "_137849_",
  "_137887_",
  "_137888_",
  "_137889_",
  "_137890_",
  "_137891_",
  "_137741_",
  "_137934_",
  "_138799_",
  "_138824_",
  "_138876_",
  "_138877_",
  "_138899_",
  "_138917_",
  "_138926_",
  "_138705_",
  "_138545_",
  "_138547_",
  "_138549_",
  "_138556_",
  "_138559_",
  "_138560_",
  "_138566_",
  "_138581_",
  "_138592_",
  "_138594_",
  "_138604_",
  "_138669_",
  "_138448_",
  "_138462_",
  "_138463_",
  "_138242_",
  "_138310_",
  "_138411_",
  "_138412_",
  "_138413_",
  "_138438_",
  "_138387_",
  "_138259_",
  "_138260_",
  "_138261_",
  "_138262_",
  "_138264_",
  "_138297_",
  "_138301_",
  "_138371_",
  "_138373_",
  "_138377_",
  "_137979_",
  "_137971_",
  "_137977_",
  "_138101_",
  "_138096_",
  "_138127_",
  "_138131_",
  "_138081_",
  "_138144_",
  "_138147_",
  "_138148_",
  "_138185_",
  "_138186_",
  "_138191_",
  "_137967_",
  "_137855_",
  "_137874_",
  "_137878_",
  "_137847_",
  "_137852_",
  "_137933_",
  "_138798_",
  "_138797_",
  "_138809_",
  "_138823_",
  "_138711_",
  "_138862_",
  "_138863_",
  "_138873_",
  "_138875_",
  "_138842_",
  "_138891_",
  "_138898_",
  "_138918_",
  "_138925_",
  "_138704_",
  "_138479_",
  "_138533_",
  "_138538_",
  "_138542_",
  "_138544_",
  "_138546_",
  "_138579_",
  "_138580_",
  "_138591_",
  "_138593_",
  "_138540_",
  "_138668_",
  "_138239_",
  "_138240_",
  "_138309_",
  "_138408_",
  "_138409_",
  "_138410_",
  "_138422_",
  "_138437_",
  "_138308_",
  "_138273_",
  "_138292_",
  "_138296_",
  "_138370_",
  "_138372_",
  "_137965_",
  "_137966_",
  "_138093_",
  "_138094_",
  "_138095_",
  "_138126_",
  "_138128_",
  "_138130_",
  "_138079_",
  "_138080_",
  "_137976_",
  "_138154_",
  "_138170_",
  "_138184_",
  "_137853_",
  "_137854_",
  "_137873_",
  "_137875_",
  "_137877_",
  "_137932_",
  "_138742_",
  "_138785_",
  "_138788_",
  "_138796_",
  "_138806_",
  "_138808_",
  "_138713_",
  "_138807_",
  "_138822_",
  "_138703_",
  "_138710_",
  "_138861_",
  "_138864_",
  "_138871_",
  "_138872_",
  "_138874_",
  "_138724_",
  "_138892_",
  "_138897_",
  "_138919_",
  "_138924_",
  "_138477_",
  "_138478_",
  "_138504_",
  "_138528_",
  "_138532_",
  "_138537_",
  "_138541_",
  "_138543_",
  "_138590_",
  "_138461_",
  "_138618_",
  "_138635_",
  "_138658_",
  "_138667_",
  "_138421_",
  "_138390_",
  "_138391_",
  "_138394_",
  "_138436_",
  "_138229_",
  "_138307_",
  "_138263_",
  "_138271_",
  "_138272_",
  "_138291_",
  "_138293_",
  "_138295_",
  "_138369_",
  "_137963_",
  "_137964_",
  "_138125_",
  "_138129_",
  "_138169_",
  "_138183_",
  "_137856_",
  "_137872_",
  "_137876_",
  "_137931_",
  "_138732_",
  "_138741_",
  "_138764_",
  "_138767_",
  "_138784_",
  "_138786_",
  "_138787_",
  "_138789_",
  "_138791_",
  "_138795_",
  "_138800_",
  "_138803_",
  "_138805_",
  "_138783_",
  "_138702_",
  "_138712_",
  "_138766_",
  "_138821_",
  "_138845_",
  "_138846_",
  "_138847_",
  "_138848_",
  "_138860_",
  "_138804_",
  "_138870_",
  "_138802_",
  "_138716_",
  "_138719_",
  "_138723_",
  "_138893_",
  "_138896_",
  "_138920_",
  "_138923_",
  "_138508_",
  "_138527_",
  "_138531_",
  "_138536_",
  "_138578_",
  "_138588_",
  "_138589_",
  "_138460_",
  "_138611_",
  "_138616_",
  "_138625_",
  "_138627_",
  "_138629_",
  "_138633_",
  "_138636_",
  "_138657_",
  "_138564_",
  "_138659_",
  "_138666_",
  "_138316_",
  "_138420_",
  "_138314_",
  "_138392_",
  "_138393_",
  "_138407_",
  "_138427_",
  "_138435_",
  "_138277_",
  "_138290_",
  "_138294_",
  "_138338_",
  "_138360_",
  "_138368_",
  "_138111_",
  "_138119_",
  "_138124_",
  "_138167_",
  "_138168_",
  "_138181_",
  "_138182_",
  "_137861_",
  "_137864_",
  "_137871_",
  "_137930_",
  "_138728_",
  "_138731_",
  "_138734_",
  "_138739_",
  "_138740_",
  "_138748_",
  "_138754_",
  "_138756_",
  "_138760_",
  "_138763_",
  "_138774_",
  "_138779_",
  "_138782_",
  "_138725_",
  "_138733_",
  "_138737_",
  "_138738_",
  "_138790_",
  "_138792_",
  "_138794_",
  "_138781_",
  "_138699_",
  "_138701_",
  "_138696_",
  "_138765_",
  "_138820_",
  "_138849_",
  "_138856_",
  "_138857_",
  "_138858_",
  "_138859_",
  "_138778_",
  "_138869_",
  "_138801_",
  "_138714_",
  "_138695_",
  "_138717_",
  "_138718_",
  "_138720_",
  "_138722_",
  "_138894_",
  "_138895_",
  "_138729_",
  "_138922_",
  "_138506_",
  "_138507_",
  "_138512_",
  "_138526_",
  "_138499_",
  "_138503_",
  "_138573_",
  "_138577_",
  "_138587_",
  "_138612_",
  "_138615_",
  "_138619_",
  "_138623_",
  "_138624_",
  "_138500_",
  "_138501_",
  "_138502_",
  "_138628_",
  "_138606_",
  "_138630_",
  "_138632_",
  "_138645_",
  "_138646_",
  "_138655_",
  "_138656_",
  "_138530_",
  "_138661_",
  "_138662_",
  "_138663_",
  "_138664_",
  "_138665_",
  "_138315_",
  "_138320_",
  "_138419_",
  "_138312_",
  "_138322_",
  "_138406_",
  "_138426_",
  "_138429_",
  "_138434_",
  "_138270_",
  "_138281_",
  "_138289_",
  "_138333_",
  "_138335_",
  "_138337_",
  "_138342_",
  "_138359_",
  "_138362_",
  "_138366_",
  "_138367_",
  "_138107_",
  "_138108_",
  "_138109_",
  "_138110_",
  "_138116_",
  "_138118_",
  "_138123_",
  "_138158_",
  "_138165_",
  "_138166_",
  "_138171_",
  "_138178_",
  "_138179_",
  "_138180_",
  "_137857_",
  "_137858_",
  "_137859_",
  "_137860_",
  "_137863_",
  "_137865_",
  "_137870_",
  "_137913_",
  "_137922_",
  "_137928_",
  "_137929_",
  "_138730_",
  "_138727_",
  "_138750_",
  "_138751_",
  "_138753_",
  "_138755_",
  "_138762_",
  "_138771_",
  "_138772_",
  "_138773_",
  "_138776_",
  "_138777_",
  "_138735_",
  "_138736_",
  "_138793_",
  "_138780_",
  "_138698_",
  "_138700_",
  "_138818_",
  "_138819_",
  "_138747_",
  "_138855_",
  "_138759_",
  "_138768_",
  "_138868_",
  "_138689_",
  "_138690_",
  "_138721_",
  "_138715_",
  "_138921_",
  "_138525_",
  "_138487_",
  "_138493_",
  "_138497_",
  "_138574_",
  "_138576_",
  "_138586_",
  "_138613_",
  "_138622_",
  "_138621_",
  "_138482_",
  "_138483_",
  "_138484_",
  "_138485_",
  "_138486_",
  "_138492_",
  "_138494_",
  "_138495_",
  "_138496_",
  "_138626_",
  "_138631_",
  "_138637_",
  "_138644_",
  "_138654_",
  "_138660_",
  "_138634_",
  "_138318_",
  "_138311_",
  "_138317_",
  "_138395_",
  "_138400_",
  "_138401_",
  "_138405_",
  "_138424_",
  "_138425_",
  "_138428_",
  "_138430_",
  "_138433_",
  "_138266_",
  "_138267_",
  "_138268_",
  "_138269_",
  "_138280_",
  "_138288_",
  "_138332_",
  "_138331_",
  "_138334_",
  "_138341_",
  "_138346_",
  "_138351_",
  "_138358_",
  "_138327_",
  "_138363_",
  "_138364_",
  "_138365_",
  "_138330_",
  "_138122_",
  "_138164_",
  "_138175_",
  "_138176_",
  "_138177_",
  "_137866_",
  "_137869_",
  "_137901_",
  "_137907_",
  "_137909_",
  "_137912_",
  "_137914_",
  "_137918_",
  "_137921_",
  "_137926_",
  "_137927_",
  "_138770_",
  "_138775_",
  "_138682_",
  "_138813_",
  "_138817_",
  "_138743_",
  "_138746_",
  "_138853_",
  "_138757_",
  "_138758_",
  "_138812_",
  "_138866_",
  "_138867_",
  "_138814_",
  "_138684_",
  "_138685_",
  "_138686_",
  "_138687_",
  "_138688_",
  "_138449_",
  "_138520_",
  "_138522_",
  "_138524_",
  "_138489_",
  "_138491_",
  "_138565_",
  "_138558_",
  "_138610_",
  "_138620_",
  "_138498_",
  "_138490_",
  "_138488_",
  "_138614_",
  "_138516_",
  "_138641_",
  "_138643_",
  "_138647_",
  "_138650_",
  "_138653_",
  "_138617_",
  "_138397_",
  "_138398_",
  "_138399_",
  "_138402_",
  "_138404_",
  "_138423_",
  "_138336_",
  "_138431_",
  "_138432_",
  "_138287_",
  "_138329_",
  "_138339_",
  "_138350_",
  "_138344_",
  "_138354_",
  "_138356_",
  "_138357_",
  "_138328_",
  "_138326_",
  "_138121_",
  "_138161_",
  "_138163_",
  "_138172_",
  "_138173_",
  "_138174_",
  "_137868_",
  "_137902_",
  "_137906_",
  "_137908_",
  "_137911_",
  "_137915_",
  "_137916_",
  "_137917_",
  "_137919_",
  "_137920_",
  "_137923_",
  "_137924_",
  "_137925_",
  "_138810_",
  "_138811_",
  "_138816_",
  "_138744_",
  "_138745_",
  "_138852_",
  "_138865_",
  "_138851_",
  "_138815_",
  "_138518_",
  "_138519_",
  "_138607_",
  "_138609_",
  "_138575_",
  "_138514_",
  "_138515_",
  "_138639_",
  "_138640_",
  "_138557_",
  "_138521_",
  "_138642_",
  "_138649_",
  "_138652_",
  "_138651_",
  "_138535_",
  "_138396_",
  "_138324_",
  "_138403_",
  "_138286_",
  "_138348_",
  "_138349_",
  "_138278_",
  "_138343_",
  "_138353_",
  "_138355_",
  "_138345_",
  "_138120_",
  "_138159_",
  "_138160_",
  "_138162_",
  "_137867_",
  "_137904_",
  "_137905_",
  "_137910_",
  "_138529_",
  "_138648_",
  "_138323_",
  "_137862_",
  "_137903_",
  "u_regs.u_backward_bias_gate.u_icg",
  "backward_bias[0]$_DFF_P_",
  "backward_bias[10]$_DFF_P_",
  "backward_bias[11]$_DFF_P_",
  "backward_bias[12]$_DFF_P_",
  "backward_bias[13]$_DFF_P_",
  "backward_bias[14]$_DFF_P_",
  "backward_bias[15]$_DFF_P_",
  "backward_bias[1]$_DFF_P_",
  "backward_bias[2]$_DFF_P_",
  "backward_bias[3]$_DFF_P_",
  "backward_bias[4]$_DFF_P_",
  "backward_bias[5]$_DFF_P_",
  "backward_bias[6]$_DFF_P_",
  "backward_bias[7]$_DFF_P_",
  "backward_bias[8]$_DFF_P_",
  "backward_bias[9]$_DFF_P_",
]
