include = "signoff/rodeo_ktls.limits.toml"
design = "design.json"
# a flat block of about 90,000 cells after the tree, whose first whole run was made with no time-out known
patience = 3
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/rodeo_ktls/1_synth.v"
odb = "build/rodeo_ktls/6_final.odb"
gds = "build/rodeo_ktls/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/rodeo_ktls.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rodeo_ktls.sdc"]

# north edge ports that the specification gives no functional budget
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

# macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ports that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["axil_wstrb", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "the interface ignores axil_wstrb, and no register has a writable bit above bit 15"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "every access answers OKAY (0) or SLVERR (2), so the low bit of a response is always 0"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous port, asserted and released through the two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["lite_rst_n"]
modes = ["func"]
reason = "asynchronous port, asserted and released through the two-flop synchronizer on lite_clk"

[[crossing]]
scheme = "static"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "both resets are held released by case analysis while the chains shift"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flip-flops for scan flip-flops and stitches the chains, and the RTL ties scan_out low"

# faults in the hand-off views, planted in the built files that the project's view checks read
# make -o finish takes the routed database as it stands, since the copy may lack the stages before it
[[fault]]
name = "slow_output_arc"
build = "tclsh tests/cases/slow_output_arc.tcl build/rodeo_ktls/views/rodeo_ktls_ss.lib"
command = "make -o finish model-match MODEL_CORNERS=ss"
says = "FAIL model ss: out_tdata[5] output"
needs = ["build/rodeo_ktls/6_final.odb", "build/rodeo_ktls/6_final.spef"]

[[fault]]
name = "late_early_arc"
build = "tclsh tests/cases/slow_output_arc.tcl build/rodeo_ktls/views/rodeo_ktls_ss_early.lib out_tvalid"
command = "make -o finish model-match MODEL_CORNERS=ss"
says = "FAIL model ss: out_tvalid early"
needs = ["build/rodeo_ktls/6_final.odb", "build/rodeo_ktls/6_final.spef"]

[[fault]]
name = "moved_east_pin"
build = "openroad -no_init -no_splash -exit tests/cases/move_east_pin_in_database.tcl"
command = "make -o finish check-pin-order"
says = "FAIL pin order: out_tdata[90] (east) lies 2.00 tracks from seg_tdata[90]"
needs = ["build/rodeo_ktls/6_final.odb"]

[[fault]]
name = "shifted_abstract_pin"
build = "tclsh tests/cases/shifted_abstract_pin.tcl build/rodeo_ktls/views/rodeo_ktls.lef"
command = "make -o finish check-pin-order"
says = "FAIL pin order: seg_tuser[7] is west"
needs = ["build/rodeo_ktls/6_final.odb"]

# the committed views against the files that make signoff writes again into build/rodeo_ktls/release (make release-files)
[[rebuilt]]
committed = "views-1.2.1/rodeo_ktls.lef"
built = "build/rodeo_ktls/release/rodeo_ktls.lef"

[[rebuilt]]
committed = "views-1.2.1/rodeo_ktls_ss.lib"
built = "build/rodeo_ktls/release/rodeo_ktls_ss.lib"

[[rebuilt]]
committed = "views-1.2.1/rodeo_ktls_tt.lib"
built = "build/rodeo_ktls/release/rodeo_ktls_tt.lib"

[[rebuilt]]
committed = "views-1.2.1/rodeo_ktls_ff.lib"
built = "build/rodeo_ktls/release/rodeo_ktls_ff.lib"

[[rebuilt]]
committed = "views-1.2.1/rodeo_ktls_ss_early.lib"
built = "build/rodeo_ktls/release/rodeo_ktls_ss_early.lib"

[[rebuilt]]
committed = "views-1.2.1/rodeo_ktls_tt_early.lib"
built = "build/rodeo_ktls/release/rodeo_ktls_tt_early.lib"

[[rebuilt]]
committed = "views-1.2.1/rodeo_ktls_ff_early.lib"
built = "build/rodeo_ktls/release/rodeo_ktls_ff_early.lib"

[[rebuilt]]
committed = "views-1.2.1/rodeo_ktls.v"
built = "build/rodeo_ktls/release/rodeo_ktls.v"

[[rebuilt]]
committed = "views-1.2.1/rodeo_ktls_func.sdc"
built = "build/rodeo_ktls/release/rodeo_ktls_func.sdc"

[[rebuilt]]
committed = "views-1.2.1/rodeo_ktls_shift.sdc"
built = "build/rodeo_ktls/release/rodeo_ktls_shift.sdc"

[[rebuilt]]
committed = "views-1.2.1/rodeo_ktls_pin_order.txt"
built = "build/rodeo_ktls/release/rodeo_ktls_pin_order.txt"

[[rebuilt]]
committed = "views-1.2.1/rodeo_ktls.gds.gz"
built = "build/rodeo_ktls/release/rodeo_ktls.gds.gz"

# the block's own grid stays under the chip's M8 and M9
[routing]
top_supply_layer = "M7"

# feed points where the chip's M8 straps cross the M7 straps, as written by scripts/power_sources.tcl
# (make power-sources), which compares them with this list
[power]
workload = "test=workload"
sources.VDD = [
  ["M7", 4.328, 12.000],
  ["M7", 15.128, 12.000],
  ["M7", 25.928, 12.000],
  ["M7", 36.728, 12.000],
  ["M7", 47.528, 12.000],
  ["M7", 58.328, 12.000],
  ["M7", 69.128, 12.000],
  ["M7", 79.928, 12.000],
  ["M7", 90.728, 12.000],
  ["M7", 101.528, 12.000],
  ["M7", 112.328, 12.000],
  ["M7", 123.128, 12.000],
  ["M7", 133.928, 12.000],
  ["M7", 144.728, 12.000],
  ["M7", 155.528, 12.000],
  ["M7", 166.328, 12.000],
  ["M7", 177.128, 12.000],
  ["M7", 4.328, 36.000],
  ["M7", 15.128, 36.000],
  ["M7", 25.928, 36.000],
  ["M7", 36.728, 36.000],
  ["M7", 47.528, 36.000],
  ["M7", 58.328, 36.000],
  ["M7", 69.128, 36.000],
  ["M7", 79.928, 36.000],
  ["M7", 90.728, 36.000],
  ["M7", 101.528, 36.000],
  ["M7", 112.328, 36.000],
  ["M7", 123.128, 36.000],
  ["M7", 133.928, 36.000],
  ["M7", 144.728, 36.000],
  ["M7", 155.528, 36.000],
  ["M7", 166.328, 36.000],
  ["M7", 177.128, 36.000],
  ["M7", 4.328, 60.000],
  ["M7", 15.128, 60.000],
  ["M7", 25.928, 60.000],
  ["M7", 36.728, 60.000],
  ["M7", 47.528, 60.000],
  ["M7", 58.328, 60.000],
  ["M7", 69.128, 60.000],
  ["M7", 79.928, 60.000],
  ["M7", 90.728, 60.000],
  ["M7", 101.528, 60.000],
  ["M7", 112.328, 60.000],
  ["M7", 123.128, 60.000],
  ["M7", 133.928, 60.000],
  ["M7", 144.728, 60.000],
  ["M7", 155.528, 60.000],
  ["M7", 166.328, 60.000],
  ["M7", 177.128, 60.000],
  ["M7", 4.328, 84.000],
  ["M7", 15.128, 84.000],
  ["M7", 25.928, 84.000],
  ["M7", 36.728, 84.000],
  ["M7", 47.528, 84.000],
  ["M7", 58.328, 84.000],
  ["M7", 69.128, 84.000],
  ["M7", 79.928, 84.000],
  ["M7", 90.728, 84.000],
  ["M7", 101.528, 84.000],
  ["M7", 112.328, 84.000],
  ["M7", 123.128, 84.000],
  ["M7", 133.928, 84.000],
  ["M7", 144.728, 84.000],
  ["M7", 155.528, 84.000],
  ["M7", 166.328, 84.000],
  ["M7", 177.128, 84.000],
  ["M7", 4.328, 108.000],
  ["M7", 15.128, 108.000],
  ["M7", 25.928, 108.000],
  ["M7", 36.728, 108.000],
  ["M7", 47.528, 108.000],
  ["M7", 58.328, 108.000],
  ["M7", 69.128, 108.000],
  ["M7", 79.928, 108.000],
  ["M7", 90.728, 108.000],
  ["M7", 101.528, 108.000],
  ["M7", 112.328, 108.000],
  ["M7", 123.128, 108.000],
  ["M7", 133.928, 108.000],
  ["M7", 144.728, 108.000],
  ["M7", 155.528, 108.000],
  ["M7", 166.328, 108.000],
  ["M7", 177.128, 108.000],
  ["M7", 4.328, 132.000],
  ["M7", 15.128, 132.000],
  ["M7", 25.928, 132.000],
  ["M7", 36.728, 132.000],
  ["M7", 47.528, 132.000],
  ["M7", 58.328, 132.000],
  ["M7", 69.128, 132.000],
  ["M7", 79.928, 132.000],
  ["M7", 90.728, 132.000],
  ["M7", 101.528, 132.000],
  ["M7", 112.328, 132.000],
  ["M7", 123.128, 132.000],
  ["M7", 133.928, 132.000],
  ["M7", 144.728, 132.000],
  ["M7", 155.528, 132.000],
  ["M7", 166.328, 132.000],
  ["M7", 177.128, 132.000],
  ["M7", 4.328, 156.000],
  ["M7", 15.128, 156.000],
  ["M7", 25.928, 156.000],
  ["M7", 36.728, 156.000],
  ["M7", 47.528, 156.000],
  ["M7", 58.328, 156.000],
  ["M7", 69.128, 156.000],
  ["M7", 79.928, 156.000],
  ["M7", 90.728, 156.000],
  ["M7", 101.528, 156.000],
  ["M7", 112.328, 156.000],
  ["M7", 123.128, 156.000],
  ["M7", 133.928, 156.000],
  ["M7", 144.728, 156.000],
  ["M7", 155.528, 156.000],
  ["M7", 166.328, 156.000],
  ["M7", 177.128, 156.000]
]
sources.VSS = [
  ["M7", 3.240, 24.000],
  ["M7", 14.040, 24.000],
  ["M7", 24.840, 24.000],
  ["M7", 35.640, 24.000],
  ["M7", 46.440, 24.000],
  ["M7", 57.240, 24.000],
  ["M7", 68.040, 24.000],
  ["M7", 78.840, 24.000],
  ["M7", 89.640, 24.000],
  ["M7", 100.440, 24.000],
  ["M7", 111.240, 24.000],
  ["M7", 122.040, 24.000],
  ["M7", 132.840, 24.000],
  ["M7", 143.640, 24.000],
  ["M7", 154.440, 24.000],
  ["M7", 165.240, 24.000],
  ["M7", 176.040, 24.000],
  ["M7", 3.240, 48.000],
  ["M7", 14.040, 48.000],
  ["M7", 24.840, 48.000],
  ["M7", 35.640, 48.000],
  ["M7", 46.440, 48.000],
  ["M7", 57.240, 48.000],
  ["M7", 68.040, 48.000],
  ["M7", 78.840, 48.000],
  ["M7", 89.640, 48.000],
  ["M7", 100.440, 48.000],
  ["M7", 111.240, 48.000],
  ["M7", 122.040, 48.000],
  ["M7", 132.840, 48.000],
  ["M7", 143.640, 48.000],
  ["M7", 154.440, 48.000],
  ["M7", 165.240, 48.000],
  ["M7", 176.040, 48.000],
  ["M7", 3.240, 72.000],
  ["M7", 14.040, 72.000],
  ["M7", 24.840, 72.000],
  ["M7", 35.640, 72.000],
  ["M7", 46.440, 72.000],
  ["M7", 57.240, 72.000],
  ["M7", 68.040, 72.000],
  ["M7", 78.840, 72.000],
  ["M7", 89.640, 72.000],
  ["M7", 100.440, 72.000],
  ["M7", 111.240, 72.000],
  ["M7", 122.040, 72.000],
  ["M7", 132.840, 72.000],
  ["M7", 143.640, 72.000],
  ["M7", 154.440, 72.000],
  ["M7", 165.240, 72.000],
  ["M7", 176.040, 72.000],
  ["M7", 3.240, 96.000],
  ["M7", 14.040, 96.000],
  ["M7", 24.840, 96.000],
  ["M7", 35.640, 96.000],
  ["M7", 46.440, 96.000],
  ["M7", 57.240, 96.000],
  ["M7", 68.040, 96.000],
  ["M7", 78.840, 96.000],
  ["M7", 89.640, 96.000],
  ["M7", 100.440, 96.000],
  ["M7", 111.240, 96.000],
  ["M7", 122.040, 96.000],
  ["M7", 132.840, 96.000],
  ["M7", 143.640, 96.000],
  ["M7", 154.440, 96.000],
  ["M7", 165.240, 96.000],
  ["M7", 176.040, 96.000],
  ["M7", 3.240, 120.000],
  ["M7", 14.040, 120.000],
  ["M7", 24.840, 120.000],
  ["M7", 35.640, 120.000],
  ["M7", 46.440, 120.000],
  ["M7", 57.240, 120.000],
  ["M7", 68.040, 120.000],
  ["M7", 78.840, 120.000],
  ["M7", 89.640, 120.000],
  ["M7", 100.440, 120.000],
  ["M7", 111.240, 120.000],
  ["M7", 122.040, 120.000],
  ["M7", 132.840, 120.000],
  ["M7", 143.640, 120.000],
  ["M7", 154.440, 120.000],
  ["M7", 165.240, 120.000],
  ["M7", 176.040, 120.000],
  ["M7", 3.240, 144.000],
  ["M7", 14.040, 144.000],
  ["M7", 24.840, 144.000],
  ["M7", 35.640, 144.000],
  ["M7", 46.440, 144.000],
  ["M7", 57.240, 144.000],
  ["M7", 68.040, 144.000],
  ["M7", 78.840, 144.000],
  ["M7", 89.640, 144.000],
  ["M7", 100.440, 144.000],
  ["M7", 111.240, 144.000],
  ["M7", 122.040, 144.000],
  ["M7", 132.840, 144.000],
  ["M7", 143.640, 144.000],
  ["M7", 154.440, 144.000],
  ["M7", 165.240, 144.000],
  ["M7", 176.040, 144.000],
  ["M7", 3.240, 168.000],
  ["M7", 14.040, 168.000],
  ["M7", 24.840, 168.000],
  ["M7", 35.640, 168.000],
  ["M7", 46.440, 168.000],
  ["M7", 57.240, 168.000],
  ["M7", 68.040, 168.000],
  ["M7", 78.840, 168.000],
  ["M7", 89.640, 168.000],
  ["M7", 100.440, 168.000],
  ["M7", 111.240, 168.000],
  ["M7", 122.040, 168.000],
  ["M7", 132.840, 168.000],
  ["M7", 143.640, 168.000],
  ["M7", 154.440, 168.000],
  ["M7", 165.240, 168.000],
  ["M7", 176.040, 168.000]
]
