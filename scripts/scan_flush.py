#!/usr/bin/env python3
# ==============================================================================
# scan_flush.py: shift simulation through every scan chain
# ==============================================================================

import os
import random
import re
import shlex
import subprocess
import sys
import time

NETLIST = sys.argv[1] if len(sys.argv) > 1 else "build/flow/6_final.v"
BUILD = os.environ.get("SCAN_BUILD", "build/scripts/scan_flush")
CHAINS = 8
PERIOD_NS = 40.0

# Expected macros by instance name, with their models' words.
BANK_MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
DESC_MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
MACROS = [(f"u_bank[{bank}].u_ram", BANK_MACRO, 512) for bank in range(8)] + [("u_desc.u_ram", DESC_MACRO, 256)]

# Single-bit buffers and inverters that may stand between two chain cells.
BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|bufinv)_\d+$")
SCAN_CELL = re.compile(r"__sdf\w+_\d+$")
TIED_SPARES = []


def fail(text):
    print(f"scan_flush: FAIL {text}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

IDENT = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + IDENT + r"|\{[^}]*\}|[^()]*?)\s*\)")


def net_name(text):
    return text.strip()


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, expected one flat module")
    cells = {}
    aliases = {}
    skipped = 0
    for statement in modules[0].split(";"):
        statement = statement.strip()
        if statement.startswith(("module", "input", "output", "inout", "wire", "endmodule")) or not statement:
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        match = INSTANCE.match(statement)
        if not match:
            skipped += 1
            continue
        master, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net and not net.startswith("{")}
        cells[name.strip()] = (master, pins)
    return cells, aliases, skipped


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

def trace_chains(cells, aliases):
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "SCD"):
                loads.setdefault(resolve(net), []).append((name, pin))
    ports = {resolve(net): port for port, net in aliases.items() if port.startswith("scan_out")}

    # Follows a net through buffers and inverters to the scan inputs and scan
    # ports that it reaches, with the number of inversions on the way.
    def chain_sinks(net):
        found = []
        pending = [(resolve(net), 0)]
        while pending:
            net, inversions = pending.pop()
            if net.startswith("scan_out["):
                found.append(("port", net, inversions))
            elif net in ports:
                found.append(("port", ports[net], inversions))
            for name, pin in loads.get(net, []):
                master, pins = cells[name]
                if pin == "SCD" and SCAN_CELL.search(master):
                    found.append(("cell", name, inversions))
                elif pin == "A" and BUFFER.search(master) and "X" in pins:
                    pending.append((resolve(pins["X"]), inversions))
                elif pin == "A" and INVERTER.search(master) and "Y" in pins:
                    pending.append((resolve(pins["Y"]), inversions + 1))
        return found

    chains = []
    chained = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        members = []
        inversions = 0
        while True:
            sinks = chain_sinks(net)
            if len(sinks) != 1:
                where = members[-1] if members else f"scan_in[{chain}]"
                fail(f"chain {chain} breaks after {where}: {len(sinks)} chain loads {[s[1] for s in sinks][:4]}")
            kind, name, count = sinks[0]
            inversions += count
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {name}")
                break
            if name in chained:
                fail(f"chain {chain} reaches {name} a second time")
            chained.add(name)
            members.append(name)
            net = cells[name][1].get("Q")
            if net is None:
                fail(f"chain {chain}: {name} has no Q connection")
        chains.append((len(members), inversions % 2))
    # A spare scan flop whose scan enable is held by a tie cell is on no chain
    # until a metal change joins it to one.
    tie_nets = {resolve(net) for master, pins in cells.values() if "__conb_" in master
                for pin, net in pins.items() if pin in ("HI", "LO")}
    unchained = []
    for name, (master, pins) in cells.items():
        if not SCAN_CELL.search(master) or name in chained:
            continue
        if resolve(pins.get("SCE", "")) in tie_nets:
            TIED_SPARES.append(name)
        else:
            unchained.append(name)
    return chains, unchained


# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

def find_macros(cells):
    found = {name.lstrip("\\"): master for name, (master, _) in cells.items() if master.startswith("sky130_sram_")}
    missing = [name for name, master, _ in MACROS if found.get(name) != master]
    extra = sorted(set(found) - {name for name, _, _ in MACROS})
    if missing:
        fail(f"macros missing from the netlist: {', '.join(missing)}")
    if extra:
        fail(f"macros not expected in the netlist: {', '.join(extra)}")


# The backdoor load and the port monitor reach into the kit's model, so its
# memory array, size and sampled chip selects must be as expected.
def model_path(master):
    return os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "verilog", f"{master}.v")


def check_model(master, words):
    path = model_path(master)
    if not os.path.isfile(path):
        fail(f"no model {path}")
    with open(path) as handle:
        text = handle.read()
    width = re.search(r"\bparameter\s+ADDR_WIDTH\s*=\s*(\d+)", text)
    if not re.search(rf"\bmodule\s+{master}\b", text):
        fail(f"{path} does not define {master}")
    if not re.search(r"\breg\s*\[[^\]]+\]\s*mem\s*\[\s*0\s*:\s*RAM_DEPTH\s*-\s*1\s*\]", text):
        fail(f"{path} holds no memory array mem [0:RAM_DEPTH-1]")
    if not width or 1 << int(width[1]) != words:
        fail(f"{path} does not hold {words} words")
    for register in ("csb0_reg", "csb1_reg"):
        if not re.search(rf"\b{register}\s*=\s*csb\d\s*;", text):
            fail(f"{path} does not sample {register}")


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

def sv_name(name):
    return f"\\{name} "


def write_bench(chains, length):
    lengths = ", ".join(str(size) for size, _ in chains)
    inverted = "".join(str(flag) for _, flag in reversed(chains))
    seed = random.Random(1)
    pattern = "".join(seed.choice("01") for _ in range(length))
    half = PERIOD_NS / 2
    cycles = length + max(size for size, _ in chains) + 4

    # Distinct data for each chain, after the common pattern.
    seed = random.Random(2)
    noise = ["".join(seed.choice("01") for _ in range(cycles)) for _ in range(CHAINS)]
    noise_list = ",\n    ".join(f"{cycles}'b{bits[::-1]}" for bits in noise)

    names = ", ".join(f'"{name}"' for name, _, _ in MACROS)
    load = []
    monitor = []
    compare = []
    for index, (name, _, words) in enumerate(MACROS):
        ram = f"dut.{sv_name(name)}"
        load.append(f"    for (int address = 0; address < {words}; address++) {ram}.mem[address] = word({index}, address);")
        monitor.append(f"  always @(posedge {ram}.clk0) begin #1; sample_port({index}, 0, {ram}.csb0_reg); end")
        monitor.append(f"  always @(posedge {ram}.clk1) begin #1; sample_port({index}, 1, {ram}.csb1_reg); end")
        compare.append(f"""    for (int address = 0; address < {words}; address++)
      if ({ram}.mem[address] !== word({index}, address)) begin
        if (changed[{index}] < 2)
          $display("MACRO %s word %0d is %h, loaded %h", MacroName[{index}], address, {ram}.mem[address], word({index}, address));
        changed[{index}]++;
      end
    report_macro({index}, {words});""")
    load = "\n".join(load)
    monitor = "\n".join(monitor)
    compare = "\n".join(compare)

    bench = f"""// generated by scripts/scan_flush.py
`timescale 1ns/1ps
module scan_flush_tb;
  localparam int Length = {length};
  localparam int Cycles = {cycles};
  localparam int ChainLength [8] = '{{{lengths}}};
  localparam logic [7:0] Inverted = 8'b{inverted};
  localparam logic [Length-1:0] Pattern = {length}'b{pattern[::-1]};
  localparam logic [Cycles-1:0] Noise [8] = '{{
    {noise_list}}};
  localparam int Macros = {len(MACROS)};
  localparam string MacroName [Macros] = '{{{names}}};

  logic clk = 1'b0;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;
  int errors [8];
  int checked [8];
  int noise_errors [8];
  int noise_checked [8];
  int changed [Macros];
  int edges [Macros][2];
  int selected [Macros][2];
  int unknown [Macros][2];

  always #{half} clk = ~clk;

  alioth_anc dut (
    .clk_core(clk), .clk_rx(clk), .clk_tx(clk),
    .rst_core_n(1'b1), .rst_rx_n(1'b1), .rst_tx_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .rx_y(10'h0), .rx_c(10'h0), .pgm_y(10'h0), .pgm_c(10'h0),
    .cfg_in_data(10'h0), .cfg_in_valid(1'b0), .cfg_out_ready(1'b0),
    .tx_y(), .tx_c(), .cfg_in_ready(), .cfg_out_data(), .cfg_out_valid());

  // ----------------------------------------------------------------------------
  // Macro contents and ports
  // ----------------------------------------------------------------------------

  // A distinct word for every address of every macro (a 32-bit mixer on a
  // unique key).
  function automatic logic [31:0] word(input int macro, input int address);
    logic [31:0] value;
    value = 32'(macro * 4096 + address) ^ 32'h5a17c0de;
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // The model registers csb at the clock's rising edge, so its register is
  // read 1 ns later to see exactly what the port sampled.
  task automatic sample_port(input int macro, input int port, input logic csb);
    edges[macro][port]++;
    if (dut.scan_en === 1'b1 && csb !== 1'b1) begin
      if (selected[macro][port] + unknown[macro][port] == 0)
        $display("MACRO %s port %0d csb %b at %t with scan_en 1", MacroName[macro], port, csb, $time - 1);
      if (csb === 1'b0)
        selected[macro][port]++;
      else
        unknown[macro][port]++;
    end
  endtask

  task automatic report_macro(input int macro, input int words);
    $display("MACRO %s words %0d changed %0d port0 edges %0d selected %0d unknown %0d port1 edges %0d selected %0d unknown %0d",
             MacroName[macro], words, changed[macro],
             edges[macro][0], selected[macro][0], unknown[macro][0],
             edges[macro][1], selected[macro][1], unknown[macro][1]);
  endtask

  initial begin
{load}
  end

{monitor}

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 0, " ns", 0);
    scan_in = {{8{{Pattern[0]}}}};
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 8; chain++) begin
        automatic int index = cycle - ChainLength[chain] + 1;
        if (index >= 0 && index < Length) begin
          checked[chain]++;
          if (scan_out[chain] !== (Pattern[index] ^ Inverted[chain])) begin
            if (errors[chain] < 4)
              $display("SCAN chain %0d bit %0d at %t: scan_out %b, expected %b",
                       chain, index, $time, scan_out[chain], Pattern[index] ^ Inverted[chain]);
            errors[chain]++;
          end
        end
      end
      scan_in = {{8{{(cycle + 1 < Length) ? Pattern[cycle + 1] : 1'b0}}}};
    end
    for (int chain = 0; chain < 8; chain++)
      $display("SCAN chain %0d length %0d checked %0d wrong %0d", chain, ChainLength[chain], checked[chain], errors[chain]);

    // distinct random data
    for (int chain = 0; chain < 8; chain++)
      scan_in[chain] = Noise[chain][0];
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 8; chain++) begin
        automatic int index = cycle - ChainLength[chain] + 1;
        if (index >= 0) begin
          noise_checked[chain]++;
          if (scan_out[chain] !== (Noise[chain][index] ^ Inverted[chain])) begin
            if (noise_errors[chain] < 4)
              $display("SCAN random chain %0d bit %0d at %t: scan_out %b, expected %b",
                       chain, index, $time, scan_out[chain], Noise[chain][index] ^ Inverted[chain]);
            noise_errors[chain]++;
          end
        end
        scan_in[chain] = (cycle + 1 < Cycles) ? Noise[chain][cycle + 1] : 1'b0;
      end
    end
    for (int chain = 0; chain < 8; chain++)
      $display("SCAN random chain %0d length %0d checked %0d wrong %0d", chain, ChainLength[chain], noise_checked[chain], noise_errors[chain]);

    // contents after the last write edge
    @(negedge clk);
    #{half / 2};
{compare}
    $display("SCAN done");
    $finish;
  end
endmodule
"""
    with open(os.path.join(BUILD, "scan_flush_tb.sv"), "w") as handle:
        handle.write(bench)
    return cycles


def write_files(netlist):
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
    files = [
        "+define+FUNCTIONAL",
        "+define+UNIT_DELAY=",
        f"{kit}/sky130_fd_sc_hd/verilog/primitives.v",
        f"{kit}/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
        model_path(BANK_MACRO),
        model_path(DESC_MACRO),
        os.path.abspath(netlist),
        os.path.abspath(os.path.join(BUILD, "scan_flush_tb.sv")),
    ]
    path = os.path.join(BUILD, "files.f")
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return path


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

def main():
    if "SCAN_SIM" not in os.environ:
        fail("SCAN_SIM is not set (simulator command, from tools/scripts_tools.mk)")
    os.makedirs(BUILD, exist_ok=True)

    cells, aliases, skipped = read_netlist(NETLIST)
    print(f"scan_flush: read {NETLIST}: {len(cells)} instances, {len(aliases)} assigns, {skipped} statements not read")
    if skipped:
        fail(f"{skipped} netlist statements could not be parsed")
    chains, unchained = trace_chains(cells, aliases)
    for chain, (size, inverted) in enumerate(chains):
        print(f"scan_flush: chain {chain} traced, {size} cells{', inverting' if inverted else ''}")
    if unchained:
        fail(f"{len(unchained)} scan cells on no chain, first {unchained[0]}")
    print(f"scan_flush: {len(TIED_SPARES)} spare scan flops held off the chains by tie cells")

    find_macros(cells)
    for _, master, words in MACROS:
        check_model(master, words)
    print(f"scan_flush: {len(MACROS)} macros found, each loaded with a distinct word per address before the shift")

    length = max(size for size, _ in chains) + 64
    cycles = write_bench(chains, length)
    files = write_files(NETLIST)
    command = shlex.split(os.environ["SCAN_SIM"]) + [files]
    print(f"scan_flush: shifting a {length}-bit pattern at {PERIOD_NS} ns, scan_en and test_mode 1, resets inactive")
    print(f"scan_flush: then {cycles} cycles of distinct random data on each chain")
    log_path = os.path.join(BUILD, "sim.log")
    started = time.monotonic()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    print(f"scan_flush: simulation took {time.monotonic() - started:.0f} s")

    with open(log_path, errors="replace") as log:
        output = [line.rstrip() for line in log]
    lines = [line for line in output if line.startswith("SCAN")]
    for line in lines:
        print(f"scan_flush: {line[5:]}")
    for line in output:
        if line.startswith("MACRO") and " words " not in line:
            print(f"scan_flush: {line[6:]}")
    results = [re.match(r"SCAN chain (\d+) length (\d+) checked (\d+) wrong (\d+)", line) for line in lines]
    results = [match for match in results if match]
    noise = [re.match(r"SCAN random chain (\d+) length (\d+) checked (\d+) wrong (\d+)$", line) for line in lines]
    noise = [match for match in noise if match]
    macros = {}
    for line in output:
        match = re.match(r"MACRO (\S+) words (\d+) changed (\d+)"
                         r" port0 edges (\d+) selected (\d+) unknown (\d+)"
                         r" port1 edges (\d+) selected (\d+) unknown (\d+)$", line)
        if match:
            macros[match[1]] = [int(field) for field in match.groups()[1:]]
    if status != 0:
        fail(f"simulator exited {status}, see {log_path}")
    if "SCAN done" not in lines or len(results) != CHAINS or len(noise) != CHAINS:
        fail(f"simulation ended without a result for every chain, see {log_path}")
    missing = [name for name, _, _ in MACROS if name not in macros]
    if missing:
        fail(f"simulation ended without a result for macros {', '.join(missing)}, see {log_path}")

    # Contents and chip selects of every macro
    failed_macros = 0
    for name, _, words in MACROS:
        count, changed, edges0, selected0, unknown0, edges1, selected1, unknown1 = macros[name]
        ports = f"port 0 {edges0} edges, port 1 {edges1} edges"
        faults = []
        if count != words:
            faults.append(f"{count} of {words} words compared")
        if changed:
            faults.append(f"{changed} of {words} words changed")
        for port, edges, selected, unknown in ((0, edges0, selected0, unknown0), (1, edges1, selected1, unknown1)):
            if selected or unknown:
                faults.append(f"port {port} csb low at {selected} and unknown at {unknown} of {edges} edges")
        if faults:
            failed_macros += 1
            print(f"scan_flush: macro {name} FAIL, {', '.join(faults)}")
        else:
            print(f"scan_flush: macro {name} PASS, {words} words unchanged, csb high at every edge ({ports})")

    wrong = [match for match in results if int(match[4]) or int(match[3]) != length]
    noise_wrong = [match for match in noise if int(match[4]) or int(match[3]) != cycles - int(match[2]) + 1]
    if wrong:
        print(f"scan_flush: FAIL {len(wrong)} chains shifted wrong bits")
    if noise_wrong:
        print(f"scan_flush: FAIL {len(noise_wrong)} chains shifted wrong bits of their own random data")
    if failed_macros:
        print(f"scan_flush: FAIL {failed_macros} of {len(MACROS)} macros changed or selected in the shift")
    else:
        print(f"scan_flush: {len(MACROS)} of {len(MACROS)} macros unchanged, no port selected in the shift")
    if wrong or noise_wrong or failed_macros:
        sys.exit(1)
    print(f"scan_flush: PASS, {CHAINS} chains, {sum(size for size, _ in chains)} cells, {len(MACROS)} macros")


if __name__ == "__main__":
    main()
