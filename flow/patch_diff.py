#!/usr/bin/env python3
"""Functional patch between two gate netlists of the same design"""

import argparse
import hashlib
import json
import os
import subprocess
import re
import sys

VECTOR_BITS = 1024
PROOF_CONE_LIMIT = 200
MASK = (1 << VECTOR_BITS) - 1
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dll|dlh|slgcp|lgcp)")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
CONSTANTS = {"1'h0": 0, "1'b0": 0, "1'h1": MASK, "1'b1": MASK}


def fail(message):
    print(f"patch_diff: {message}", file=sys.stderr)
    sys.exit(1)


# Cell functions and pin directions
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        bus_pins = {}
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'\b(cell|pin|bus|direction|function)\s*(?:\(\s*"?([^")]*)"?\s*\)|:\s*"?([^";]*)"?\s*;)', text):
            kind, name, value = match.group(1), match.group(2), match.group(3)
            if kind == "cell":
                cell = cells.setdefault(name.strip(), {"inputs": set(), "outputs": set(), "functions": {}})
            elif kind in ("pin", "bus") and cell is not None:
                pin = name.strip()
            elif kind == "direction" and cell is not None and pin is not None:
                (cell["outputs"] if value.strip() == "output" else cell["inputs"]).add(pin)
            elif kind == "function" and cell is not None and pin is not None:
                cell["functions"][pin] = value.strip()
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"([A-Za-z_]\w*)", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


# Flat netlist: instances with their pin connections
SIGNAL = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+")
TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[().,;=]")


def net_name(token):
    token = re.sub(r"\s+\[", "[", token.strip())
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = re.sub(r"\(\*.*?\*\)", "", statement, flags=re.S).strip()
        if not statement or statement.startswith(("wire", "input", "output")):
            continue
        tokens = TOKEN.findall(statement)
        if tokens[0] == "assign":
            aliases[net_name(tokens[1])] = net_name(tokens[3])
            continue
        master, name = tokens[0], net_name(tokens[1])
        pins = {}
        for match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", statement):
            pin, value = match.groups()
            if value.startswith("{"):
                bits = [net_name(bit) for bit in SIGNAL.findall(value)]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif value:
                pins[pin] = net_name(value)
        instances[name] = (master, pins)
    return instances, aliases


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Netlist:
    def __init__(self, path, cells):
        self.instances, aliases = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                fail(f"no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in cells[master]["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.aliases = aliases

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in self.driver and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def is_state(self, master):
        return SEQUENTIAL.match(master) or self.cells[master]["functions"] == {} or master.startswith("RM_")

    # Name of the signal that a source net carries, the same in both netlists
    def source_key(self, net):
        net = self.resolve(net)
        if net in CONSTANTS:
            return f"const:{net}"
        if net not in self.driver:
            return f"port:{net}"
        instance, pin = self.driver[net]
        master = self.instances[instance][0]
        if self.is_state(master):
            return f"state:{register_name(instance)}/{pin}"
        return None


def random_vector(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < VECTOR_BITS:
        digest += hashlib.sha256(f"{key}:{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:VECTOR_BITS // 8], "little")


def simulate(netlist, functions):
    values = {}

    def value(net):
        net = netlist.resolve(net)
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = netlist.source_key(current)
            if key is not None:
                values[current] = CONSTANTS[current] if key.startswith("const:") else random_vector(key)
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            master, pins = netlist.instances[instance]
            missing = [netlist.resolve(pins[p]) for p in netlist.cells[master]["inputs"] if p in pins
                       and netlist.resolve(pins[p]) not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: values[netlist.resolve(pins[p])] for p in netlist.cells[master]["inputs"] if p in pins}
            values[current] = eval(functions[(master, pin)], {}, {"v": inputs}) & MASK
            stack.pop()
        return values[net]

    return value


def endpoints(netlist, ports):
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if netlist.is_state(master):
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in netlist.cells[master]["inputs"]:
                    points[f"state:{register_name(name)}/{pin}"] = net
    for port in ports:
        points[f"output:{port}"] = port
    return points


def output_ports(path):
    with open(path) as handle:
        text = handle.read()
    ports = []
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?([\w$\\.]+)\s*;", text, re.M):
        high, low, name = match.groups()
        if high is None:
            ports.append(name)
        else:
            ports.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
    return ports


# Gates of the new netlist behind the changed endpoints, buffers read as wires
def cone(netlist, nets):
    gates = {}
    stack = [netlist.resolve(net) for net in nets]
    while stack:
        net = stack.pop()
        if netlist.source_key(net) is not None:
            continue
        instance, pin = netlist.driver[net]
        if instance in gates:
            continue
        master, pins = netlist.instances[instance]
        gates[instance] = (master, pins)
        stack.extend(netlist.resolve(pins[p]) for p in netlist.cells[master]["inputs"] if p in pins)
    return gates


def through_buffers_any(netlist, net):
    net = netlist.resolve(net)
    while net in netlist.driver:
        instance, _ = netlist.driver[net]
        master, pins = netlist.instances[instance]
        if not BUFFER.match(master):
            break
        net = netlist.resolve(pins["A"])
    return net


def common_prefix(first, second):
    length = 0
    while length < min(len(first), len(second)) and first[length] == second[length]:
        length += 1
    return first[:length]


def cone_size(netlist, net):
    return sum(1 for master, _ in cone(netlist, [net]).values() if not BUFFER.match(master))


# Structure of each net's cone, buffers read as wires and the inputs of
# symmetric gates in any order. Equal structure means equal function.
SYMMETRIC = re.compile(r"^sg13g2_(nand|nor|and|or|xor|xnor)\d")
GROUPED = re.compile(r"^sg13g2_[ao]\d")


def structure(netlist):
    memo = {}

    def value(net):
        net = netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = netlist.source_key(current)
            if key is not None:
                memo[current] = key
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            master, pins = netlist.instances[instance]
            inputs = [p for p in netlist.cells[master]["inputs"] if p in pins]
            missing = [netlist.resolve(pins[p]) for p in inputs if netlist.resolve(pins[p]) not in memo]
            if missing:
                stack.extend(missing)
                continue
            if BUFFER.match(master):
                memo[current] = memo[netlist.resolve(pins["A"])]
            else:
                def kind(p):
                    if SYMMETRIC.match(master):
                        return ""
                    return re.sub(r"\d+$", "", p) if GROUPED.match(master) else p
                items = sorted((kind(p), memo[netlist.resolve(pins[p])]) for p in inputs)
                memo[current] = hashlib.sha1(repr((re.sub(r"_\d+$", "", master), pin, items)).encode()).hexdigest()
            stack.pop()
        return memo[net]

    return value


# Netlist for the proof: every net but the sources renamed apart, and each
# endpoint named alike in both designs
def escape(name):
    return "\\" + name + " "


def write_proof_netlist(netlist, points, inputs, path, module, prefix):
    names = {}

    def name(net):
        net = netlist.resolve(net)
        if net in CONSTANTS:
            return net
        if net not in names:
            key = netlist.source_key(net)
            names[net] = escape("source:" + key) if key is not None else escape(f"{prefix}{len(names)}")
        return names[net]

    lines = []
    for instance, (master, pins) in netlist.instances.items():
        if netlist.is_state(master):
            continue
        args = ", ".join(f".{pin}({name(net)})" for pin, net in pins.items())
        lines.append(f"  {master} {escape(prefix + 'cell' + str(len(lines)))} ({args});")
    endpoints = []
    for key, net in sorted(points.items()):
        alias = escape("endpoint:" + key)
        endpoints.append(alias)
        lines.append(f"  assign {alias} = {name(net)};")
    ports = [escape("source:" + key) for key in sorted(inputs)]
    wires = sorted(set(names.values()) - set(ports))
    with open(path, "w") as handle:
        handle.write(f"module {module} ({', '.join(ports + endpoints)});\n")
        for port in ports:
            handle.write(f"  input {port};\n")
        for wire in endpoints:
            handle.write(f"  output {wire};\n")
        for wire in wires:
            handle.write(f"  wire {wire};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")


# Prove each endpoint's combinational function of the sources, which are
# the same inputs in both designs
def prove_endpoints(old, new, old_points, new_points, liberty, work):
    inputs = set()
    for netlist, points in ((old, old_points), (new, new_points)):
        for gate in cone(netlist, list(points.values())).values():
            for pin, net in gate[1].items():
                net = netlist.resolve(net)
                if netlist.source_key(net) is not None and net not in CONSTANTS:
                    inputs.add(netlist.source_key(net))
        for net in points.values():
            net = netlist.resolve(net)
            if netlist.source_key(net) is not None and net not in CONSTANTS:
                inputs.add(netlist.source_key(net))
    write_proof_netlist(old, old_points, inputs, f"{work}/proof_old.v", "gold", "old_internal_")
    write_proof_netlist(new, new_points, inputs, f"{work}/proof_new.v", "gate", "new_internal_")
    script = [f"read_liberty -ignore_miss_func {liberty[0]}",
              f"read_verilog {work}/proof_old.v", f"read_verilog {work}/proof_new.v",
              "flatten gold gate", "opt_clean",
              "equiv_make gold gate equiv", "hierarchy -top equiv",
              "equiv_simple", "equiv_status"]
    with open(f"{work}/proof.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/proof.log", f"{work}/proof.ys"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        fail(f"yosys failed, see {work}/proof.log: {result.stderr.strip()[-300:]}")
    unproven = set()
    summary = False
    with open(f"{work}/proof.log") as handle:
        for line in handle:
            match = re.search(r"Unproven \$equiv .*\\endpoint:(\S+)_gold ", line)
            if match:
                unproven.add(match.group(1))
            if re.search(r"Found \d+ \$equiv cells", line):
                summary = True
    if not summary:
        fail(f"no equivalence summary in {work}/proof.log")
    return sorted(key for key in old_points if key in unproven)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("patch")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    functions = {}
    for master, cell in cells.items():
        for pin, text in cell["functions"].items():
            functions[(master, pin)] = compile_function(text)

    print(f"patch_diff: reading {args.old} and {args.new}")
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    old_value = simulate(old, functions)
    new_value = simulate(new, functions)
    old_points = endpoints(old, output_ports(args.old))
    new_points = endpoints(new, output_ports(args.new))

    # Compare each endpoint's function of the registers, ports and macro
    # outputs. Equal cone structure settles most of them. Of the rest, those
    # that differ under random vectors have changed, and those with small
    # cones go to a proof in Yosys, since a change behind a wide condition
    # can escape the vectors. Large cones, restructured arithmetic where a
    # proof would take hours, rest on the vectors, and sign-off's equivalence
    # check of the patched layout against the new netlist covers them.
    old_structure = structure(old)
    new_structure = structure(new)
    shared = sorted(set(old_points) & set(new_points))
    restructured = [key for key in shared if old_structure(old_points[key]) != new_structure(new_points[key])]
    simulated = [key for key in restructured if old_value(old_points[key]) != new_value(new_points[key])]
    to_prove = [key for key in restructured if key not in simulated
                and cone_size(new, new_points[key]) <= PROOF_CONE_LIMIT]
    work = os.path.dirname(os.path.abspath(args.patch))
    unproven = prove_endpoints(old, new, {k: old_points[k] for k in to_prove},
                               {k: new_points[k] for k in to_prove}, args.liberty, work) if to_prove else []
    changed = sorted(simulated + unproven)
    print(f"patch_diff: {len(shared) - len(restructured)} endpoints of equal structure, {len(restructured)} restructured: "
          f"{len(simulated)} differ under random vectors, {len(to_prove)} with cones of at most {PROOF_CONE_LIMIT} gates "
          f"sent to the proof ({len(unproven)} not proved equal), "
          f"{len(restructured) - len(simulated) - len(to_prove)} larger cones equal under the vectors")
    added = sorted(set(new_points) - set(old_points))
    removed = sorted(set(old_points) - set(new_points))
    print(f"patch_diff: {len(old_points)} endpoints before, {len(new_points)} after, "
          f"{len(changed)} changed, {len(added)} added, {len(removed)} removed")
    for key in changed:
        print(f"  changed {key}")
    for key in added:
        print(f"  added   {key}")
    for key in removed:
        print(f"  removed {key}")

    # Registers that are new, with their masters and the nets of every pin
    new_registers = {}
    old_registers = {register_name(name) for name, (master, _) in old.instances.items() if old.is_state(master)}
    for name, (master, pins) in new.instances.items():
        if new.is_state(master) and register_name(name) not in old_registers:
            new_registers[register_name(name)] = {"instance": name, "master": master,
                                                  "pins": {p: new.resolve(n) for p, n in pins.items()}}
    new_state = {register_name(n): (m, p) for n, (m, p) in new.instances.items() if new.is_state(m)}
    removed_registers = sorted(old_registers - {register_name(n) for n, (m, _) in new.instances.items() if new.is_state(m)})

    # Take the clock and reset of a new register from an old register on the
    # same net, so that it joins the built clock tree and reset buffers
    # rather than a copy of their roots
    shared_pins = {}
    for register, entry in new_registers.items():
        for pin in ("CLK", "RESET_B"):
            net = through_buffers_any(new, entry["pins"][pin])
            siblings = [name for name in old_registers
                        if name in new_state and pin in new_state[name][1]
                        and through_buffers_any(new, new_state[name][1][pin]) == net]
            if not siblings:
                fail(f"no register shares the {pin} net of {register}")
            sibling = max(siblings, key=lambda name: (len(common_prefix(name, register)), name))
            shared_pins[f"state:{register}/{pin}"] = f"pin:{sibling}/{pin}"
    data_points = [key for key in changed + added if key not in shared_pins]

    # Gates behind every changed or added endpoint
    targets = [new_points[key] for key in data_points]
    gates = cone(new, targets)
    buffers = [name for name, (master, _) in gates.items() if BUFFER.match(master)]

    # Follow buffers to the net that they repeat
    def through_buffers(net):
        net = new.resolve(net)
        while net in new.driver and new.driver[net][0] in gates and BUFFER.match(gates[new.driver[net][0]][0]):
            net = new.resolve(gates[new.driver[net][0]][1]["A"])
        return net

    def patch_net(net):
        net = through_buffers(net)
        key = new.source_key(net)
        return key if key is not None else f"net:{net}"

    patch_gates = []
    for name in sorted(gates):
        master, pins = gates[name]
        if BUFFER.match(master):
            continue
        patch_gates.append({"name": name, "master": master,
                            "pins": {pin: patch_net(net) for pin, net in sorted(pins.items())}})
    connections = []
    for key, sibling in sorted(shared_pins.items()):
        register, pin = key[len("state:"):].rsplit("/", 1)
        connections.append({"register": register, "pin": pin, "net": sibling})
    for key in data_points:
        if key.startswith("state:"):
            register, pin = key[len("state:"):].rsplit("/", 1)
            connections.append({"register": register, "pin": pin, "net": patch_net(new_points[key])})
        else:
            connections.append({"port": key[len("output:"):], "net": patch_net(new_points[key])})
    patch = {
        "old": args.old, "new": args.new, "vector_bits": VECTOR_BITS,
        "changed": changed, "added": added, "removed": removed,
        "new_registers": new_registers, "removed_registers": removed_registers,
        "gates": patch_gates, "connections": connections,
    }
    with open(args.patch, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    print(f"patch_diff: {len(patch_gates)} gates ({len(buffers)} buffers left out), "
          f"{len(new_registers)} new registers, {len(removed_registers)} removed, written to {args.patch}")


if __name__ == "__main__":
    main()
