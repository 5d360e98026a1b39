#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a gate-level netlist and check each chain's output."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

# no byte-code cache beside the sources
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from report import finish, stop, table  # noqa: E402

EXTRA_CYCLES = 96
SCAN_CLOCK_NS = 10
CLOCKS = ("clk", "hclk")
HELD_HIGH = ("scan_en", "rst_n", "hresetn")

# sequential cells get models of their own: flop outputs change only in the nonblocking region,
# so that a zero-delay clock tree cannot let one flop see its neighbour's new value
SEQUENTIAL_MODELS = {
    "SDFH": """module {name} (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    "SDFL": """module {name} (output reg QN, input D, SE, SI, CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    "DFFHQN": """module {name} (output reg QN, input D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule
""",
    "DFFASRHQN": """module {name} (output QN, input D, RESETN, SETN, CLK);
  reg state;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) state <= 1'b0;
    else if (!SETN) state <= 1'b1;
    else state <= D;
  assign QN = ~state;
endmodule
""",
    "ICG": """module {name} (output GCLK, input ENA, SE, CLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""",
    "DLL": """module {name} (output reg Q, input D, CLK);
  always @(CLK or D)
    if (!CLK) Q <= D;
endmodule
""",
    "DHL": """module {name} (output reg Q, input D, CLK);
  always @(CLK or D)
    if (CLK) Q <= D;
endmodule
""",
}

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def family(master):
    base = KIT_SUFFIX.sub("", master)
    return re.sub(r"x\d.*$", "", base)


def kind_of(master, blocks):
    if master in blocks:
        return "block"
    name = family(master)
    if name.startswith("SDF"):
        return "flop"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith(("INV", "CKINV")):
        return "inverter"
    return "other"


class Chains:
    """Scan chains of one module, traced from each scan_in bit through SI pins, buffers and blocks."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.sinks = {}
        self.outputs = {}
        for instance in module.instances:
            pins = instance.connections
            if instance.master in blocks:
                block = blocks[instance.master].module
                for pin, nets in pins.items():
                    for bit, net in zip(block.bits(pin), nets):
                        self.add(instance, bit, net, block.directions.get(pin) == "output")
            else:
                for pin, nets in pins.items():
                    for net in nets:
                        self.add(instance, pin, net, pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"))
        for left, right in module.assigns:
            self.sinks.setdefault(right, []).append((None, "=", left))

    def add(self, instance, pin, net, output):
        if output:
            self.outputs[(instance.name, pin)] = net
        else:
            self.sinks.setdefault(net, []).append((instance, pin, None))

    def next_elements(self, net, parity=0, depth=0):
        found = []
        if net.startswith("scan_out[") and self.module.directions.get("scan_out") == "output":
            found.append(("port", net, parity))
        for instance, pin, alias in self.sinks.get(net, []):
            if instance is None:
                found += self.next_elements(alias, parity, depth + 1)
                continue
            kind = kind_of(instance.master, self.blocks)
            if kind == "flop" and pin == "SI":
                found.append(("flop", instance, parity))
            elif kind == "block" and pin.startswith("scan_in["):
                found.append(("block", (instance, pin), parity))
            elif kind in ("buffer", "inverter") and pin == "A" and depth < 64:
                after = self.outputs.get((instance.name, "Y"))
                if after:
                    found += self.next_elements(after, parity ^ (kind == "inverter"), depth + 1)
        return found

    def trace(self):
        self.chains = {}
        self.broken = []
        self.on_chain = set()
        for start in self.module.bits("scan_in") if "scan_in" in self.module.directions else []:
            net, length, parity, visited = start, 0, 0, set()
            while True:
                elements = self.next_elements(net)
                if len(elements) != 1:
                    self.broken.append(f"{start} after {length} flops: {len(elements)} ways on")
                    break
                kind, element, path_parity = elements[0]
                parity ^= path_parity
                if kind == "port":
                    self.chains[start] = {"end": element, "length": length, "inverts": parity}
                    break
                key = element if kind == "flop" else element[0].name + "/" + element[1]
                if key in visited:
                    self.broken.append(f"{start} loops")
                    break
                visited.add(key)
                if kind == "flop":
                    self.on_chain.add(element.name)
                    length += 1
                    parity ^= 1
                    net = self.outputs.get((element.name, "QN"))
                else:
                    instance, pin = element
                    inner = self.blocks[instance.master].chains.get(pin)
                    if inner is None:
                        self.broken.append(f"{start} enters {instance.name}/{pin}, which is no whole chain")
                        break
                    length += inner["length"]
                    parity ^= inner["inverts"]
                    self.on_chain.add(instance.name)
                    net = self.outputs.get((instance.name, inner["end"]))
                if net is None:
                    self.broken.append(f"{start} ends open after {length} flops")
                    break
        flops = [instance.name for instance in self.module.instances if kind_of(instance.master, self.blocks) == "flop"]
        self.flops = len(flops)
        self.off_chain = sorted(set(flops) - self.on_chain)
        return self


def cell_models(masters, kit_dir, folder):
    """Run-time copies of the kit's combinational models for every threshold voltage, and models of the sequential cells."""
    files = []
    kit_files = sorted(name for name in os.listdir(kit_dir) if name.endswith(".v") and "_SEQ_" not in name
                       and name not in ("dff.v", "empty.v"))
    if not kit_files:
        stop(f"no cell models in {kit_dir}")
    known = set()
    for name in kit_files:
        with open(os.path.join(kit_dir, name)) as handle:
            text = handle.read()
        for vt in ("L", "R", "SL"):
            copy = os.path.join(folder, name.replace("_RVT_", f"_{vt}VT_"))
            with open(copy, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            files.append(copy)
        known |= {KIT_SUFFIX.sub("", module) for module in re.findall(r"^module\s+(\w+)", text, re.M)}
    sequential = []
    missing = []
    for master in sorted(masters):
        base = KIT_SUFFIX.sub("", master)
        if base in known:
            continue
        template = SEQUENTIAL_MODELS.get(family(master))
        if template is None:
            missing.append(master)
        else:
            sequential.append(template.format(name=master))
    if missing:
        stop(f"no simulation model for {', '.join(missing[:6])}")
    path = os.path.join(folder, "sequential_cells.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + "\n".join(sequential))
    return files + [path]


def testbench(module, chains, patterns, cycles):
    ports = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in CLOCKS:
            ports.append(f".{port}(scan_clock)")
        elif port == "scan_in":
            ports.append(".scan_in(scan_in)")
        elif port == "scan_out":
            ports.append(".scan_out(scan_out)")
        elif direction == "input":
            ports.append(f".{port}('{1 if port in HELD_HIGH else 0})")
        else:
            ports.append(f".{port}()")
    width = len(module.bits("scan_in"))
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", f"  localparam int CHAINS = {width};",
             f"  localparam int CYCLES = {cycles};", "  logic scan_clock = 1'b0;", "  logic [CHAINS-1:0] scan_in = '0;",
             "  wire [CHAINS-1:0] scan_out;", "  bit [CYCLES-1:0] pattern [CHAINS];", "  int length [CHAINS];",
             "  bit inverts [CHAINS];", "  int out_index [CHAINS];", "  int compared [CHAINS];", "  int mismatches [CHAINS];",
             "  int first_known [CHAINS];", "",
             f"  {module.name} dut ({', '.join(ports)});", "", "  initial begin"]
    for index, (start, chain) in enumerate(chains):
        end = int(re.search(r"\[(\d+)\]", chain["end"]).group(1))
        start_index = int(re.search(r"\[(\d+)\]", start).group(1))
        lines += [f"    pattern[{start_index}] = {cycles}'h{patterns[index]:x};",
                  f"    length[{start_index}] = {chain['length']};",
                  f"    inverts[{start_index}] = {chain['inverts']};",
                  f"    out_index[{start_index}] = {end};"]
    lines += ["    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      compared[chain] = 0;", "      mismatches[chain] = 0;", "      first_known[chain] = -1;", "    end",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      for (int chain = 0; chain < CHAINS; chain++)",
              "        scan_in[chain] = pattern[chain][cycle];",
              f"      #{SCAN_CLOCK_NS // 2 - 1};",
              "      for (int chain = 0; chain < CHAINS; chain++) begin",
              "        if (first_known[chain] < 0 && !$isunknown(scan_out[out_index[chain]]))",
              "          first_known[chain] = cycle;",
              "        if (cycle >= length[chain]) begin",
              "          compared[chain]++;",
              "          if (scan_out[out_index[chain]] !== (pattern[chain][cycle - length[chain]] ^ inverts[chain]))",
              "            mismatches[chain]++;",
              "        end",
              "      end",
              "      #1 scan_clock = 1'b1;",
              f"      #{SCAN_CLOCK_NS // 2} scan_clock = 1'b0;",
              "    end",
              "    for (int chain = 0; chain < CHAINS; chain++)",
              "      $display(\"chain %0d compared %0d mismatches %0d first_known %0d\", chain, compared[chain],",
              "               mismatches[chain], first_known[chain]);",
              "    $display(\"shift done\");",
              "    $finish;",
              "  end", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of the top module")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a hardened block that the top instantiates")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--chains", type=int, required=True, help="chains that the top must have")
    parser.add_argument("--simulator", required=True, help="command, with {top} and {files} filled in here")
    parser.add_argument("--work", required=True, help="folder for the testbench, the models and the log")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for path in [arguments.netlist] + [entry.split("=", 1)[-1] for entry in arguments.block] + arguments.model:
        if not os.path.isfile(path):
            stop(f"{path} does not exist")
    if not os.path.isdir(arguments.cells):
        stop(f"{arguments.cells} does not exist")

    # chains, innermost level first
    blocks = {}
    masters = set()
    try:
        for entry in arguments.block:
            name, path = entry.split("=", 1)
            modules = netlist.read(path)
            if name not in modules:
                stop(f"{path} holds no module {name}")
            blocks[name] = Chains(modules[name], blocks).trace()
            blocks[name].path = path
            masters |= {instance.master for instance in modules[name].instances}
        modules = netlist.read(arguments.netlist)
    except netlist.NetlistError as error:
        stop(str(error))
    if arguments.top not in modules:
        stop(f"{arguments.netlist} holds no module {arguments.top}")
    top = Chains(modules[arguments.top], blocks).trace()
    masters |= {instance.master for instance in top.module.instances}
    masters -= set(blocks)
    macros = {master for master in masters if not KIT_SUFFIX.search(master)}
    masters -= macros
    modelled = set()
    for path in arguments.model:
        with open(path) as handle:
            modelled |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    if macros - modelled:
        stop(f"no simulation model for {', '.join(sorted(macros - modelled))}")

    failures = []
    for name, block in blocks.items():
        print(f"{name}: {len(block.chains)} chains, {block.flops} scan flops, {len(block.off_chain)} off every chain")
        failures += [f"{name}: {text}" for text in block.broken]
        if block.off_chain:
            failures.append(f"{name}: scan flops off every chain: {', '.join(block.off_chain[:4])}")
    print(f"{arguments.top}: {len(top.chains)} chains, {top.flops} scan flops, {len(top.off_chain)} off every chain")
    failures += [f"{arguments.top}: {text}" for text in top.broken]
    if top.off_chain:
        failures.append(f"{arguments.top}: scan flops off every chain: {', '.join(top.off_chain[:4])}")
    if len(top.chains) != arguments.chains:
        failures.append(f"{len(top.chains)} whole chains, {arguments.chains} expected")
    for start, chain in top.chains.items():
        if chain["end"] != start.replace("scan_in", "scan_out"):
            failures.append(f"{start} ends at {chain['end']}")
    if not top.chains:
        return finish(failures + ["no chain to shift"])

    # testbench and run
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    chains = sorted(top.chains.items(), key=lambda item: int(re.search(r"\[(\d+)\]", item[0]).group(1)))
    if len(chains) != len(top.module.bits("scan_in")):
        return finish(failures + ["a scan_in bit starts no whole chain, so nothing was shifted"])
    cycles = max(chain["length"] for _, chain in chains) + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    patterns = [generator.getrandbits(cycles) for _ in chains]
    bench = os.path.join(work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(top.module, chains, patterns, cycles))
    files = cell_models(masters, arguments.cells, work)
    files += [os.path.abspath(path) for path in arguments.model]
    files += [os.path.abspath(block.path) for block in blocks.values()]
    files += [os.path.abspath(arguments.netlist), os.path.abspath(bench)]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = shlex.split(arguments.simulator.format(top="scan_shift_tb", files=file_list))
    log_path = os.path.join(work, "simulation.log")
    try:
        with open(log_path, "w") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout,
                                 cwd=work)
    except subprocess.TimeoutExpired:
        return finish(failures + [f"the simulation ran past {arguments.timeout:g} s (log {log_path})"])
    except OSError as error:
        return finish(failures + [f"the simulator did not start: {error}"])
    with open(log_path) as log:
        text = log.read()
    results = {int(match.group(1)): tuple(int(value) for value in match.groups()[1:])
               for match in re.finditer(r"^chain (\d+) compared (\d+) mismatches (\d+) first_known (-?\d+)$", text, re.M)}
    if run.returncode != 0:
        failures.append(f"the simulator exited with {run.returncode} (log {log_path})")
    if "shift done" not in text:
        failures.append(f"the testbench did not finish (log {log_path})")

    rows = []
    for start, chain in chains:
        index = int(re.search(r"\[(\d+)\]", start).group(1))
        result = results.get(index)
        if result is None:
            failures.append(f"no result for chain {index}")
            rows.append((index, chain["length"], "yes" if chain["inverts"] else "no", "-", "-", "-", "FAIL"))
            continue
        compared, mismatches, first_known = result
        ok = compared == cycles - chain["length"] and mismatches == 0 and first_known == chain["length"]
        if not ok:
            known = f"first known after {first_known} clocks" if first_known >= 0 else "never known"
            failures.append(f"chain {index}: {mismatches} of {compared} bits wrong, output {known}, "
                            f"length {chain['length']}")
        rows.append((index, chain["length"], "yes" if chain["inverts"] else "no", compared, mismatches, first_known,
                     "pass" if ok else "FAIL"))
    table(["chain", "flops", "inverts", "compared", "wrong", "first known", "result"], rows)
    notes = [f"{len(chains)} chains shifted for {cycles} cycles of a {SCAN_CLOCK_NS} ns scan clock with scan_en at 1, "
             f"zero delay, every register starting unknown"]
    return finish(failures, notes)


if __name__ == "__main__":
    sys.exit(main())
