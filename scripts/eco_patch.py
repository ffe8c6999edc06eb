#!/usr/bin/env python3
"""Write the netlist edits of the functional ECO as a Tcl script for the routed base database.

New registers of the patched netlist are added with their fan-in cones, which are copied gate by gate until
they reach a register, a port or a tie of the base.  The clip unit's selection stage is patched by hand: the
floor decision selects a wired shift of the registered product T u in front of the existing rounding and
subtraction logic, and widens the region decision that enables it.
"""

import argparse
import math
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

FANOUT_LIMIT = 8
# parts of the signature: a depth of k ORs (k > 0) or ANDs (k < 0) k more random words into the first
SEGMENTS = [(0, 2048)] + [(sign * depth, 512) for depth in (1, 3, 5, 7, 9) for sign in (1, -1)]
WIDTH = sum(width for _, width in SEGMENTS)
MASK = (1 << WIDTH) - 1
HELD_LOW = {"scan_en", "test_mode"}
CONE_LIMIT = 4000
PROVE_CONE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools", "prove_cone.sh")
SCAN_TWIN = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
             "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
BUFFER = re.compile(r"sg13g2_buf_\d+$")
TIE = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_liberty(paths):
    """output pins, their functions as Python expressions, and register cells of each library cell"""
    outputs = defaultdict(set)
    functions = defaultdict(dict)
    registers = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if cell and pin and match:
                    text = match.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
                    functions[cell][pin] = text
                if cell and re.match(r"\s*ff\s*\(", line):
                    registers.add(cell)
    return outputs, functions, registers


def read_netlist(path):
    """instances as {name: (cell, {pin: net})} and the top's ports"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = set()
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        width = match.group(2)
        for name in match.group(3).split(","):
            name = plain(name)
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
            pins[pin.group(1)] = plain(pin.group(2))
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances, ports


def read_def_positions(path):
    positions = {}
    sizes = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    positions[plain(match.group(1))] = (int(match.group(4)) / 1000.0, int(match.group(5)) / 1000.0)
    return positions


class Netlist:
    """drivers and loads of a parsed netlist"""

    def __init__(self, instances, ports, outputs):
        self.instances = instances
        self.ports = ports
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(cell, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


class Patch:
    def __init__(self, arguments):
        self.outputs, self.functions, self.register_cells = read_liberty(arguments.liberty)
        base_synth, _ = read_netlist(arguments.base_synth)
        instances, ports = read_netlist(arguments.eco_synth)
        self.eco = Netlist(instances, ports, self.outputs)
        instances, ports = read_netlist(arguments.base_final)
        self.base = Netlist(instances, ports, self.outputs)
        self.positions = read_def_positions(arguments.base_def)
        self.chains = [line.split() for line in open(arguments.chains) if not line.startswith("#")]

        base_registers = {n for n, (c, _) in base_synth.items() if c in self.register_cells}
        eco_registers = {n for n, (c, _) in self.eco.instances.items() if c in self.register_cells}
        lost = base_registers - eco_registers
        if lost:
            sys.exit(f"eco_patch: the patched netlist lacks {len(lost)} base registers, such as {sorted(lost)[:3]}")
        self.new_registers = sorted(eco_registers - base_registers)
        missing = [n for n in base_registers if n not in self.base.instances]
        if missing:
            sys.exit(f"eco_patch: the base layout lacks {len(missing)} registers, such as {missing[:3]}")

        self.rng = random.Random(1)
        self.random = {}
        self.work = tempfile.mkdtemp(prefix="eco_patch_")
        self.proofs = defaultdict(int)
        self.tie_nets = set()
        self.check_rng = random.Random(2)
        self.check_random = {}
        self.check_eco = {}
        self.check_base = {}
        self.eco_signatures = {}
        self.patched_registers = [f"u_clip_unit.u_lane{lane}.{name}" for lane in (0, 1)
                                  for name in [f"scaled_{c}[{bit}]$_DFFE_PP_" for c in "iq" for bit in range(14, 30)]
                                  + ["region_delay[11]$_DFFE_PP_"]]
        self.index_base()
        self.commands = []
        self.memo = {}
        self.cells = {}
        self.nets = {}
        self.added_loads = defaultdict(int)
        self.count = 0
        self.report = []

    # signatures: each net's value over the same random states of registers, macros and ports in both netlists,
    # so that a patched net can reuse a base net that computes the same function
    def source_value(self, key):
        """random bits, even in the first part and ever more biased towards 0 or 1 in the parts after it"""
        if key not in self.random:
            value = 0
            offset = 0
            for depth, width in SEGMENTS:
                bits = self.rng.getrandbits(width)
                for _ in range(abs(depth)):
                    other = self.rng.getrandbits(width)
                    bits = bits | other if depth > 0 else bits & other
                value |= bits << offset
                offset += width
            self.random[key] = value
        return self.random[key]

    def signature(self, netlist, net, cache):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                cache[current] = 0 if current in HELD_LOW else self.source_value(("port", current))
                stack.pop()
                continue
            instance, pin = driver
            cell, pins = netlist.instances[instance]
            if cell in self.register_cells:
                value = self.source_value(("register", instance))
                cache[current] = (~value & MASK) if pin.endswith("N") else value
                stack.pop()
                continue
            function = self.functions.get(cell, {}).get(pin)
            if function is None or cell.startswith("RM_") or cell.startswith("sg13g2_slgcp"):
                cache[current] = self.source_value(("pin", instance, pin))
                stack.pop()
                continue
            inputs = [pins[name] for name in re.findall(r"[A-Za-z_]\w*", function) if name in pins]
            waiting = [name for name in inputs if name not in cache]
            if waiting:
                stack.extend(waiting)
                continue
            names = {name: cache[pins[name]] for name in re.findall(r"[A-Za-z_]\w*", function) if name in pins}
            cache[current] = eval(function, {}, names) & MASK if function not in ("0", "1") else \
                (MASK if function == "1" else 0)
            stack.pop()
        return cache[net]

    def index_base(self):
        changed = set()
        for register in self.patched_registers:
            changed.update(self.equivalents(self.base.instances[register][1]["Q"])[1:])
        self.base_signatures = {}
        self.by_signature = defaultdict(list)
        for net, (instance, pin) in self.base.driver.items():
            cell = self.base.instances[instance][0]
            if instance.startswith("clkbuf") or cell.startswith("sg13g2_slgcp") or net in changed:
                continue
            value = self.signature(self.base, net, self.base_signatures)
            if value not in (0, MASK):
                self.by_signature[value].append(net)

    def matched(self, net):
        value = self.signature(self.eco, net, self.eco_signatures)
        for inverted, key in ((False, value), (True, ~value & MASK)):
            for candidate in self.by_signature.get(key, ()):
                if self.confirmed(net, candidate, inverted):
                    return ("signal", candidate), inverted
        return None, False

    def cone(self, netlist, net):
        """the logic behind a net down to registers, macros and ports"""
        sources = {}
        gates = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > CONE_LIMIT:
                return None
            driver = netlist.driver.get(current)
            if driver is None:
                sources[current] = "0" if current in HELD_LOW else f"port:{current}"
                continue
            instance, pin = driver
            cell, pins = netlist.instances[instance]
            function = self.functions.get(cell, {}).get(pin)
            if cell in self.register_cells:
                sources[current] = f"register:{instance}" + ("!" if pin.endswith("N") else "")
            elif function is None or cell.startswith("RM_") or cell.startswith("sg13g2_slgcp"):
                sources[current] = f"pin:{instance}:{pin}"
            else:
                names = sorted({name for name in re.findall(r"[A-Za-z_]\w*", function) if name in pins})
                gates.append((current, function, [(name, pins[name]) for name in names]))
                pending.extend(pins[name] for name in names)
        return net, sources, gates, seen

    def write_verilog(self, cone, inputs, path, inverted):
        """the cone as a combinational module with the sources' names as inputs"""
        net, sources, gates, seen = cone
        code = {name: f"s{index}" for index, name in enumerate(inputs)}
        alias = {current: f"n{index}" for index, current in enumerate(sorted(seen))}
        lines = ["module cone (", ",\n".join(f"  input {code[name]}" for name in inputs) + ",", "  output result", ");"]
        lines += [f"  wire {alias[current]};" for current in sorted(seen)]
        for current, value in sources.items():
            if value == "0":
                lines.append(f"  assign {alias[current]} = 1'b0;")
            elif value.endswith("!"):
                lines.append(f"  assign {alias[current]} = ~{code[value[:-1]]};")
            else:
                lines.append(f"  assign {alias[current]} = {code[value]};")
        for current, function, inputs_of in gates:
            if function in ("0", "1"):
                lines.append(f"  assign {alias[current]} = 1'b{function};")
                continue
            names = dict(inputs_of)
            expression = re.sub(r"[A-Za-z_]\w*", lambda match: alias[names[match.group(0)]], function)
            lines.append(f"  assign {alias[current]} = {expression};")
        lines.append(f"  assign result = {'~' if inverted else ''}{alias[net]};")
        lines.append("endmodule")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def proved(self, net, candidate, inverted):
        """a match that the equivalence checker proves over the registers, macros and ports of both cones"""
        eco = self.cone(self.eco, net)
        base = self.cone(self.base, candidate)
        if eco is None or base is None:
            return False
        inputs = sorted({value.rstrip("!") for cone in (eco, base) for value in cone[1].values() if value != "0"})
        os.makedirs(f"{self.work}/in", exist_ok=True)
        self.write_verilog(eco, inputs, f"{self.work}/in/eco.v", False)
        self.write_verilog(base, inputs, f"{self.work}/in/base.v", inverted)
        status = subprocess.run([PROVE_CONE, self.work]).returncode
        if status not in (0, 1):
            sys.exit(f"eco_patch: no answer from the equivalence check of {net} against {candidate} (status {status}), "
                     f"see {self.work}/prove.log")
        return status == 0

    def confirmed(self, net, candidate, inverted):
        """a match holds again over signatures of another seed, and is proved"""
        if not self.confirmed_by_signature(net, candidate, inverted):
            return False
        result = self.proved(net, candidate, inverted)
        self.proofs[result] += 1
        return result

    def confirmed_by_signature(self, net, candidate, inverted):
        """a match holds again over signatures of another seed"""
        first = (self.rng, self.random)
        self.rng, self.random = self.check_rng, self.check_random
        try:
            eco = self.signature(self.eco, net, self.check_eco)
            base = self.signature(self.base, candidate, self.check_base)
        finally:
            self.check_rng, self.check_random = self.rng, self.random
            self.rng, self.random = first
        return eco == ((~base & MASK) if inverted else base)

    # base nets: a net and the nets that plain buffers copy it to
    def equivalents(self, net):
        found = [net]
        for item in found:
            for instance, _ in self.base.loads.get(item, ()):
                cell, pins = self.base.instances[instance]
                if BUFFER.match(cell) and not instance.startswith("clkbuf"):
                    found.append(pins["X"])
        return found

    def base_position(self, instance):
        return self.positions.get(instance)

    def net_anchor(self, net):
        driver = self.base.driver.get(net)
        if driver:
            return self.base_position(driver[0])
        return None

    # a reference to a base net in the script, by its driver's pin or its port
    def base_reference(self, net):
        driver = self.base.driver.get(net)
        if driver:
            return f"[eco_net_of {{{driver[0]}}} {driver[1]}]"
        if net in self.base.ports:
            return f"[eco_port_net {{{net}}}]"
        sys.exit(f"eco_patch: base net {net} has no driver and is no port")

    def choose_base(self, net, position):
        """the copy of a base signal with room for one more load, nearest the load"""
        best = None
        for candidate in self.equivalents(net):
            loads = len(self.base.loads.get(candidate, ())) + self.added_loads[candidate]
            if loads >= FANOUT_LIMIT:
                continue
            anchor = self.net_anchor(candidate) or position
            distance = math.dist(anchor, position) if anchor and position else 0.0
            if best is None or distance < best[0]:
                best = (distance, candidate)
        chosen = best[1] if best else net
        self.added_loads[chosen] += 1
        return ("base", chosen)

    # the patched netlist's net as seen from the base: a base signal, a new register's output or a copied gate's
    def map_net(self, net):
        if net in self.memo:
            return self.memo[net]
        driver = self.eco.driver.get(net)
        if driver is None:
            if net in self.eco.ports and net in self.base.ports:
                result = ("signal", net)
            else:
                sys.exit(f"eco_patch: patched net {net} has no driver")
        else:
            instance, pin = driver
            cell, pins = self.eco.instances[instance]
            if cell in self.register_cells:
                if instance in self.new_registers:
                    result = ("new", self.register_net(instance))
                else:
                    result = ("signal", self.base.instances[instance][1][pin])
            elif BUFFER.match(cell):
                result = self.map_net(pins["A"])
            elif cell in TIE:
                # every constant gets a tie cell of its own beside its load, since the base's tie nets run far
                self.count += 1
                name = self.new_cell(f"eco_{self.count}", cell)
                output = self.new_net()
                self.cells[name]["pins"][TIE[cell]] = ("new", output)
                self.cells[name]["output"] = output
                self.nets[output]["driver"] = (name, TIE[cell])
                self.tie_nets.add(output)
                return ("new", output)
            else:
                match, inverted = self.matched(net)
                if match and not inverted:
                    result = match
                elif match:
                    self.count += 1
                    name = self.new_cell(f"eco_{self.count}", "sg13g2_inv_1")
                    self.cells[name]["pins"]["A"] = match
                    output = self.new_net()
                    self.cells[name]["pins"]["Y"] = ("new", output)
                    self.cells[name]["output"] = output
                    self.nets[output]["driver"] = (name, "Y")
                    result = ("new", output)
                else:
                    result = ("new", self.copy_gate(instance))
        if result[1] not in self.tie_nets:
            self.memo[net] = result
        return result

    def new_net(self, name=None):
        self.count += 1
        name = name or f"eco_net_{self.count}"
        self.nets[name] = {"driver": None, "loads": []}
        return name

    def new_cell(self, name, master):
        self.cells[name] = {"master": master, "pins": {}, "position": None}
        return name

    def copy_gate(self, instance):
        cell, pins = self.eco.instances[instance]
        self.count += 1
        name = self.new_cell(f"eco_{self.count}", cell)
        for pin, net in pins.items():
            if pin in self.outputs[cell]:
                continue
            self.cells[name]["pins"][pin] = self.map_net(net)
        output = self.new_net()
        pin = next(p for p in pins if p in self.outputs[cell])
        self.cells[name]["pins"][pin] = ("new", output)
        self.cells[name]["output"] = output
        self.nets[output]["driver"] = (name, pin)
        return output

    def register_net(self, register):
        cell, pins = self.eco.instances[register]
        net = pins["Q"]
        if net not in self.nets:
            self.new_net(net)
            self.nets[net]["driver"] = (register, "Q")
        return net

    def add_register(self, register):
        cell, pins = self.eco.instances[register]
        if cell not in SCAN_TWIN:
            sys.exit(f"eco_patch: no scan twin for {cell} ({register})")
        self.new_cell(register, SCAN_TWIN[cell])
        self.cells[register]["pins"]["Q"] = ("new", self.register_net(register))
        self.cells[register]["output"] = self.register_net(register)
        self.cells[register]["pins"]["D"] = self.map_net(pins["D"])
        self.cells[register]["pins"]["RESET_B"] = self.map_net(pins["RESET_B"])
        self.cells[register]["clock_net"] = pins["CLK"]

    # the clip unit's selection: scaled'[k] = floor ? scaled[k + 3] : scaled[k], scaled'[14] = floor ? scaled[17],
    # so the existing (scaled' + 2^14) >> 15 gives (scaled + 2^17) >> 18 under the floor decision
    def clip_selection(self, lane):
        prefix = f"u_clip_unit.u_lane{lane}"
        floor = self.register_net(f"{prefix}.floor_delay[11]$_DFFE_PP_")
        for component in ("i", "q"):
            for bit in range(14, 30):
                source = 17 if bit == 14 else min(bit + 3, 30)
                register = f"{prefix}.scaled_{component}[{bit}]$_DFFE_PP_"
                shifted = f"{prefix}.scaled_{component}[{source}]$_DFFE_PP_"
                self.insert_after(register, "sg13g2_mux2_1", "A0",
                                  {"A1": ("base", self.base.instances[shifted][1]["Q"]), "S": ("new", floor)}, "X")
        self.insert_after(f"{prefix}.region_delay[11]$_DFFE_PP_", "sg13g2_or2_1", "A", {"B": ("new", floor)}, "X")

    def reached(self, instance):
        """registers and macros that a cell's output reaches through logic"""
        found = set()
        pending = [instance]
        seen = set()
        while pending:
            current = pending.pop()
            cell, pins = self.base.instances[current]
            if current != instance and (cell in self.register_cells or cell.startswith("RM_")):
                found.add(current)
                continue
            for pin, net in pins.items():
                if pin not in self.outputs.get(cell, ()):
                    continue
                for load, _ in self.base.loads.get(net, ()):
                    if load not in seen:
                        seen.add(load)
                        pending.append(load)
        return found

    def feeds_only(self, instance, prefix):
        reached = self.reached(instance)
        return bool(reached) and all(name.startswith(prefix) for name in reached)

    def insert_after(self, register, master, through, others, output_pin):
        """a gate between a base register's output and the selection logic that it feeds; the register's own
        enable path and the scan path keep the register"""
        noise = register.rsplit(".", 1)[0] + ".noise["
        net = self.base.instances[register][1]["Q"]
        self.count += 1
        name = self.new_cell(f"eco_{self.count}", master)
        self.cells[name]["pins"][through] = ("base", net)
        self.cells[name]["pins"].update(others)
        output = self.new_net()
        self.cells[name]["pins"][output_pin] = ("new", output)
        self.cells[name]["output"] = output
        self.nets[output]["driver"] = (name, output_pin)
        moved = [(i, p) for i, p in self.base.loads[net] if p != "SCD" and self.feeds_only(i, noise)]
        kept = [(i, p) for i, p in self.base.loads[net] if p != "SCD" and (i, p) not in moved]
        for instance, _ in kept:
            if any(n.startswith(noise) for n in self.reached(instance)):
                sys.exit(f"eco_patch: {instance} feeds the noise registers and others too")
        self.cells[name]["moved"] = moved
        self.added_loads[net] -= len(moved)

    # places: each new cell at the mean of what it connects to, base cells fixed
    def anchors(self, name):
        points = []
        for pin, (kind, net) in self.cells[name]["pins"].items():
            if kind in ("signal", "base"):
                anchor = self.net_anchor(net)
                if anchor:
                    points.append(anchor)
            else:
                driver = self.nets[net]["driver"]
                if driver and driver[0] != name and self.cells[driver[0]]["position"]:
                    points.append(self.cells[driver[0]]["position"])
        points.extend(self.siblings(name))
        for instance, _ in self.cells[name].get("moved", ()):
            if self.base_position(instance):
                points.append(self.base_position(instance))
        for other, data in self.cells.items():
            if other == name or not data["position"]:
                continue
            for kind, net in data["pins"].values():
                if kind == "new" and self.nets[net]["driver"] and self.nets[net]["driver"][0] == name:
                    points.append(data["position"])
        return points

    def siblings(self, name):
        """a new register stands with the base registers of its name, if it has any"""
        if name not in self.new_registers:
            return []
        if not hasattr(self, "stems"):
            self.stems = defaultdict(list)
            for instance in self.base.instances:
                position = self.base_position(instance)
                if position and self.base.instances[instance][0] in self.register_cells:
                    self.stems[re.sub(r"\[.*", "", instance)].append(position)
        found = self.stems.get(re.sub(r"\[.*", "", name), [])
        if not found:
            return []
        centre = (sum(p[0] for p in found) / len(found), sum(p[1] for p in found) / len(found))
        return [centre] * 4

    def place(self, keep=()):
        for _ in range(30):
            for name in self.cells:
                if name in keep:
                    continue
                points = self.anchors(name)
                if points:
                    self.cells[name]["position"] = (sum(p[0] for p in points) / len(points),
                                                    sum(p[1] for p in points) / len(points))
        for name, data in self.cells.items():
            if not data["position"]:
                sys.exit(f"eco_patch: no place for {name}")

    # clock: a leaf of the tree that clocks the register's neighbours in the patched netlist
    def clock_leaves(self, eco_clock):
        siblings = [i for i, _ in self.eco.loads[eco_clock]
                    if self.eco.instances[i][0] in self.register_cells and i in self.base.instances]
        if not siblings:
            sys.exit(f"eco_patch: no base register shares clock {eco_clock}")
        root = self.base.instances[siblings[0]][1]["CLK"]
        while True:
            driver = self.base.driver.get(root)
            if not driver or not driver[0].startswith("clkbuf"):
                break
            root = self.base.instances[driver[0]][1]["A"]
        leaves = []
        pending = [root]
        while pending:
            net = pending.pop()
            sinks = 0
            for instance, pin in self.base.loads.get(net, ()):
                if instance.startswith("clkbuf"):
                    pending.append(self.base.instances[instance][1]["Y" if "Y" in self.base.instances[instance][1]
                                                                      else "X"])
                elif self.base.instances[instance][0] in self.register_cells:
                    sinks += 1
            if sinks:
                leaves.append(net)
        return root, leaves

    def clock_port(self, net):
        """the input port behind a base clock net, through clock gates, buffers and inverters (as the base's
        scan stitcher finds it), never from a net's name"""
        for _ in range(256):
            if net in self.base.ports:
                return net
            driver = self.base.driver.get(net)
            if not driver:
                sys.exit(f"eco_patch: clock net {net} has no driver and is no port")
            cell, pins = self.base.instances[driver[0]]
            if re.match(r"sg13g2_s?lgcp_\d+$", cell):
                net = pins["CLK"]
            elif re.match(r"sg13g2_(buf|inv)_\d+$", cell):
                net = pins["A"]
            else:
                sys.exit(f"eco_patch: clock net {net} is driven by {driver[0]} ({cell}), not a gate, buffer or inverter")
        sys.exit(f"eco_patch: no clock port within 256 cells of {net}")

    def connect_clocks(self):
        for register in self.new_registers:
            data = self.cells[register]
            root, leaves = self.clock_leaves(data["clock_net"])
            best = None
            for leaf in leaves:
                loads = len(self.base.loads[leaf]) + self.added_loads[leaf]
                if loads >= FANOUT_LIMIT:
                    continue
                sinks = [self.base_position(i) for i, p in self.base.loads[leaf]
                         if self.base.instances[i][0] in self.register_cells]
                centre = (sum(p[0] for p in sinks) / len(sinks), sum(p[1] for p in sinks) / len(sinks))
                distance = math.dist(centre, data["position"])
                if best is None or distance < best[0]:
                    best = (distance, leaf, centre)
            if best is None:
                sys.exit(f"eco_patch: no leaf of {root} has room for {register}")
            distance, leaf, centre = best
            self.added_loads[leaf] += 1
            data["pins"]["CLK"] = ("base", leaf)
            data["position"] = centre
            data["root"] = root
            data["clock_port"] = self.clock_port(leaf)
            self.report.append(f"clock {register}: leaf {leaf} of {root} (port {data['clock_port']}), "
                               f"{len(self.base.loads[leaf])} loads before, {distance:.0f} um from its logic")

    # scan: each new register goes in front of the nearest chain register of its clock port
    def stitch(self):
        self.chain_edits = []
        taken = set()
        for register in self.new_registers:
            data = self.cells[register]
            clock = data["clock_port"]
            best = None
            for chain in self.chains:
                if chain[1] != clock:
                    continue
                for index, entry in enumerate(chain[3:]):
                    flop = entry.rsplit(":", 1)[0]
                    if index == 0 or flop in taken or flop not in self.positions:
                        continue
                    distance = math.dist(self.base_position(flop), data["position"])
                    if best is None or distance < best[0]:
                        best = (distance, chain, index, flop)
            if best is None:
                sys.exit(f"eco_patch: no chain on {clock} for {register}")
            distance, chain, index, flop = best
            taken.add(flop)
            pins = self.base.instances[flop][1]
            data["pins"]["SCD"] = ("base", pins["SCD"])
            data["pins"]["SCE"] = self.choose_base(pins["SCE"], data["position"])
            data["scan_next"] = flop
            chain.insert(3 + index, f"{register}:Q")
            chain[2] = str(int(chain[2]) + 1)
            self.report.append(f"scan {register}: chain {chain[0]} ({clock}) in front of {flop}, {distance:.0f} um")

    def resolve(self):
        """base signals become the copy with room nearest each load"""
        for data in self.cells.values():
            for pin, (kind, net) in list(data["pins"].items()):
                if kind == "signal":
                    data["pins"][pin] = self.choose_base(net, data["position"])

    def write(self, path):
        lines = []
        for name, data in self.cells.items():
            x, y = data["position"]
            lines.append(f"eco_new_inst {{{name}}} {data['master']} {x:.3f} {y:.3f}")
        number = {net: index for index, net in enumerate(self.nets)}
        for net, data in self.nets.items():
            lines.append(f"set eco_net_id({number[net]}) [eco_new_net {{{net}}}]")
        for name, data in self.cells.items():
            for instance, pin in data.get("moved", ()):
                lines.append(f"eco_disconnect {{{instance}}} {pin}")
        for name, data in self.cells.items():
            if "scan_next" in data:
                lines.append(f"eco_disconnect {{{data['scan_next']}}} SCD")
        for name, data in self.cells.items():
            for pin, (kind, net) in data["pins"].items():
                target = f"$eco_net_id({number[net]})" if kind == "new" else self.base_reference(net)
                lines.append(f"eco_connect {{{name}}} {pin} {target}")
        for name, data in self.cells.items():
            for instance, pin in data.get("moved", ()):
                lines.append(f"eco_connect {{{instance}}} {pin} $eco_net_id({number[data['output']]})")
            if "scan_next" in data:
                lines.append(f"eco_connect {{{data['scan_next']}}} SCD $eco_net_id({number[data['output']]})")
        with open(path, "w") as handle:
            handle.write("# written by scripts/eco_patch.py\n")
            handle.write("\n".join(lines) + "\n")

    def write_chains(self, path, header):
        with open(path, "w") as handle:
            handle.write(header)
            for chain in self.chains:
                handle.write(" ".join(chain) + "\n")


def main():
    parser = argparse.ArgumentParser(description="netlist edits of the ECO for the routed base")
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--eco-synth", required=True)
    parser.add_argument("--base-final", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    patch = Patch(arguments)
    try:
        build(patch, arguments)
    finally:
        shutil.rmtree(patch.work, ignore_errors=True)


def build(patch, arguments):
    for register in patch.new_registers:
        patch.add_register(register)
    for lane in (0, 1):
        patch.clip_selection(lane)
    patch.place()
    patch.connect_clocks()
    patch.place(keep=patch.new_registers)
    patch.stitch()
    patch.resolve()
    patch.write(arguments.tcl)
    header = "".join(line for line in open(arguments.chains) if line.startswith("#"))
    patch.write_chains(arguments.chains_out, header)

    masters = defaultdict(int)
    for data in patch.cells.values():
        masters[data["master"]] += 1
    with open(arguments.report, "w") as handle:
        handle.write(f"reused base nets: {patch.proofs[True]} proved equal, {patch.proofs[False]} refused\n")
        handle.write(f"new registers: {len(patch.new_registers)}\n")
        for register in patch.new_registers:
            handle.write(f"  {register}\n")
        handle.write(f"new cells: {len(patch.cells)}\n")
        for master, count in sorted(masters.items()):
            handle.write(f"  {master} {count}\n")
        handle.write("\n".join(patch.report) + "\n")
    print(open(arguments.report).read())


if __name__ == "__main__":
    main()
