#!/usr/bin/env python3
"""Functional patch of a layout ECO, from two synthesised netlists.

Compares the frozen design's synthesis with the patched copy's, register by
register, and writes the cells that the layout must gain as a Tcl file for
flow/eco/apply.tcl.

Each net of both netlists gets a structural signature: a register's output
is named after the register, a macro's output after the macro's pin, an
input port after the port, and a gate's output after its cell and the
signatures of its inputs, pin by pin. A register whose next-state net has
the same signature in both netlists is unchanged. A register that is new, or
whose next-state signature differs, is changed. Its cone is walked back from
its D input in the patched netlist; at each net whose signature the frozen
netlist also has, the walk stops and the patch names that net by the frozen
cell that drives it (register names and the frozen gate names are those of
the released layout). The other gates of the cone are new cells.

usage: cone_patch.py FROZEN.v PATCHED.v MACRO.lef... --out PATCH.tcl
                     [--report REPORT.txt] [--expect REGEX]

--expect gives the registers that the RTL change touches. ABC maps the
whole top at once, so the patched synthesis also maps some unchanged logic
differently: registers outside --expect whose signatures differ keep their
released cones, are listed in the report, and are left to the sign-off's
equivalence check against the patched synthesis. A new register outside
--expect stops the script.
"""

import argparse
import hashlib
import re
import sys

# output pins of the kit's standard cells that the top's synthesis uses
CELL_OUTPUTS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
REGISTER = re.compile(r"^DFFHQNx1_ASAP7_75t_[LRS]+$")
TIE = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_[LRS]+$")


def parse_netlist(path):
    """Return the ports {name: direction} and cells {name: (type, {pin: net})}."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    cells = {}
    for statement in text.split(";"):
        words = statement.strip()
        if not words:
            continue
        head = words.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            body = words[len(head):].strip()
            width = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", body, re.S)
            names = (width.group(3) if width else body).split(",")
            for name in names:
                name = name.strip()
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head in ("module", "endmodule", "wire", "reg", "assign"):
            if head == "assign":
                raise SystemExit(f"cone_patch: {path}: assign statements are not read: {words[:80]}")
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", words, re.S)
        if not match:
            raise SystemExit(f"cone_patch: {path}: statement not understood: {words[:120]}")
        cell_type, name, body = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        connections = re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body)
        if len(connections) != body.count("."):
            # a dot inside an escaped name counts too, so compare the pins read
            # with the pins that the statement lists
            listed = re.findall(r"(?:^|[\s,(])\.(\w+)\s*\(", body)
            if len(listed) != len(connections):
                raise SystemExit(f"cone_patch: {path}: pins of {name} not understood")
        for pin, net in connections:
            net = net.strip()
            if net.startswith("{"):
                bits = [b.strip() for b in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    bit = bit[1:] if bit.startswith("\\") else bit
                    if re.match(r"^\d+'b[01xz]$", bit):
                        raise SystemExit(f"cone_patch: {path}: constant {bit} on {name}.{pin}")
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                continue
            net = net[1:] if net.startswith("\\") else net
            if net:
                pins[pin] = net
        cells[name] = (cell_type, pins)
    return ports, cells


def macro_outputs(lef_paths):
    """Return {macro: set of output pins} from LEF files."""
    outputs = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


class Netlist:
    def __init__(self, path, macros):
        self.ports, self.cells = parse_netlist(path)
        self.macros = macros
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name, None)
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(cell_type, pin):
                    if net in self.driver:
                        raise SystemExit(f"cone_patch: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
        self.memo = {}

    def is_output(self, cell_type, pin):
        if cell_type in self.macros:
            return pin in self.macros[cell_type]
        return pin in CELL_OUTPUTS

    def is_register(self, name):
        return bool(REGISTER.match(self.cells[name][0]))

    def boundary(self, net):
        """The signature of a net that a cone walk does not enter, else None."""
        kind, name, pin = self.driver.get(net, ("none", net, None))
        if kind == "none":
            return f"undriven:{net}"
        if kind == "port":
            return f"port:{name}"
        cell_type = self.cells[name][0]
        if self.is_register(name):
            return f"register:{name}:{pin}"
        if cell_type in self.macros:
            return f"macro:{name}:{pin}"
        return None

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            fixed = self.boundary(top)
            if fixed is not None:
                self.memo[top] = fixed
                stack.pop()
                continue
            _, name, out_pin = self.driver[top]
            cell_type, pins = self.cells[name]
            inputs = [(pin, n) for pin, n in sorted(pins.items()) if not self.is_output(cell_type, pin)]
            pending = [n for _, n in inputs if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            text = cell_type + ":" + out_pin + "(" + ",".join(f"{p}={self.memo[n]}" for p, n in inputs) + ")"
            self.memo[top] = "gate:" + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def registers(self):
        return sorted(name for name in self.cells if self.is_register(name))


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("patched")
    parser.add_argument("lefs", nargs="*")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--expect", default=".*")
    args = parser.parse_args()

    macros = macro_outputs(args.lefs)
    frozen = Netlist(args.frozen, macros)
    patched = Netlist(args.patched, macros)

    # Frozen nets by signature, the first by name where several share one.
    # Register and macro outputs resolve to their cell's pin, ports to ports.
    by_signature = {}
    for net in sorted(frozen.driver):
        by_signature.setdefault(frozen.signature(net), net)

    frozen_registers = set(frozen.registers())
    patched_registers = patched.registers()
    removed = sorted(frozen_registers - set(patched_registers))
    if removed:
        raise SystemExit(f"cone_patch: registers gone in the patched netlist: {' '.join(removed[:10])}")
    new_registers = [r for r in patched_registers if r not in frozen_registers]
    changed_registers = []
    for name in patched_registers:
        if name in frozen_registers:
            new_d = patched.signature(patched.cells[name][1]["D"])
            old_d = frozen.signature(frozen.cells[name][1]["D"])
            if new_d != old_d:
                changed_registers.append(name)
    expect = re.compile(args.expect)
    strays = [r for r in new_registers if not expect.match(r)]
    if strays:
        raise SystemExit(f"cone_patch: {len(strays)} new registers outside --expect: {' '.join(strays[:10])}")
    remapped = [r for r in changed_registers if not expect.match(r)]
    changed_registers = [r for r in changed_registers if expect.match(r)]

    # walk each changed cone in the patched netlist
    new_cells = {}
    new_nets = set()
    reused = {}

    def reference(net):
        signature = patched.signature(net)
        kind, name, pin = patched.driver.get(net, ("none", net, None))
        if kind == "cell" and name in new_registers and name not in frozen_registers:
            new_nets.add(net)
            return f"net {net}"
        if signature in by_signature:
            old_net = by_signature[signature]
            old_kind, old_name, old_pin = frozen.driver[old_net]
            reused[net] = old_net
            if old_kind == "port":
                return f"port {old_name}"
            return f"pin {old_name} {old_pin}"
        if kind != "cell":
            raise SystemExit(f"cone_patch: net {net} ({signature}) has no counterpart in the frozen netlist")
        cell_type, pins = patched.cells[name]
        if name not in new_cells:
            new_cells[name] = None
            connections = []
            for cell_pin, cell_net in sorted(pins.items()):
                if patched.is_output(cell_type, cell_pin):
                    new_nets.add(cell_net)
                    connections.append((cell_pin, f"net {cell_net}"))
                else:
                    connections.append((cell_pin, reference(cell_net)))
            new_cells[name] = (cell_type, connections)
        new_nets.add(net)
        return f"net {net}"

    sys.setrecursionlimit(100000)
    rewired = []
    for name in changed_registers:
        rewired.append((name, reference(patched.cells[name][1]["D"])))
    added = []
    for name in new_registers:
        cell_type, pins = patched.cells[name]
        added.append((name, cell_type, reference(pins["D"]), pins.get("QN")))
        if pins.get("QN"):
            new_nets.add(pins["QN"])

    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco/cone_patch.py from\n")
        out.write(f"#   frozen  {args.frozen}\n#   patched {args.patched}\n")
        out.write("# Read by flow/eco/apply.tcl. References: net NAME (a new net), pin CELL PIN\n")
        out.write("# (the frozen cell's output), port NAME (an input port).\n")
        for net in sorted(new_nets):
            out.write(f"eco_net {tcl_word(net)}\n")
        for name in sorted(new_cells):
            cell_type, connections = new_cells[name]
            pins = " ".join(f"{pin} {tcl_word(ref)}" for pin, ref in connections)
            out.write(f"eco_cell {tcl_word(name)} {cell_type} {{{pins}}}\n")
        for name, cell_type, d_ref, qn in added:
            out.write(f"eco_register {tcl_word(name)} {cell_type} {tcl_word(d_ref)} {tcl_word(qn or '')}\n")
        for name, d_ref in rewired:
            out.write(f"eco_rewire {tcl_word(name)} {tcl_word(d_ref)}\n")

    # The frozen gates that only the changed registers read: the released
    # layout loses these (and any buffers on their nets) once the registers
    # take their new next state.
    readers = {}
    for name, (cell_type, pins) in frozen.cells.items():
        for pin, net in pins.items():
            if not frozen.is_output(cell_type, pin):
                readers.setdefault(net, set()).add(name)
    dead = set()
    changed = set(changed_registers)
    kept_nets = set(reused.values())
    front = [frozen.cells[r][1]["D"] for r in changed_registers]
    while front:
        net = front.pop()
        kind, name, _ = frozen.driver.get(net, ("none", None, None))
        if kind != "cell" or name in dead or frozen.boundary(net) is not None or net in kept_nets:
            continue
        if not readers.get(net, set()) <= dead | changed:
            continue
        cell_type, pins = frozen.cells[name]
        outputs = [n for p, n in pins.items() if frozen.is_output(cell_type, p)]
        if any(not readers.get(n, set()) <= dead | changed for n in outputs):
            continue
        dead.add(name)
        front.extend(n for p, n in pins.items() if not frozen.is_output(cell_type, p))

    lines = [
        f"frozen netlist: {args.frozen}, {len(frozen.cells)} cells, {len(frozen_registers)} registers",
        f"patched netlist: {args.patched}, {len(patched.cells)} cells, {len(patched_registers)} registers",
        f"new registers: {len(new_registers)}",
        *[f"  {r}" for r in new_registers],
        f"registers with a changed next state: {len(changed_registers)}",
        *[f"  {r}" for r in changed_registers],
        f"registers outside --expect whose cones synthesis mapped differently, kept as released: {len(remapped)}",
        *[f"  {r}" for r in remapped],
        f"frozen gates that only the changed registers read, which the layout loses: {len(dead)}",
        *[f"  {g}" for g in sorted(dead)],
        f"new cells in the changed cones: {len(new_cells)}",
        f"frozen nets reused at the cones' edges: {len(set(reused.values()))}",
    ]
    kinds = {}
    for name, (cell_type, _) in new_cells.items():
        kinds[cell_type] = kinds.get(cell_type, 0) + 1
    for cell_type in sorted(kinds):
        lines.append(f"  {kinds[cell_type]:4d} {cell_type}")
    report = "\n".join(lines) + "\n"
    if args.report:
        open(args.report, "w").write(report)
    sys.stdout.write(report)


if __name__ == "__main__":
    main()
