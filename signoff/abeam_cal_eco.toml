# abeam_cal release 1.1 sign-off configuration: a functional ECO on the routed layout of release 1.0
include = ["signoff/abeam_cal_eco.limits.toml", "signoff/abeam_cal_common.toml"]
design = "designs/abeam_cal_eco.json"

[vars]
run = "eco"
start = "channels16"

[files]
synth = "build/flow/$run/synth/synth.v"
def = "build/flow/$run/final.def"
gds = "build/flow/$run/final.gds"

# the routed layout of release 1.0 is the start
[frozen]
start = "build/flow/$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the excepted cells are the gates and buffers of release 1.0 that the ECO's logic stage swept, since the copied cones left them without loads, and the registers that it added, which are new sinks of the clock tree"
# cells swept and registers added by the ECO's logic stage, written by make eco-except from its report
except = [
    "_45379_", "_45380_", "_45381_", "_45382_", "_45383_", "_45384_",
    "_45385_", "_45386_", "_45387_", "_45388_", "_45389_", "_45390_",
    "_45391_", "_45392_", "_45393_", "_45394_", "_45395_", "_45396_",
    "_45397_", "_45398_", "_45399_", "_45400_", "_45401_", "_45402_",
    "_45403_", "_45404_", "_45405_", "_45406_", "_45407_", "_45408_",
    "_45409_", "_45410_", "_45411_", "_46083_", "_46089_", "_46090_",
    "_46091_", "_46092_", "_46093_", "_46095_", "_46099_", "_46100_",
    "_46101_", "_46102_", "_46103_", "_46104_", "_46109_", "_46110_",
    "_46111_", "_46112_", "_46113_", "_46121_", "_46130_", "_46131_",
    "_46132_", "_46136_", "_46140_", "_46141_", "_46142_", "_46143_",
    "_46144_", "_46145_", "_46146_", "_46147_", "_46148_", "_46149_",
    "_46150_", "_46151_", "_46157_", "_46163_", "_46169_", "_46170_",
    "_46171_", "_46172_", "_46175_", "_46176_", "_46177_", "_46178_",
    "_46179_", "_46180_", "_46181_", "_46182_", "_46183_", "_46189_",
    "_46195_", "_46201_", "_46207_", "_46213_", "_46219_", "_46221_",
    "_46222_", "_46224_", "_46225_", "_46228_", "_46253_", "_46254_",
    "_46255_", "_46256_", "_46257_", "_46266_", "_46267_", "_46268_",
    "_46271_", "_46272_", "_46273_", "_46278_", "_46279_", "_46280_",
    "_46281_", "_46395_", "_46396_", "_46397_", "_46439_", "_46440_",
    "_46441_", "_48905_", "_48906_", "_48907_", "_50693_", "_50700_",
    "_50701_", "_50934_", "_50935_", "_51045_", "_51052_", "_51053_",
    "_51054_", "_51059_", "_51072_", "_51073_", "_57596_", "_57597_",
    "_57599_", "_59884_", "_59885_", "_59887_", "_64397_", "_64398_",
    "_64399_", "_67905_", "_67906_", "_67907_", "_72232_", "_72233_",
    "_72234_", "_73494_", "_73499_", "_73502_", "_73503_", "_73504_",
    "_73505_", "_73508_", "_73509_", "_73510_", "_73511_", "_73514_",
    "_73515_", "_73516_", "_73517_", "_73520_", "_73521_", "_73522_",
    "_73523_", "_73526_", "_73527_", "_73528_", "_73529_", "_73530_",
    "_73531_", "_73532_", "_73533_", "_73536_", "_73537_", "_73538_",
    "_73539_", "_73542_", "_73543_", "_73544_", "_73545_", "_73548_",
    "_73549_", "_73550_", "_73551_", "_73554_", "_73555_", "_73556_",
    "_73557_", "_73560_", "_73561_", "_73562_", "_73563_", "_73565_",
    "_73566_", "_73567_", "_73568_", "_73571_", "_73572_", "_73573_",
    "_73574_", "_73577_", "_73578_", "_73579_", "_73580_", "_73581_",
    "_73582_", "_73583_", "_73584_", "_73587_", "_73588_", "_73639_",
    "_73640_", "_73641_", "_73642_", "_73643_", "_73644_", "_73645_",
    "_73646_", "_73647_", "_73648_", "_73649_", "_73650_", "_73651_",
    "_73652_", "_73653_", "_73654_", "_73655_", "_73656_", "_73657_",
    "_73658_", "_73659_", "_73660_", "_73661_", "_73662_", "_73663_",
    "_73664_", "_73665_", "_73666_", "_73667_", "_73668_", "_73669_",
    "_73670_", "_73671_", "_73672_", "_73673_", "_73674_", "_73675_",
    "_73676_", "_73677_", "_73678_", "_73679_", "_73680_", "_73681_",
    "_73682_", "_73683_", "_73684_", "_73685_", "_73686_", "_73687_",
    "_73688_", "_73689_", "_73690_", "_73691_", "_73692_", "_73693_",
    "_73694_", "_73695_", "_73696_", "_73697_", "_73698_", "_73699_",
    "_73836_", "_73837_", "_73838_", "_73839_", "_73840_", "_73841_",
    "_73844_", "_73845_", "_73846_", "_73847_", "_73850_", "_73851_",
    "_73852_", "_73853_", "_73854_", "_73857_", "_73858_", "_73859_",
    "_73860_", "_73863_", "_73864_", "_73865_", "_73866_", "_73869_",
    "_73870_", "_73871_", "_73872_", "_73875_", "_73876_", "_73877_",
    "_73878_", "_73881_", "_73882_", "_73883_", "_73884_", "_73887_",
    "_73888_", "_73891_", "_73892_", "_73893_", "_73896_", "_73897_",
    "_73898_", "_73899_", "_73900_", "_73901_", "_73902_", "_73903_",
    "_73906_", "_73907_", "_73908_", "_73909_", "_73912_", "_73913_",
    "_73914_", "_73915_", "_73918_", "_73919_", "_73920_", "_73921_",
    "_73922_", "_73923_", "_73924_", "_73925_", "_73926_", "_73927_",
    "_73928_", "_73929_", "_73930_", "_73931_", "_73932_", "_73933_",
    "_73934_", "_73935_", "_73936_", "_73937_", "_73938_", "_73939_",
    "_73940_", "_73941_", "_73942_", "_73943_", "_73944_", "_73945_",
    "_73946_", "_73947_", "_73948_", "_73949_", "_73950_", "_73951_",
    "_73952_", "_73953_", "_73954_", "_73955_", "_73956_", "_73957_",
    "_73958_", "_73959_", "_73960_", "_73961_", "_73962_", "_73963_",
    "_73964_", "_73965_", "_73966_", "_73967_", "_73968_", "_73969_",
    "_73970_", "_73971_", "_73972_", "_73973_", "_73974_", "_73975_",
    "_73976_", "_73977_", "_73978_", "_73979_", "_73980_", "_73981_",
    "_73982_", "_73983_", "_74660_", "_74667_", "_74672_", "_74673_",
    "_74677_", "_74681_", "_74684_", "_74685_", "_74689_", "_74693_",
    "_74696_", "_74697_", "_74701_", "_74705_", "_74708_", "_74709_",
    "_74713_", "_74717_", "_74720_", "_74721_", "_74725_", "_74729_",
    "_74732_", "_74733_", "_74737_", "_74741_", "_74744_", "_74745_",
    "_74749_", "_74753_", "_74756_", "_74757_", "_74760_", "_74764_",
    "_74768_", "_74771_", "_74772_", "_74773_", "_74774_", "_74777_",
    "_74778_", "_74782_", "_74786_", "_74789_", "_74790_", "_74794_",
    "_74798_", "_74801_", "_74802_", "_74806_", "_74810_", "_74813_",
    "_74814_", "_74818_", "_74822_", "_74825_", "_74826_", "_74830_",
    "_74834_", "_74837_", "_74838_", "_74889_", "_74890_", "_74891_",
    "_74892_", "_74893_", "_74894_", "_74895_", "_74896_", "_74897_",
    "_74898_", "_74899_", "_74900_", "_74901_", "_74902_", "_74903_",
    "_74904_", "_74905_", "_74906_", "_74907_", "_74908_", "_74909_",
    "_74910_", "_74911_", "_74912_", "_74913_", "_74914_", "_74915_",
    "_74916_", "_74917_", "_74918_", "_74919_", "_74920_", "_74921_",
    "_74922_", "_74923_", "_74924_", "_74925_", "_74926_", "_74927_",
    "_74928_", "_74929_", "_74930_", "_74931_", "_74932_", "_74933_",
    "_74934_", "_74935_", "_74936_", "_74937_", "_74938_", "_74939_",
    "_74940_", "_74941_", "_74942_", "_74943_", "_74944_", "_74945_",
    "_74946_", "_74947_", "_74948_", "_74949_", "_74950_", "_74951_",
    "_74952_", "_75092_", "_75096_", "_75099_", "_75100_", "_75104_",
    "_75108_", "_75111_", "_75112_", "_75113_", "_75114_", "_75115_",
    "_75116_", "_75119_", "_75123_", "_75127_", "_75130_", "_75131_",
    "_75135_", "_75139_", "_75142_", "_75143_", "_75147_", "_75151_",
    "_75154_", "_75155_", "_75159_", "_75163_", "_75166_", "_75167_",
    "_75171_", "_75175_", "_75178_", "_75179_", "_75183_", "_75187_",
    "_75190_", "_75191_", "_75195_", "_75199_", "_75202_", "_75203_",
    "_75207_", "_75211_", "_75214_", "_75215_", "_75219_", "_75223_",
    "_75226_", "_75227_", "_75228_", "_75229_", "_75230_", "_75231_",
    "_75235_", "_75239_", "_75242_", "_75243_", "_75247_", "_75251_",
    "_75254_", "_75255_", "_75256_", "_75257_", "_75258_", "_75259_",
    "_75260_", "_75261_", "_75262_", "_75263_", "_75264_", "_75265_",
    "_75266_", "_75267_", "_75268_", "_75269_", "_75270_", "_75271_",
    "_75272_", "_75273_", "_75274_", "_75275_", "_75276_", "_75277_",
    "_75278_", "_75279_", "_75280_", "_75281_", "_75282_", "_75283_",
    "_75284_", "_75285_", "_75286_", "_75287_", "_75288_", "_75289_",
    "_75290_", "_75291_", "_75292_", "_75293_", "_75294_", "_75295_",
    "_75296_", "_75297_", "_75298_", "_75299_", "_75300_", "_75301_",
    "_75302_", "_75303_", "_75304_", "_75305_", "_75306_", "_75307_",
    "_75308_", "_75309_", "_75310_", "_75311_", "_75312_", "_75313_",
    "_76049_", "_76376_", "_76379_", "_76458_", "_76463_", "_76466_",
    "_76467_", "_76471_", "_76472_", "_76563_", "_76564_", "_76565_",
    "rebuffer1301", "rebuffer1302", "rebuffer1308", "rebuffer1309", "rebuffer1312", "rebuffer1315",
    "rebuffer1316", "rebuffer1321", "rebuffer1322", "rebuffer1324", "rebuffer1329", "rebuffer1335",
    "rebuffer1337", "rebuffer1340", "rebuffer1344", "rebuffer1346", "rebuffer1347", "rebuffer1358",
    "rebuffer1359", "rebuffer1368", "rebuffer1411", "rebuffer2102", "rebuffer2627", "rebuffer2628",
    "rebuffer2746", "rebuffer2748", "rebuffer3418", "rebuffer3427", "rebuffer3434", "rebuffer3435",
    "rebuffer3436", "rebuffer3445", "rebuffer3449", "rebuffer3450", "rebuffer3451", "u_csr.write_zero_fill$_SDFF_PP0_",
    "u_csr.zero_fill[0]$_SDFF_PP0_", "u_csr.zero_fill[10]$_SDFF_PP0_", "u_csr.zero_fill[11]$_SDFF_PP0_", "u_csr.zero_fill[12]$_SDFF_PP0_", "u_csr.zero_fill[13]$_SDFF_PP0_", "u_csr.zero_fill[14]$_SDFF_PP0_",
    "u_csr.zero_fill[15]$_SDFF_PP0_", "u_csr.zero_fill[1]$_SDFF_PP0_", "u_csr.zero_fill[2]$_SDFF_PP0_", "u_csr.zero_fill[3]$_SDFF_PP0_", "u_csr.zero_fill[4]$_SDFF_PP0_", "u_csr.zero_fill[5]$_SDFF_PP0_",
    "u_csr.zero_fill[6]$_SDFF_PP0_", "u_csr.zero_fill[7]$_SDFF_PP0_", "u_csr.zero_fill[8]$_SDFF_PP0_", "u_csr.zero_fill[9]$_SDFF_PP0_", "u_lane0.fill_event[0]$_SDFF_PP0_", "u_lane0.fill_event[1]$_SDFF_PP0_",
    "u_lane0.fill_event[2]$_SDFF_PP0_", "u_lane0.fill_event[3]$_SDFF_PP0_", "u_lane0.fill_event[4]$_SDFF_PP0_", "u_lane0.fill_event[5]$_SDFF_PP0_", "u_lane0.fill_event[6]$_SDFF_PP0_", "u_lane0.fill_event[7]$_SDFF_PP0_",
    "u_lane0.fill_tag[1]$_DFF_P_", "u_lane0.fill_tag[2]$_DFF_P_", "u_lane0.fill_tag[3]$_DFF_P_", "u_lane0.fill_tag[4]$_DFF_P_", "u_lane0.fill_tag[5]$_DFF_P_", "u_lane0.u_corr.fill_b$_DFF_P_",
    "u_lane0.u_delay.gen_channel[0].count[0]$_SDFFE_PP0P_", "u_lane0.u_delay.gen_channel[0].count[1]$_SDFFE_PP0P_", "u_lane0.u_delay.gen_channel[1].count[0]$_SDFFE_PP0P_", "u_lane0.u_delay.gen_channel[1].count[1]$_SDFFE_PP0P_", "u_lane0.u_delay.gen_channel[2].count[0]$_SDFFE_PP0P_", "u_lane0.u_delay.gen_channel[2].count[1]$_SDFFE_PP0P_",
    "u_lane0.u_delay.gen_channel[3].count[0]$_SDFFE_PP0P_", "u_lane0.u_delay.gen_channel[3].count[1]$_SDFFE_PP0P_", "u_lane0.u_delay.gen_channel[4].count[0]$_SDFFE_PP0P_", "u_lane0.u_delay.gen_channel[4].count[1]$_SDFFE_PP0P_", "u_lane0.u_delay.gen_channel[5].count[0]$_SDFFE_PP0P_", "u_lane0.u_delay.gen_channel[5].count[1]$_SDFFE_PP0P_",
    "u_lane0.u_delay.gen_channel[6].count[0]$_SDFFE_PP0P_", "u_lane0.u_delay.gen_channel[6].count[1]$_SDFFE_PP0P_", "u_lane0.u_delay.gen_channel[7].count[0]$_SDFFE_PP0P_", "u_lane0.u_delay.gen_channel[7].count[1]$_SDFFE_PP0P_", "u_lane1.fill_event[0]$_SDFF_PP0_", "u_lane1.fill_event[1]$_SDFF_PP0_",
    "u_lane1.fill_event[2]$_SDFF_PP0_", "u_lane1.fill_event[3]$_SDFF_PP0_", "u_lane1.fill_event[4]$_SDFF_PP0_", "u_lane1.fill_event[5]$_SDFF_PP0_", "u_lane1.fill_event[6]$_SDFF_PP0_", "u_lane1.fill_event[7]$_SDFF_PP0_",
    "u_lane1.fill_tag[1]$_DFF_P_", "u_lane1.fill_tag[2]$_DFF_P_", "u_lane1.fill_tag[3]$_DFF_P_", "u_lane1.fill_tag[4]$_DFF_P_", "u_lane1.fill_tag[5]$_DFF_P_", "u_lane1.u_corr.fill_b$_DFF_P_",
    "u_lane1.u_delay.gen_channel[0].count[0]$_SDFFE_PP0P_", "u_lane1.u_delay.gen_channel[0].count[1]$_SDFFE_PP0P_", "u_lane1.u_delay.gen_channel[1].count[0]$_SDFFE_PP0P_", "u_lane1.u_delay.gen_channel[1].count[1]$_SDFFE_PP0P_", "u_lane1.u_delay.gen_channel[2].count[0]$_SDFFE_PP0P_", "u_lane1.u_delay.gen_channel[2].count[1]$_SDFFE_PP0P_",
    "u_lane1.u_delay.gen_channel[3].count[0]$_SDFFE_PP0P_", "u_lane1.u_delay.gen_channel[3].count[1]$_SDFFE_PP0P_", "u_lane1.u_delay.gen_channel[4].count[0]$_SDFFE_PP0P_", "u_lane1.u_delay.gen_channel[4].count[1]$_SDFFE_PP0P_", "u_lane1.u_delay.gen_channel[5].count[0]$_SDFFE_PP0P_", "u_lane1.u_delay.gen_channel[5].count[1]$_SDFFE_PP0P_",
    "u_lane1.u_delay.gen_channel[6].count[0]$_SDFFE_PP0P_", "u_lane1.u_delay.gen_channel[6].count[1]$_SDFFE_PP0P_", "u_lane1.u_delay.gen_channel[7].count[0]$_SDFFE_PP0P_", "u_lane1.u_delay.gen_channel[7].count[1]$_SDFFE_PP0P_", "u_slot.lane0_shift[0]$_SDFF_PP0_", "u_slot.lane0_shift[1]$_SDFF_PP0_",
    "u_slot.lane0_shift[2]$_SDFF_PP0_", "u_slot.lane0_shift[3]$_SDFF_PP0_", "u_slot.lane0_shift[4]$_SDFF_PP0_", "u_slot.lane0_shift[5]$_SDFF_PP0_", "u_slot.lane0_shift[6]$_SDFF_PP0_", "u_slot.lane0_shift[7]$_SDFF_PP0_",
    "u_slot.lane1_shift[0]$_SDFF_PP0_", "u_slot.lane1_shift[1]$_SDFF_PP0_", "u_slot.lane1_shift[2]$_SDFF_PP0_", "u_slot.lane1_shift[3]$_SDFF_PP0_", "u_slot.lane1_shift[4]$_SDFF_PP0_", "u_slot.lane1_shift[5]$_SDFF_PP0_",
    "u_slot.lane1_shift[6]$_SDFF_PP0_", "u_slot.lane1_shift[7]$_SDFF_PP0_",
]
# end of the ECO's cells

# the bench of release 1.1 on the RTL of release 1.0: its DR-16 cases must fail
[[fault]]
name = "release_1_0_rtl"
build = "make eco-src ECO_RTL_PATCH="
fails = "bench:run/test=enable"
needs = ["build/eco/src/tests/cases/enable/*"]

# size of the ECO, on the frozen check's figures
# Bounds from the ECO flow's own counts before the first sign-off run (1,174 cells added, 683 swept,
# none of release 1.0 moved or resized, 3,060 nets rerouted), with room for the sign-off's wider count of
# rerouted nets, which also takes the nets that the router touched on its own.
[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "cells_removed"
max = 800

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4500
