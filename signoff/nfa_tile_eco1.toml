include = "signoff/nfa_tile.limits.toml"
design = "designs/nfa_tile_eco1.json"

# the ECO's results; -D tile_results=FOLDER reads another build
[vars]
tile_results = "build/flow/results/asap7/nfa_tile/eco1"
release_results = "build/flow/results/asap7/nfa_tile/base"

# equivalence is proved against the patched RTL's synthesis
[files]
synth = "build/synth/nfa_tile_eco1/nfa_tile.v"
def = "$tile_results/6_final.def"
gds = "$tile_results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nfa_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nfa_tile.shift.sdc"]

# Every tile port is registered on both sides, so the spine and the tile each
# get about half the period; the spine's half holds the channel wire.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["cls_last", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the tile takes no action on a packet's last byte, and no configuration word has bits above 24"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no configuration word has bits above 24, and unlisted bits read 0"

# The ECO starts from release 1.2's routed tile. Ports, pins, outline, clock
# tree and every cell outside the change stay. The cells below are the
# release's cones of the registers whose next state the change alters, which
# the patched netlist no longer uses; scripts/eco_except.py writes this list
# from the stage's cells_removed.txt and the stage fails if they differ.
[frozen]
start = "$release_results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the release's fan-in of the match ID registers (reduce_lowest, bits 23:16 of the result FIFO entries and of res_data), which the patched netlist replaces"
except = [
  "_20223_", "_20225_", "_20233_", "_20262_", "_20263_", "_20264_", "_20266_", "_20267_",
  "_20268_", "_20275_", "_20276_", "_20277_", "_20278_", "_20279_", "_20280_", "_20281_",
  "_20288_", "_20289_", "_20290_", "_20292_", "_20293_", "_20294_", "_20301_", "_20302_",
  "_20303_", "_20305_", "_20306_", "_20307_", "_20317_", "_20318_", "_20322_", "_20323_",
  "_20324_", "_20452_", "_20454_", "_20458_", "_20459_", "_20462_", "_20463_", "_20464_",
  "_20468_", "_20472_", "_20478_", "_20480_", "_20483_", "_20494_", "_20495_", "_20508_",
  "_20509_", "_20513_", "_20515_", "_20517_", "_20519_", "_20521_", "_20524_", "_20712_",
  "_20713_", "_20714_", "_20715_", "_20717_", "_20718_", "_20723_", "_20727_", "_20728_",
  "_20741_", "_20745_", "_20746_", "_20749_", "_20750_", "_20752_", "_20754_", "_20757_",
  "_20759_", "_20760_", "_20761_", "_20762_", "_20764_", "_20765_", "_20769_", "_20771_",
  "_20775_", "_20780_", "_20781_", "_20783_", "_20784_", "_20797_", "_20801_", "_20802_",
  "_20806_", "_20808_", "_20810_", "_20813_", "_20815_", "_20816_", "_20817_", "_20818_",
  "_20820_", "_20821_", "_20826_", "_20828_", "_20832_", "_20833_", "_20846_", "_20850_",
  "_20851_", "_20854_", "_20855_", "_20857_", "_20859_", "_20863_", "_20864_", "_20865_",
  "_20866_", "_20868_", "_20869_", "_20877_", "_20878_", "_20879_", "_20880_", "_20893_",
  "_20897_", "_20898_", "_20901_", "_20902_", "_20904_", "_20906_", "_20909_", "_20911_",
  "_20912_", "_20913_", "_20914_", "_20916_", "_20917_", "_20922_", "_20923_", "_20924_",
  "_20930_", "_20931_", "_20944_", "_20948_", "_20949_", "_20952_", "_20953_", "_20955_",
  "_20957_", "_20960_", "_20962_", "_20963_", "_20967_", "_20969_", "_20970_", "_20981_",
  "_20982_", "_20995_", "_20999_", "_21000_", "_21004_", "_21006_", "_21008_", "_21011_",
  "_21013_", "_21014_", "_21015_", "_21016_", "_21018_", "_21019_", "_21024_", "_21026_",
  "_21032_", "_21033_", "_21046_", "_21050_", "_21051_", "_21054_", "_21055_", "_21057_",
  "_21059_", "_21063_", "_21064_", "_21066_", "_21068_", "_21069_", "_21081_", "_21083_",
  "_21084_", "_21097_", "_21101_", "_21102_", "_21105_", "_21106_", "_21108_", "_21110_",
  "_21113_", "_21115_", "_21116_", "_21117_", "_21118_", "_21120_", "_21121_", "_21126_",
  "_21127_", "_21128_", "_21132_", "_21133_", "_21146_", "_21150_", "_21151_", "_21155_",
  "_21157_", "_21159_", "_21164_", "_21165_", "_21166_", "_21167_", "_21168_", "_21169_",
  "_21174_", "_21177_", "_21182_", "_21183_", "_21196_", "_21197_", "_21201_", "_21203_",
  "_21205_", "_21207_", "_21209_", "_21212_", "_21218_", "_21219_", "_21222_", "_21223_",
  "_21226_", "_21229_", "_21233_", "_21234_", "_21247_", "_21251_", "_21252_", "_21255_",
  "_21256_", "_21258_", "_21260_", "_21263_", "_21265_", "_21266_", "_21267_", "_21268_",
  "_21270_", "_21271_", "_21276_", "_21278_", "_21281_", "_21282_", "_21285_", "_21295_",
  "_21296_", "_21300_", "_21302_", "_21304_", "_21306_", "_21308_", "_21311_", "_21313_",
  "_21314_", "_21316_", "_21317_", "_21319_", "_21320_", "_21324_", "_21325_", "_21326_",
  "_21330_", "_21331_", "_21344_", "_21348_", "_21349_", "_21353_", "_21355_", "_21357_",
  "_21360_", "_21362_", "_21363_", "_21364_", "_21365_", "_21367_", "_21368_", "_21373_",
  "_21375_", "_21379_", "_21380_", "_21383_", "_21388_", "_21389_", "_21392_", "_21393_",
  "_21395_", "_21397_", "_21399_", "_21401_", "_21403_", "_21404_", "_21408_", "_21409_",
  "_21415_",
]

# The ECO's own targets. The patched synthesis has 819 gates in the fan-in of
# the 136 registers that the change names, with 1453 nets, and the release
# layout has 1039 cells in the same fan-in (make synth-tile-eco1, the stage's
# cones.txt).
[[goal]]
figure = "cells_added"
max = 819

[[goal]]
figure = "cells_removed"
max = 1039

# every start cell is held while the new cells are placed and repaired
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# each net of the new fan-in, and as many neighbours' wires moved aside
[[goal]]
figure = "nets_rerouted"
max = 2906

# The release meets setup with 70.5 ps at SS and hold with 7.9 ps at FF. The
# patched synthesis estimates its latest path 6 ps later than the release's
# (8 ps to spare against 14), so setup may give up that much. The new cells
# are not on the release's hold-critical paths, so hold keeps 5 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.0645

[[goal]]
figure = "hold_slack_ns"
min = 0.005
