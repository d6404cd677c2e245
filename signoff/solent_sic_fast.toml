include = "signoff/solent_sic_fast.limits.toml"
design = "flow/solent_sic_fast/design.json"

# the layout judged, the routed layout with the stream reset mend by default; -D stage=threshold reads it before
# the mend
[vars]
stage = "stream_reset"

[files]
synth = "build/solent_sic_fast/stream_reset/synth/solent_sic.v"
def = "build/solent_sic_fast/$stage/solent_sic.def"
gds = "build/solent_sic_fast/gds/solent_sic.gds"

[[mode]]
name = "func"
sdc = ["constraints/solent_sic_fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/solent_sic_fast/shift.sdc"]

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

# the L's cell area grown by a tenth, spares and clock gates included
[[goal]]
figure = "cell_area_um2"
max = 9480

# release 4.1: the power budget of the SoC's next spin at TT on the workload
[[goal]]
figure = "power_mw"
max = 155.0

# 90% of release 4.0's sequential power, 17.829 mW in the sign-off of its release build at commit 6090f8f
[[goal]]
figure = "sequential_power_mw"
max = 16.04

# an ECO margin of 8 ps above the locked limit of 0, for later metal-only changes
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.008

# the stream reset mend of release 4.3, a scripted stage on the routed layout as release 4.2 shipped it
[frozen]
start = "build/solent_sic_fast/threshold/solent_sic.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 5

[[fault]]
name = "grade_no_aging"
patch = "tests/faults/grade_no_aging.patch"
command = "make BLOCK=solent_sic_fast check-grade"
says = "FAIL grade: late cell_delay derate 1.0500 against 1.09"
needs = ["build/solent_sic_fast/stream_reset/solent_sic.def", "build/solent_sic_fast/stream_reset/solent_sic.v"]

[[fault]]
name = "tap_writeback_late"
patch = "tests/faults/tap_writeback_late_solent_sic_fast.patch"
fails = "bench"

[[fault]]
name = "clear_ignores_data"
patch = "tests/faults/clear_ignores_data_solent_sic_fast.patch"
fails = "bench"

[[fault]]
name = "clip_ignores_valid"
patch = "tests/faults/clip_ignores_valid_solent_sic_fast.patch"
fails = "bench"

[[fault]]
name = "tap_write_gate_late"
patch = "tests/faults/tap_write_gate_late_solent_sic_fast.patch"
fails = "bench"

[[fault]]
name = "align_gate_writes_only"
patch = "tests/faults/align_gate_writes_only_solent_sic_fast.patch"
fails = "bench"
