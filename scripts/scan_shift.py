import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--top", default="solent_sic")
parser.add_argument("--models", nargs="*", default=sorted(glob.glob("models/*.v")))
parser.add_argument("--extra", type=int, default=64)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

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
for chain in range(chains):
    length = 0
    inversions = 0
    found = follow("scan_in[%d]" % chain, False, frozenset())
    while found and found[0] in cells:
        name, inverted = found
        length += 1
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
print("scan shift: %d chains over %d of %d scan flops, %d to %d long"
      % (chains, sum(lengths), flops, min(lengths), max(lengths)))
if sum(lengths) != flops:
    sys.exit("scan shift: %d scan flops are on no chain" % (flops - sum(lengths)))

# only RVT models ship with the kit, so a copy of the netlist names every cell by its RVT twin.
# the kit's models have no delay, and a flop behind a clock gate or a deeper leaf buffer would
# then take its neighbour's new value, so every scan flop drives QN through a 1 ps delay.
netlist = os.path.join(args.out, "netlist.v")
with open(netlist, "w") as copy:
    renamed = re.sub(r"\b(\w+_ASAP7_75t)_(L|SL)\b", r"\1_R", text)
    copy.write(re.sub(r"^(\s*)SDFHx1_ASAP7_75t_R\b", r"\1scan_flop_delayed", renamed, flags=re.M))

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
    "  int errors[%d];" % chains,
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
    "      for (int i = 0; i < %d; i++) begin" % chains,
    "        if (t >= lengths[i]) begin",
    "          checked[i]++;",
    "          if (scan_out[i] !== (sent[i][t - lengths[i]] ^ parities[i]))",
    "            errors[i]++;",
    "        end",
    "      end",
    "      #1;",
]
bench += ["      %s = 1;" % name for name in clocks]
bench.append("      #5;")
bench += ["      %s = 0;" % name for name in clocks]
bench += [
    "    end",
    "    for (int i = 0; i < %d; i++) begin" % chains,
    "      $display(\"chain %0d: %0d flops, %s, %0d bits checked, %0d wrong\", i, lengths[i],",
    "               parities[i] ? \"inverting\" : \"not inverting\", checked[i], errors[i]);",
    "      if (errors[i] != 0 || checked[i] == 0)",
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

# build and run
cell_models = sorted(glob.glob(os.environ.get("FLOW_HOME", "/opt/orfs/flow")
                               + "/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v"))
sources = [os.path.join(args.out, "scan_shift_tb.sv"), netlist] + cell_models + args.models
build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
         "--x-assign", "unique", "-j", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
         "--top-module", "scan_shift_tb", "-o", "scan_shift_tb", "--Mdir", os.path.join(args.out, "obj")] + sources

# the build takes minutes, so it is redone only when a source or the command changes.
digest = hashlib.sha256(" ".join(build).encode())
for path in sources:
    with open(path, "rb") as source:
        digest.update(source.read())
stamp = os.path.join(args.out, "obj", "sources.sha256")
binary = os.path.join(args.out, "obj", "scan_shift_tb")
if not (os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest()):
    with open(os.path.join(args.out, "build.log"), "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit("scan shift: the testbench did not build, see %s/build.log" % args.out)
    with open(stamp, "w") as record:
        record.write(digest.hexdigest())
run = subprocess.run([binary, "+verilator+rand+reset+2", "+verilator+seed+7"], capture_output=True, text=True)
with open(os.path.join(args.out, "run.log"), "w") as log:
    log.write(run.stdout + run.stderr)
report = [line for line in run.stdout.splitlines() if line.startswith(("chain", "SCAN SHIFT"))]
print("\n".join(report))
if not report or report[-1] != "SCAN SHIFT PASS":
    sys.exit(1)
