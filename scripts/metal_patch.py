#!/usr/bin/env python3
"""Write the rewiring of the metal-only revision as a Tcl script for the base's final database.

The registers that the patched netlist adds, and those whose next state it changes, are found by signatures over
random register, macro and port values, as for the functional ECO.  Each one's next state, taken over its clock
gate's enable since a spare flop sits on the ungated tree, is then built from the cheapest network of spare gate
types that matches it over the same signatures, from base nets and the new registers.  Spares are chosen by
distance, and long nets get spare buffers as repeaters.
"""

import argparse
import itertools
import math
import sys
from collections import defaultdict

import eco_patch
from eco_patch import MASK

# spare gate types by function: output pin, input pins and the function over the inputs' values
GATES = {
    "inv": ("Y", ("A",), lambda a: ~a & MASK),
    "nand2": ("Y", ("A", "B"), lambda a, b: ~(a & b) & MASK),
    "nor2": ("Y", ("A", "B"), lambda a, b: ~(a | b) & MASK),
    "xor2": ("X", ("A", "B"), lambda a, b: a ^ b),
    "a21oi": ("Y", ("A1", "A2", "B1"), lambda a1, a2, b1: ~((a1 & a2) | b1) & MASK),
    "o21ai": ("Y", ("A1", "A2", "B1"), lambda a1, a2, b1: ~((a1 | a2) & b1) & MASK),
    "mux2": ("X", ("A0", "A1", "S"), lambda a0, a1, s: (a1 & s) | (a0 & ~s & MASK)),
}
SYMMETRIC = {"nand2", "nor2", "xor2"}
REPEATER = "buf"


def kind_of(master):
    """the spare kind of a master: sg13g2_nand2_1 is nand2"""
    return master.replace("sg13g2_", "").rsplit("_", 1)[0]


class MetalPatch(eco_patch.Patch):
    def index_base(self):
        self.patched_registers = []
        super().index_base()

    # registers whose next state the patch changes; synthesis of the patched copy may move a register's enable
    # between its data input and its clock gates, so where the data differ the next state is compared with every
    # gate's enable folded in
    def changed_registers(self):
        changed = []
        for name, (cell, pins) in sorted(self.eco.instances.items()):
            if cell not in self.register_cells or name in self.new_registers:
                continue
            eco = self.signature(self.eco, pins["D"], self.eco_signatures)
            base = self.signature(self.base, self.base.instances[name][1]["D"], self.base_signatures)
            if eco != base and self.next_state(self.eco, name, self.eco_signatures) != \
                    self.next_state(self.base, name, self.base_signatures):
                changed.append(name)
        return changed

    def next_state(self, netlist, register, cache):
        enable = MASK
        for net in self.gate_enables(netlist, register):
            enable &= self.signature(netlist, net, cache)
        data = self.signature(netlist, netlist.instances[register][1]["D"], cache)
        return (data & enable) | (self.register_value(register) & ~enable & MASK)

    def gate_enables(self, netlist, register):
        """the functional enables of every clock gate between a register and its clock port"""
        enables = []
        clock = netlist.instances[register][1]["CLK"]
        while netlist.driver.get(clock) is not None:
            cell, pins = netlist.instances[netlist.driver[clock][0]]
            if cell.startswith("sg13g2_slgcp"):
                enables.append(pins["GATE"])
                clock = pins["CLK"]
            elif cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_inv"):
                clock = pins["A"]
            else:
                sys.exit(f"metal_patch: {register} is clocked through {cell}")
        return enables

    def register_value(self, name):
        return self.source_value(("register", name))

    def enable_of(self, netlist, register):
        """the functional enable of the clock gate in front of a register, or None for the ungated clock"""
        clock = netlist.instances[register][1]["CLK"]
        while True:
            driver = netlist.driver.get(clock)
            if driver is None:
                return None
            cell, pins = netlist.instances[driver[0]]
            if not (cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_inv")):
                break
            clock = pins["A"]
        if not cell.startswith("sg13g2_slgcp"):
            sys.exit(f"metal_patch: {register} is clocked through {cell}, not a clock gate")
        upstream = pins["CLK"]
        while netlist.driver.get(upstream) is not None:
            cell, above = netlist.instances[netlist.driver[upstream][0]]
            if cell.startswith("sg13g2_slgcp"):
                sys.exit(f"metal_patch: the clock gate of {register} is itself behind a gate")
            upstream = above["A"]
        return pins["GATE"]

    # candidates: base nets and new registers that the target can be built from, with their values
    def candidates(self, register, changed):
        found = {}
        cell, pins = self.eco.instances[register]
        for net in self.leaves(pins["D"]):
            self.add_candidate(found, net)
        enable = self.enable_of(self.eco, register)
        if enable is not None:
            for net in self.leaves(enable):
                self.add_candidate(found, net)
        if changed:
            found[("base", self.base.instances[register][1]["D"])] = \
                self.signature(self.base, self.base.instances[register][1]["D"], self.base_signatures)
            found[("base", self.base.instances[register][1]["Q"])] = self.register_value(register)
        else:
            found[("new", register)] = self.register_value(register)
        return found

    def leaves(self, net):
        """the nets at which the patched cone of a net meets base signals and new registers"""
        mapped = self.map_net(net)
        found = []
        pending = [mapped]
        seen = set()
        while pending:
            kind, name = pending.pop()
            if (kind, name) in seen:
                continue
            seen.add((kind, name))
            if kind == "signal":
                found.append(("signal", name))
                continue
            driver = self.nets[name]["driver"]
            if driver and driver[0] in self.new_registers:
                found.append(("register", driver[0]))
                continue
            if driver is None or self.cells[driver[0]]["master"] in eco_patch.TIE:
                continue
            for pin, value in self.cells[driver[0]]["pins"].items():
                if value[1] != name:
                    pending.append(value)
        return found

    def add_candidate(self, found, leaf):
        kind, name = leaf
        if kind == "register":
            found[("new", name)] = self.register_value(name)
            return
        value = self.signature(self.base, name, self.base_signatures)
        found[("base", name)] = value
        for candidate in self.by_signature.get(~value & MASK, ()):
            if self.confirmed_by_signature_base(candidate, name):
                found[("base", candidate)] = ~value & MASK
                break

    def confirmed_by_signature_base(self, candidate, name):
        first = (self.rng, self.random)
        self.rng, self.random = self.check_rng, self.check_random
        try:
            one = self.signature(self.base, candidate, self.check_base)
            other = self.signature(self.base, name, self.check_base)
        finally:
            self.check_rng, self.check_random = self.rng, self.random
            self.rng, self.random = first
        return one == (~other & MASK)

    # the cheapest network of spare gates whose output equals the target over the signatures
    def build(self, target, found):
        items = list(found.items())
        for source, value in items:
            if value == target:
                return [], source
        for kind in GATES:
            result = self.single(kind, target, items)
            if result:
                return result
        inverted = ~target & MASK
        for kind in GATES:
            result = self.single(kind, inverted, items)
            if result:
                gates, _ = result
                return gates + [("inv", {"A": ("gate", len(gates) - 1)})], None
        with_inverters = items + [(("inverted", source), ~value & MASK) for source, value in items]
        for kind in GATES:
            result = self.single(kind, target, with_inverters)
            if result:
                return result
        return self.composed(target, items)

    def composed(self, target, items):
        """two gates, the first one's output an input of the second"""
        known = {value for _, value in items}
        first = {}
        for kind, (output, inputs, function) in GATES.items():
            if kind == "inv":
                continue
            for chosen in itertools.product(range(len(items)), repeat=len(inputs)):
                if len(set(chosen)) < len(chosen):
                    continue
                value = function(*(items[index][1] for index in chosen))
                if value not in known and value not in first:
                    first[value] = (kind, {pin: items[index][0] for pin, index in zip(inputs, chosen)})
        inner = list(first.items())
        for kind, (output, inputs, function) in GATES.items():
            if kind == "inv":
                continue
            for position in range(len(inputs)):
                others = [pin for index, pin in enumerate(inputs) if index != position]
                for chosen in itertools.product(range(len(items)), repeat=len(others)):
                    if len(set(chosen)) < len(chosen):
                        continue
                    values = [items[index][1] for index in chosen]
                    for value, gate in inner:
                        arguments = values[:position] + [value] + values[position:]
                        if function(*arguments) == target:
                            pins = {pin: items[index][0] for pin, index in zip(others, chosen)}
                            pins[inputs[position]] = ("gate", 0)
                            return [gate, (kind, pins)], None
        return None

    def single(self, kind, target, items):
        output, inputs, function = GATES[kind]
        for chosen in itertools.product(range(len(items)), repeat=len(inputs)):
            if kind in SYMMETRIC and chosen[0] > chosen[1]:
                continue
            if len(set(chosen)) < len(chosen):
                continue
            if function(*(items[index][1] for index in chosen)) == target:
                gates = []
                pins = {}
                for pin, index in zip(inputs, chosen):
                    source = items[index][0]
                    if source[0] == "inverted":
                        gates.append(("inv", {"A": source[1]}))
                        source = ("gate", len(gates) - 1)
                    pins[pin] = source
                gates.append((kind, pins))
                return gates, None
        return None


class Spares:
    """the pool, with places from the base's final DEF"""

    def __init__(self, path, positions):
        self.free = defaultdict(list)
        self.clock = {}
        self.cluster = {}
        self.positions = positions
        for line in open(path):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"metal_patch: unparsed line in the pool list: {line.strip()}")
            name, master, cluster = fields
            if name not in positions:
                sys.exit(f"metal_patch: spare {name} is not in the base's final DEF")
            # the pool's flops on ring_clk are named ring_flop
            if kind_of(master) != "sdfrbpq":
                self.clock[name] = ""
            else:
                self.clock[name] = "ring_clk" if "_ring_flop_" in name else "clk"
            self.cluster[name] = cluster
            self.free[(kind_of(master), self.clock[name] if kind_of(master) == "sdfrbpq" else "")].append(name)
        self.masters = {}
        for (kind, clock), names in self.free.items():
            for name in names:
                self.masters[name] = kind

    def take(self, kind, near, clock=""):
        names = self.free.get((kind, clock), [])
        if not names:
            sys.exit(f"metal_patch: no free spare {kind} {clock}".rstrip())
        best = min(names, key=lambda name: (math.dist(self.positions[name], near), name))
        names.remove(best)
        return best


def main():
    parser = argparse.ArgumentParser(description="rewiring of the metal-only revision on the base's spares")
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--metal-synth", required=True)
    parser.add_argument("--base-final", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--repeater-span", type=float, required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    arguments.eco_synth = arguments.metal_synth

    patch = MetalPatch(arguments)
    try:
        write_patch(patch, arguments)
    finally:
        eco_patch.shutil.rmtree(patch.work, ignore_errors=True)


def write_patch(patch, arguments):
    spares = Spares(arguments.spares, patch.positions)
    changed = patch.changed_registers()
    report = [f"new registers: {len(patch.new_registers)}", *[f"  {name}" for name in patch.new_registers],
              f"changed registers: {len(changed)}", *[f"  {name}" for name in changed]]

    # each register's next state as the target, over its gate's enable where the spare's clock has none
    networks = {}
    for register in patch.new_registers + changed:
        cell, pins = patch.eco.instances[register]
        data = patch.signature(patch.eco, pins["D"], patch.eco_signatures)
        own = patch.register_value(register)
        enable = patch.enable_of(patch.eco, register)
        if register in changed and enable != patch.enable_of(patch.base, register) and \
                (enable is None) != (patch.enable_of(patch.base, register) is None):
            sys.exit(f"metal_patch: the patch moves {register} to another clock")
        if enable is not None and register in patch.new_registers:
            gate = patch.signature(patch.eco, enable, patch.eco_signatures)
            target = (data & gate) | (own & ~gate & MASK)
        else:
            target = data
        found = patch.candidates(register, register in changed)
        network = patch.build(target, found)
        if network is None:
            sys.exit(f"metal_patch: no network of spare gates gives the next state of {register}")
        networks[register] = network

    # spares: flops beside their siblings, then gates nearest what they connect
    chosen = {}
    for register in patch.new_registers:
        clock = "ring_clk" if register.startswith("u_ring_config.") else "clk"
        siblings = patch.siblings(register)
        if not siblings:
            sys.exit(f"metal_patch: no base registers of the same name as {register}")
        chosen[register] = spares.take("sdfrbpq", siblings[0], clock)

    def place_of(source):
        kind, name = source
        if kind == "new":
            return patch.positions[chosen[name]]
        if kind == "base":
            return patch.net_anchor(name) or patch.positions.get(name)
        return None

    edits = []
    nets = 0
    used = []
    for register in patch.new_registers + changed:
        gates, _ = networks[register]
        load = patch.positions[chosen[register]] if register in chosen else patch.base_position(register)

        # from the output back: each gate between its known inputs and its load, the load counted twice
        places = {}
        for index in reversed(range(len(gates))):
            kind, pins = gates[index]
            consumer = [other for other in range(index + 1, len(gates))
                        if ("gate", index) in gates[other][1].values()]
            here = places[consumer[0]] if consumer else load
            points = [place_of(source) for source in pins.values() if source[0] != "gate"]
            points = [point for point in points if point] + [here, here]
            centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            spare = spares.take(kind, centre)
            places[index] = patch.positions[spare]
            gates[index] = (kind, pins, spare)

        outputs = []
        for kind, pins, spare in gates:
            used.append((spare, kind, register))
            nets += 1
            net = f"metal_net_{nets}"
            edits.append(("net", net))
            edits.append(("connect", spare, GATES[kind][0], ("new", net)))
            for pin, source in pins.items():
                if source[0] == "gate":
                    source = ("new", outputs[source[1]])
                edits.append(("input", spare, pin, source))
            outputs.append(net)
        final = ("new", outputs[-1]) if gates else networks[register][1]
        if register in chosen:
            edits.append(("input", chosen[register], "D", final))
            mapped = patch.map_net(patch.eco.instances[register][1]["RESET_B"])
            if mapped[0] == "signal":
                edits.append(("input", chosen[register], "RESET_B", ("base", mapped[1])))
        else:
            edits.append(("reconnect", register, "D", final))

    # a base signal comes from its copy with room under the fanout limit nearest the spare
    for index, edit in enumerate(edits):
        if edit[0] == "input" and edit[3][0] == "base":
            edits[index] = edit[:3] + (patch.choose_base(edit[3][1], patch.positions[edit[1]]),)
    write_tcl(patch, spares, chosen, edits, used, arguments, report)


def write_tcl(patch, spares, chosen, edits, used, arguments, report):
    """the edits with their repeaters, as Tcl for the rewiring stage"""
    lines = ["# written by scripts/metal_patch.py"]
    net_sources = {}
    for register, spare in chosen.items():
        net_sources[("new", register)] = ("spare_q", spare)
        report.append(f"flop {register}: {spare} ({spares.cluster[spare]}, {spares.clock[spare]})")
    for spare, kind, register in used:
        report.append(f"gate {kind} for {register}: {spare} ({spares.cluster[spare]})")

    # loads of each net, for the repeaters
    loads = defaultdict(list)
    for edit in edits:
        if edit[0] in ("input", "reconnect"):
            loads[edit[3]].append((edit[1], edit[2]))

    def driver_place(source):
        kind, name = source
        if kind == "new" and name in chosen:
            return patch.positions[chosen[name]]
        if kind == "new":
            for edit in edits:
                if edit[0] == "connect" and edit[3] == source:
                    return patch.positions[edit[1]]
        return patch.net_anchor(name)

    def reference(source):
        kind, name = source
        if kind == "new" and name in chosen:
            return f"[metal_net_of {{{chosen[name]}}} Q]"
        if kind == "new":
            return f"$metal_net({name})"
        return patch.base_reference(name).replace("eco_net_of", "metal_net_of").replace("eco_port_net", "metal_port_net")

    repeated = {}
    count = 0
    for source, sinks in loads.items():
        start = driver_place(source)
        current = start
        far = max(sinks, key=lambda sink: math.dist(start, patch.positions.get(sink[0]) or start))
        goal = patch.positions.get(far[0]) or start
        chain = []
        while math.dist(current, goal) > arguments.repeater_span:
            options = [name for name in spares.free.get((REPEATER, ""), [])
                       if math.dist(patch.positions[name], current) <= arguments.repeater_span
                       and math.dist(patch.positions[name], goal) < math.dist(current, goal)]
            if not options:
                sys.exit(f"metal_patch: no spare buffer within {arguments.repeater_span} um of "
                         f"({current[0]:.0f}, {current[1]:.0f}) towards ({goal[0]:.0f}, {goal[1]:.0f})")
            best = min(options, key=lambda name: (math.dist(patch.positions[name], goal), name))
            spares.free[(REPEATER, "")].remove(best)
            chain.append(best)
            current = patch.positions[best]
        if chain:
            repeated[source] = chain
            report.append(f"repeaters on {reference(source)}: " + ", ".join(
                f"{name} ({spares.cluster[name]})" for name in chain) +
                f", {math.dist(start, goal):.0f} um from driver to the far load")
            count += len(chain)

    for edit in edits:
        if edit[0] == "net":
            lines.append(f"set metal_net({edit[1]}) [metal_new_net {edit[1]}]")
    # each load takes the copy of its net driven nearest to it: the driver's own net or a repeater's output
    taps = {}
    for source, chain in repeated.items():
        previous = reference(source)
        taps[source] = [(driver_place(source), previous)]
        for name in chain:
            net = f"{name}_out"
            lines.append(f"metal_use {{{name}}} A {previous}")
            lines.append(f"set metal_net({net}) [metal_new_net {net}]")
            lines.append(f"metal_use {{{name}}} X $metal_net({net})")
            previous = f"$metal_net({net})"
            taps[source].append((patch.positions[name], previous))

    def tap(source, load):
        if source not in taps:
            return reference(source)
        place = patch.positions.get(load) or patch.base_position(load)
        return min(taps[source], key=lambda item: math.dist(item[0], place))[1]

    for edit in edits:
        if edit[0] == "connect":
            lines.append(f"metal_use {{{edit[1]}}} {edit[2]} {reference(edit[3])}")
        elif edit[0] == "input":
            lines.append(f"metal_use {{{edit[1]}}} {edit[2]} {tap(edit[3], edit[1])}")
        elif edit[0] == "reconnect":
            lines.append(f"metal_reconnect {{{edit[1]}}} {edit[2]} {tap(edit[3], edit[1])}")

    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    used_total = len(chosen) + len(used) + count
    report.insert(0, f"spares used: {used_total} ({len(chosen)} flops, {len(used)} gates, {count} repeaters)")
    report.append(f"reused base nets: {patch.proofs[True]} proved equal, {patch.proofs[False]} refused")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
