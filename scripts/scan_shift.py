#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py    Scan shift simulation through every chain
# ----------------------------------------------------------------------

import argparse
import random
import re
import subprocess
from pathlib import Path

from check_results import finish, result

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.ports = []
        self.instances = []
        self.aliases = {}


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse_netlists(paths):
    modules = {}
    for path in paths:
        tokens = [t for t in TOKEN.findall(Path(path).read_text()) if not t.startswith(("//", "/*"))]
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(name_of(tokens[position + 1]))
                modules[module.name] = module
                position = tokens.index(";", position) + 1
                continue
            if token == "endmodule":
                module = None
                position += 1
                continue
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if module is None:
                continue
            if statement[0] in ("input", "output", "inout", "wire"):
                width = 1
                names = statement[1:]
                if names and names[0] == "[":
                    width = int(names[1]) - int(names[3]) + 1
                    names = names[5:]
                for word in names:
                    if word != ",":
                        module.widths[name_of(word)] = width
                        if statement[0] != "wire":
                            module.directions[name_of(word)] = statement[0]
                            module.ports.append(name_of(word))
            elif statement[0] == "assign":
                equal = statement.index("=")
                target = bits(module, statement[1:equal])
                source = bits(module, statement[equal + 1:])
                for left, right in zip(target, source):
                    module.aliases.setdefault(right, []).append(left)
            elif len(statement) > 2 and statement[2] == "(":
                cell, name = name_of(statement[0]), name_of(statement[1])
                pins = {}
                index = 3
                while index < len(statement):
                    if statement[index] == ".":
                        pin = statement[index + 1]
                        depth = 0
                        start = index + 3
                        index = start
                        while depth > 0 or statement[index] != ")":
                            depth += {"(": 1, ")": -1}.get(statement[index], 0)
                            index += 1
                        pins[pin] = statement[start:index]
                    index += 1
                module.instances.append((cell, name, pins))
    return modules


def bits(module, expression):
    """Bit names of a connection, most significant first."""
    if not expression:
        return []
    if expression[0] == "{":
        found = []
        for part in split_commas(expression[1:-1]):
            found.extend(bits(module, part))
        return found
    word = name_of(expression[0])
    if "'" in word:
        return ["const"] * int(word.split("'")[0])
    if len(expression) >= 4 and expression[1] == "[":
        return [f"{word}[{expression[2]}]"]
    width = module.widths.get(word, 1)
    if width > 1:
        return [f"{word}[{index}]" for index in range(width - 1, -1, -1)]
    return [word]


def split_commas(tokens):
    parts, current, depth = [], [], 0
    for token in tokens:
        if token == "," and depth == 0:
            parts.append(current)
            current = []
            continue
        depth += {"{": 1, "}": -1}.get(token, 0)
        current.append(token)
    parts.append(current)
    return parts


def connections(module, modules):
    """Sinks of every net: (kind, instance, pin, bit of a bus pin)."""
    sinks = {}
    for cell, name, pins in module.instances:
        for pin, expression in pins.items():
            nets = bits(module, expression)
            for offset, net in enumerate(nets):
                sinks.setdefault(net, []).append((cell, name, pin, len(nets) - 1 - offset, pins))
    return sinks


# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------

def trace(modules, module, start, cache):
    """Follows a chain from net start to an output port of module.
    Returns (flops, inversions, output bit) or an error text."""
    sinks = cache.setdefault(module.name, connections(module, modules))
    net, flops, inversions = start, 0, 0
    visited = set()
    while True:
        found = None
        queue = [(net, 0)]
        seen = set()
        while queue and found is None:
            current, parity = queue.pop(0)
            if current in seen or len(seen) > 5000:
                continue
            seen.add(current)
            match = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if match and module.directions.get("scan_out") == "output":
                found = ("end", int(match.group(1)), parity)
                break
            for alias in module.aliases.get(current, []):
                queue.append((alias, parity))
            for cell, name, pin, bit, pins in sinks.get(current, []):
                if cell.startswith("SDFH") and pin == "SI":
                    found = ("flop", name, parity, pins)
                    break
                if cell in modules and pin == "scan_in":
                    found = ("block", name, parity, (cell, bit, pins))
                    break
                if re.match(r"(BUF|HB)", cell) and pin == "A":
                    queue.append((bits(module, pins["Y"])[0], parity))
                elif re.match(r"(INV|CKINV)", cell) and pin == "A":
                    queue.append((bits(module, pins["Y"])[0], parity ^ 1))
        if found is None:
            return f"stops after {flops} flops at net {net}"
        kind = found[0]
        if kind == "end":
            return flops, inversions ^ found[2], found[1]
        name = found[1]
        if name in visited:
            return f"loops at {name}"
        visited.add(name)
        inversions ^= found[2]
        if kind == "flop":
            flops += 1
            inversions ^= 1
            net = bits(module, found[3]["QN"])[0]
        else:
            cell, bit, pins = found[3]
            inner = trace(modules, modules[cell], f"scan_in[{bit}]", cache)
            if isinstance(inner, str):
                return f"inside {name}: {inner}"
            inner_flops, inner_inversions, out_bit = inner
            flops += inner_flops
            inversions ^= inner_inversions
            outputs = bits(module, pins["scan_out"])
            net = outputs[len(outputs) - 1 - out_bit]


# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------

TESTBENCH = """`timescale 1ns/10ps
module scan_shift_tb;
{declarations}
  reg [{top_bit}:0] stimulus [0:{last_cycle}];
  integer cycle;

  {top} dut (
{ports}
  );

  always #5 begin
{clocks_toggle}
  end

  initial begin
    $readmemb("{stimulus}", stimulus);
{settings}
    for (cycle = 0; cycle <= {last_cycle}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      @(posedge {first_clock});
      #1;
      $display("SHIFT %0d %b", cycle, scan_out);
    end
    $finish;
  end
endmodule
"""


def write_testbench(module, work, chains, cycles, clocks, held):
    declarations, ports, settings = [], [], []
    for port in module.ports:
        width = module.widths.get(port, 1)
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "reg" if module.directions[port] == "input" else "wire"
        initial = " = 1'b0" if port in clocks else ""
        declarations.append(f"  {kind} {vector}{port}{initial};")
        ports.append(f"    .{port}({port})")
        if port in held:
            settings.append(f"    {port} = {held[port]};")
    text = TESTBENCH.format(
        declarations="\n".join(declarations), top=module.name, top_bit=chains - 1,
        last_cycle=cycles - 1, ports=",\n".join(ports),
        clocks_toggle="\n".join(f"    {clock} = ~{clock};" for clock in clocks),
        stimulus=(work / "stimulus.txt").resolve(), settings="\n".join(settings),
        first_clock=clocks[0])
    (work / "scan_shift_tb.v").write_text(text)


# Flop outputs get 20 ps in the simulation copy of the cell models. The
# models have no delay, and with clock trees of different depth a
# shifted bit could then race through the next flop in the same edge.
def write_cell_models(models, work):
    copies = []
    for source in sorted(Path(models).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(models) / "empty.v"]:
        text = source.read_text()
        text = re.sub(r"buf \(QN, (int_fwire_IQN|int_fwire_\w+)\);", r"buf #0.02 (QN, \1);", text)
        for flavour in ("R", "L", "SL"):
            copy = work / f"{source.stem}_{flavour}.v"
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            if flavour != "R":
                renamed = re.sub(r"(?s)`ifdef _udp_def_.*?`endif", "", renamed)
                renamed = re.sub(r"(?s)\bprimitive\b.*?\bendprimitive\b", "", renamed)
            copy.write_text(renamed)
            copies.append(copy)
    return copies


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", default="clk")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in shift")
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command; {files} is replaced by the file list")
    parser.add_argument("--margin", type=int, default=96)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in arguments.netlist + arguments.model + [arguments.cell_models]:
        if not Path(path).exists():
            result(False, "scan_shift/inputs", f"{path} does not exist")
            finish()

    modules = parse_netlists(arguments.netlist)
    if arguments.top not in modules:
        result(False, "scan_shift/inputs", f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        finish()
    top = modules[arguments.top]

    # Chains in the netlist
    cache = {}
    chains = {}
    for chain in range(arguments.chains):
        found = trace(modules, top, f"scan_in[{chain}]", cache)
        if isinstance(found, str):
            result(False, f"scan_shift/trace{chain}", found)
        elif found[2] != chain:
            result(False, f"scan_shift/trace{chain}", f"ends at scan_out[{found[2]}]")
        else:
            chains[chain] = found
    if len(chains) != arguments.chains:
        finish()
    flop_total = sum(flops for flops, _, _ in chains.values())
    print(f"chains of {' '.join(str(chains[c][0]) for c in range(arguments.chains))} flops, {flop_total} in all")

    # Stimulus and testbench
    cycles = max(flops for flops, _, _ in chains.values()) + arguments.margin
    generator = random.Random(arguments.seed)
    stimulus = [[generator.randint(0, 1) for _ in range(arguments.chains)] for _ in range(cycles)]
    (work / "stimulus.txt").write_text(
        "".join("".join(str(row[c]) for c in reversed(range(arguments.chains))) + "\n" for row in stimulus))
    held = {"scan_en": "1'b1"}
    held.update(item.split("=", 1) for item in arguments.hold)
    write_testbench(top, work, arguments.chains, cycles, arguments.clocks.split(","), held)
    files = write_cell_models(arguments.cell_models, work)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(p).resolve()) for p in
                                   [*files, *arguments.model, *arguments.netlist, work / "scan_shift_tb.v"]) + "\n")

    # Simulation
    command = arguments.simulate.replace("{files}", str(file_list))
    log = work / "simulation.log"
    with open(log, "w") as output:
        status = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT).returncode
    observed = {}
    for line in log.read_text().splitlines():
        match = re.match(r"SHIFT (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            observed[int(match.group(1))] = match.group(2)[::-1]
    if status != 0 or len(observed) != cycles:
        result(False, "scan_shift/simulation", f"exit {status}, {len(observed)} of {cycles} cycles seen, see {log}")
        finish()

    # Each chain against its own stimulus, delayed by its length
    for chain in range(arguments.chains):
        flops, inversions, _ = chains[chain]
        sent = [row[chain] for row in stimulus]
        seen = [observed[cycle][chain] for cycle in range(cycles)]
        wrong = []
        for cycle in range(flops - 1, cycles):
            expected = str(sent[cycle - flops + 1] ^ inversions)
            if seen[cycle] != expected:
                wrong.append(cycle)
        checked = cycles - flops + 1
        polarity = "inverting" if inversions else "non-inverting"
        if not wrong:
            result(True, f"scan_shift/chain{chain}", f"{flops} flops, {polarity}, {checked} bits out as shifted in")
            continue
        guess = "no delay fits"
        for delay in range(1, cycles - 32):
            for flip in (0, 1):
                if all(seen[c] == str(sent[c - delay + 1] ^ flip) for c in range(delay - 1, cycles)):
                    guess = f"it shifts like {delay} flops, {'inverting' if flip else 'non-inverting'}"
        unknown = sum(1 for c in wrong if seen[c] not in "01")
        result(False, f"scan_shift/chain{chain}",
               f"{flops} flops, {polarity}: {len(wrong)} of {checked} bits wrong ({unknown} unknown), "
               f"first at cycle {wrong[0]}; {guess}")
    finish()


if __name__ == "__main__":
    main()
