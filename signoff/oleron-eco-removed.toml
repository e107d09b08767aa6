# written by scripts/eco_except.py from the ECO script's list of removed cells (465 cells)
[frozen]
except = [
  "_078345_",
  "_078346_",
  "_078363_",
  "_078364_",
  "_078365_",
  "_078366_",
  "_078367_",
  "_078368_",
  "_078369_",
  "_078370_",
  "_078371_",
  "_078372_",
  "_078373_",
  "_078374_",
  "_078375_",
  "_078376_",
  "_078620_",
  "_078621_",
  "_082516_",
  "_082518_",
  "_083961_",
  "_083962_",
  "_083963_",
  "_083964_",
  "_083965_",
  "_083966_",
  "_083967_",
  "_083968_",
  "_083969_",
  "_083970_",
  "_083971_",
  "_083972_",
  "_083973_",
  "_083974_",
  "_083978_",
  "_083979_",
  "_083980_",
  "_083981_",
  "_083988_",
  "_083989_",
  "_083990_",
  "_083991_",
  "_083992_",
  "_083993_",
  "_083994_",
  "_083995_",
  "_083997_",
  "_083998_",
  "_083999_",
  "_084008_",
  "_084009_",
  "_084010_",
  "_084013_",
  "_096586_",
  "_096589_",
  "_096594_",
  "_096602_",
  "_096610_",
  "_096613_",
  "_105791_",
  "_105792_",
  "_105795_",
  "_105796_",
  "_105885_",
  "_105886_",
  "_105887_",
  "_105888_",
  "_105889_",
  "_105890_",
  "_105891_",
  "_105892_",
  "_105893_",
  "_105894_",
  "_105895_",
  "_105896_",
  "_105897_",
  "_107957_",
  "_107958_",
  "_107959_",
  "_107968_",
  "_107969_",
  "_107970_",
  "_107971_",
  "_107975_",
  "_107976_",
  "_107977_",
  "_107978_",
  "_107982_",
  "_107983_",
  "_107984_",
  "_107985_",
  "_108468_",
  "_108469_",
  "_108470_",
  "_108471_",
  "_108473_",
  "_108474_",
  "_108476_",
  "_108477_",
  "_108478_",
  "_108479_",
  "_108480_",
  "_108481_",
  "_108482_",
  "_108483_",
  "_108484_",
  "_108485_",
  "_108486_",
  "_108487_",
  "_108488_",
  "_108489_",
  "_108490_",
  "_108491_",
  "_108492_",
  "_108493_",
  "_108494_",
  "_108495_",
  "_108496_",
  "_108497_",
  "_108498_",
  "_108499_",
  "_108500_",
  "_108501_",
  "_108502_",
  "_108503_",
  "_112531_",
  "_114333_",
  "_114334_",
  "_114363_",
  "_114364_",
  "_114365_",
  "_114366_",
  "_114367_",
  "_114552_",
  "_114553_",
  "_114554_",
  "_114555_",
  "_114556_",
  "_114557_",
  "_114558_",
  "_114559_",
  "_114560_",
  "_114561_",
  "_114562_",
  "_114563_",
  "_114564_",
  "_114565_",
  "_114566_",
  "_114567_",
  "_114568_",
  "_114569_",
  "_114570_",
  "_114571_",
  "_114572_",
  "_114573_",
  "_114574_",
  "_114575_",
  "_114576_",
  "_114577_",
  "_114578_",
  "_114579_",
  "_114580_",
  "_114581_",
  "_114582_",
  "_114583_",
  "_114584_",
  "_114585_",
  "_114586_",
  "_114587_",
  "_114588_",
  "_114589_",
  "_114590_",
  "_114591_",
  "_114592_",
  "_114593_",
  "_114594_",
  "_114595_",
  "_114596_",
  "_114597_",
  "_114598_",
  "_114599_",
  "_114600_",
  "_114601_",
  "_114602_",
  "_114603_",
  "_114604_",
  "_114605_",
  "_114606_",
  "_114607_",
  "_114608_",
  "_114609_",
  "_114610_",
  "_114611_",
  "_114612_",
  "_114613_",
  "_114614_",
  "_114615_",
  "_114616_",
  "_114617_",
  "_114618_",
  "_114619_",
  "_114620_",
  "_114621_",
  "_114622_",
  "_114623_",
  "_114624_",
  "_114625_",
  "_114626_",
  "_114627_",
  "_114628_",
  "_114629_",
  "_114630_",
  "_114631_",
  "_114632_",
  "_114633_",
  "_114634_",
  "_114635_",
  "_114636_",
  "_114637_",
  "_114638_",
  "_114639_",
  "_114640_",
  "_114641_",
  "_114642_",
  "_114643_",
  "_114644_",
  "_114645_",
  "_114646_",
  "_114647_",
  "_114648_",
  "_114649_",
  "_114650_",
  "_114651_",
  "_114652_",
  "_114653_",
  "_114654_",
  "_114655_",
  "_114656_",
  "_114657_",
  "_114658_",
  "_114659_",
  "_114660_",
  "_114661_",
  "_114662_",
  "_114663_",
  "_114664_",
  "_114665_",
  "_114666_",
  "_114667_",
  "_114668_",
  "_114669_",
  "_114670_",
  "_114671_",
  "_114672_",
  "_114673_",
  "_114674_",
  "_114675_",
  "_114676_",
  "_114677_",
  "_114678_",
  "_114679_",
  "_114680_",
  "_114681_",
  "_114682_",
  "_114683_",
  "_114684_",
  "_114685_",
  "_114686_",
  "_114687_",
  "_114688_",
  "_114689_",
  "_114690_",
  "_114691_",
  "_114692_",
  "_114693_",
  "_114694_",
  "_114695_",
  "_114696_",
  "_114697_",
  "_114698_",
  "_114699_",
  "_114700_",
  "_114701_",
  "_114702_",
  "_114703_",
  "_114704_",
  "_114705_",
  "_114706_",
  "_114707_",
  "_114708_",
  "_114709_",
  "_114710_",
  "_114711_",
  "_114712_",
  "_114713_",
  "_114714_",
  "_114715_",
  "_114716_",
  "_114717_",
  "_114718_",
  "_114719_",
  "_114720_",
  "_114721_",
  "_114722_",
  "_114723_",
  "_114724_",
  "_114725_",
  "_114726_",
  "_114727_",
  "_114728_",
  "_114729_",
  "_114730_",
  "_114731_",
  "_114732_",
  "_114733_",
  "_114734_",
  "_114735_",
  "_114736_",
  "_114737_",
  "_114738_",
  "_114739_",
  "_114740_",
  "_114741_",
  "_114742_",
  "_114743_",
  "_114744_",
  "_114745_",
  "_114746_",
  "_114747_",
  "_114748_",
  "_114749_",
  "_114750_",
  "_114751_",
  "_114752_",
  "_114753_",
  "_114754_",
  "_114755_",
  "_114756_",
  "_114757_",
  "_114758_",
  "_114759_",
  "_114841_",
  "_114842_",
  "_114843_",
  "_114844_",
  "_114916_",
  "_114917_",
  "_114918_",
  "_114919_",
  "_114920_",
  "_114921_",
  "_114922_",
  "_114923_",
  "_117182_",
  "_117203_",
  "_117204_",
  "_117205_",
  "_117206_",
  "_117207_",
  "_117208_",
  "_117209_",
  "_117210_",
  "_117211_",
  "_117212_",
  "_117213_",
  "_117214_",
  "_117215_",
  "_117216_",
  "_117217_",
  "_117218_",
  "_117219_",
  "_117272_",
  "_117295_",
  "_117909_",
  "_118036_",
  "_118037_",
  "_118038_",
  "_118039_",
  "_118040_",
  "_118041_",
  "_118042_",
  "_118043_",
  "_118044_",
  "_118045_",
  "_118046_",
  "_118047_",
  "_118048_",
  "_118049_",
  "_118050_",
  "_118051_",
  "_118052_",
  "_118053_",
  "_118054_",
  "_118055_",
  "_118056_",
  "_118057_",
  "_118058_",
  "_118059_",
  "_118060_",
  "_118061_",
  "_118062_",
  "_118063_",
  "_118064_",
  "_118065_",
  "_118066_",
  "_118067_",
  "_118068_",
  "_118069_",
  "_118070_",
  "_118071_",
  "_118072_",
  "_118073_",
  "_118074_",
  "_118075_",
  "_118076_",
  "_118077_",
  "_118078_",
  "_118079_",
  "_118080_",
  "_118081_",
  "_118082_",
  "_118083_",
  "_118084_",
  "_118085_",
  "_118086_",
  "_118087_",
  "_118088_",
  "_118089_",
  "_118090_",
  "_118091_",
  "_118173_",
  "_118251_",
  "_120424_",
  "_120425_",
  "_120426_",
  "_120427_",
  "_120428_",
  "_120429_",
  "_120856_",
  "_120861_",
  "_120862_",
  "_122157_",
  "rebuffer2690",
  "rebuffer2691",
  "rebuffer3048",
  "rebuffer3067",
  "rebuffer3197",
  "rebuffer3198",
  "rebuffer3199",
  "rebuffer3200",
  "rebuffer3203",
  "rebuffer3601",
  "rebuffer3603",
  "rebuffer3605",
  "rebuffer3614",
  "rebuffer3615",
  "rebuffer3616",
  "rebuffer3617",
  "rebuffer3619",
  "rebuffer3633",
  "rebuffer3638",
  "rebuffer3648",
  "rebuffer3656",
  "rebuffer3662",
  "rebuffer4418",
]
