# written by make eco-except from the start and final databases of the ECO
# 179 clock sinks and 37 clock buffers added, 555 cells removed, 143 moved or reclocked
[frozen]
except = [
    "u_ctrl.obs_fir\\[0\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[10\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[11\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[12\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[13\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[14\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[15\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[16\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[17\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[18\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[19\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[1\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[20\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[21\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[22\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[23\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[24\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[25\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[26\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[27\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[28\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[29\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[2\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[30\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[31\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[32\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[33\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[34\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[35\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[36\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[37\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[38\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[39\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[3\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[40\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[41\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[42\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[43\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[44\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[45\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[46\\]$_DFFE_PN1P_",
    "u_ctrl.obs_fir\\[47\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[48\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[49\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[4\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[50\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[51\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[52\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[53\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[54\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[55\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[56\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[57\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[58\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[59\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[5\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[60\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[61\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[62\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[63\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[64\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[65\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[66\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[67\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[68\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[69\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[6\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[70\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[71\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[72\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[73\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[74\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[75\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[76\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[77\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[78\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[79\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[7\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[80\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[81\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[82\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[83\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[84\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[85\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[86\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[87\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[88\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[89\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[8\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[90\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[91\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[92\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[93\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[94\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[95\\]$_DFFE_PN0P_",
    "u_ctrl.obs_fir\\[9\\]$_DFFE_PN0P_",
    "u_ctrl.response_held$_DFF_PN1_",
    "u_gram.fir_product\\[0\\]$_DFF_P_",
    "u_gram.fir_product\\[10\\]$_DFF_P_",
    "u_gram.fir_product\\[11\\]$_DFF_P_",
    "u_gram.fir_product\\[12\\]$_DFF_P_",
    "u_gram.fir_product\\[13\\]$_DFF_P_",
    "u_gram.fir_product\\[14\\]$_DFF_P_",
    "u_gram.fir_product\\[15\\]$_DFF_P_",
    "u_gram.fir_product\\[16\\]$_DFF_P_",
    "u_gram.fir_product\\[17\\]$_DFF_P_",
    "u_gram.fir_product\\[18\\]$_DFF_P_",
    "u_gram.fir_product\\[19\\]$_DFF_P_",
    "u_gram.fir_product\\[1\\]$_DFF_P_",
    "u_gram.fir_product\\[20\\]$_DFF_P_",
    "u_gram.fir_product\\[21\\]$_DFF_P_",
    "u_gram.fir_product\\[22\\]$_DFF_P_",
    "u_gram.fir_product\\[23\\]$_DFF_P_",
    "u_gram.fir_product\\[24\\]$_DFF_P_",
    "u_gram.fir_product\\[25\\]$_DFF_P_",
    "u_gram.fir_product\\[26\\]$_DFF_P_",
    "u_gram.fir_product\\[2\\]$_DFF_P_",
    "u_gram.fir_product\\[3\\]$_DFF_P_",
    "u_gram.fir_product\\[4\\]$_DFF_P_",
    "u_gram.fir_product\\[5\\]$_DFF_P_",
    "u_gram.fir_product\\[6\\]$_DFF_P_",
    "u_gram.fir_product\\[7\\]$_DFF_P_",
    "u_gram.fir_product\\[8\\]$_DFF_P_",
    "u_gram.fir_product\\[9\\]$_DFF_P_",
    "u_gram.fir_sum_i\\[0\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[10\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[11\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[12\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[13\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[14\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[15\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[16\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[17\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[18\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[19\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[1\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[20\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[21\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[22\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[23\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[24\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[25\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[26\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[2\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[3\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[4\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[5\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[6\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[7\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[8\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_i\\[9\\]$_SDFFE_PP1P_",
    "u_gram.fir_sum_q\\[0\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[10\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[11\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[12\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[13\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[14\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[15\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[16\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[17\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[18\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[19\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[1\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[20\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[21\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[22\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[23\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[24\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[25\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[26\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[2\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[3\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[4\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[5\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[6\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[7\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[8\\]$_SDFFE_PP0P_",
    "u_gram.fir_sum_q\\[9\\]$_SDFFE_PP1P_",
    "u_gram.obs_address\\[9\\]$_DFFE_PN0P_",
    "clk_free_branch_eco_0",
    "clk_free_leaf_eco_0",
    "clk_free_leaf_eco_1",
    "clk_free_leaf_eco_10",
    "clk_free_leaf_eco_11",
    "clk_free_leaf_eco_12",
    "clk_free_leaf_eco_13",
    "clk_free_leaf_eco_14",
    "clk_free_leaf_eco_2",
    "clk_free_leaf_eco_3",
    "clk_free_leaf_eco_4",
    "clk_free_leaf_eco_5",
    "clk_free_leaf_eco_6",
    "clk_free_leaf_eco_7",
    "clk_free_leaf_eco_8",
    "clk_free_leaf_eco_9",
    "clock_delay_eco16574",
    "clock_delay_eco16575",
    "clock_delay_eco16576",
    "clock_delay_eco16577",
    "clock_delay_eco16578",
    "clock_delay_eco16579",
    "clock_delay_eco16580",
    "clock_delay_eco16581",
    "clock_delay_eco16582",
    "clock_delay_eco16583",
    "clock_delay_eco16584",
    "clock_delay_eco16585",
    "clock_delay_eco16586",
    "clock_delay_eco16587",
    "clock_delay_eco16588",
    "clock_delay_eco16589",
    "clock_delay_eco16590",
    "clock_delay_eco16591",
    "clock_delay_eco16592",
    "clock_delay_eco16593",
    "clock_delay_eco16594",
    "_54312_",
    "_54315_",
    "_54316_",
    "_54318_",
    "_54321_",
    "_54323_",
    "_54324_",
    "_54326_",
    "_54327_",
    "_54328_",
    "_54329_",
    "_54330_",
    "_54331_",
    "_54333_",
    "_54334_",
    "_54335_",
    "_57779_",
    "_57780_",
    "_57783_",
    "_57784_",
    "_57785_",
    "_57786_",
    "_57787_",
    "_57788_",
    "_57789_",
    "_57790_",
    "_57791_",
    "_57792_",
    "_57793_",
    "_57794_",
    "_57795_",
    "_57796_",
    "_57797_",
    "_57798_",
    "_57799_",
    "_57800_",
    "_57801_",
    "_57802_",
    "_57803_",
    "_57804_",
    "_57805_",
    "_57806_",
    "_57807_",
    "_57808_",
    "_57809_",
    "_57810_",
    "_57811_",
    "_57813_",
    "_57815_",
    "_57816_",
    "_57817_",
    "_57818_",
    "_57819_",
    "_57820_",
    "_57821_",
    "_57822_",
    "_57823_",
    "_57824_",
    "_57825_",
    "_57826_",
    "_57827_",
    "_57828_",
    "_59784_",
    "_59859_",
    "_59861_",
    "_59881_",
    "_59882_",
    "_59889_",
    "_59903_",
    "_59904_",
    "_59906_",
    "_59913_",
    "_59914_",
    "_59916_",
    "_59922_",
    "_59923_",
    "_59925_",
    "_59931_",
    "_59932_",
    "_59934_",
    "_59942_",
    "_59943_",
    "_59945_",
    "_59953_",
    "_59954_",
    "_59956_",
    "_59963_",
    "_59964_",
    "_59966_",
    "_59972_",
    "_59973_",
    "_59976_",
    "_59982_",
    "_59983_",
    "_59989_",
    "_59990_",
    "_59991_",
    "_59998_",
    "_59999_",
    "_60002_",
    "_60003_",
    "_60009_",
    "_60010_",
    "_60013_",
    "_60014_",
    "_60021_",
    "_60022_",
    "_60023_",
    "_60024_",
    "_60025_",
    "_60026_",
    "_60032_",
    "_60033_",
    "_60036_",
    "_60037_",
    "_60046_",
    "_60047_",
    "_60051_",
    "_60054_",
    "_60055_",
    "_60056_",
    "_60062_",
    "_60063_",
    "_60066_",
    "_60067_",
    "_60111_",
    "_60112_",
    "_60119_",
    "_60120_",
    "_60160_",
    "_60161_",
    "_60162_",
    "_60163_",
    "_60169_",
    "_60170_",
    "_60171_",
    "_60172_",
    "_60173_",
    "_60174_",
    "_60213_",
    "_60215_",
    "_60238_",
    "_60239_",
    "_60240_",
    "_60241_",
    "_60247_",
    "_60248_",
    "_60249_",
    "_60250_",
    "_60252_",
    "_60253_",
    "_60260_",
    "_60261_",
    "_60271_",
    "_60272_",
    "_60273_",
    "_60274_",
    "_60275_",
    "_60280_",
    "_60281_",
    "_60287_",
    "_60297_",
    "_60305_",
    "_60306_",
    "_60309_",
    "_60310_",
    "_60312_",
    "_60313_",
    "_60314_",
    "_60316_",
    "_60317_",
    "_60318_",
    "_60323_",
    "_60324_",
    "_60328_",
    "_60338_",
    "_60345_",
    "_60346_",
    "_60348_",
    "_60350_",
    "_60351_",
    "_60352_",
    "_60353_",
    "_60354_",
    "_60355_",
    "_60360_",
    "_60361_",
    "_60374_",
    "_60375_",
    "_60382_",
    "_60387_",
    "_60388_",
    "_60394_",
    "_60395_",
    "_60408_",
    "_60409_",
    "_60416_",
    "_60417_",
    "_60418_",
    "_60419_",
    "_60420_",
    "_60425_",
    "_60426_",
    "_60427_",
    "_60428_",
    "_60434_",
    "_60445_",
    "_60452_",
    "_60453_",
    "_60454_",
    "_60460_",
    "_60461_",
    "_60468_",
    "_60469_",
    "_60479_",
    "_60480_",
    "_60481_",
    "_60506_",
    "_60507_",
    "_60509_",
    "_60510_",
    "_60511_",
    "_60512_",
    "_60518_",
    "_60519_",
    "_60529_",
    "_60539_",
    "_60540_",
    "_60541_",
    "_60560_",
    "_60561_",
    "_60568_",
    "_60569_",
    "_60570_",
    "_60576_",
    "_60577_",
    "_60601_",
    "_60602_",
    "_60603_",
    "_60605_",
    "_60606_",
    "_60607_",
    "_60608_",
    "_60612_",
    "_60622_",
    "_60629_",
    "_60630_",
    "_60631_",
    "_60637_",
    "_60638_",
    "_60648_",
    "_60652_",
    "_60659_",
    "_60660_",
    "_60667_",
    "_60680_",
    "_60681_",
    "_60682_",
    "_60683_",
    "_60686_",
    "_60687_",
    "_60688_",
    "_60690_",
    "_60691_",
    "_60692_",
    "_60693_",
    "_60694_",
    "_60700_",
    "_60701_",
    "_60708_",
    "_60721_",
    "_60722_",
    "_60723_",
    "_60736_",
    "_60737_",
    "_60744_",
    "_60745_",
    "_60747_",
    "_60748_",
    "_60750_",
    "_60751_",
    "_60752_",
    "_60753_",
    "_60754_",
    "_60760_",
    "_60761_",
    "_60768_",
    "_60781_",
    "_60782_",
    "_60783_",
    "_60802_",
    "_60803_",
    "_60804_",
    "_60812_",
    "_60813_",
    "_60814_",
    "_60820_",
    "_60821_",
    "_63412_",
    "_63413_",
    "_63414_",
    "_63415_",
    "_63416_",
    "_63417_",
    "_63418_",
    "_63419_",
    "_63420_",
    "_63421_",
    "_63423_",
    "_63424_",
    "_63425_",
    "_63426_",
    "_63427_",
    "_63428_",
    "_63429_",
    "_63430_",
    "_63431_",
    "_63432_",
    "_63433_",
    "_63434_",
    "_63436_",
    "_63437_",
    "_63438_",
    "_63439_",
    "_63440_",
    "_63441_",
    "_63444_",
    "_63446_",
    "_63447_",
    "_63448_",
    "_63449_",
    "_64208_",
    "_64210_",
    "_64211_",
    "_64212_",
    "_64213_",
    "_64214_",
    "_64217_",
    "_64218_",
    "_64220_",
    "_64221_",
    "_64222_",
    "_64223_",
    "_64224_",
    "_64225_",
    "_64227_",
    "_64228_",
    "_64229_",
    "_64230_",
    "_64231_",
    "_64232_",
    "_64233_",
    "_64234_",
    "_64235_",
    "_64236_",
    "_64237_",
    "_64238_",
    "_64239_",
    "_64240_",
    "_64241_",
    "_64242_",
    "_64243_",
    "_64244_",
    "_64245_",
    "_64246_",
    "_64247_",
    "_64248_",
    "_64249_",
    "_64250_",
    "_64251_",
    "_64252_",
    "_64253_",
    "_64254_",
    "_64255_",
    "_64256_",
    "_64257_",
    "_64258_",
    "_64259_",
    "_64260_",
    "_64261_",
    "_64262_",
    "_64263_",
    "_64264_",
    "_64265_",
    "_64266_",
    "_64267_",
    "_64268_",
    "_64269_",
    "_64270_",
    "_64271_",
    "_64272_",
    "_64273_",
    "_64274_",
    "_64275_",
    "_64276_",
    "_64277_",
    "_64282_",
    "_64288_",
    "_64289_",
    "_64290_",
    "_64291_",
    "_64292_",
    "_64293_",
    "_64294_",
    "_64296_",
    "_64297_",
    "_64298_",
    "_64299_",
    "_64300_",
    "_64301_",
    "_64302_",
    "_64303_",
    "_64304_",
    "_64305_",
    "_64306_",
    "_64307_",
    "_64308_",
    "_64309_",
    "_64310_",
    "_64311_",
    "_70077_",
    "_70078_",
    "_70081_",
    "_70082_",
    "_70083_",
    "_70084_",
    "_70085_",
    "_70086_",
    "_70087_",
    "_70088_",
    "_70089_",
    "_70090_",
    "_70091_",
    "_70092_",
    "_70093_",
    "_70094_",
    "_70095_",
    "_70107_",
    "_70110_",
    "_70111_",
    "_70112_",
    "_70113_",
    "_70114_",
    "_70115_",
    "_70116_",
    "_70117_",
    "_70136_",
    "_70137_",
    "_70138_",
    "_70139_",
    "_70140_",
    "_70141_",
    "_70142_",
    "_70646_",
    "_70647_",
    "_70649_",
    "_70650_",
    "_70651_",
    "_70652_",
    "_70654_",
    "_70660_",
    "_70661_",
    "_70696_",
    "eco_repeater_1",
    "eco_repeater_2",
    "eco_repeater_3",
    "place10094",
    "place10119",
    "place10149",
    "place10178",
    "place10179",
    "place10180",
    "place10437",
    "place10746",
    "place10800",
    "place10900",
    "place12658",
    "place12960",
    "place13756",
    "place13757",
    "place13868",
    "place13869",
    "place13870",
    "place13871",
    "place7923",
    "place7924",
    "place7925",
    "place8047",
    "place8048",
    "place8049",
    "place8050",
    "place8051",
    "place8170",
    "place8171",
    "place8172",
    "place8173",
    "place8174",
    "place8175",
    "place8177",
    "place8179",
    "place8180",
    "place8181",
    "place8182",
    "place8183",
    "place8184",
    "place8339",
    "place8340",
    "place8341",
    "place8342",
    "place8343",
    "place8344",
    "place8345",
    "place8347",
    "place8348",
    "place8350",
    "place8351",
    "place8352",
    "place8353",
    "place8354",
    "place8355",
    "place8553",
    "place8558",
    "place8560",
    "place8561",
    "place8562",
    "place8808",
    "place8811",
    "place8813",
    "place8815",
    "place8817",
    "place8818",
    "place8819",
    "place8821",
    "place8822",
    "place9065",
    "place9066",
    "place9067",
    "place9069",
    "place9070",
    "place9380",
    "place9403",
    "place9404",
    "place9406",
    "place9410",
    "place9417",
    "place9430",
    "place9444",
    "wire14408",
    "wire14422",
    "wire14423",
    "wire14432",
    "wire14433",
    "wire16475",
    "wire16497",
    "wire16498",
    "_58158_",
    "_58159_",
    "_58172_",
    "_58190_",
    "_58414_",
    "_58812_",
    "_59768_",
    "_59778_",
    "_59779_",
    "_59781_",
    "_59785_",
    "_59803_",
    "_59819_",
    "_59856_",
    "_59985_",
    "_60001_",
    "_60264_",
    "_60266_",
    "_60267_",
    "_60295_",
    "_60300_",
    "_60304_",
    "_60311_",
    "_60334_",
    "_60341_",
    "_60344_",
    "_60367_",
    "_60373_",
    "_60378_",
    "_60381_",
    "_60398_",
    "_60407_",
    "_60415_",
    "_60437_",
    "_60451_",
    "_60472_",
    "_60535_",
    "_60538_",
    "_60553_",
    "_60559_",
    "_60625_",
    "_60644_",
    "_60651_",
    "_60666_",
    "_60670_",
    "_60676_",
    "_60684_",
    "_60704_",
    "_60714_",
    "_60716_",
    "_60717_",
    "_60743_",
    "_60767_",
    "_60774_",
    "_60780_",
    "_60811_",
    "_62130_",
    "_62135_",
    "_62248_",
    "_62322_",
    "_63796_",
    "_63813_",
    "_63819_",
    "_63822_",
    "_63925_",
    "_63941_",
    "_63978_",
    "_64279_",
    "_64281_",
    "_70494_",
    "_70495_",
    "_70496_",
    "_70498_",
    "_70499_",
    "_70500_",
    "_70507_",
    "_70509_",
    "_70510_",
    "eco_repeater_0",
    "hold16402",
    "place10097",
    "place10151",
    "place10160",
    "place10161",
    "place10162",
    "place10165",
    "place10169",
    "place10171",
    "place10175",
    "place10723",
    "place10731",
    "place10840",
    "place10848",
    "place10866",
    "place12455",
    "place12461",
    "place12639",
    "place12642",
    "place12656",
    "place12939",
    "place12954",
    "place12961",
    "place12967",
    "place13801",
    "place13803",
    "place13816",
    "place13831",
    "place14102",
    "place14105",
    "place14145",
    "place14173",
    "place8555",
    "place9061",
    "place9463",
    "place9815",
    "place9819",
    "u_ahb.bridge_address\\[5\\]$_DFFE_PP_",
    "u_ahb.bridge_write_data\\[0\\]$_DFFE_PP_",
    "u_ahb.bridge_write_data\\[10\\]$_DFFE_PP_",
    "u_ahb.bridge_write_data\\[11\\]$_DFFE_PP_",
    "u_ahb.bridge_write_data\\[3\\]$_DFFE_PP_",
    "u_ahb.bridge_write_data\\[6\\]$_DFFE_PP_",
    "u_ahb.bridge_write_data\\[7\\]$_DFFE_PP_",
    "u_ahb.bridge_write_data\\[8\\]$_DFFE_PP_",
    "u_ahb.bridge_write_data\\[9\\]$_DFFE_PP_",
    "u_capture.fifo_fill\\[1\\]$_DFFE_PN0P_",
    "u_ctrl.bridge_read_data\\[29\\]$_DFFE_PN0P_",
    "u_ctrl.bridge_read_data\\[3\\]$_DFFE_PN0P_",
    "u_ctrl.bridge_read_data\\[5\\]$_DFFE_PN0P_",
    "u_ctrl.bridge_read_data\\[6\\]$_DFFE_PN0P_",
    "u_ctrl.bridge_read_data\\[9\\]$_DFFE_PN0P_",
    "u_ctrl.diag_load\\[11\\]$_DFFE_PN0P_",
    "u_ctrl.diag_load\\[12\\]$_DFFE_PN0P_",
    "u_ctrl.diag_load\\[13\\]$_DFFE_PN0P_",
    "u_ctrl.diag_load\\[14\\]$_DFFE_PN0P_",
    "u_ctrl.diag_load\\[15\\]$_DFFE_PN0P_",
    "u_ctrl.diag_load\\[17\\]$_DFFE_PN0P_",
    "u_ctrl.diag_load\\[9\\]$_DFFE_PN0P_",
    "u_ctrl.obs_gain\\[0\\]$_DFFE_PN0P_",
    "u_ctrl.obs_gain\\[2\\]$_DFFE_PN0P_",
    "u_ctrl.phase_update$_DFF_PN0_",
    "u_gram.observation\\[10\\]$_DFFE_PP_",
    "u_gram.passing$_DFFE_PN0P_",
]
