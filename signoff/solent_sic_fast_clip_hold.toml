include = "signoff/solent_sic_fast.limits.toml"
design = "$change/design.json"

# the patched copy and the layout of the change; -D change=FOLDER judges another build of it
[vars]
change = "build/solent_sic_fast/clip_hold"

[files]
synth = "$change/synth/solent_sic.v"
def = "$change/eco/solent_sic.def"
gds = "$change/gds/solent_sic.gds"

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

# the goals of release 4.1 that the change must hold; its setup target is the locked limit, since the change
# spends the ECO margin that release 4.1 kept for it
[[goal]]
figure = "cell_area_um2"
max = 9480

[[goal]]
figure = "power_mw"
max = 155.0

[[goal]]
figure = "sequential_power_mw"
max = 16.04

# metal-only change on the routed release layout: M2 to M4 and the vias between M1 and M4 may change
[frozen]
start = "build/solent_sic_fast/stream_reset/solent_sic.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# every net whose pins change, as the change's stage counts them (changes.txt), and no other
[[goal]]
figure = "nets_rerouted"
max = 65

# a spare connection moved to another signal, and a hold read from the clips of frame n - 1
[[fault]]
name = "spare_connection_moved"
build = "python3 tests/faults/spare_connection_moved.py build/solent_sic_fast/clip_hold/eco/solent_sic.def spare_3_1_and0 A net90409 _11716_"
fails = "equiv"

[[fault]]
name = "hold_from_previous_frame"
patch = "tests/faults/hold_from_previous_frame.patch"
fails = "bench"
