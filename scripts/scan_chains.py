#!/usr/bin/env python3
"""Scan chain trace and shift bench"""

import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 16
SCAN_MASTER = re.compile(r"^SDFH")
# Cells that pass a scan net on, and whether they invert it
PASS_CELLS = [(re.compile(r"^(BUF|HB)"), False), (re.compile(r"^(CK)?INV"), True)]
SPARE_NAME = re.compile(r"^spare_[0-9]+_")

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(" + IDENT + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(" + IDENT + r"(?:\s*\[[0-9]+\])?)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENT + r"(?:\s*\[[0-9]+\])?)\s*=\s*(" + IDENT + r"(?:\s*\[[0-9]+\])?)\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule", "reg", "supply0", "supply1"}


def fail(message):
    print(f"scan chains: {message}")
    print("SCAN CHAINS FAIL")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    loads = defaultdict(list)
    outputs = {}
    masters = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        match = ASSIGN.match(statement)
        if match:
            # An assign joins two nets like a buffer from its right side to its left
            left, right = net_name(match.group(1)), net_name(match.group(2))
            loads[right].append(("assign", "A"))
            outputs[("assign", right)] = left
            continue
        if words[0] == "assign":
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"cannot read the statement beginning '{' '.join(words[:3])}'")
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        masters[name] = master
        for pin, net in PIN.findall(body):
            if not net:
                continue
            net = net_name(net)
            # Inputs and outputs are told apart by the kit's pin names
            if pin in ("Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN") or pin.startswith("rd") or pin.startswith("rdata"):
                outputs[(name, pin)] = net
            else:
                loads[net].append((name, pin))
    return masters, loads, outputs


def pass_kind(master):
    for pattern, inverts in PASS_CELLS:
        if pattern.match(master):
            return inverts
    return None


def follow(net, masters, loads, outputs):
    """Find every scan input and port reached from a net through buffers and inverters"""
    reached = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        reached.append(("net", current, inversions))
        for name, pin in loads.get(current, []):
            if name == "assign":
                stack.append((outputs[("assign", current)], inversions))
                continue
            master = masters[name]
            if SCAN_MASTER.match(master) and pin == "SI":
                reached.append(("flop", name, inversions))
                continue
            inverts = pass_kind(master)
            if inverts is not None and pin == "A" and (name, "Y") in outputs:
                stack.append((outputs[(name, "Y")], inversions + int(inverts)))
    return reached


def trace(chain, masters, loads, outputs):
    port_in = f"scan_in[{chain}]"
    port_out = f"scan_out[{chain}]"
    net = port_in
    flops = []
    inversions = 0
    visited = set()
    while True:
        reached = follow(net, masters, loads, outputs)
        next_flops = [(name, inv) for kind, name, inv in reached if kind == "flop"]
        ends = [inv for kind, name, inv in reached if kind == "net" and name == port_out]
        if len(next_flops) + len(ends) != 1:
            where = flops[-1] if flops else port_in
            fail(f"chain {chain} forks or breaks after {where}: {len(next_flops)} scan inputs and "
                 f"{len(ends)} scan outputs follow")
        if ends:
            return flops, inversions + ends[0]
        name, inv = next_flops[0]
        if name in visited:
            fail(f"chain {chain} loops at {name}")
        visited.add(name)
        flops.append(name)
        # The stored bit leaves inverted, on QN
        inversions += inv + 1
        if (name, "QN") not in outputs:
            fail(f"chain {chain}: scan flop {name} drives nothing from QN")
        net = outputs[(name, "QN")]


def write_bench(path, chains, pattern_bits):
    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    inverts = ", ".join(str(inversions % 2) for _, inversions in chains)
    cycles = max(len(flops) for flops, _ in chains) + pattern_bits
    with open(path, "w") as bench:
        bench.write(f"""// Generated by scripts/scan_chains.py from the netlist's chains; do not edit
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit history [CHAINS][CYCLES];
  logic [31:0] lfsr [CHAINS];
  int checked [CHAINS];
  int errors = 0;

  // Shift at 100 MHz on both clocks
  always #5 clk = ~clk;

  corwen_sch dut (
    .clk(clk), .rst_n(1'b1), .hclk(clk), .hresetn(1'b1),
    .event_valid(1'b0), .event_data(16'h0), .event_ready(),
    .depart_valid(1'b0), .depart_data(32'h0), .pause(4'h0),
    .grant_valid(), .grant_data(), .grant_credit(1'b0),
    .hsel(1'b0), .haddr(16'h0), .htrans(2'b00), .hwrite(1'b0), .hsize(3'd2), .hwdata(32'h0), .hready(1'b1),
    .hrdata(), .hreadyout(), .hresp(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Drive a pseudo-random stream into each chain and compare what leaves it
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1 + 32'h9e3779b9 * (c + 1);
      checked[c] = 0;
    end
    $display("scan chains: shifting %0d cycles through %0d chains", CYCLES, CHAINS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int source;
        source = cycle - LENGTH[c];
        if (cycle > 0 && source >= 0) begin
          if (scan_out[c] !== (history[c][source] ^ INVERT[c])) begin
            if (errors < 20)
              $display("scan chains: chain %0d cycle %0d gives %b, expected %b", c, cycle, scan_out[c],
                       history[c][source] ^ INVERT[c]);
            errors++;
          end
          checked[c]++;
        end
        lfsr[c] = {{lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]}};
        history[c][cycle] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan chains: chain %0d length %0d inverts %0d, %0d bits compared", c, LENGTH[c], INVERT[c],
               checked[c]);
      if (checked[c] == 0) errors++;
    end
    if (errors == 0) $display("SCAN CHAINS PASS");
    else begin
      $display("scan chains: %0d mismatches", errors);
      $display("SCAN CHAINS FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
""")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a shift bench")
    parser.add_argument("netlist")
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--bench", required=True, help="shift bench to write")
    parser.add_argument("--pattern-bits", type=int, default=256, help="bits compared at each chain's end")
    args = parser.parse_args()

    # Read and trace
    print(f"scan chains: reading {args.netlist}")
    masters, loads, outputs = read_netlist(args.netlist)
    scan_flops = {name for name, master in masters.items() if SCAN_MASTER.match(master)}
    print(f"scan chains: {len(masters)} instances, {len(scan_flops)} scan flops")
    if not scan_flops:
        fail("no scan flops")
    chains = []
    on_chain = set()
    for chain in range(CHAIN_COUNT):
        flops, inversions = trace(chain, masters, loads, outputs)
        if not flops:
            fail(f"chain {chain} holds no flop")
        if on_chain & set(flops):
            fail(f"chain {chain} shares flops with another chain")
        on_chain.update(flops)
        chains.append((flops, inversions))
        print(f"scan chains: chain {chain:2d} has {len(flops):5d} flops, {inversions} inversions")

    # Account for the scan flops left off every chain
    off_chain = sorted(scan_flops - on_chain)
    spares = [name for name in off_chain if SPARE_NAME.match(name)]
    others = [name for name in off_chain if not SPARE_NAME.match(name)]
    print(f"scan chains: {len(on_chain)} flops on chains, {len(spares)} spare flops and {len(others)} others off them")
    with open(args.table, "w") as table:
        table.write("chain\tposition\tflop\n")
        for chain, (flops, _) in enumerate(chains):
            for position, name in enumerate(flops):
                table.write(f"{chain}\t{position}\t{name}\n")
    if others:
        fail(f"{len(others)} scan flops are on no chain, first {others[0]}")

    write_bench(args.bench, chains, args.pattern_bits)
    print(f"scan chains: wrote {args.table} and {args.bench}")


if __name__ == "__main__":
    main()
