#!/usr/bin/env python3
"""Plan a functional ECO: which cones of the new netlist enter the routed database.

Reads the netlist synthesized from the frozen RTL, the one synthesized from the patched RTL, the
routed database's netlist and the cells' LEFs, and writes the plan as JSON for the ECO stage.
"""
import argparse
import gzip
import hashlib
import json
import os
import subprocess
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC|fakeram|alpm_partition)")
BUFFER = re.compile(r"^(BUF|HB\d)")


def function_of(master):
    # drive strength and threshold flavour leave the function as it is
    return re.sub(r"(x\d+(p\d+)?f?)?(_ASAP7_75t_[A-Z]+)?$", "", master)


def read_directions(lefs):
    directions = {}
    macro = pin = None
    for path in lefs:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_functions(libs):
    functions = {}
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = pin = None
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if found and cell and pin:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(function_of(cell), {})[pin] = expression
    return functions


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [bit.strip() for bit in text[1:-1].split(",")]
    return [text]


class Netlist:
    def __init__(self, path, directions):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = {}
        widths = {}
        with open(path) as source:
            text = source.read()
        body = text[text.index(");", text.index("module ")) + 2:]
        for kind, rng, names in re.findall(r"^\s*(input|output|wire)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if kind == "wire":
                    continue
                bits = [name]
                if rng:
                    high, low = map(int, rng[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
                widths[name] = rng
        # the routed netlist joins its scan outputs to their nets by assign, which the plan never reads
        for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            if target not in self.outputs:
                sys.exit(f"patch_plan: assign to {target} is not handled")
        pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, ports in pattern.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\s*\(([^()]*)\)", ports):
                bits = split_bits(net)
                if len(bits) == 1:
                    pins[pin] = bits[0].lstrip("\\").strip()
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit.lstrip("\\").strip()
            self.instances[name] = (master, pins)
            cell = directions.get(master)
            if cell is None:
                sys.exit(f"patch_plan: no LEF for {master}")
            for pin, net in pins.items():
                if not net:
                    continue
                direction = cell.get(pin, cell.get(pin.split("[")[0]))
                if direction is None:
                    sys.exit(f"patch_plan: no pin {pin} on {master}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.signatures = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def signature(self, net):
        # the net's value over random patterns of the registers' outputs and the ports
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current in self.inputs or current not in self.driver:
                self.signatures[current] = leaf_value("port:" + current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            if self.sequential(name):
                self.signatures[current] = leaf_value(f"reg:{name}/{pin}")
                stack.pop()
                continue
            master, pins = self.instances[name]
            inputs = {p: n for p, n in pins.items() if self.driver.get(n) != (name, p)}
            missing = [n for n in inputs.values() if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            expression = FUNCTIONS.get(function_of(master), {}).get(pin)
            if expression is None:
                sys.exit(f"patch_plan: no function for {master}/{pin}")
            values = {p: self.signatures[n] for p, n in inputs.items()}
            if expression.strip() in ("0", "1"):
                self.signatures[current] = MASK if expression.strip() == "1" else 0
            else:
                self.signatures[current] = eval(expression, {}, values) & MASK
            stack.pop()
        return self.signatures[net]


PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
FUNCTIONS = {}


def leaf_value(name):
    digest = b""
    counter = 0
    while len(digest) * 8 < PATTERNS:
        digest += hashlib.sha512(f"{name}:{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:PATTERNS // 8], "little")


def write_cones(netlist, path, module, extra_inputs=(), extra_outputs=(), probes=None):
    # the netlist's logic between its registers, with register pins as ports; with probes (port to
    # net), those nets alone are the outputs
    inputs, outputs, lines = set(), set(), []
    def wire(net):
        return module + "_n_" + re.sub(r"[^A-Za-z0-9_]", "_", net) + "_" + hashlib.sha1(net.encode()).hexdigest()[:8]
    for name, (master, pins) in sorted(netlist.instances.items()):
        cell = DIRECTIONS[master]
        if netlist.sequential(name):
            for pin, net in pins.items():
                if not net:
                    continue
                port = "p_" + hashlib.sha1(f"{name}/{pin}".encode()).hexdigest()[:16]
                if cell.get(pin) == "OUTPUT":
                    inputs.add(port)
                    lines.append(f"  assign {wire(net)} = {port};")
                elif probes is None:
                    outputs.add(port)
                    lines.append(f"  assign {port} = {wire(net)};")
                    NAMES[port] = (name, pin)
            continue
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in pins.items() if net)
        lines.append(f"  {master} {module}_c_{hashlib.sha1(name.encode()).hexdigest()[:16]} ({connections});")
    for port in netlist.inputs:
        name = "i_" + hashlib.sha1(port.encode()).hexdigest()[:16]
        inputs.add(name)
        lines.append(f"  assign {wire(port)} = {name};")
    for port in extra_inputs:
        inputs.add(port)
    for port, net in (probes or {}).items():
        outputs.add(port)
        lines.append(f"  assign {port} = {wire(net)};")
    for port in set(extra_outputs) - outputs:
        lines.append(f"  assign {port} = 1'b0;")
    outputs_written = set(outputs)
    outputs = outputs | set(extra_outputs)
    with open(path, "w") as out:
        ports = sorted(inputs) + sorted(outputs)
        out.write(f"module {module} ({', '.join(ports)});\n")
        for port in sorted(inputs):
            out.write(f"  input {port};\n")
        for port in sorted(outputs):
            out.write(f"  output {port};\n")
        nets = set(re.findall(r"\b(" + module + r"_n_[A-Za-z0-9_]+)", "\n".join(lines)))
        for net in sorted(nets):
            out.write(f"  wire {net};\n")
        out.write("\n".join(lines) + "\nendmodule\n")
    return outputs_written, inputs


NAMES = {}
DIRECTIONS = {}


def write_pair(frozen, patched, work, name, gold_probes=None, gate_probes=None):
    """Writes the logic between registers of both netlists as {name}_gold.v and {name}_gate.v, with
    the same ports: those of new or dropped registers join the other side, unread or tied low."""
    gold_path, gate_path = f"{work}/{name}_gold.v", f"{work}/{name}_gate.v"
    gold_ports, gold_inputs = write_cones(frozen, gold_path, "gold", probes=gold_probes)
    gate_ports, gate_inputs = write_cones(patched, gate_path, "gate", probes=gate_probes)
    write_cones(frozen, gold_path, "gold", gate_inputs - gold_inputs, gate_ports - gold_ports, probes=gold_probes)
    write_cones(patched, gate_path, "gate", gold_inputs - gate_inputs, gold_ports - gate_ports, probes=gate_probes)
    return gold_ports, gate_ports


def prove(work, name, libs, what):
    """Proves {name}_gold.v against {name}_gate.v output by output and returns the proof's log from
    its final status on; a run that fails or gives no status stops the plan."""
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in libs]
    script += [f"read_verilog {work}/{name}_gold.v", f"read_verilog {work}/{name}_gate.v",
               "proc", "flatten", "equiv_make gold gate miter", "hierarchy -top miter", "flatten",
               "equiv_simple", "equiv_status"]
    with open(f"{work}/{name}.ys", "w") as out:
        out.write("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", f"{work}/{name}.log", "-s", f"{work}/{name}.ys"],
                         capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"patch_plan: {what} failed, see {work}/{name}.log")
    report = open(f"{work}/{name}.log").read()
    if "$equiv cells in miter:" not in report:
        sys.exit(f"patch_plan: {work}/{name}.log has no equivalence status")
    return report


def unproven_ports(report):
    status = report[report.rindex("$equiv cells in miter:"):]
    return set(re.findall(r"Unproven \$equiv \S+ \\(\S+)_gold ", status))


def differing_pins(frozen, patched, libs, work):
    # register and gate inputs whose logic differs, by proof on the logic between registers
    os.makedirs(work, exist_ok=True)
    frozen_ports, patched_ports = write_pair(frozen, patched, work, "compare")
    report = prove(work, "compare", libs, "the logic comparison")
    unproven = unproven_ports(report)
    proven = int(re.search(r"Of those cells (\d+) are proven", report).group(1))
    common = frozen_ports & patched_ports
    differing = {NAMES[port] for port in common if port in unproven}
    print(f"patch_plan: {len(common)} register and gate inputs compared, {proven} equivalences proven, "
          f"{len(differing)} differ")
    return differing


def prove_reuse(frozen, patched, pairs, libs, work):
    """Proves each (patched net, routed net) pair equal on the logic between registers, and returns
    the pairs that are not proven. Random patterns only propose a pair: a term that is rarely 1, such
    as a wide AND, agrees with another on every pattern and must not be taken for it."""
    gold_probes = {f"r_{index}": frozen_net for index, (_, frozen_net) in enumerate(pairs)}
    gate_probes = {f"r_{index}": patched_net for index, (patched_net, _) in enumerate(pairs)}
    write_pair(frozen, patched, work, "reuse", gold_probes, gate_probes)
    report = prove(work, "reuse", libs, "the proof of reused nets")
    found = re.search(r"Found (\d+) \$equiv cells", report)
    if found is None or int(found.group(1)) != len(pairs):
        sys.exit(f"patch_plan: {work}/reuse.log compares {found.group(1) if found else 'no'} nets, not {len(pairs)}")
    return {pairs[int(port[2:])] for port in unproven_ports(report)}


def tcl(value):
    # a Tcl list or dict, each word braced so that brackets and dollars stay as written
    if isinstance(value, dict):
        return "{" + " ".join(tcl(key) + " " + tcl(item) for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    return "{" + str(value) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", default="stats_eco_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    FUNCTIONS.update(read_functions(args.lib))
    DIRECTIONS.update(directions)
    frozen = Netlist(args.frozen, directions)
    patched = Netlist(args.patched, directions)
    routed = Netlist(args.routed, directions)
    differing = differing_pins(frozen, patched, args.lib, args.work)

    # nets of the frozen netlist that the routed database still has, by function
    known = {}
    for net in frozen.driver:
        if net in routed.driver:
            known.setdefault(frozen.signature(net), net)
    for net in frozen.inputs:
        known.setdefault(frozen.signature(net), net)

    # A patched net that depends on a register or port that the routed top lacks cannot be one of
    # its nets, and is copied without a search for one.
    new_leaves = {}

    def has_new_leaf(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in new_leaves:
                stack.pop()
                continue
            driver = patched.driver.get(current)
            if current in patched.inputs or driver is None:
                new_leaves[current] = current not in frozen.inputs
                stack.pop()
                continue
            name, pin = driver
            if patched.sequential(name):
                new_leaves[current] = name not in routed.instances
                stack.pop()
                continue
            master, pins = patched.instances[name]
            inputs = [n for p, n in pins.items() if n and patched.driver.get(n) != (name, p)]
            missing = [n for n in inputs if n not in new_leaves]
            if missing:
                stack.extend(missing)
                continue
            new_leaves[current] = any(new_leaves[n] for n in inputs)
            stack.pop()
        return new_leaves[net]

    def build(rejected):
        new_instances = {}
        resolved = {}
        reused = {}

        def resolve(net):
            if net in resolved:
                return resolved[net]
            signature = patched.signature(net)
            driver = patched.driver.get(net)
            if net in patched.inputs:
                result = {"port": net}
            elif driver is None:
                sys.exit(f"patch_plan: {net} has no driver")
            elif patched.sequential(driver[0]):
                name, pin = driver
                if name in routed.instances:
                    result = {"pin": [name, pin]}
                else:
                    add_sequential(name)
                    result = {"new": net}
            elif signature in known and net not in rejected and not has_new_leaf(net):
                result = {"net": known[signature]}
                reused[net] = known[signature]
            elif BUFFER.match(function_of(patched.instances[patched.driver[net][0]][0])):
                name, pin = patched.driver[net]
                result = resolve([n for p, n in patched.instances[name][1].items() if p != pin][0])
            else:
                name, pin = patched.driver[net]
                result = {"new": net}
                resolved[net] = result
                master, pins = patched.instances[name]
                new_instances[name] = {"master": master, "pins": {}}
                for input_pin, input_net in pins.items():
                    if directions[master].get(input_pin) == "OUTPUT":
                        new_instances[name]["pins"][input_pin] = {"new": input_net}
                    else:
                        new_instances[name]["pins"][input_pin] = resolve(input_net)
            resolved[net] = result
            return result

        def add_sequential(name):
            if name in new_instances:
                return
            master, pins = patched.instances[name]
            new_instances[name] = {"master": master, "pins": {}, "sequential": True}
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    new_instances[name]["pins"][pin] = {"new": net}
                    resolved[net] = {"new": net}
            for pin, net in pins.items():
                if directions[master].get(pin) != "OUTPUT":
                    new_instances[name]["pins"][pin] = resolve(net)

        rewired = []
        for name, (master, pins) in sorted(patched.instances.items()):
            if not patched.sequential(name):
                continue
            if name not in routed.instances:
                add_sequential(name)
                continue
            frozen_pins = frozen.instances[name][1] if name in frozen.instances else {}
            for pin, net in sorted(pins.items()):
                if directions[master].get(pin) == "OUTPUT" or not net:
                    continue
                if pin in frozen_pins and (name, pin) not in differing:
                    continue
                rewired.append({"inst": name, "pin": pin, "net": resolve(net)})
        return new_instances, rewired, reused



    # Every reused net is proved equal to the patched net that it stands for. A pair that is not
    # proved is copied instead, and the plan is made again, until every reuse is proved.
    rejected = set()
    for attempt in range(1, 9):
        new_instances, rewired, reused = build(rejected)
        pairs = sorted(reused.items())
        failed = prove_reuse(frozen, patched, pairs, args.lib, args.work) if pairs else set()
        print(f"patch_plan: plan {attempt}: {len(pairs)} reused nets, {len(pairs) - len(failed)} proved equal, "
              f"{len(failed)} not")
        if not failed:
            break
        rejected |= {net for net, _ in failed}
    else:
        sys.exit("patch_plan: reused nets still unproved after 8 plans")

    for port in sorted(patched.outputs):
        if port in frozen.outputs and patched.signature(port) != frozen.signature(port):
            print(f"patch_plan: output port {port} differs")

    removed_registers = sorted(n for n in routed.instances if n in frozen.instances and frozen.sequential(n) and n not in patched.instances)
    plan = {"prefix": args.prefix, "instances": new_instances, "rewired": rewired, "removed_registers": removed_registers}
    with open(args.out, "w") as out:
        json.dump(plan, out, indent=1, sort_keys=True)
    with open(re.sub(r"\.json$", "", args.out) + ".tcl", "w") as out:
        out.write("set plan " + tcl(plan) + "\n")
    sequential = sum(1 for item in new_instances.values() if item.get("sequential"))
    print(f"patch_plan: {len(new_instances)} new instances ({sequential} sequential), "
          f"{len(rewired)} pins rewired, {len(removed_registers)} registers dropped")
    for item in rewired:
        print(f"patch_plan: rewire {item['inst']}/{item['pin']}")


if __name__ == "__main__":
    main()
