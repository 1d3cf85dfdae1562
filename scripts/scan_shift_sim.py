#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIB_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
MACRO_MODEL = ROOT / "sim/fakeregfile_128x64.sv"
CHAIN_CLOCKS = {index: "clk" for index in range(7)} | {7: "service_clk"}
PERIOD_NS = 10
SERVICE_OFFSET_NS = 3
# bits checked at scan_out after the longest chain has filled
CHECKED_BITS = 320


class Failure(Exception):
    pass


def run(command, log, timeout):
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=log.parent)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.time() - started


# netlist

def write_netlist(odb, work):
    netlist = work / "pdu.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-exit", str(script)], work / "write_netlist.log", 600)
    return netlist


def name_of(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def read_netlist(path):
    text = path.read_text()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declared = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declared:
            if declared[1] != "wire":
                names = [name_of(name) for name in declared[5].split(",")]
                for name in names:
                    if declared[2]:
                        high, low = int(declared[3]), int(declared[4])
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = declared[1]
                    else:
                        ports[name] = declared[1]
            continue
        alias = re.match(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", statement)
        if alias:
            instances[f"assign {len(instances)}"] = ("assign", {"A": name_of(alias[2]), "Y": name_of(alias[1])})
            continue
        found = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise Failure(f"netlist statement not understood: {statement[:120]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*\)", found[3]):
            pins[pin] = net if net.startswith("{") else name_of(net)
        instances[name_of(found[2])] = (found[1], pins)
    return ports, instances


# cell models from the liberty function of each pin

def read_liberty(masters):
    wanted = {}
    for master in masters:
        found = re.match(r"^\w+_ASAP7_75t_(L|R|SL)$", master)
        if found:
            wanted.setdefault(THRESHOLDS[found[1]], set()).add(master)
    cells = {}
    for threshold, names in wanted.items():
        for group in LIB_GROUPS:
            for path in sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*")):
                opener = gzip.open if path.suffix == ".gz" else open
                with opener(path, "rt") as lib:
                    cells.update(parse_cells(lib, names))
    return cells


def parse_cells(lines, names):
    cells = {}
    depth = 0
    cell = None
    group = None
    for line in lines:
        if cell is None:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found and found[1] in names:
                cell = {"name": found[1], "pins": {}, "ff": None}
                depth = 0
        if cell is not None:
            pin = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            ff = re.match(r"\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
            if pin and depth == 1:
                group = cell["pins"].setdefault(pin[1], {})
            elif ff and depth == 1:
                group = cell["ff"] = {"state": ff[1], "inverse": ff[2]}
            elif depth == 2 and group is not None:
                attribute = re.match(r"\s*(direction|function|clocked_on|next_state)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if attribute:
                    group[attribute[1]] = attribute[2].strip()
            depth += line.count("{") - line.count("}")
            if depth == 1 and "}" in line:
                group = None
            if depth <= 0 and "}" in line:
                cells[cell["name"]] = cell
                cell = None
    return cells


def verilog_expression(function):
    # the kit writes sums of products with a negation on single pins only
    if not re.fullmatch(r"[\w\s!*+()]*", function) or re.search(r"!\s*\(", function):
        raise Failure(f"liberty function not understood: {function}")
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return {"1": "1'b1", "0": "1'b0"}.get(expression.strip(), expression)


def evaluate(function, values):
    verilog_expression(function)
    expression = re.sub(r"!\s*(\w+)", r"(1-\1)", function).replace("*", "&").replace("+", "|")
    return eval(expression, {}, dict(values)) & 1


def cell_model(cell):
    pins = sorted(cell["pins"])
    lines = [f"module {cell['name']} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"  {cell['pins'][pin]['direction']} {pin};")
    ff = cell["ff"]
    if ff:
        lines.append(f"  reg {ff['state']};")
        lines.append(f"  wire {ff['inverse']} = ~{ff['state']};")
        lines.append(f"  always @(posedge {ff['clocked_on']}) {ff['state']} <= {verilog_expression(ff['next_state'])};")
    for pin in pins:
        if "function" in cell["pins"][pin]:
            lines.append(f"  assign {pin} = {verilog_expression(cell['pins'][pin]['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(instances, work):
    masters = {master for master, _ in instances.values()} - {"fakeregfile_128x64", "assign"}
    cells = read_liberty(masters)
    models = []
    for master in sorted(masters):
        if master in cells:
            models.append(cell_model(cells[master]))
            continue
        used = [name for name, (other, pins) in instances.items() if other == master and pins]
        if used:
            raise Failure(f"no liberty cell for {master}, which {used[0]} uses")
        models.append(f"module {master} ();\nendmodule")
    path = work / "cells.v"
    path.write_text("\n\n".join(models) + "\n")
    cells["assign"] = {"name": "assign", "ff": None,
                       "pins": {"A": {"direction": "input"}, "Y": {"direction": "output", "function": "A"}}}
    return path, cells


# chain tracing

def connectivity(instances, cells):
    loads = {}
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in cells:
            continue
        for pin, net in pins.items():
            if net.startswith("{") or net == "":
                continue
            if cells[master]["pins"][pin]["direction"] == "output":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return loads, drivers


def pass_through(cell):
    """the output pin and its inversion for a cell with one input, or None"""
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data.get("function")]
    if cell["ff"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["pins"][outputs[0]]["function"]
    low = evaluate(function, {inputs[0]: 0})
    high = evaluate(function, {inputs[0]: 1})
    if low == high:
        return None
    return outputs[0], low


def scan_inversion(cell):
    """inversion from SI to the flop output with SE high, or None"""
    ff = cell["ff"]
    if not ff or "SI" not in cell["pins"] or "SE" not in cell["pins"]:
        return None
    outputs = [pin for pin, data in cell["pins"].items() if data.get("function")]
    values = []
    for scan_in in (0, 1):
        state = evaluate(ff["next_state"], {"SI": scan_in, "SE": 1, "D": 0})
        values.append(evaluate(cell["pins"][outputs[0]]["function"], {ff["state"]: state, ff["inverse"]: 1 - state}))
    if values[0] == values[1]:
        return None
    return outputs[0], values[0]


def successors(net, inverted, loads, ports, instances, cells):
    """scan inputs and scan_out ports reached from a net through buffers and inverters"""
    found = []
    waiting = [(net, inverted)]
    seen = set()
    while waiting:
        net, inverted = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if ports.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for name, pin in loads.get(net, []):
            cell = cells[instances[name][0]]
            if pin == "SI" and cell["ff"]:
                found.append(("flop", name, inverted))
                continue
            through = pass_through(cell)
            if through:
                output, inversion = through
                waiting.append((instances[name][1].get(output, ""), inverted ^ inversion))
    return found


def source_port(net, drivers, instances, cells):
    for _ in range(64):
        if net not in drivers:
            return net
        name, pin = drivers[net]
        cell = cells[instances[name][0]]
        if not pass_through(cell):
            return None
        source = [other for other, data in cell["pins"].items() if data["direction"] == "input"][0]
        net = instances[name][1].get(source, "")
    return None


def trace_chains(ports, instances, cells):
    loads, drivers = connectivity(instances, cells)
    flops = {name for name, (master, _) in instances.items() if master in cells and cells[master]["ff"]}
    chains = {}
    problems = []
    chained = set()
    for index, clock in CHAIN_CLOCKS.items():
        net = f"scan_in[{index}]"
        if ports.get(net) != "input":
            problems.append(f"no port {net}")
            continue
        members = []
        inverted = 0
        while True:
            found = successors(net, inverted, loads, ports, instances, cells)
            if len(found) != 1:
                kinds = ", ".join(f"{kind} {item}" for kind, item, _ in found[:3]) or "nothing"
                problems.append(f"chain {index} reaches {kinds} after {len(members)} flops")
                members = None
                break
            kind, item, inverted = found[0]
            if kind == "port":
                if item != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {item}")
                    members = None
                break
            if item in chained:
                problems.append(f"chain {index} runs into {item} a second time")
                members = None
                break
            cell = cells[instances[item][0]]
            scan = scan_inversion(cell)
            if scan is None:
                problems.append(f"chain {index}: {item} does not shift SI with SE high")
                members = None
                break
            output, inversion = scan
            flop_clock = source_port(instances[item][1].get("CLK", ""), drivers, instances, cells)
            if flop_clock != clock:
                problems.append(f"chain {index}: {item} is clocked from {flop_clock}, not {clock}")
            chained.add(item)
            members.append(item)
            inverted ^= inversion
            net = instances[item][1].get(output, "")
        if members is not None:
            chains[index] = (len(members), inverted)
    # a spare flop drives nothing until a metal change wires it in and
    # stitches it, so only flops with loads must be on a chain
    unused = set()
    for name in flops - chained:
        master, pins = instances[name]
        outputs = [pins.get(pin, "") for pin, data in cells[master]["pins"].items() if data.get("function")]
        if not any(loads.get(net) or ports.get(net) == "output" for net in outputs):
            unused.add(name)
    off_chain = flops - chained - unused
    if off_chain:
        problems.append(f"{len(off_chain)} flops are on no chain, such as {sorted(off_chain)[0]}")
    return chains, problems, len(flops), len(unused)


# simulation

def write_bench(work, cycles):
    bench = work / "scan_shift_tb.sv"
    bench.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clk = 1'b0;
  logic service_clk = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  logic [7:0] stimulus [{cycles}];
  logic [7:0] response [{cycles}];

  pdu dut (
    .clk(clk), .rst_n(1'b1), .service_clk(service_clk), .service_rst_n(1'b1),
    .issue_valid(1'b0), .issue_opcode(4'h0), .issue_src_a(7'h00), .issue_src_b(7'h00), .issue_src_c(7'h00),
    .issue_use_c(1'b0), .issue_dest(7'h00), .issue_tag(6'h00), .issue_shift(6'h00), .issue_round(4'h0),
    .issue_ready(),
    .load_valid(1'b0), .load_dest(7'h00), .load_data(128'h0),
    .store_valid(), .store_tag(), .store_data(),
    .complete_valid(), .complete_tag(), .complete_write(), .complete_dest(), .complete_cc(),
    .complete_status(), .complete_data(),
    .csr_req(1'b0), .csr_write(1'b0), .csr_addr(4'h0), .csr_wdata(32'h0), .csr_ack(), .csr_rdata(),
    .scan_enable(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #{PERIOD_NS // 2} clk = ~clk;

  initial begin
    #{SERVICE_OFFSET_NS};
    forever #{PERIOD_NS // 2} service_clk = ~service_clk;
  end

  initial $readmemb("stimulus.txt", stimulus);

  // sample scan_out and drive scan_in at the falling edge, away from the shift
  initial begin
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clk);
      response[cycle][6:0] = scan_out[6:0];
      scan_in[6:0] = stimulus[cycle][6:0];
    end
  end

  initial begin
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge service_clk);
      response[cycle][7] = scan_out[7];
      scan_in[7] = stimulus[cycle][7];
    end
    #{PERIOD_NS};
    $writememb("response.txt", response);
    $display("shift simulation done after %0d cycles", {cycles});
    $finish;
  end
endmodule
""")
    return bench


def stimulus(cycles):
    """a walking one, then alternating bits, then random bits, with a seed of its own for each chain"""
    streams = {}
    for index in range(8):
        generator = random.Random(index + 1)
        prefix = [0] * (index + 2) + [1] + [0] * 13 + [0, 1] * 16
        streams[index] = (prefix + [generator.randint(0, 1) for _ in range(cycles)])[:cycles]
    return streams


def simulate(simulator, work, netlist, models, bench, cycles):
    sources = [str(bench), str(netlist), str(models), str(MACRO_MODEL)]
    if simulator == "verilator":
        # the C++ of a flat netlist builds three times faster unoptimized, and
        # a thousand cycles run in well under a second either way
        build = run(["verilator", "--binary", "--timing", "-j", "8", "--top-module", "scan_shift_tb",
                     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", str(work / "obj"),
                     "-o", "scan_shift_tb", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", *sources],
                    work / "build.log", 1800)
        simulation = run([str(work / "obj/scan_shift_tb")], work / "simulate.log", 1800)
    else:
        build = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "scan_shift_tb.vvp"), *sources],
                    work / "build.log", 1800)
        simulation = run(["vvp", "-n", str(work / "scan_shift_tb.vvp")], work / "simulate.log", 1800)
    if "shift simulation done" not in (work / "simulate.log").read_text():
        raise Failure(f"the simulation did not finish, see {work / 'simulate.log'}")
    return build, simulation


def read_response(work, cycles):
    lines = [line.strip() for line in (work / "response.txt").read_text().splitlines()]
    lines = [line for line in lines if line and not line.startswith("//")]
    if len(lines) != cycles or any(len(line) != 8 for line in lines):
        raise Failure("response.txt does not hold one 8-bit word per cycle")
    return {index: [line[7 - index] for line in lines] for index in range(8)}


def best_delay(sent, received, inverted):
    """the delay at which most of the received bits match, for the report of a failing chain"""
    best = (0, None)
    for delay in range(len(received)):
        pairs = [(sent[cycle], received[cycle + delay]) for cycle in range(len(received) - delay)]
        if len(pairs) < 64:
            break
        matched = sum(str(bit ^ inverted) == got for bit, got in pairs)
        if matched > best[0]:
            best = (matched, delay if matched == len(pairs) else None)
    return best[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="placed or routed database")
    parser.add_argument("--netlist", help="netlist instead of a database")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    started = time.time()
    failures = []
    try:
        if args.odb:
            netlist = write_netlist(Path(args.odb).resolve(), work)
        elif args.netlist:
            netlist = work / "pdu.v"
            shutil.copy(args.netlist, netlist)
        else:
            raise Failure("give --odb or --netlist")
        ports, instances = read_netlist(netlist)
        models, cells = write_models(instances, work)
        chains, problems, flop_count, unused = trace_chains(ports, instances, cells)
        failures += problems
        if not chains:
            raise Failure("no chain could be traced")

        cycles = max(length for length, _ in chains.values()) + CHECKED_BITS
        streams = stimulus(cycles)
        (work / "stimulus.txt").write_text(
            "".join("".join(str(streams[index][cycle]) for index in reversed(range(8))) + "\n" for cycle in range(cycles)))
        bench = write_bench(work, cycles)
        build, simulation = simulate(args.simulator, work, netlist, models, bench, cycles)
        print(f"{args.simulator}: build {build:.0f} s, simulation {simulation:.0f} s, {cycles} shift cycles")
        received = read_response(work, cycles)

        print(f"{flop_count} flops in the netlist, {sum(length for length, _ in chains.values())} on traced chains, "
              f"{unused} unused spares")
        for index, (length, inverted) in sorted(chains.items()):
            sent = streams[index]
            errors = [cycle for cycle in range(cycles - length)
                      if received[index][cycle + length] != str(sent[cycle] ^ inverted)]
            state = "shifts" if not errors else f"{len(errors)} wrong bits of {cycles - length}"
            print(f"chain {index} on {CHAIN_CLOCKS[index]}: {length} flops, "
                  f"{'inverting' if inverted else 'not inverting'}, {state}")
            if errors:
                delay = best_delay(sent, received[index], inverted)
                seen = f"the pattern arrives after {delay} cycles" if delay is not None else "the pattern never arrives"
                failures.append(f"chain {index}: first wrong bit at cycle {errors[0] + length}, {seen}")
        for index in sorted(set(CHAIN_CLOCKS) - set(chains)):
            print(f"chain {index} on {CHAIN_CLOCKS[index]}: not traced, not simulated")
    except Failure as failure:
        failures.append(str(failure))
    except Exception as error:
        failures.append(f"the check stopped on {type(error).__name__}: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"scan shift simulation {'FAIL' if failures else 'PASS'} ({time.time() - started:.0f} s)")
    sys.exit(1 if failures else 0)


main()
