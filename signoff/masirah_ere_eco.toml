include = ["signoff/masirah_ere.limits.toml", "signoff/masirah_ere.power.toml", "signoff/masirah_ere_eco.frozen.toml",
    "signoff/masirah_ere_eco.goals.toml"]
name = "masirah_ere_eco"
# The patched copy that eco/eco.mk lays out from the frozen sources and the patches in eco/counters/.
design = "build/eco/src/design.json"
related_clocks = [["clk", "axi_clk"]]
patience = 3

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macro/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops before the floorplan and stitched into 24 chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "bist"]
reason = "board resets, asserted asynchronously and released through a two-flop synchronizer per clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops are chain members, so their scan inputs come from other flops"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the axi_clk domain into the clk domain"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[1]", "axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
    "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the interface specification (AXI4-Lite) ignores address bits 1:0, and the only writable fields are START of BIST_CTRL and CLEAR of COUNTER_CTRL, both in bit 0, so write data bits 31:1 and the strobes of bytes 1 to 3 have nothing to write"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register map answers only OKAY or SLVERR, whose low bit is 0"

# The hand-off abstract and timing models of release 1.2, written by 'make eco-views' from the ECO's
# final database.
[[rebuilt]]
committed = "eco/counters/views/masirah_ere.lef"
built = "build/eco/views/masirah_ere.lef"

[[rebuilt]]
committed = "eco/counters/views/masirah_ere_func_*.lib"
built = "build/eco/views/masirah_ere_func_*.lib"
