# Top partition of release 1.1, with the integrity stop

include = "signoff/icc_top.limits.toml"
design = "designs/icc_top_11.json"

# The stop is made as a functional ECO on the signed-off 1.0 routed top, so
# the final netlist is compared with the 1.1 synthesized netlist.
[files]
synth = "build/r11/icc_top/icc_top.v"
def = "build/r11/icc_top/final.def"
gds = "build/r11/icc_top/final.gds"

# Every cell that the change does not need stays where it was.
[frozen]
start = "build/icc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # spare flops, added with their clock pins on the group's tie-low cell
  "spare_*_dffhqn_*",
  # the new register, a new leaf of the clock tree
  "u_reg_file.stop$_DFFE_PP_",
  # the old gates and buffers of the changed registers' next-state logic,
  # which drive nothing once the registers take their new cones, as the
  # ECO stage's record of removed cells lists them
  "_27081_", "_27086_", "_27091_", "_27096_", "_27101_", "_27106_", "_27110_", "_27114_",
  "_27118_", "_27122_", "_27126_", "_27130_", "_27134_", "_27138_", "_27142_", "_27146_",
  "_27150_", "_27154_", "_27158_", "_27162_", "_27166_", "_27170_", "_27174_", "_27178_",
  "_27182_", "_27186_", "_27190_", "_27194_", "_27199_", "_27204_", "_27209_", "_27214_",
  "_27219_", "_27224_", "_27229_", "_27234_", "_27239_", "_27244_", "_27249_", "_27254_",
  "_27259_", "_27264_", "_27269_", "_27274_", "_27279_", "_27284_", "_27289_", "_27294_",
  "_27299_", "_27304_", "_27309_", "_27314_", "_27319_", "_27324_", "_27329_", "_27334_",
  "_27339_", "_27344_", "_27349_", "_27354_", "_27359_", "_27364_", "_27369_", "_27374_",
  "_27379_", "_27384_", "_27389_", "_27394_", "_27399_", "_27404_", "_27460_", "_37221_",
  "_37225_", "_37620_", "_37624_", "_37628_", "_37634_", "_37638_", "_37642_", "_37646_",
  "_37650_", "_37654_", "_37658_", "_37662_", "_37666_", "_37670_", "_37674_", "_37678_",
  "_37682_", "_37686_", "_37690_", "_37694_", "_37698_", "_37702_", "_37706_", "_37710_",
  "_37714_", "_37718_", "_37722_", "_37726_", "_37730_", "_37734_", "_37738_", "_37742_",
  "_37746_", "_37750_", "_37754_", "_37758_", "_37762_", "_37766_", "_37770_", "_37774_",
  "_37778_", "_37782_", "_37786_", "_37790_", "_37794_", "_37798_", "_37802_", "_37806_",
  "_37810_", "_37814_", "_37818_", "_37822_", "_37826_", "_37830_", "_37834_", "_37838_",
  "_37842_", "_37846_", "_37850_", "_37854_", "_37858_", "_37862_", "_37866_", "_37870_",
  "_37874_", "_37878_", "_37882_", "_37886_", "_37890_", "_37894_", "_37898_", "_37902_",
  "_37906_", "_37910_", "_37914_", "_37918_", "_37922_", "_37926_", "_37930_", "_37934_",
  "_37938_", "_37942_", "_37946_", "_37950_", "_37954_", "_37958_", "_37962_", "_37966_",
  "_37970_", "_37974_", "_37978_", "_37982_", "_37986_", "_37990_", "_37994_", "_37998_",
  "_38002_", "_38003_", "load_slew13123", "_27085_", "_27090_", "load_slew13565", "_27095_", "_27100_",
  "_27105_", "_27109_", "_27113_", "_27117_", "_27121_", "_27125_", "_27129_", "_27133_",
  "_27137_", "_27141_", "_27145_", "_27149_", "_27153_", "_27157_", "_27161_", "_27165_",
  "_27169_", "_27173_", "_27177_", "_27181_", "_27185_", "_27189_", "_27193_", "_27198_",
  "_27203_", "_27208_", "_27213_", "_27218_", "_27223_", "_27228_", "_27233_", "_27238_",
  "_27243_", "_27248_", "_27253_", "_27258_", "_27263_", "_27268_", "_27273_", "_27278_",
  "_27283_", "_27288_", "_27293_", "_27298_", "_27303_", "_27308_", "_27313_", "_27318_",
  "_27323_", "_27328_", "_27333_", "_27338_", "_27343_", "_27348_", "_27353_", "_27358_",
  "_27363_", "_27368_", "_27373_", "_27378_", "_27383_", "_27388_", "_27393_", "_27398_",
  "_27403_", "_27459_", "_37220_", "_37224_", "_37619_", "_37623_", "_37627_", "rebuffer13633",
  "_37633_", "_37637_", "_37641_", "_37645_", "_37649_", "_37653_", "_37657_", "_37661_",
  "_37665_", "_37669_", "_37673_", "_37677_", "_37681_", "_37685_", "_37689_", "_37693_",
  "_37697_", "rebuffer13632", "_37701_", "_37705_", "_37709_", "_37713_", "_37717_", "_37721_",
  "_37725_", "_37729_", "_37733_", "_37737_", "_37741_", "_37745_", "_37749_", "_37753_",
  "_37757_", "_37761_", "rebuffer3371", "_37765_", "_37769_", "_37773_", "_37777_", "_37781_",
  "_37785_", "_37789_", "_37793_", "_37797_", "_37801_", "_37805_", "_37809_", "_37813_",
  "_37817_", "_37821_", "_37825_", "_37829_", "_37833_", "_37837_", "_37841_", "_37845_",
  "_37849_", "_37853_", "_37857_", "_37861_", "_37865_", "_37869_", "_37873_", "_37877_",
  "_37881_", "_37885_", "_37889_", "_37893_", "_37897_", "_37901_", "_37905_", "_37909_",
  "_37913_", "_37917_", "_37921_", "_37925_", "_37929_", "_37933_", "_37937_", "_37941_",
  "_37945_", "_37949_", "_37953_", "_37957_", "_37961_", "_37965_", "_37969_", "_37973_",
  "_37977_", "_37981_", "_37985_", "_37989_", "_37993_", "_37997_", "_38001_", "_27079_",
  "_27084_", "_27089_", "_27094_", "_27099_", "_27104_", "_27108_", "_27112_", "_27116_",
  "_27120_", "_27124_", "_27128_", "_27132_", "_27136_", "_27140_", "_27144_", "_27148_",
  "_27152_", "_27156_", "_27160_", "_27164_", "_27168_", "_27172_", "_27176_", "_27180_",
  "_27184_", "_27188_", "_27192_", "_27197_", "_27202_", "_27207_", "_27212_", "_27217_",
  "_27222_", "_27227_", "_27232_", "_27237_", "_27242_", "_27247_", "_27252_", "_27257_",
  "_27262_", "_27267_", "_27272_", "_27277_", "_27282_", "_27287_", "_27292_", "_27297_",
  "_27302_", "_27307_", "_27312_", "_27317_", "_27322_", "_27327_", "_27332_", "_27337_",
  "_27342_", "_27347_", "_27352_", "_27357_", "_27362_", "_27367_", "_27372_", "_27377_",
  "_27382_", "_27387_", "_27392_", "_27397_", "_27402_", "_27458_", "_37219_", "_37223_",
  "_37618_", "_37622_", "_37626_", "_37632_", "_37636_", "_37640_", "_37644_", "_37648_",
  "_37652_", "_37656_", "_37660_", "_37664_", "_37668_", "_37672_", "_37676_", "_37680_",
  "_37684_", "_37688_", "_37692_", "_37696_", "_37700_", "_37704_", "_37708_", "_37712_",
  "_37716_", "_37720_", "_37724_", "_37728_", "_37732_", "_37736_", "_37740_", "_37744_",
  "_37748_", "_37752_", "_37756_", "_37760_", "_37764_", "_37768_", "_37772_", "_37776_",
  "_37780_", "_37784_", "_37788_", "_37792_", "_37796_", "_37800_", "_37804_", "_37808_",
  "_37812_", "_37816_", "_37820_", "_37824_", "_37828_", "_37832_", "_37836_", "_37840_",
  "_37844_", "_37848_", "_37852_", "_37856_", "_37860_", "_37864_", "_37868_", "_37872_",
  "_37876_", "_37880_", "_37884_", "_37888_", "_37892_", "_37896_", "_37900_", "_37904_",
  "_37908_", "_37912_", "_37916_", "_37920_", "_37924_", "_37928_", "_37932_", "_37936_",
  "_37940_", "_37944_", "_37948_", "_37952_", "_37956_", "_37960_", "_37964_", "_37968_",
  "_37972_", "_37976_", "_37980_", "_37984_", "_37988_", "_37992_", "_37996_", "_38000_",
  "_27078_", "_27083_", "_27088_", "load_slew12583", "load_slew12724", "_27093_", "_27098_", "_27103_",
  "_27107_", "_27111_", "_27115_", "_27119_", "_27123_", "_27127_", "_27131_", "_27135_",
  "_27139_", "_27143_", "_27147_", "_27151_", "_27155_", "_27159_", "_27163_", "_27167_",
  "_27171_", "_27175_", "_27179_", "_27183_", "_27187_", "_27191_", "_27196_", "_27201_",
  "_27206_", "_27211_", "_27216_", "_27221_", "_27226_", "_27231_", "_27236_", "_27241_",
  "_27246_", "_27251_", "_27256_", "_27261_", "_27266_", "_27271_", "_27276_", "_27281_",
  "_27286_", "_27291_", "_27296_", "_27301_", "_27306_", "_27311_", "_27316_", "_27321_",
  "_27326_", "_27331_", "_27336_", "_27341_", "_27346_", "_27351_", "_27356_", "_27361_",
  "_27366_", "_27371_", "_27376_", "_27381_", "_27386_", "_27391_", "_27396_", "_27401_",
  "_27457_", "_37218_", "_37222_", "rebuffer3758", "load_slew11620", "load_slew11659", "_37617_", "load_slew11660",
  "_37621_", "rebuffer3708", "_37625_", "load_slew11621", "load_slew11661", "_37631_", "load_slew11622", "load_slew11662",
  "_37635_", "load_slew11623", "_37639_", "load_slew11624", "load_slew11663", "_37643_", "load_slew11664", "_37647_",
  "rebuffer13630", "rebuffer3071", "_37651_", "rebuffer3381", "_37655_", "_37659_", "_37663_", "_37667_",
  "_37671_", "rebuffer13629", "_37675_", "_37679_", "_37683_", "_37687_", "_37691_", "_37695_",
  "rebuffer3459", "rebuffer3072", "_37699_", "_37703_", "_37707_", "_37711_", "rebuffer3073", "_37715_",
  "_37719_", "rebuffer6024", "_37723_", "rebuffer3707", "_37727_", "_37731_", "_37735_", "_37739_",
  "_37743_", "_37747_", "_37751_", "_37755_", "_37759_", "load_slew11626", "rebuffer3469", "load_slew11665",
  "_37763_", "load_slew11627", "_37767_", "load_slew11628", "load_slew11666", "_37771_", "load_slew11629", "load_slew11667",
  "_37775_", "load_slew11630", "load_slew11668", "_37779_", "load_slew11631", "load_slew11669", "_37783_", "_37787_",
  "load_slew11632", "load_slew11670", "_37791_", "_37795_", "_37799_", "_37803_", "_37807_", "load_slew11633",
  "load_slew11671", "_37811_", "load_slew11634", "load_slew11672", "_37815_", "load_slew11635", "_37819_", "load_slew11636",
  "load_slew11673", "_37823_", "load_slew11637", "load_slew11674", "_37827_", "load_slew11638", "load_slew11675", "_37831_",
  "load_slew11639", "load_slew11676", "_37835_", "load_slew11640", "load_slew11677", "_37839_", "load_slew11641", "load_slew11678",
  "_37843_", "load_slew11642", "load_slew11679", "_37847_", "load_slew11643", "load_slew11680", "_37851_", "load_slew11644",
  "load_slew11681", "_37855_", "load_slew11645", "load_slew11682", "_37859_", "load_slew11646", "load_slew11683", "_37863_",
  "load_slew11647", "load_slew11684", "_37867_", "load_slew11648", "load_slew11685", "_37871_", "load_slew11707", "load_slew11594",
  "_37875_", "load_slew11708", "load_slew11595", "_37879_", "load_slew11596", "_37883_", "load_slew13401", "load_slew11652",
  "rebuffer3070", "load_slew11689", "_37887_", "load_slew11653", "load_slew11690", "_37891_", "load_slew11654", "load_slew11691",
  "_37895_", "rebuffer3032", "load_slew11655", "load_slew11692", "_37899_", "load_slew11656", "load_slew11693", "_37903_",
  "rebuffer3069", "_37907_", "_37911_", "_37915_", "_37919_", "_37923_", "_37927_", "_37931_",
  "_37935_", "_37939_", "_37943_", "_37947_", "_37951_", "rebuffer3377", "_37955_", "_37959_",
  "_37963_", "_37967_", "_37971_", "_37975_", "_37979_", "_37983_", "_37987_", "_37991_",
  "_37995_", "_37999_", "_27076_", "load_slew12581", "load_slew12115", "load_slew12956", "load_slew12582", "load_slew11587",
  "load_slew11698", "load_slew11588", "load_slew11589", "load_slew11590", "load_slew11701", "load_slew11591", "load_slew11702", "load_slew11877",
  "load_slew11879", "load_slew11880", "rebuffer13621", "load_slew13239", "load_slew11608", "load_slew11609", "load_slew11610", "load_slew11611",
  "rebuffer3374", "_37615_", "load_slew11612", "load_slew11613", "load_slew11614", "load_slew13367", "load_slew13241", "load_slew13325",
  "load_slew11615", "rebuffer3040", "load_slew11616", "load_slew11618", "load_slew11619", "load_slew13368", "rebuffer3047", "load_slew13326",
  "rebuffer3042", "rebuffer3077", "load_slew13240", "rebuffer13625", "load_slew13238", "load_slew11649", "load_slew11686", "load_slew11650",
  "load_slew11687", "load_slew11651", "load_slew11688", "rebuffer3706", "load_slew13327", "rebuffer3039", "load_slew11599", "rebuffer3036",
  "load_slew11602", "rebuffer3075", "rebuffer3045", "rebuffer3074", "_37630_", "_37629_", "rebuffer13631", "load_slew11873",
  "load_slew13133", "load_slew12121", "rebuffer3037", "_37614_", "rebuffer3035", "_37612_", "_37611_",
]
reason = "release 1.1 copies the changed registers' new fan-in cones into the signed-off 1.0 top, sweeps the gates that they replace and adds spare groups; every other cell keeps its place and the clock tree its cells"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x21"

[[macro]]
name = "icc_bank"
lef = "build/r11/icc_bank/icc_bank.lef"
gds = "build/r11/icc_bank/final.gds"
lib = { slow = "build/r11/icc_bank/icc_bank_slow.lib", typical = "build/r11/icc_bank/icc_bank_typical.lib", fast = "build/r11/icc_bank/icc_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/icc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icc_top.sdc"]

# scan ports: static in functional use, shifted at 10 ns
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# other ports keep their functional budgets while the chains shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The stitching drives each bank's scan_in pins from the top's chains. A bank
# reads them only while its scan_en is high, so they are held like scan_en.
[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, through every bank's scan_in pins"

# byte offset of the counter request, which the specification leaves unread
[[allow]]
what = "unread_input"
names = ["cnt_req_data[0]", "cnt_req_data[1]", "cnt_req_data[2]", "cnt_req_data[3]", "cnt_req_data[4]", "cnt_req_data[5]"]
reason = "cnt_req_data[5:0] is the byte offset inside the 64-byte line; a counter covers the whole line, so the design does not read it"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q"]
to = ["u_reg_port.u_request_sync.stage1"]
reason = "the register request is registered in the reg_clk domain and enters the core through the two-flop synchronizer u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_core_q"]
to = ["u_reg_port.u_ack_sync.stage1"]
reason = "the core's acknowledge returns to the reg_clk domain through the two-flop synchronizer u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.address_q"]
reason = "the address is registered with the request and held until the acknowledge returns; the core takes it only on an access, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write_q", "u_reg_port.wdata_q"]
reason = "the write flag and data are registered with the request and held until the acknowledge returns; the core takes them only on an access, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_core_q"]
to = ["u_reg_port.reg_rdata"]
reason = "the read data is captured in the core before the acknowledge is raised and stays still until the next access; reg_rdata loads it on the rising edge of the synchronized acknowledge"

# resets, asserted at once and released through a synchronizer in each domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "rst_n is released through the core reset synchronizer u_core_reset"

# The reset scheme follows a chain only through flip-flops, and a bank is a
# hardened block here, so its own sign-off proves the chain behind its pin.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_bank*.rst_n"]
modes = ["func"]
reason = "each bank takes rst_n raw into its own two-stage reset synchronizer u_reset_sync, whose reset crossing the bank's sign-off verifies"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage1", "u_reg_reset.stage2", "u_crossing_reset.stage1", "u_crossing_reset.stage2"]
modes = ["func"]
reason = "reg_rst_n is released through u_reg_reset in the reg_clk domain and through u_crossing_reset for the core side of the register crossing"

# end of the register domain's scan chain
[[crossing]]
scheme = "other"
from = ["u_reg_port.*"]
to = ["scan_out[16]"]
reason = "scan_out[16] ends the register domain's scan chain and is read only while the chains shift; in functional use the tester does not sample it"

# The integrity stop's own faults, each planted in the patched sources
[[fault]]
name = "stop_never_set"
build = "patch --batch build/r11/src/rtl/top/icc_reg_file.sv eco/faults11/stop_never_set.patch"
fails = "bench"

[[fault]]
name = "port_response_unmasked"
build = "patch --batch build/r11/src/rtl/top/icc_rsp_return.sv eco/faults11/port_response_unmasked.patch"
fails = "bench"
