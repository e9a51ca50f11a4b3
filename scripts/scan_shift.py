#!/usr/bin/env python3
import argparse
import os
import re
import sys

SUFFIXES = ("R", "L", "SL")
PHYSICAL = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx2b",
            "DECAPx4", "DECAPx6", "DECAPx10")


def read_chains(path):
    chains = {}
    with open(path) as stream:
        for line in stream:
            words = line.split(maxsplit=4)
            if len(words) < 4 or words[0] != "chain":
                continue
            chains[int(words[1])] = (words[2], int(words[3]))
    if not chains:
        sys.exit(f"scan_shift: no chains in {path}")
    return chains


def read_ports(path, top):
    ports = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                if re.match(rf"\s*module\s+{top}\b", line):
                    inside = True
                continue
            match = re.match(r"\s*(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\])?\s*([\w\\\[\]$.]+)\s*;", line)
            if match:
                direction, _, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high is not None else 1
                ports.append((direction, name, width))
            elif re.match(r"\s*(endmodule|[A-Za-z_]\w*\s+\\?[\w\\\[\].$]+\s*\()", line) and ports:
                break
    if not ports:
        sys.exit(f"scan_shift: module {top} not found in {path}")
    return ports


def cell_models(platform, out):
    # The platform's models hold RVT cells only and repeat their primitives in
    # every file: keep each primitive once and copy each module per suffix.
    folder = os.path.join(platform, "verilog", "stdcell")
    sources = sorted(name for name in os.listdir(folder)
                     if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not sources:
        sys.exit(f"scan_shift: no cell models in {folder}")
    primitives = {}
    modules = {}
    block = re.compile(r"(?ms)^(primitive\s+(\w+).*?^endprimitive|module\s+(\w+).*?^endmodule)")
    for name in sources:
        with open(os.path.join(folder, name)) as stream:
            text = stream.read()
        for match in block.finditer(text):
            if match.group(2):
                primitives.setdefault(match.group(2), match.group(1))
            else:
                modules.setdefault(match.group(3), match.group(1))
    with open(out, "w") as stream:
        stream.write("`timescale 1ns/1ps\n")
        for text in primitives.values():
            stream.write(text + "\n\n")
        for module, text in modules.items():
            base = re.sub(r"_ASAP7_75t_R$", "", module)
            for suffix in SUFFIXES:
                renamed = f"{base}_ASAP7_75t_{suffix}"
                stream.write("`celldefine\n")
                stream.write(re.sub(rf"\b{module}\b", renamed, text, count=1) + "\n`endcelldefine\n\n")
        for cell in PHYSICAL:
            for suffix in SUFFIXES:
                stream.write(f"module {cell}_ASAP7_75t_{suffix};\nendmodule\n")


def sram_stub(out):
    # Shift needs no memory: read data stays low.
    with open(out, "w") as stream:
        stream.write("""module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  assign rd_out = '0;
endmodule
""")


def testbench(ports, chains, top, out, seed):
    count = max(chains) + 1
    lengths = [chains[index][1] if index in chains else 0 for index in range(count)]
    cycles = max(lengths) + 64
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}{name};")
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(n) for n in lengths) + "};")
    lines.append("  logic sent [CHAINS][CYCLES + 1];")
    lines.append("  int errors;")
    lines.append("")
    lines.append(f"  {top} dut (.*);")
    lines.append("")
    lines.append("  // HELD INPUTS")
    lines.append("  initial begin")
    for direction, name, width in ports:
        if direction != "input" or name in ("clk", "pclk", "scan_in"):
            continue
        value = "'1" if name in ("scan_en", "rst_n", "presetn") else "'0"
        lines.append(f"    {name} = {value};")
    lines.append("    clk = 1'b0;")
    lines.append("    pclk = 1'b0;")
    lines.append("    scan_in = '0;")
    lines.append("  end")
    lines.append("")
    lines.append("  // Both clocks run at the shift period, 10 ns.")
    lines.append("  always #5 clk = ~clk;")
    lines.append("  always #5 pclk = ~pclk;")
    lines.append("")
    lines.append("  // SHIFT AND CHECK")
    lines.append("  // Bit t enters before rising edge t. After edge T a chain of L stages shows")
    lines.append("  // bit T - L + 1, inverted when L is odd.")
    lines.append("  initial begin")
    lines.append(f"    void'($urandom({seed}));")
    lines.append("    errors = 0;")
    lines.append("    for (int t = 1; t <= CYCLES; t++) begin")
    lines.append("      @(negedge clk);")
    lines.append("      if (t > 1) begin")
    lines.append("        for (int c = 0; c < CHAINS; c++) begin")
    lines.append("          int first;")
    lines.append("          first = t - 1 - LENGTH[c] + 1;")
    lines.append("          if (LENGTH[c] > 0 && first >= 1) begin")
    lines.append("            if (scan_out[c] !== (sent[c][first] ^ LENGTH[c][0])) begin")
    lines.append("              errors++;")
    lines.append("              if (errors <= 20)")
    lines.append("                $display(\"chain %0d: after edge %0d scan_out %b, expected %b\", c, t - 1, scan_out[c], sent[c][first] ^ LENGTH[c][0]);")
    lines.append("            end")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("      for (int c = 0; c < CHAINS; c++) begin")
    lines.append("        sent[c][t] = 1'($urandom_range(1));")
    lines.append("        scan_in[c] = sent[c][t];")
    lines.append("      end")
    lines.append("    end")
    lines.append("    if (errors != 0) begin")
    lines.append("      $error(\"SCAN SHIFT FAIL: %0d mismatches\", errors);")
    lines.append("    end else begin")
    lines.append("      $display(\"SCAN SHIFT PASS: %0d chains, %0d cycles\", CHAINS, CYCLES);")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="dmu")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    os.makedirs(args.out, exist_ok=True)
    chains = read_chains(args.chains)
    ports = read_ports(args.netlist, args.top)
    names = {name for _, name, _ in ports}
    for needed in ("scan_en", "scan_in", "scan_out", "clk", "pclk"):
        if needed not in names:
            sys.exit(f"scan_shift: port {needed} missing from {args.netlist}")

    cell_models(platform, os.path.join(args.out, "cells.v"))
    sram_stub(os.path.join(args.out, "fakeram_stub.sv"))
    testbench(ports, chains, args.top, os.path.join(args.out, "scan_shift_tb.sv"), args.seed)
    with open(os.path.join(args.out, "files.f"), "w") as stream:
        for name in ("cells.v", "fakeram_stub.sv"):
            stream.write(os.path.join(os.path.abspath(args.out), name) + "\n")
        stream.write(os.path.abspath(args.netlist) + "\n")
        stream.write(os.path.join(os.path.abspath(args.out), "scan_shift_tb.sv") + "\n")
    lengths = ", ".join(f"{index}:{chains[index][1]}" for index in sorted(chains))
    print(f"scan_shift: {len(chains)} chains ({lengths})")


if __name__ == "__main__":
    main()
