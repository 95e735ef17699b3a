#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift bench builder and chain judge
# ============================================================================

import argparse
import json
import random
import re
import sys
from pathlib import Path

CLOCK_PERIOD = 10
WINDOW = 64
SNAPSHOTS = 16
SEED = 7

STATEMENT = re.compile(r"\s*([^;]*?)\s*;", re.S)
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^)\s]*)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)$", re.S)
MODEL_OUTPUT = re.compile(r"\boutput\b(?:\s+(?:reg|wire|logic))?\s*(?:\[[^\]]*\])?\s*([^;]*);")
LOW_VT = re.compile(r"_ASAP7_75t_L$")


class NetlistError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)] if text else []


def is_constant(net):
    return net == "" or re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+", net) is not None


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.head = []
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        _, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name, pins, text):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.text = text
        self.index = None


def read_netlist(path):
    modules = {}
    text = re.sub(r"(^|\s)//[^\n]*", r"\1", Path(path).read_text())
    for chunk in re.split(r"\bendmodule\b", text)[:-1]:
        module = None
        position = 0
        for match in STATEMENT.finditer(chunk):
            statement = match.group(1)
            if chunk[position:match.start()].strip():
                raise NetlistError(f"{path}: unparsed text before '{statement[:60]}'")
            position = match.end()
            if module is None:
                header = re.match(r"^module\s+(\S+)\s*\((.*)\)$", statement, re.S)
                if not header:
                    raise NetlistError(f"{path}: expected a module header, found '{statement[:60]}'")
                module = Module(header.group(1))
                module.port_order = [clean(port) for port in header.group(2).split(",") if port.strip()]
                module.head.append(statement)
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                width = (int(high), int(low)) if high is not None else None
                if kind != "wire":
                    for name in names.split(","):
                        module.ports[clean(name)] = (kind, width)
                module.head.append(statement)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                module.assigns.append((clean(assign.group(1)), clean(assign.group(2)), statement))
                continue
            instance = INSTANCE.match(statement)
            if instance:
                cell, name, body = instance.groups()
                pins = {pin: split_nets(nets) for pin, nets in PIN.findall(body)}
                if PIN.sub("", body).replace(",", "").strip():
                    raise NetlistError(f"{path}: unparsed connection in '{statement[:80]}'")
                module.instances.append(Instance(clean(cell), clean(name), pins, statement))
                continue
            raise NetlistError(f"{path}: unparsed statement '{statement[:80]}'")
        if module is None:
            raise NetlistError(f"{path}: no module")
        if chunk[position:].strip():
            raise NetlistError(f"{path}: unparsed text '{chunk[position:].strip()[:60]}'")
        for port in module.port_order:
            if port not in module.ports:
                raise NetlistError(f"{path}: port {port} of {module.name} has no direction")
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def read_model_outputs(texts):
    outputs = {}
    for text in texts:
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in MODEL_OUTPUT.finditer(match.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            outputs[match.group(1)] = names
    return outputs


# Icarus skips the timing checks but still evaluates the gates that only form
# their conditions, which doubles the cost of a scan flop. The timing section
# is dropped, and the function reads each pin in place of its delayed copy,
# which is what Icarus does for a check it skips.
def simulation_model(text):
    def module(match):
        body = match.group(0)
        timing = re.search(r"//\s*Timing\b.*?\bendspecify\b", body, re.S)
        if timing:
            delayed = set(re.findall(r"\bdelayed_(\w+)", timing.group(0)))
            body = body[:timing.start()] + body[timing.end():]
            copies = {f"delayed_{pin}" for pin in delayed}
            body = re.sub(r"^\s*wire\s+([^;]*);\n",
                          lambda line: "" if {name.strip() for name in line.group(1).split(",")} <= copies
                          else line.group(0), body, flags=re.M)
            body = re.sub(r"\bdelayed_(\w+)\b",
                          lambda name: name.group(1) if name.group(1) in delayed else name.group(0), body)
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
        # In zero delay a flop behind a short clock branch would change its
        # output before a flop behind a long branch had sampled it. Every flop
        # output is delayed by 100 ps, far below the 10 ns shift period.
        return re.sub(r"\bbuf \(QN, int_fwire_IQN\);", "buf #0.1 (QN, int_fwire_IQN);", body)

    return re.sub(r"\bmodule\s+\w+.*?\bendmodule\b", module, text, flags=re.S)


# ----------------------------------------------------------------------------
# Chain reports
# ----------------------------------------------------------------------------
def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[:3] == ["chain", "position", "instance"]:
            continue
        if len(fields) != 3 or not fields[0].isdigit():
            raise NetlistError(f"{path}:{number}: unparsed line '{line}'")
        chain = chains.setdefault(int(fields[0]), {"in": None, "out": None, "flops": []})
        if fields[1] in ("in", "out"):
            chain[fields[1]] = fields[2]
        elif fields[1].isdigit() and int(fields[1]) == len(chain["flops"]):
            chain["flops"].append(fields[2].replace("\\", ""))
        else:
            raise NetlistError(f"{path}:{number}: position {fields[1]} out of order")
    if not chains or sorted(chains) != list(range(len(chains))):
        raise NetlistError(f"{path}: chains are not numbered from 0")
    for index, chain in chains.items():
        if chain["in"] is None or chain["out"] is None or not chain["flops"]:
            raise NetlistError(f"{path}: chain {index} lacks its ports or flops")
    return [chains[index] for index in range(len(chains))]


def port_index(port, base):
    match = re.fullmatch(rf"{base}\[(\d+)\]", port)
    if not match:
        raise NetlistError(f"chain port {port} is not a bit of {base}")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Pruning
# ----------------------------------------------------------------------------
# With scan_en high a scan flop ignores D, so only the cone behind SI, SE,
# CLK and the scan outputs can reach a chain. D is left open, and a flop that
# is not in shift captures an unknown.
def is_scan_flop(cell):
    return cell.startswith("SDFH")


def model_name(cell):
    return LOW_VT.sub("_ASAP7_75t_R", cell)


def prune(module, outputs, needed_inputs):
    driver = {}
    for instance in module.instances:
        cell_outputs = outputs.get(model_name(instance.cell))
        if cell_outputs is None:
            raise NetlistError(f"no model for cell {instance.cell} ({instance.name})")
        for pin, nets in instance.pins.items():
            if pin in cell_outputs:
                for net in nets:
                    driver[net] = instance
    for target, source, _ in module.assigns:
        driver[target] = source

    def inputs_of(instance):
        if instance.cell in needed_inputs:
            pins = needed_inputs[instance.cell]
        elif is_scan_flop(instance.cell):
            pins = {"SI", "SE", "CLK"}
        else:
            pins = set(instance.pins) - outputs[model_name(instance.cell)]
        return [net for pin in pins for net in instance.pins.get(pin, [])]

    kept = set()
    pending = []
    for instance in module.instances:
        if is_scan_flop(instance.cell):
            kept.add(id(instance))
            pending.extend(inputs_of(instance))
    if "scan_out" in module.ports:
        pending.extend(module.port_bits("scan_out"))
    for instance in module.instances:
        if instance.cell in needed_inputs:
            kept.add(id(instance))
            pending.extend(inputs_of(instance))

    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or is_constant(net):
            continue
        seen.add(net)
        source = driver.get(net)
        if isinstance(source, str):
            pending.append(source)
        elif source is not None and id(source) not in kept:
            kept.add(id(source))
            pending.extend(inputs_of(source))

    used_ports = set()
    for port, (direction, _) in module.ports.items():
        if direction == "input" and any(bit in seen for bit in module.port_bits(port)):
            used_ports.add(port)
    return kept, used_ports


# ----------------------------------------------------------------------------
# Simulation netlist
# ----------------------------------------------------------------------------
def write_module(stream, module, kept):
    for statement in module.head:
        stream.write(statement + " ;\n")
    for _, _, statement in module.assigns:
        stream.write(statement + " ;\n")
    for instance in module.instances:
        if kept is not None and id(instance) not in kept:
            continue
        # The kit models only RVT cells, and an LVT cell has its RVT twin's function.
        text = instance.text
        cell = model_name(instance.cell)
        if cell != instance.cell:
            text = text.replace(instance.cell, cell, 1)
        if kept is not None and is_scan_flop(instance.cell):
            text = re.sub(r"\.D\s*\((\{[^}]*\}|\\\S+|[^)\s]*)\s*\)", ".D()", text)
        stream.write(" " + text + " ;\n")
    stream.write("endmodule\n\n")


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
def write_bench(path, module, chains, cycles, scan_width):
    connections = []
    for port in module.port_order:
        direction, width = module.ports[port]
        size = 1 if width is None else abs(width[0] - width[1]) + 1
        if port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction != "input":
            continue
        elif port.endswith("clk"):
            connections.append(f".{port}(clock)")
        elif port.endswith("rst_n") or port in ("scan_en", "scan_mode"):
            connections.append(f".{port}({{{size}{{1'b1}}}})")
        else:
            connections.append(f".{port}({size}'d0)")

    probes = []
    for chain in chains:
        lines = [f'    $fwrite(trace, "probe %0d {chain["label"]} ", cycle);']
        for flop in chain["paths"]:
            path_text = ".".join(escape(part) for part in flop)
            lines.append(f'    $fwrite(trace, "%b", dut.{path_text}.QN);')
        lines.append('    $fwrite(trace, "\\n");')
        probes.append("\n".join(lines))

    half = CLOCK_PERIOD // 2
    Path(path).write_text(f"""// Generated by scripts/scan_shift.py, do not edit
`timescale 1ns/10ps
module fcu_scan_shift_tb;
  reg                    clock = 1'b0;
  reg  [{scan_width - 1}:0] scan_in = '0;
  wire [{scan_width - 1}:0] scan_out;
  reg  [{scan_width - 1}:0] stimulus [0:{cycles - 1}];
  integer                trace;
  integer                cycle;

  {module.name} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  task probe;
  begin
{chr(10).join(probes)}
  end
  endtask

  initial begin
    $readmemb("stimulus.mem", stimulus);
    trace = $fopen("shift.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #{half} clock = 1'b0;
      scan_in = stimulus[cycle];
      #{half - 1} $fwrite(trace, "out %b\\n", scan_out);
      if (cycle >= {cycles - SNAPSHOTS}) probe;
      #1 clock = 1'b1;
    end
    $fwrite(trace, "done\\n");
    $fclose(trace);
    $finish;
  end
endmodule
""")


def prepare(arguments):
    work = Path(arguments.work)
    modules = {}
    for path in [arguments.netlist] + ([arguments.partition_netlist] if arguments.partition_netlist else []):
        for name, module in read_netlist(path).items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    if arguments.level not in modules:
        raise NetlistError(f"no module {arguments.level} in {arguments.netlist}")
    top = modules[arguments.level]
    models = [simulation_model(Path(path).read_text(errors="replace")) for path in arguments.model]
    if not any("buf #0.1 (QN" in text for text in models):
        raise NetlistError("no flop output found to delay in the cell models")
    (work / "models.v").write_text("// Generated by scripts/scan_shift.py, do not edit\n" + "\n".join(models))
    outputs = read_model_outputs(models)
    for name, module in modules.items():
        outputs[name] = {port for port, (direction, _) in module.ports.items() if direction == "output"}

    # Chains of the level and of any partition macro
    problems = []
    chains = []
    top_chains = read_chains(arguments.chains)
    reports = {arguments.level: top_chains}
    for index, chain in enumerate(top_chains):
        chains.append({"label": f"{index}", "in": chain["in"], "out": chain["out"],
                       "paths": [[flop] for flop in chain["flops"]], "flops": chain["flops"]})
    macros = [instance for instance in top.instances if instance.cell in modules]
    if len(top_chains) != arguments.chain_count:
        problems.append(f"{arguments.level}: {len(top_chains)} chains, {arguments.chain_count} expected")
    if arguments.partition_count is not None and len(macros) != arguments.partition_count:
        problems.append(f"{arguments.level}: {len(macros)} partition instances, {arguments.partition_count} expected")
    if macros:
        if not arguments.partition_chains:
            raise NetlistError(f"{arguments.level} holds {len(macros)} macros but no partition chain report was given")
        macro_chains = read_chains(arguments.partition_chains)
        if len(macro_chains) != arguments.partition_chain_count:
            problems.append(f"partition: {len(macro_chains)} chains, {arguments.partition_chain_count} expected")
        reports.update({instance.cell: macro_chains for instance in macros})
        for instance in macros:
            found = re.search(r"\[(\d+)\]", instance.name)
            if not found:
                raise NetlistError(f"no partition index in instance name {instance.name}")
            instance.index = int(found.group(1))
        macros.sort(key=lambda instance: instance.index)
        if [instance.index for instance in macros] != list(range(len(macros))):
            raise NetlistError("partition instances are not numbered from 0")
        # Bit T + C*p + c of the top's scan ports is chain c of partition p.
        for instance in macros:
            for index, chain in enumerate(macro_chains):
                bit = len(top_chains) + len(macro_chains) * instance.index + index
                chains.append({"label": f"p{instance.index}/{index}",
                               "in": f"scan_in[{bit}]", "out": f"scan_out[{bit}]",
                               "paths": [[instance.name, flop] for flop in chain["flops"]],
                               "flops": chain["flops"]})

    # Flop coverage
    for name, module in modules.items():
        flops = {instance.name: instance.cell for instance in module.instances
                 if is_scan_flop(instance.cell)}
        on_chains = [flop for chain in reports.get(name, []) for flop in chain["flops"]]
        if len(on_chains) != len(set(on_chains)):
            problems.append(f"{name}: a flop is listed on two chains")
        for flop in sorted(set(on_chains) - set(flops))[:5]:
            problems.append(f"{name}: chain flop {flop} is not a scan flop of the netlist")
        for flop in sorted(set(flops) - set(on_chains))[:5]:
            problems.append(f"{name}: scan flop {flop} is on no chain")
        print(f"{name}: {len(flops)} scan flops, {len(set(on_chains))} on chains")
    if any("is not a scan flop" in problem for problem in problems):
        raise NetlistError("the chain report does not match the netlist\n" + "\n".join(problems))

    # Simulation netlist
    kept = {}
    needed = {}
    if not arguments.full:
        for name, module in modules.items():
            if name != arguments.level:
                kept[name], needed[name] = prune(module, outputs, {})
        kept[arguments.level], _ = prune(top, outputs, needed)
    with open(work / "netlist.v", "w") as stream:
        stream.write("// Generated by scripts/scan_shift.py, do not edit\n")
        for name, module in modules.items():
            write_module(stream, module, kept.get(name))
            total = len(module.instances)
            count = total if arguments.full else len(kept[name])
            print(f"{name}: {count} of {total} cells simulated")

    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        raise NetlistError(f"{arguments.level} has no scan_in or scan_out port")
    scan_width = len(top.port_bits("scan_in"))
    if len(top.port_bits("scan_out")) != scan_width:
        raise NetlistError("scan_in and scan_out differ in width")
    ports = arguments.chain_count + (arguments.partition_count or 0) * (arguments.partition_chain_count or 0)
    if scan_width != ports:
        problems.append(f"{arguments.level}: {scan_width} scan ports, {ports} expected")
    for base, end in (("scan_in", "in"), ("scan_out", "out")):
        bits = sorted(port_index(chain[end], base) for chain in chains)
        if bits != list(range(scan_width)):
            missing = sorted(set(range(scan_width)) - set(bits))
            problems.append(f"{base} bits {missing} carry no chain" if missing else f"{base} bits are used twice")
            if max(bits) >= scan_width:
                raise NetlistError(f"a chain names {base}[{max(bits)}], beyond the port")
    longest = max(len(chain["flops"]) for chain in chains)
    print(f"{arguments.level}: {len(chains)} chains on {scan_width} scan ports, "
          f"longest {longest} flops ({arguments.chain_limit} allowed)")
    for chain in chains:
        if len(chain["flops"]) > arguments.chain_limit:
            problems.append(f"chain {chain['label']} holds {len(chain['flops'])} flops, "
                            f"{arguments.chain_limit} allowed")
    cycles = max(arguments.cycles or longest + longest // 4 + 2 * WINDOW, longest + WINDOW + SNAPSHOTS)
    generator = random.Random(SEED)
    with open(work / "stimulus.mem", "w") as stream:
        for _ in range(cycles):
            stream.write("".join(generator.choice("01") for _ in range(scan_width)) + "\n")
    write_bench(work / "bench.sv", top, chains, cycles, scan_width)
    (work / "chains.json").write_text(json.dumps({
        "level": arguments.level, "width": scan_width, "cycles": cycles, "problems": problems,
        "chains": [{key: chain[key] for key in ("label", "in", "out", "flops")} for chain in chains]}))
    return 0


# ----------------------------------------------------------------------------
# Judge
# ----------------------------------------------------------------------------
def judge(arguments):
    work = Path(arguments.work)
    plan = json.loads((work / "chains.json").read_text())
    width = plan["width"]
    cycles = plan["cycles"]
    stimulus = [line.strip() for line in (work / "stimulus.mem").read_text().splitlines()]
    outputs = []
    probes = {}
    done = False
    for number, line in enumerate((work / "shift.txt").read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["out"] and len(fields) == 2 and len(fields[1]) == width:
            outputs.append(fields[1])
        elif fields[:1] == ["probe"] and len(fields) in (3, 4) and fields[1].isdigit():
            probes.setdefault(fields[2], {})[int(fields[1])] = fields[3] if len(fields) == 4 else ""
        elif fields == ["done"]:
            done = True
        else:
            print(f"unparsed line {number} of the simulation trace: {line[:80]}")
            return 1
    if not done or len(outputs) != cycles:
        print(f"simulation trace incomplete: {len(outputs)} of {cycles} cycles")
        return 1

    # Bit b of a port string is character width-1-b.
    def column(rows, bit):
        return "".join(row[width - 1 - bit] for row in rows)

    sources = [column(stimulus, bit) for bit in range(width)]
    inverse = str.maketrans("01", "10")
    keys = {}
    for bit, source in enumerate(sources):
        for delay in range(0, cycles - WINDOW + 1):
            window = source[cycles - WINDOW - delay:cycles - delay]
            keys.setdefault(window, []).append((bit, delay, 0))
            keys.setdefault(window.translate(inverse), []).append((bit, delay, 1))

    def measure(observed):
        tail = observed[cycles - WINDOW:]
        if set(tail) - set("01"):
            return None, "unknown at scan_out after flush"
        if len(set(tail)) == 1:
            return None, f"stuck at {tail[0]}"
        for bit, delay, polarity in keys.get(tail, []):
            expected = sources[bit][:cycles - delay]
            if polarity:
                expected = expected.translate(inverse)
            if observed[delay:] == expected:
                return (bit, delay, polarity), ""
        return None, "no shifted copy of any scan input"

    status = 0
    header = f"{'chain':<8} {'scan_in':<13} {'scan_out':<13} {'expected':>8} {'measured':>8} {'polarity':<9} result"
    print(header)
    print("-" * len(header))
    for problem in plan["problems"]:
        print(problem)
        status = 1
    for chain in plan["chains"]:
        length = len(chain["flops"])
        in_bit = port_index(chain["in"], "scan_in")
        out_bit = port_index(chain["out"], "scan_out")
        found, reason = measure(column(outputs, out_bit))
        measured = "-"
        polarity = "-"
        if found:
            bit, delay, inverted = found
            measured = str(delay)
            polarity = "inverted" if inverted else "true"
            if bit != in_bit:
                reason = f"data comes from scan_in[{bit}]"
            elif delay != length:
                reason = f"length {delay}, report has {length}"
            elif inverted != length % 2:
                reason = f"polarity {polarity}, {length} flops give {'inverted' if length % 2 else 'true'}"

        # Before edge i the flop at position k holds the input of edge
        # i - 1 - k, inverted k + 1 times.
        snapshots = probes.get(chain["label"], {})
        if len(snapshots) != SNAPSHOTS or any(len(state) != length for state in snapshots.values()):
            reason = ", ".join(filter(None, [reason, "flop states missing from the trace"]))
        else:
            wrong = set()
            for cycle, state in snapshots.items():
                for position in range(length):
                    value = sources[in_bit][cycle - 1 - position]
                    if position % 2 == 0:
                        value = value.translate(inverse)
                    if state[position] != value:
                        wrong.add(position)
            if wrong:
                first = min(wrong)
                place = f"position {first} ({chain['flops'][first]})"
                if reason:
                    reason += f", first wrong flop at {place}"
                else:
                    reason = f"{len(wrong)} flops out of place, first at {place}"

        if reason:
            status = 1
        result = f"FAIL  {reason}" if reason else "PASS"
        print(f"{chain['label']:<8} {chain['in']:<13} {chain['out']:<13} {length:>8} {measured:>8} {polarity:<9} {result}")
    return status


def main():
    parser = argparse.ArgumentParser(description="Scan shift bench builder and chain judge")
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("prepare")
    build.add_argument("--level", required=True)
    build.add_argument("--netlist", required=True)
    build.add_argument("--chains", required=True)
    build.add_argument("--partition-netlist")
    build.add_argument("--partition-chains")
    build.add_argument("--model", action="append", default=[])
    build.add_argument("--work", required=True)
    build.add_argument("--cycles", type=int, default=0)
    build.add_argument("--full", action="store_true")
    build.add_argument("--chain-count", type=int, required=True)
    build.add_argument("--chain-limit", type=int, required=True)
    build.add_argument("--partition-count", type=int)
    build.add_argument("--partition-chain-count", type=int)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else judge(arguments)
    except (NetlistError, OSError, ValueError) as error:
        print(f"error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
