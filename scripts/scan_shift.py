import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)
prepare = steps.add_parser("prepare")
prepare.add_argument("netlist")
prepare.add_argument("out")
prepare.add_argument("--top", default="solent_sic")
prepare.add_argument("--models", nargs="*", default=sorted(glob.glob("models/*.v")))
prepare.add_argument("--extra", type=int, default=64)
report = steps.add_parser("report")
report.add_argument("out")
args = parser.parse_args()

# verdict of a finished run
if args.step == "report":
    log = os.path.join(args.out, "run.log")
    lines = open(log).read().splitlines() if os.path.exists(log) else []
    verdict = [line for line in lines if line.startswith(("chain", "SCAN SHIFT"))]
    print("\n".join(verdict))
    if not verdict or verdict[-1] != "SCAN SHIFT PASS":
        if not any(line.startswith("SCAN SHIFT") for line in verdict):
            print("scan shift: the simulation gave no verdict, see %s" % log)
        sys.exit(1)
    sys.exit(0)
os.makedirs(args.out, exist_ok=True)
if os.path.exists(os.path.join(args.out, "run.log")):
    os.remove(os.path.join(args.out, "run.log"))

# netlist connectivity
with open(args.netlist) as source:
    text = source.read()
module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(args.top), text, re.S).group(1)
ports = {}
for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", module, re.M):
    size = int(re.match(r"\[(\d+):", width).group(1)) + 1 if width else 0
    for name in names.split(","):
        ports[name.strip()] = (direction, size)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
loads = {}
cells = {}
for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module, re.M | re.S):
    if master in ("input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    cells[name] = (master, pins)
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))


def follow(net, inverted, seen):
    for name, pin in loads.get(net, []):
        master = cells[name][0]
        if pin == "SI" and master.startswith("SDFH"):
            return name, inverted
    if re.fullmatch(r"scan_out\[\d+\]", net):
        return net, inverted
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if pin != "A" or name in seen:
            continue
        if re.match(r"(BUF|HB)", master):
            found = follow(pins["Y"], inverted, seen | {name})
        elif master.startswith("INV"):
            found = follow(pins["Y"], not inverted, seen | {name})
        else:
            continue
        if found:
            return found
    return None


# chains as the netlist stitches them
chains = ports["scan_in"][1]
if ports.get("scan_out", ("", 0))[1] != chains or chains == 0:
    sys.exit("scan shift: scan_in and scan_out differ in width or are missing")
faults = []
lengths = []
parities = []
flops = sum(1 for master, pins in cells.values() if master.startswith("SDFH"))
spares = sum(1 for name, (master, pins) in cells.items() if master.startswith("SDFH") and name.startswith("spare_"))
shifted_spares = 0
for chain in range(chains):
    length = 0
    inversions = 0
    found = follow("scan_in[%d]" % chain, False, frozenset())
    while found and found[0] in cells:
        name, inverted = found
        length += 1
        shifted_spares += name.startswith("spare_")
        inversions += inverted + 1
        found = follow(cells[name][1]["QN"], False, frozenset())
        if length > flops:
            break
    if not found:
        faults.append("chain %d does not reach a scan output" % chain)
    else:
        inversions += found[1]
        if found[0] != "scan_out[%d]" % chain:
            faults.append("chain %d ends on %s" % (chain, found[0]))
    lengths.append(length)
    parities.append(inversions % 2)
if faults:
    sys.exit("scan shift: " + "; ".join(faults))
print("scan shift: %d chains over %d of %d scan flops, %d to %d long, %d of %d spare flops among them"
      % (chains, sum(lengths), flops, min(lengths), max(lengths), shifted_spares, spares))
if sum(lengths) != flops:
    sys.exit("scan shift: %d scan flops are on no chain" % (flops - sum(lengths)))

# only RVT models ship with the kit, so a copy of the netlist names every cell by its RVT twin.
# the kit's models have no delay, and a flop behind a clock gate or a deeper leaf buffer would
# then take its neighbour's new value, so every scan flop drives QN through a 1 ps delay.
netlist = os.path.join(args.out, "netlist.v")
with open(netlist, "w") as copy:
    renamed = re.sub(r"\b(\w+_ASAP7_75t)_(L|SL)\b", r"\1_R", text)
    copy.write(re.sub(r"^(\s*)SDFHx[1-4]_ASAP7_75t_R\b", r"\1scan_flop_delayed", renamed, flags=re.M))

# testbench
cycles = max(lengths) + args.extra
inputs = [name for name, (direction, size) in ports.items() if direction == "input"]
outputs = [name for name, (direction, size) in ports.items() if direction == "output"]
declare = lambda kind, name: "  %s %s%s;" % (kind, "[%d:0] " % (ports[name][1] - 1) if ports[name][1] else "", name)
bench = [
    "`timescale 1ns/1ps",
    "module scan_flop_delayed (output QN, input D, SE, SI, CLK);",
    "  wire early;",
    "  SDFHx1_ASAP7_75t_R flop (.QN(early), .D(D), .SE(SE), .SI(SI), .CLK(CLK));",
    "  assign #0.001 QN = early;",
    "endmodule",
    "",
    "module scan_shift_tb;",
]
bench += [declare("logic", name) for name in inputs]
bench += [declare("wire", name) for name in outputs]
bench += [
    "  int lengths[%d] = '{%s};" % (chains, ", ".join(map(str, lengths))),
    "  bit parities[%d] = '{%s};" % (chains, ", ".join(map(str, parities))),
    "  bit sent[%d][%d];" % (chains, cycles),
    "  int checked[%d];" % chains,
    "  int wrong[%d];" % chains,
    "  int unknown[%d];" % chains,
    "  int failed = 0;",
    "  %s dut (.*);" % args.top,
    "",
    "  // shift mode, both clocks in phase at 100 MHz",
    "  initial begin",
]
clocks = [name for name in ("clk", "s_axil_aclk") if name in ports]
for name in inputs:
    bench.append("    %s = '%d;" % (name, 1 if name in ("scan_en", "rst_n", "s_axil_aresetn") else 0))
bench += [
    "    for (int t = 0; t < %d; t++) begin" % cycles,
    "      for (int i = 0; i < %d; i++) begin" % chains,
    "        sent[i][t] = $urandom_range(1, 0);",
    "        scan_in[i] = sent[i][t];",
    "      end",
    "      #4;",
    "",
    "      // bit t - length is at each output; the first three faults of a chain are shown",
    "      for (int i = 0; i < %d; i++) begin" % chains,
    "        if (t >= lengths[i]) begin",
    "          logic expected;",
    "          expected = sent[i][t - lengths[i]] ^ parities[i];",
    "          checked[i]++;",
    "          if (scan_out[i] !== expected) begin",
    "            if ($isunknown(scan_out[i]))",
    "              unknown[i]++;",
    "            else",
    "              wrong[i]++;",
    "            if (wrong[i] + unknown[i] <= 3)",
    "              $display(\"chain %0d: bit %0d shifted out as %b, expected %b\", i, t - lengths[i], scan_out[i], expected);",
    "          end",
    "        end",
    "      end",
    "      #1;",
]
bench += ["      %s = 1;" % name for name in clocks]
bench.append("      #5;")
bench += ["      %s = 0;" % name for name in clocks]
bench += [
    "    end",
    "",
    "    for (int i = 0; i < %d; i++) begin" % chains,
    "      $display(\"chain %0d: %0d flops, %s, %0d bits checked, %0d wrong, %0d unknown\", i, lengths[i],",
    "               parities[i] ? \"inverting\" : \"not inverting\", checked[i], wrong[i], unknown[i]);",
    "      if (wrong[i] != 0 || unknown[i] != 0 || checked[i] == 0)",
    "        failed++;",
    "    end",
    "    if (failed != 0)",
    "      $display(\"SCAN SHIFT FAIL: %0d chains\", failed);",
    "    else",
    "      $display(\"SCAN SHIFT PASS\");",
    "    $finish;",
    "  end",
    "endmodule",
]
with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as tb:
    tb.write("\n".join(bench) + "\n")

# sources in the simulator's order, with the kit's models used where they lie
cell_models = sorted(glob.glob(os.environ.get("FLOW_HOME", "/opt/orfs/flow")
                               + "/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v"))
if not cell_models:
    sys.exit("scan shift: no cell models under $FLOW_HOME/platforms/asap7/verilog/stdcell")
sources = [os.path.join(args.out, "scan_shift_tb.sv"), netlist] + cell_models + args.models
with open(os.path.join(args.out, "files.f"), "w") as listing:
    listing.write("\n".join(sources) + "\n")
