#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist.

Copies the fan-in cones of new registers and of re-driven nets from the resynthesized
netlist into OpenROAD Tcl that edits the routed database. A cone stops at a net that the
database has under the same name, at a register that the database already has, or at a
net that is built exactly as one of the previous revision's synthesized netlist (same
cells on the same inputs), since that net survives in the database under its old name.

usage: eco_patch.py NEW_NETLIST BASE_NETLIST BASE_NAMES TARGETS LIBERTY PREFIX OUT_TCL
"""

import re
import sys

sys.setrecursionlimit(100000)

# NETLIST
token_re = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-F]+|[A-Za-z_][\w$]*(?:\[\d+\])?|\S")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def parse_liberty(path):
    outputs = {}
    cell = None
    pin = None
    with open(path) as f:
        for line in f:
            m = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if m:
                cell = m.group(1)
                outputs[cell] = set()
                continue
            m = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if m:
                pin = m.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


def parse_top(path, top):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, flags=re.M)
    if not start:
        sys.exit("eco_patch: module %s not found" % top)
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    instances = []
    aliases = []
    for statement in body.split(";"):
        tokens = token_re.findall(statement)
        if not tokens or tokens[0] in ("input", "output", "wire", "inout", "reg"):
            continue
        if tokens[0] == "assign":
            aliases.append((clean(tokens[1]), clean(tokens[3])))
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            continue
        cell, name = tokens[0], clean(tokens[1])
        pins = {}
        i = 3
        while i < len(tokens):
            if tokens[i] == ".":
                pin = tokens[i + 1]
                depth = 0
                j = i + 2
                nets = []
                while j < len(tokens):
                    t = tokens[j]
                    if t == "(":
                        depth += 1
                    elif t == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif t not in ("{", "}", ","):
                        nets.append(clean(t))
                    j += 1
                pins[pin] = nets
                i = j + 1
            else:
                i += 1
        instances.append((cell, name, pins))
    if aliases:
        sys.exit("eco_patch: %d assign statements, which this copier does not follow" % len(aliases))
    return instances


# STRUCTURE
class Structure:
    """Gives every net an id that depends only on how it is built from named nets."""

    def __init__(self, instances, outputs, auto):
        self.driver = {}
        for cell, name, pins in instances:
            if cell not in outputs:
                continue
            for pin, nets in pins.items():
                if pin in outputs[cell]:
                    self.driver[nets[0]] = (cell, name, pins)
        self.outputs = outputs
        self.auto = auto
        self.memo = {}

    def key(self, net, ids):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = None
        if not self.auto(net) or net not in self.driver:
            key = ("net", net)
        else:
            cell, name, pins = self.driver[net]
            if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
                return None
            if "CLK" in pins:
                key = ("register", name)
            else:
                inputs = []
                for pin in sorted(pins):
                    if pin not in self.outputs[cell]:
                        inner = self.key(pins[pin][0], ids)
                        if inner is None:
                            return None
                        inputs.append((pin, inner))
                key = (cell, tuple(inputs))
        self.memo[net] = ids.setdefault(key, len(ids))
        return self.memo[net]


# PATCH
def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    netlist, base_netlist, names_file, targets_file, liberty, prefix, out_tcl = sys.argv[1:]
    outputs = parse_liberty(liberty)
    instances = parse_top(netlist, "frd")
    base_instances = parse_top(base_netlist, "frd")

    base_nets = set()
    base_insts = set()
    with open(names_file) as f:
        for line in f:
            kind, name = line.rstrip("\n").split(" ", 1)
            name = name.replace("\\[", "[").replace("\\]", "]")
            (base_nets if kind == "net" else base_insts).add(name)

    retarget = []
    with open(targets_file) as f:
        for line in f:
            line = line.split("#", 1)[0].strip()
            if line:
                retarget.append(line)

    driver = {}
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            if cell in outputs and pin in outputs[cell]:
                for net in nets:
                    driver[net] = (cell, name, pin)
            elif cell not in outputs:
                # submodule instance: its outputs are unknown here, so mark every pin
                for net in nets:
                    driver.setdefault(net, ("module", name, pin))

    flops = {(cell, name): pins for cell, name, pins in instances
             if cell in outputs and "CLK" in pins and "Q" in pins}
    new_flops = [(cell, name, pins) for (cell, name), pins in flops.items() if name not in base_insts]

    lines = []
    created = []
    net_map = {}
    counter = [0]

    def auto(net):
        return re.fullmatch(r"_\d+_|net\d+", net) is not None

    ids = {}
    base_structure = Structure(base_instances, outputs, auto)
    base_by_key = {}
    for net in base_structure.driver:
        key = base_structure.key(net, ids)
        if key is not None and net in base_nets:
            base_by_key.setdefault(key, net)
    new_structure = Structure(instances, outputs, auto)
    shared = [0]
    ties = {}

    def new_name(kind):
        counter[0] += 1
        return "%s_%s_%d" % (prefix, kind, counter[0])

    def tcl_net(name):
        return "[eco_net {%s}]" % name

    def copy_net(net, load):
        """Return the Tcl expression of the database net that carries NET of the new netlist."""
        if re.fullmatch(r"\d+'[bh]0+", net) or re.fullmatch(r"\d+'[bh]1", net):
            # a tie serves up to four loads of one scope, which lie close together
            high = net.endswith("1")
            scope = (high, load.rsplit(".", 1)[0] if "." in load else load)
            if scope in ties and ties[scope][1] < 4:
                ties[scope][1] += 1
                return ties[scope][0]
            tie = new_name("tie")
            tie_net = new_name("net")
            master = "sg13g2_tiehi" if high else "sg13g2_tielo"
            lines.append("eco_inst %s {%s}" % (master, tie))
            lines.append("eco_connect {%s} %s %s" % (tie, "L_HI" if high else "L_LO", tcl_net(tie_net)))
            created.append(tie)
            ties[scope] = [tcl_net(tie_net), 1]
            return tcl_net(tie_net)
        if net in net_map:
            return net_map[net]
        if net not in retarget and not auto(net) and net in base_nets:
            net_map[net] = "[eco_base_net {%s}]" % net
            return net_map[net]
        key = new_structure.key(net, ids) if net not in retarget else None
        if key is not None and key in base_by_key:
            shared[0] += 1
            net_map[net] = "[eco_base_net {%s}]" % base_by_key[key]
            return net_map[net]
        if net not in driver:
            sys.exit("eco_patch: net %s has no driver in the new netlist (load %s)" % (net, load))
        cell, name, pin = driver[net]
        if cell == "module":
            sys.exit("eco_patch: cone reaches submodule %s at net %s, which the database lacks" % (name, net))
        if cell.startswith("sg13g2_buf_"):
            # synthesis buffers are left out, and repair buffers the new nets where needed
            net_map[net] = copy_net(next(p for c, n, p in instances if n == name)["A"][0], load)
            return net_map[net]
        if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
            return copy_net("1'b1" if cell == "sg13g2_tiehi" else "1'b0", load)
        if (cell, name) in flops:
            if name in base_insts:
                net_map[net] = "[eco_pin_net {%s} %s]" % (name, pin)
                return net_map[net]
            target = net if not auto(net) and net not in base_nets else new_name("net")
            net_map[net] = tcl_net(target)
            return net_map[net]
        # combinational cell of the cone
        inst = new_name("cell")
        target = net if not auto(net) and net not in base_nets else new_name("net")
        net_map[net] = tcl_net(target)
        pins = next(p for c, n, p in instances if n == name)
        lines.append("eco_inst %s {%s}" % (cell, inst))
        created.append(inst)
        for p, nets in pins.items():
            if p in outputs[cell]:
                lines.append("eco_connect {%s} %s %s" % (inst, p, net_map[net] if nets[0] == net else "{}"))
        for p, nets in pins.items():
            if p not in outputs[cell]:
                lines.append("eco_connect {%s} %s %s" % (inst, p, copy_net(nets[0], inst + "/" + p)))
        return net_map[net]

    lines.append("# NEW REGISTERS")
    for cell, name, pins in sorted(new_flops, key=lambda f: f[1]):
        scan = cell.replace("sg13g2_dfrbpq_", "sg13g2_sdfrbpq_")
        if scan == cell:
            sys.exit("eco_patch: no scan twin for %s (%s)" % (cell, name))
        q = pins["Q"][0]
        qnet = q if not auto(q) and q not in base_nets else new_name("net")
        net_map[q] = tcl_net(qnet)
        lines.append("eco_inst %s {%s}" % (scan, name))
        lines.append("eco_connect {%s} Q %s" % (name, tcl_net(qnet)))
        lines.append("lappend eco_flops [list {%s} {%s}]" % (name, pins["CLK"][0]))
        created.append(name)
    for cell, name, pins in sorted(new_flops, key=lambda f: f[1]):
        for pin in ("D", "RESET_B"):
            lines.append("eco_connect {%s} %s %s" % (name, pin, copy_net(pins[pin][0], name + "/" + pin)))

    lines.append("# RE-DRIVEN PINS")
    for target in [t for t in retarget if t.startswith("pin:")]:
        name, pin = target[4:].rsplit("/", 1)
        if name not in base_insts:
            sys.exit("eco_patch: %s is not in the database" % name)
        pins = next((p for c, n, p in instances if n == name), None)
        if pins is None or pin not in pins:
            sys.exit("eco_patch: %s/%s is not in the new netlist" % (name, pin))
        lines.append("eco_repin {%s} %s %s" % (name, pin, copy_net(pins[pin][0], target)))

    lines.append("# RE-DRIVEN NETS")
    for net in [t for t in retarget if not t.startswith("pin:")]:
        if net not in base_nets:
            sys.exit("eco_patch: re-driven net %s is not in the database" % net)
        if net not in driver:
            sys.exit("eco_patch: re-driven net %s has no driver in the new netlist" % net)
        cell, name, pin = driver[net]
        lines.append("eco_release {%s}" % net)
        net_map[net] = "[eco_base_net {%s}]" % net
        inst = new_name("cell")
        pins = next(p for c, n, p in instances if n == name)
        if (cell, name) in flops:
            sys.exit("eco_patch: re-driven net %s comes from a register" % net)
        lines.append("eco_inst %s {%s}" % (cell, inst))
        created.append(inst)
        for p, nets in pins.items():
            if p in outputs[cell]:
                lines.append("eco_connect {%s} %s %s" % (inst, p, net_map[net] if nets[0] == net else "{}"))
        for p, nets in pins.items():
            if p not in outputs[cell]:
                lines.append("eco_connect {%s} %s %s" % (inst, p, copy_net(nets[0], inst + "/" + p)))

    with open(out_tcl, "w") as out:
        out.write("# generated by tools/eco_patch.py from %s\n" % netlist.split("/")[-1])
        out.write("\n".join(lines) + "\n")
    print("eco_patch: %d new registers, %d re-driven nets, %d cells to create, %d nets shared with the previous netlist" %
          (len(new_flops), len(retarget), len(created), shared[0]))


if __name__ == "__main__":
    main()
