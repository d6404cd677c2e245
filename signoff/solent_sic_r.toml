include = "signoff/solent_sic_r.limits.toml"
design = "design.json"

# the layout judged, the routed layout with the stream reset mend by default; -D stage=threshold reads it before
# the mend
[vars]
stage = "stream_reset"

[files]
synth = "build/stream_reset/synth/solent_sic.v"
def = "build/solent_sic_r/$stage/solent_sic.def"
gds = "build/solent_sic_r/gds/solent_sic.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so scan_en gains loads and scan_out its drivers"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "the register port ignores address bits 1:0, and every register is 16 bits wide, so the upper half of the write data and its two byte strobes are never read"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]"]
reason = "every write is answered OKAY, and a read OKAY or SLVERR, which differ only in bit 1"

# the goals of release 2.0, held by the derivative on its own outline
[[goal]]
figure = "cell_area_um2"
max = 8650

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0212

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0083

[[goal]]
figure = "power_mw"
max = 195.1

# the stream reset mend of release 4.3, a scripted stage on the routed layout as release 4.2 shipped it
[frozen]
start = "build/solent_sic_r/threshold/solent_sic.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 6

[[fault]]
name = "grade_no_aging"
patch = "tests/faults/grade_no_aging.patch"
command = "make check-grade BLOCK=solent_sic_r"
says = "FAIL grade: late cell_delay derate 1.0500 against 1.09"
needs = ["build/solent_sic_r/stream_reset/solent_sic.def", "build/solent_sic_r/stream_reset/solent_sic.v"]

[[fault]]
name = "tap_writeback_late"
patch = "tests/faults/tap_writeback_late.patch"
fails = "bench"

[[fault]]
name = "clear_ignores_data"
patch = "tests/faults/clear_ignores_data.patch"
fails = "bench"
