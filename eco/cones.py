#!/usr/bin/env python3
"""Fan-in cones that a functional change brings into the signed-off database.

Compares the synthesized netlist of the signed-off RTL with that of the patched RTL, register by register
(names without Yosys's cell-type suffix), and writes the cells and connections that the database script
adds: every new register and clock gate, and every register or gate input whose function changed, with the
combinational cone that drives it down to registers, ports and constants.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile

OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "rdata_out"}
BOUNDARY = ("DFF", "SDF", "ICG", "fakeregfile")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[(){},.;]")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def is_boundary(master):
    return master.startswith(BOUNDARY)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        for statement in text[text.index("module "):].split(";"):
            words = TOKEN.findall(statement)
            if len(words) < 3 or words[0] in ("module", "wire", "input", "output") or words[2] != "(":
                if words and words[0] == "assign":
                    sys.exit("cones: assign in " + path)
                continue
            master, name = words[0], clean(words[1])
            pins = {}
            i = 3
            while i < len(words):
                if words[i] != ".":
                    i += 1
                    continue
                pin = words[i + 1]
                j = i + 3
                bits = []
                while words[j] != ")":
                    if words[j] not in "{},":
                        bits.append(clean(words[j]))
                    j += 1
                pins[pin] = bits
                i = j + 1
            self.cells[name] = (master, pins)
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS:
                    for net in bits:
                        self.driver[net] = (name, pin)
        self.by_base = {base(name): name for name in self.cells}
        self.memo = {}

    def endpoints(self):
        for name, (master, pins) in self.cells.items():
            if not is_boundary(master):
                continue
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS or pin in ("CLK", "SE", "SI", "rclk", "wclk"):
                    continue
                for index, net in enumerate(bits):
                    yield (base(name), pin, len(bits) - 1 - index), net

    def leaf(self, net):
        """The register output, port or constant at the end of a cone, or None for a logic net."""
        if re.fullmatch(r"\d+'[bh].*", net):
            return ("const", net)
        if net not in self.driver:
            return ("port", net)
        cell, pin = self.driver[net]
        if is_boundary(self.cells[cell][0]):
            return ("reg", base(cell), pin)
        return None

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master, pins = self.cells[cell]
            inputs = [(p, b) for p, bits in sorted(pins.items()) if p not in OUTPUT_PINS for b in bits]
            pending = [b for p, b in inputs if b not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = (master, pin, tuple((p, self.memo[b]) for p, b in inputs))
            stack.pop()
        return self.memo[net]

    def cone(self, net, cells, leaves):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                leaves[current] = leaf
                continue
            cell, pin = self.driver[current]
            cells.add(cell)
            for p, bits in self.cells[cell][1].items():
                if p not in OUTPUT_PINS:
                    stack.extend(bits)


def verilog_name(name):
    return "\\" + name + " "


def write_module(path, module_name, netlist, points, leaves):
    """One module with the cones of the given endpoints, every leaf of both netlists as an input and one
    output per endpoint, so that the two modules have the same ports."""
    cells = set()
    cone_leaves = {}
    for _, net in points:
        netlist.cone(net, cells, cone_leaves)
    lines = [f"module {module_name} ("]
    ports = [f"  input {verilog_name('leaf_' + str(index))}" for leaf, index in sorted(leaves.items(),
             key=lambda item: item[1]) if leaf[0] != "const"]
    ports += [f"  output {verilog_name('point_' + str(index))}" for index in range(len(points))]
    lines.append(",\n".join(ports))
    lines.append(");")
    net_map = {}
    for net, leaf in cone_leaves.items():
        net_map[net] = leaf[1] if leaf[0] == "const" else verilog_name("leaf_" + str(leaves[tuple(leaf)]))
    for cell in sorted(cells):
        master, pins = netlist.cells[cell]
        for pin, bits in pins.items():
            for net in bits:
                if net not in net_map:
                    net_map[net] = verilog_name(module_name + "_n_" + net)
                    lines.append(f"  wire {net_map[net]};")
    for cell in sorted(cells):
        master, pins = netlist.cells[cell]
        connections = ", ".join(f".{pin}({net_map[bits[0]]})" for pin, bits in sorted(pins.items()))
        lines.append(f"  {master} {verilog_name(module_name + '_c_' + cell)} ({connections});")
    for index, (_, net) in enumerate(points):
        lines.append(f"  assign {verilog_name('point_' + str(index))} = {net_map[net]};")
    lines.append("endmodule")
    with open(path, "a") as file:
        file.write("\n".join(lines) + "\n")


def prove(old, new, candidates, liberty, work):
    """Endpoints among the candidates whose function Yosys cannot prove unchanged."""
    leaves = {}
    for point in candidates:
        for netlist, net in ((old, point[1]), (new, point[2])):
            cone_leaves = {}
            netlist.cone(net, set(), cone_leaves)
            for leaf in cone_leaves.values():
                leaves.setdefault(tuple(leaf), len(leaves))
    # Each endpoint gets modules of its own, so that no proof leans on the cut point of another endpoint
    # whose cone it shares.
    path = os.path.join(work, "cones.v")
    open(path, "w").close()
    for index, point in enumerate(candidates):
        write_module(path, f"gold_{index}", old, [(point[0], point[1])], leaves)
        write_module(path, f"gate_{index}", new, [(point[0], point[2])], leaves)
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in liberty]
    script += [f"read_verilog {path}", "hierarchy -check"]
    for index in range(len(candidates)):
        script += [f"flatten gold_{index} gate_{index}", f"equiv_make gold_{index} gate_{index} equiv_{index}"]
    script += ["equiv_simple -seq 0 equiv_*", f"tee -o {work}/status.txt equiv_status equiv_*"]
    with open(os.path.join(work, "prove.ys"), "w") as file:
        file.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "prove.log"), "-s",
                             os.path.join(work, "prove.ys")], capture_output=True, text=True)
    summary = open(os.path.join(work, "status.txt")).read() if result.returncode == 0 else ""
    if "Found" not in summary:
        sys.exit("cones: the proof did not run, see " + os.path.join(work, "prove.log"))
    unproven = set()
    module = None
    for line in summary.splitlines():
        match = re.search(r"in module .?equiv_(\d+)|in equiv_(\d+)", line)
        if match:
            module = int(match.group(1) or match.group(2))
        if "Unproven $equiv" in line:
            if module is None:
                sys.exit("cones: unparsed proof summary in " + os.path.join(work, "status.txt"))
            unproven.add(module)
    return [candidates[index][0] for index in sorted(unproven)], summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scope", nargs="+", required=True,
                        help="instance prefixes of the modules whose RTL the change edits")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    old_points = dict(old.endpoints())

    # New registers and gates, and those whose cone is not the same structure
    added, candidates = [], []
    for point, net in new.endpoints():
        name = point[0]
        if name not in old.by_base:
            added.append(point)
        elif old.cells[old.by_base[name]][0] != new.cells[new.by_base[name]][0] or point not in old_points:
            sys.exit(f"cones: {name} changed its cell or pins, which this script does not handle")
        elif not name.startswith(tuple(args.scope)):
            continue
        elif old.signature(old_points[point]) != new.signature(net):
            candidates.append((point, old_points[point], net))
    removed = sorted(name for name in old.by_base if is_boundary(old.cells[old.by_base[name]][0])
                     and name not in new.by_base)
    if removed:
        sys.exit("cones: registers removed by the change: " + " ".join(removed[:10]))

    # Only registers of the modules that the change edits can change their function; ABC restructures logic
    # all over the block from one synthesis to the next, so a structural difference is proved or disproved.
    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.out))) as work:
        changed, summary = prove(old, new, candidates, args.liberty, work)
    print(f"cones: {len(added)} new endpoints, {len(candidates)} restructured, {len(changed)} changed")

    # Cones of the new and changed endpoints in the new netlist
    points = {p: None for p in added + changed}
    cells, leaves = set(), {}
    for point, net in new.endpoints():
        if point in points:
            points[point] = net
            new.cone(net, cells, leaves)
    boundary = sorted({new.by_base[p[0]] for p in added})

    # Edit list for the database script, one item a line
    #   cell NAME MASTER             a new logic cell, or a new register or gate under its register name
    #   net NAME                     a new net
    #   pin CELL PIN NET             a pin of a new cell on a new net
    #   leaf NET KIND NAME [PIN]     a new net that is an existing register output, port or constant
    #   endpoint CELL PIN BIT NET    an existing register or gate input moved to a new net
    #   clock CELL NET               the clock net of a new register or gate in the new netlist
    with open(args.out, "w") as file:
        nets = set()
        for cell in sorted(cells) + boundary:
            master, pins = new.cells[cell]
            file.write(f"cell {cell} {master}\n")
            for pin, bits in sorted(pins.items()):
                if pin in ("CLK", "SE", "SI"):
                    if pin == "CLK":
                        file.write(f"clock {cell} {bits[0]}\n")
                    continue
                for net in bits:
                    nets.add(net)
                    file.write(f"pin {cell} {pin} {net}\n")
        for point, net in sorted(points.items()):
            name, pin, bit = point
            if name not in old.by_base:
                continue
            nets.add(net)
            file.write(f"endpoint {old.by_base[name]} {pin} {bit} {net}\n")
        for net in sorted(nets):
            leaf = new.leaf(net)
            if leaf is None or (leaf[0] == "reg" and leaf[1] not in old.by_base):
                file.write(f"net {net}\n")
            elif leaf[0] == "reg":
                file.write(f"leaf {net} reg {old.by_base[leaf[1]]} {leaf[2]}\n")
            else:
                file.write(f"leaf {net} {leaf[0]} {leaf[1]}\n")
    with open(args.out + ".status", "w") as file:
        file.write(summary)
        for point in changed:
            file.write(f"changed {point[0]} {point[1]} {point[2]}\n")
        for point in added:
            file.write(f"added {point[0]} {point[1]} {point[2]}\n")


if __name__ == "__main__":
    main()
