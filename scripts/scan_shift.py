import os
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 8
MARGIN = 64                # cycles shifted past the longest chain
PERIOD_NS = 40
FAULT_CHAIN = 3

netlist = Path(os.environ.get("SCAN_NETLIST", "build/checks/cre_place.v"))
fault = os.environ.get("SCAN_SHIFT_FAULT", "")
work = Path(os.environ.get("SCAN_WORK", "build/checks/scan_shift"))
library = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def fail(message):
    print(f"SCAN SHIFT FAIL {message}")
    sys.exit(1)


# NETLIST
def read_netlist(text):
    cells = {}
    loads = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    ports = {}
    for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(.*?)\s*;", text, re.M):
        if port.startswith("scan_out["):
            ports[net] = port
    return cells, loads, ports


# CHAIN TRACE
# A chain runs from scan_in[i] through SCD and Q of each flop, and through
# any buffers, delay cells or inverters on the way, to scan_out[i].
def next_links(net, cells, loads, ports):
    links = []
    frontier = [(net, False)]
    while frontier:
        net, inverted = frontier.pop()
        port = net if net.startswith("scan_out[") else ports.get(net)
        if port:
            links.append((port, inverted))
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if pin == "SCD":
                links.append((name, inverted))
            elif pin == "A" and re.fullmatch(r"sg13g2_(buf|dlygate4sd\d|inv)_\d+", cell):
                output = pins.get("X", pins.get("Y"))
                frontier.append((output, inverted ^ cell.startswith("sg13g2_inv")))
    return links


def trace_chain(chain, cells, loads, ports):
    flops = []
    inverted = False
    net = f"scan_in[{chain}]"
    while True:
        links = next_links(net, cells, loads, ports)
        if len(links) != 1:
            return flops, inverted, f"{'branches' if links else 'stops'} after {len(flops)} flops"
        name, link_inverted = links[0]
        inverted ^= link_inverted
        if name.startswith("scan_out["):
            if name != f"scan_out[{chain}]":
                return flops, inverted, f"ends on {name}"
            return flops, inverted, None
        flops.append(name)
        if len(flops) > len(cells):
            return flops, inverted, "loops"
        net = cells[name][1].get("Q")
        if not net:
            return flops, inverted, f"stops at {name}, whose Q is open"


def trace_all(text):
    cells, loads, ports = read_netlist(text)
    scan_flops = sum(1 for cell, pins in cells.values() if "SCD" in pins)
    return [trace_chain(chain, cells, loads, ports) for chain in range(CHAINS)], scan_flops


text = netlist.read_text()
chains, scan_flops = trace_all(text)
work.mkdir(parents=True, exist_ok=True)

# PLANTED FAULT
# The fault cuts one scan connection in the middle of one chain and writes the
# netlist back, so that it is only ever used on a copy of the build.
if fault:
    if fault != "cut":
        fail(f"unknown fault {fault}")
    flops = chains[FAULT_CHAIN][0]
    victim = flops[len(flops) // 2]
    start = re.search(r"\s" + re.escape(victim) + r"\s*\(", text).end()
    pin = text.index(".SCD(", start) + len(".SCD(")
    text = text[:pin] + "1'b0" + text[text.index(")", pin):]
    netlist.write_text(text)
    print(f"fault: SCD of {victim} in chain {FAULT_CHAIN} tied low in {netlist}")
    sys.exit(0)

expected = [len(flops) for flops, _, _ in chains]
cycles = max(expected) + MARGIN

# PATTERN
# Each chain gets its own 16-bit LFSR sequence, whose period is far longer than the shift.
patterns = []
for chain in range(CHAINS):
    state = 0xACE1 ^ (chain * 0x1357)
    bits = []
    for _ in range(cycles):
        bits.append(state & 1)
        feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
    patterns.append(bits)

with open(work / "pattern.txt", "w") as handle:
    for cycle in range(cycles):
        handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

# TESTBENCH
# The scan input changes on the falling edge, and scan_out is sampled there
# before it, so the sample of cycle c holds the bit shifted in at c - length.
# rst_n stays high, because test_mode passes it straight to every flop's reset.
(work / "scan_shift_tb.v").write_text(f"""`timescale 1ns/10ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  reg [7:0] pattern [0:{cycles - 1}];
  integer cycle;

  cre dut (
    .clk(clk), .rst_n(1'b1), .test_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .s_axis_tdata(32'd0), .s_axis_tvalid(1'b0), .s_axis_tuser(1'b0), .s_axis_tlast(1'b0),
    .m_axis_tdata(), .m_axis_tvalid(), .m_axis_tuser(), .m_axis_tlast(),
    .bist_start(1'b0), .bist_done(), .bist_fail(), .status_error());

  always #{PERIOD_NS / 2} clk = ~clk;

  initial begin
    $readmemb("{work}/pattern.txt", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      $display("%b", scan_out);
      scan_in = pattern[cycle];
      @(negedge clk);
    end
    $finish;
  end
endmodule
""")

# CELL MODELS
# Flops get 0.1 ns from CLK to Q in a copy of the kit's models, because with
# zero delay Icarus lets a flop behind a clock gate or clock buffer take its
# neighbour's new value in the same edge.
models = (library / "sg13g2_stdcell/verilog/sg13g2_stdcell.v").read_text()
(work / "sg13g2_stdcell.v").write_text(re.sub(r"buf \((Q|Q_N), ", r"buf #0.1 (\1, ", models))

# SIMULATION
compile_command = [
    "iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
    str(work / "scan_shift_tb.v"), str(netlist),
    "-l", str(work / "sg13g2_stdcell.v"), str(library / "sg13g2_stdcell/verilog/sg13g2_udp.v"),
    str(library / f"sg13g2_sram/verilog/{sram}.v"),
    str(library / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
]
result = subprocess.run(compile_command, capture_output=True, text=True)
if result.returncode != 0:
    print(result.stdout + result.stderr)
    fail("netlist does not compile")
result = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp")], capture_output=True, text=True)
(work / "scan_shift.log").write_text(result.stdout + result.stderr)
samples = [line for line in result.stdout.splitlines() if re.fullmatch(r"[01xz]{8}", line)]
if len(samples) != cycles:
    fail(f"simulation gave {len(samples)} of {cycles} samples, see {work}/scan_shift.log")

# LENGTHS
# A chain's length is the shift at which scan_out repeats its pattern for
# every later cycle, at least MARGIN of them.
errors = []
for chain in range(CHAINS):
    flops, inverted, broken = chains[chain]
    sequence = "".join(sample[CHAINS - 1 - chain] for sample in samples)
    pattern = "".join(str(bit ^ inverted) for bit in patterns[chain])
    measured = next((length for length in range(cycles - MARGIN + 1)
                     if sequence[length:] == pattern[:cycles - length]), None)
    traced = broken if broken else f"{len(flops)} flops"
    print(f"chain {chain}: {traced} in the netlist, {measured if measured is not None else 'none'} measured")
    if broken:
        errors.append(f"chain {chain} {broken}")
    if measured is None:
        errors.append(f"chain {chain} does not return its pattern at scan_out[{chain}]")
    elif measured != len(flops):
        errors.append(f"chain {chain} shifts through {measured} flops, the netlist has {len(flops)}")

stitched = sum(expected)
if stitched != scan_flops:
    errors.append(f"the chains hold {stitched} of {scan_flops} scan flops")
if errors:
    fail("; ".join(errors))
print(f"SCAN SHIFT PASS {CHAINS} chains of {min(expected)} to {max(expected)} flops in {netlist}")
