# Final revision of the top, release 1.1, with the integrity stop

include = "signoff/icc_top.limits.toml"
design = "designs/icc_top_final_11.json"

# The stop is made as a functional ECO on the final's signed-off 1.0 routed
# top, so the final netlist is compared with the 1.1 synthesized netlist.
[files]
synth = "build/r11f/icc_top/icc_top.v"
def = "build/r11f/icc_top/final.def"
gds = "build/r11f/icc_top/final.gds"

# Every cell that the change does not need stays where it was.
[frozen]
start = "build/final/icc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # spare flops, added with their clock pins on the group's tie-low cell
  "spare_*_dffhqn_*",
  # the new register, a new leaf of the clock tree
  "u_reg_file.stop$_SDFFE_PP0P_",
  # the old gates and buffers of the changed registers' next-state logic,
  # which drive nothing once the registers take their new cones, as the
  # ECO stage's record of removed cells lists them
  "_30167_", "_30172_", "_30177_", "_30182_", "_30187_", "_30192_", "_30196_", "_30200_",
  "_30204_", "_30208_", "_30212_", "_30216_", "_30220_", "_30224_", "_30228_", "_30232_",
  "_30236_", "_30240_", "_30244_", "_30248_", "_30254_", "_30258_", "_30262_", "_30266_",
  "_30270_", "_30274_", "_30278_", "_30282_", "_30287_", "_30292_", "_30297_", "_30302_",
  "_30307_", "_30312_", "_30317_", "_30322_", "_30327_", "_30332_", "_30337_", "_30342_",
  "_30347_", "_30352_", "_30357_", "_30362_", "_30367_", "_30372_", "_30377_", "_30382_",
  "_30387_", "_30392_", "_30397_", "_30402_", "_30407_", "_30412_", "_30417_", "_30422_",
  "_30427_", "_30432_", "_30437_", "_30442_", "_30447_", "_30452_", "_30457_", "_30462_",
  "_30467_", "_30472_", "_30477_", "_30482_", "_30487_", "_30492_", "_30547_", "_40213_",
  "_40237_", "_42919_", "_42923_", "_42928_", "_42932_", "_42936_", "_42940_", "_42944_",
  "_42948_", "_42952_", "_42956_", "_42960_", "_42964_", "_42968_", "_42972_", "_42976_",
  "_42980_", "_42984_", "_42988_", "_42992_", "_42996_", "_43000_", "_43004_", "_43008_",
  "_43012_", "_43016_", "_43020_", "_43024_", "_43028_", "_43032_", "_43036_", "_43040_",
  "_43044_", "_43048_", "_43052_", "_43056_", "_43060_", "_43064_", "_43068_", "_43072_",
  "_43076_", "_43080_", "_43084_", "_43088_", "_43092_", "_43096_", "_43100_", "_43104_",
  "_43108_", "_43112_", "_43116_", "_43120_", "_43124_", "_43128_", "_43132_", "_43136_",
  "_43140_", "_43143_", "_43147_", "_43150_", "_43154_", "_43158_", "_43162_", "_43166_",
  "_43170_", "_43173_", "_43176_", "_43183_", "_43186_", "_43189_", "_43192_", "_43196_",
  "_43200_", "_43204_", "_43208_", "_43212_", "_43216_", "_43220_", "_43224_", "_43228_",
  "_43232_", "_43236_", "_43240_", "_43244_", "_43248_", "_43252_", "_43256_", "_43260_",
  "_43264_", "_43268_", "_43272_", "_43276_", "_43280_", "_43284_", "_43288_", "_43292_",
  "_43293_", "hold17798", "_30165_", "load_slew12774", "_30171_", "load_slew12773", "_30176_", "_30181_",
  "_30186_", "_30191_", "_30195_", "_30199_", "_30203_", "_30207_", "_30211_", "_30215_",
  "_30219_", "_30223_", "rebuffer2766", "_30227_", "_30231_", "_30235_", "_30239_", "_30243_",
  "_30247_", "_30253_", "_30257_", "_30261_", "_30265_", "_30269_", "_30273_", "_30277_",
  "_30281_", "_30286_", "_30291_", "_30296_", "_30301_", "_30306_", "_30311_", "_30316_",
  "_30321_", "_30326_", "_30331_", "_30336_", "_30341_", "_30346_", "_30351_", "_30356_",
  "_30361_", "_30366_", "_30371_", "_30376_", "_30381_", "_30386_", "_30391_", "_30396_",
  "_30401_", "_30406_", "_30411_", "_30416_", "_30421_", "_30426_", "_30431_", "_30436_",
  "_30441_", "_30446_", "_30451_", "_30456_", "_30461_", "_30466_", "_30471_", "_30476_",
  "_30481_", "_30486_", "_30491_", "_30546_", "_40212_", "_40236_", "_42918_", "_42922_",
  "_42927_", "_42931_", "_42935_", "_42939_", "_42943_", "_42947_", "_42951_", "_42955_",
  "_42959_", "_42963_", "_42967_", "_42971_", "_42975_", "_42979_", "_42983_", "_42987_",
  "_42991_", "_42995_", "_42999_", "_43003_", "_43007_", "_43011_", "_43015_", "_43019_",
  "_43023_", "_43027_", "_43031_", "_43035_", "_43039_", "_43043_", "_43047_", "_43051_",
  "_43055_", "_43059_", "rebuffer3606", "_43063_", "_43067_", "_43071_", "_43075_", "_43079_",
  "_43083_", "_43087_", "_43091_", "_43095_", "_43099_", "_43103_", "_43107_", "_43111_",
  "_43115_", "_43119_", "_43123_", "_43127_", "_43131_", "_43135_", "_43139_", "_43142_",
  "_43146_", "_43149_", "_43153_", "_43157_", "_43161_", "_43165_", "_43169_", "_43172_",
  "_43175_", "_43182_", "_43185_", "_43188_", "_43191_", "_43195_", "_43199_", "_43203_",
  "_43207_", "_43211_", "_43215_", "_43219_", "_43223_", "_43227_", "_43231_", "_43235_",
  "_43239_", "_43243_", "_43247_", "_43251_", "_43255_", "_43259_", "_43263_", "_43267_",
  "_43271_", "_43275_", "_43279_", "_43283_", "_43287_", "_43291_", "_43179_", "_30164_",
  "_30170_", "_30175_", "_30180_", "_30185_", "_30190_", "_30194_", "_30198_", "_30202_",
  "_30206_", "_30210_", "_30214_", "_30218_", "_30222_", "_30226_", "_30230_", "_30234_",
  "_30238_", "_30242_", "_30246_", "_30252_", "_30256_", "_30260_", "_30264_", "_30268_",
  "_30272_", "_30276_", "_30280_", "_30285_", "_30290_", "_30295_", "_30300_", "_30305_",
  "_30310_", "_30315_", "_30320_", "_30325_", "_30330_", "_30335_", "_30340_", "_30345_",
  "_30350_", "_30355_", "_30360_", "_30365_", "_30370_", "_30375_", "_30380_", "_30385_",
  "_30390_", "_30395_", "_30400_", "_30405_", "_30410_", "_30415_", "_30420_", "_30425_",
  "_30430_", "_30435_", "_30440_", "_30445_", "_30450_", "_30455_", "_30460_", "_30465_",
  "_30470_", "_30475_", "_30480_", "_30485_", "_30490_", "_30545_", "_40211_", "_40235_",
  "_42917_", "_42921_", "_42926_", "_42930_", "_42934_", "_42938_", "_42942_", "_42946_",
  "_42950_", "_42954_", "_42958_", "_42962_", "_42966_", "_42970_", "_42974_", "_42978_",
  "_42982_", "_42986_", "_42990_", "_42994_", "_42998_", "_43002_", "_43006_", "_43010_",
  "_43014_", "_43018_", "_43022_", "_43026_", "_43030_", "_43034_", "_43038_", "_43042_",
  "_43046_", "_43050_", "_43054_", "_43058_", "_43062_", "_43066_", "_43070_", "_43074_",
  "_43078_", "_43082_", "_43086_", "_43090_", "_43094_", "_43098_", "_43102_", "_43106_",
  "_43110_", "_43114_", "_43118_", "_43122_", "_43126_", "_43130_", "_43134_", "_43138_",
  "load_slew11192", "load_slew11238", "load_slew13416", "_43145_", "load_slew11194", "load_slew11240", "_43148_", "_43152_",
  "_43156_", "_43160_", "_43164_", "_43168_", "_43171_", "_43174_", "_43181_", "_43184_",
  "load_slew11205", "load_slew11250", "_43187_", "rebuffer3662", "_43190_", "_43194_", "_43198_", "_43202_",
  "_43206_", "_43210_", "_43214_", "_43218_", "_43222_", "_43226_", "_43230_", "_43234_",
  "_43238_", "_43242_", "_43246_", "_43250_", "_43254_", "_43258_", "_43262_", "_43266_",
  "_43270_", "_43274_", "_43278_", "_43282_", "_43286_", "_43290_", "_43178_", "load_slew12955",
  "load_slew12563", "_30163_", "_30169_", "_30174_", "_30179_", "_30184_", "_30189_", "_30193_",
  "_30197_", "_30201_", "_30205_", "_30209_", "_30213_", "_30217_", "_30221_", "_30225_",
  "_30229_", "_30233_", "_30237_", "_30241_", "_30245_", "_30251_", "_30255_", "_30259_",
  "_30263_", "_30267_", "_30271_", "_30275_", "_30279_", "_30284_", "_30289_", "_30294_",
  "_30299_", "_30304_", "_30309_", "_30314_", "_30319_", "_30324_", "_30329_", "_30334_",
  "_30339_", "_30344_", "_30349_", "_30354_", "_30359_", "_30364_", "_30369_", "_30374_",
  "_30379_", "_30384_", "_30389_", "_30394_", "_30399_", "_30404_", "_30409_", "_30414_",
  "_30419_", "_30424_", "_30429_", "_30434_", "_30439_", "_30444_", "_30449_", "_30454_",
  "_30459_", "_30464_", "_30469_", "_30474_", "_30479_", "_30484_", "_30489_", "_30544_",
  "_40208_", "_40209_", "_40210_", "_40201_", "_40206_", "_40231_", "_40232_", "_40234_",
  "_40233_", "_40230_", "rebuffer3506", "_42916_", "_42920_", "_42925_", "rebuffer3511", "_42929_",
  "_42933_", "load_slew11166", "load_slew11216", "_42937_", "rebuffer3655", "rebuffer13835", "load_slew13411", "rebuffer3656",
  "load_slew13412", "rebuffer3163", "load_slew13392", "rebuffer3658", "_42953_", "rebuffer3659", "load_slew13413", "_42961_",
  "rebuffer3661", "_42965_", "load_slew11171", "load_slew11217", "_42969_", "_42973_", "_42977_", "rebuffer3520",
  "_42981_", "_42985_", "_42989_", "load_slew13374", "_42993_", "rebuffer3517", "load_slew13425", "_42997_",
  "_43001_", "_43005_", "_43009_", "_43013_", "_43017_", "rebuffer3224", "rebuffer3607", "_43021_",
  "_43025_", "rebuffer4007", "_43029_", "_43033_", "_43037_", "rebuffer3223", "load_slew11175", "rebuffer3166",
  "load_slew11221", "_43041_", "rebuffer3516", "rebuffer3162", "_43045_", "_43049_", "_43053_", "_43057_",
  "load_slew11177", "load_slew11223", "_43061_", "load_slew11178", "load_slew11224", "_43065_", "load_slew11179", "load_slew11225",
  "_43069_", "load_slew11180", "load_slew11226", "_43073_", "load_slew11181", "load_slew11227", "_43077_", "load_slew11182",
  "load_slew11228", "_43081_", "_43085_", "_43089_", "load_slew11183", "load_slew11229", "_43093_", "_43097_",
  "_43101_", "_43105_", "load_slew11184", "load_slew11230", "_43109_", "load_slew11185", "load_slew11231", "load_slew13414",
  "load_slew11186", "load_slew11232", "_43117_", "_43121_", "load_slew11188", "rebuffer3676", "_43125_", "load_slew13400",
  "load_slew11189", "load_slew11235", "load_slew13415", "load_slew11190", "load_slew11236", "_43133_", "load_slew11191", "load_slew11237",
  "_43137_", "_43141_", "rebuffer4009", "load_slew11193", "load_slew11239", "load_slew13417", "load_slew11195", "load_slew11241",
  "_43151_", "load_slew11196", "load_slew11242", "load_slew13418", "load_slew11197", "load_slew11243", "load_slew13419", "load_slew11198",
  "rebuffer3164", "_43163_", "load_slew11199", "load_slew13420", "_43180_", "load_slew11146", "load_slew11267", "load_slew13399",
  "rebuffer3663", "_43193_", "_43197_", "_43201_", "rebuffer3666", "rebuffer3682", "_43205_", "rebuffer3667",
  "_43209_", "_43213_", "load_slew11209", "load_slew11252", "_43217_", "_43221_", "_43225_", "_43229_",
  "_43233_", "_43237_", "_43241_", "_43245_", "_43249_", "_43253_", "_43257_", "_43261_",
  "_43265_", "rebuffer3518", "_43269_", "_43273_", "_43277_", "_43281_", "_43285_", "load_slew11211",
  "load_slew11255", "_43289_", "_43177_", "load_slew12776", "load_slew12140", "load_slew12608", "load_slew12777", "_40207_",
  "_40197_", "_40198_", "_40202_", "_40203_", "_40205_", "_40225_", "_40226_", "_40227_",
  "_40228_", "_40229_", "rebuffer3167", "load_slew13389", "load_slew13310", "rebuffer3937", "load_slew11167", "_42941_",
  "load_slew11168", "_42945_", "_42949_", "load_slew11169", "rebuffer3181", "load_slew11170", "_42957_", "load_slew11138",
  "load_slew11259", "load_slew11139", "load_slew11260", "rebuffer3177", "load_slew13309", "load_slew11155", "rebuffer3169", "load_slew13312",
  "rebuffer3180", "load_slew13394", "rebuffer3173", "load_slew13378", "load_slew11160", "load_slew13308", "rebuffer13836", "load_slew13307",
  "_43113_", "load_slew13673", "load_slew11234", "_43129_", "_43144_", "load_slew13672", "_43155_", "_43159_",
  "_42913_", "_43167_", "load_slew13398", "load_slew11206", "load_slew11207", "load_slew11251", "load_slew11208", "load_slew11147",
  "load_slew11268", "load_slew11472", "load_slew11473", "rebuffer3172", "load_slew11478", "rebuffer3605", "load_slew11500", "_40223_",
  "_40224_", "load_slew11498", "load_slew11501", "rebuffer3170", "load_slew13311", "rebuffer3176", "load_slew13377", "rebuffer3178",
  "rebuffer3179", "rebuffer3168", "load_slew13226", "rebuffer3222", "rebuffer3603", "_40218_", "rebuffer3171", "load_slew13227",
  "_42914_", "_42909_", "_40217_", "_42924_", "_42908_", "_42907_",
]
reason = "release 1.1 copies the changed registers' new fan-in cones into the final's signed-off 1.0 top, sweeps the gates that they replace and adds spare groups; every other cell keeps its place and the clock tree its cells"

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

# end of the register domain's scan chain
# It comes first, because in the final's netlist the chain ends on the write
# data register, which the qualified entry below would otherwise take.
[[crossing]]
scheme = "other"
from = ["u_reg_port.*"]
to = ["scan_out[16]"]
reason = "scan_out[16] ends the register domain's scan chain and is read only while the chains shift; in functional use the tester does not sample it"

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
