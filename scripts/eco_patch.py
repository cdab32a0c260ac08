#!/usr/bin/env python3
"""Netlist patch of the training ECO, as insertions on release 1.1's routed netlist.

  scripts/eco_patch.py UNIT.v FULL.v BASE.v CHANGED INSERTIONS UNIT LIBERTY OUT

UNIT.v is the patched RTL synthesized with the new unit kept as a module, FULL.v the same RTL synthesized
flat (the names that the equivalence check pairs), BASE.v release 1.1's routed netlist, CHANGED the list of
changed cones and INSERTIONS the gates in front of the changed registers. OUT is read by
flow/eco_training.tcl, one line an edit:

  cell NAME MASTER
  pin NAME PIN new|base NET       a new net, or a net of the routed netlist (or one buffered from it)
  pin NAME PIN clock|scan_enable  the ungated clock tree, the scan enable tree
  insert REGISTER PIN GATE OLD_PIN       the gate's output takes the register's pin, OLD_PIN its old net
  reconnect REGISTER PIN new NET         the register's pin leaves its constant for NET
  divert NET GATE OLD_PIN LOAD...        the loads (CELL/PIN) move to the gate's output, OLD_PIN takes NET

Nets that no random state sets are proved equal by z3, which must be on the path.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?=,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*?);", re.M)
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)

BUFFERS = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp\w*|slgcp_1|lgcp_1|dl\w+)$")
MACRO = re.compile(r"^RM_")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TIES = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net_name(part) for part in split_top(expression[1:-1])]
    return [net_name(expression)] if expression else []


def split_top(text):
    parts, current = [], ""
    for token in re.findall(r"\\\S+\s|[^,\s]+|,|\s+", text):
        if token == ",":
            parts.append(current)
            current = ""
        elif not token.isspace():
            current += token
    if current:
        parts.append(current)
    return parts


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.cells = {}
        for direction, high, low, names in DECLARATION.findall(body):
            for port in names.split(","):
                port = port.strip()
                if high:
                    high_, low_ = int(high), int(low)
                    step = -1 if high_ >= low_ else 1
                    self.ports[port] = (direction, ["%s[%d]" % (port, index) for index in range(high_, low_ + step, step)])
                else:
                    self.ports[port] = (direction, [port])
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            self.cells[net_name(name)] = (master, {pin: bits(value) for pin, value in CONNECTION.findall(connections)})
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUTS or (MACRO.match(master) and "DOUT" in pin):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))


def cell_functions(liberty_path):
    text = open(liberty_path).read()
    functions = {}
    starts = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        for chunk in re.split(r"\bpin\s*\(", body)[1:]:
            pin = re.match(r"\s*\"?(\w+)", chunk).group(1)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
            if function and re.search(r"\bdirection\s*:\s*\"?output", chunk):
                expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[match.group(1)] = (pin, compile(expression, match.group(1), "eval"))
                break
    return functions


def read_modules(path):
    text = open(path).read()
    return {match.group(1): Module(match.group(1), match.group(3)) for match in MODULE.finditer(text)}


def top_of(modules):
    used = {master for module in modules.values() for master, _ in module.cells.values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit("expected one top module, found %s" % tops)
    return modules[tops[0]]


# Repair resized some start cells and swapped like pins, so cells are matched by kind, not by drive
# strength, and pins of one group (A1 and A2, or A to D of a gate) are taken as one.
def family(master):
    return re.sub(r"_\d+$", "", master)


def pin_class(master, pin):
    if "mux" in master:
        return pin
    return re.sub(r"\d+$", "", pin) if re.match(r"^[A-Z]\d$", pin) else ("X" if re.match(r"^[A-D]$", pin) else pin)


def cell_key(master, inputs):
    return (family(master), tuple(sorted((pin_class(master, pin), net) for pin, net in inputs)))


def stem(register):
    return register.split("$")[0]


def pattern_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", r"(\d+)") + "$")


# "*" takes the register's indices in order, "*2" its second one
def fill(pattern, groups):
    numbered = re.sub(r"\*(\d)", lambda match: groups[int(match.group(1)) - 1], pattern)
    parts = numbered.split("*")
    if len(parts) == 1:
        return numbered
    if len(parts) - 1 != len(groups):
        sys.exit("pattern %s takes %d indices, the register gives %d" % (pattern, len(parts) - 1, len(groups)))
    return "".join(part + (groups[index] if index < len(groups) else "") for index, part in enumerate(parts))


class Patch:
    def __init__(self, unit_modules, full_top, base, unit_instance):
        self.parent = top_of(unit_modules)
        places = [name for name, (master, _) in self.parent.cells.items() if master == unit_instance]
        if len(places) != 1:
            sys.exit("the unit %s stands %d times in the unit synthesis" % (unit_instance, len(places)))
        unit_instance = places[0]
        self.unit_instance = unit_instance
        unit_master, self.unit_pins = self.parent.cells[unit_instance]
        self.unit = unit_modules[unit_master]
        for port, (direction, _) in self.unit.ports.items():
            for net in self.unit_pins.get(port, []):
                if direction == "output":
                    self.parent.driver[net] = (unit_instance, port)
        self.full = full_top
        self.base = base
        self.lines = []
        self.resolved = {}
        self.count = 0
        self.matched = 0
        self.selects = {}
        self.equivalents = {}
        self.rare = None
        self.supports = {}
        self.used_outputs = set()
        self.local_nets = {}
        self.local_count = 0
        self.dropped = 0
        self.signatures = None
        self.functions = None

        # base cells by kind and inputs, each input taken back through buffers to its source
        self.base_index = {}
        for name, (master, pins) in base.cells.items():
            if SEQUENTIAL.match(master) or MACRO.match(master) or BUFFERS.match(master) or master in TIES:
                continue
            outputs = [pin for pin in pins if pin in OUTPUTS]
            if len(outputs) != 1 or len(pins[outputs[0]]) != 1:
                continue
            key = cell_key(master, [(pin, self.base_root(nets[0])) for pin, nets in pins.items()
                                    if pin not in OUTPUTS and nets])
            self.base_index.setdefault(key, pins[outputs[0]][0])

        # the full synthesis's registers of the unit, by the name that the unit synthesis gives them
        prefix = unit_instance + "."
        self.full_registers = {stem(name)[len(prefix):]: name for name, (master, _) in full_top.cells.items()
                               if name.startswith(prefix) and SEQUENTIAL.match(master)}

    def base_root(self, net):
        seen = 0
        while net in self.base.driver and seen < 64:
            cell, _ = self.base.driver[net]
            master, pins = self.base.cells[cell]
            if not BUFFERS.match(master):
                break
            net = pins["A"][0]
            seen += 1
        return net

    def emit(self, *words):
        self.lines.append(" ".join(words))

    # a net of the unit synthesis's top, as an edit: an existing net, a special tree, or copied cells
    def resolve(self, net):
        if net in self.resolved:
            return self.resolved[net]
        result = self.resolve_uncached(net)
        self.resolved[net] = result
        return result

    def resolve_uncached(self, net):
        module = self.parent
        if net in ("1'b0", "1'h0"):
            return self.tie("sg13g2_tielo")
        if net in ("1'b1", "1'h1"):
            return self.tie("sg13g2_tiehi")
        if net == "clk":
            return ("clock", "")
        if net == "scan_en":
            return ("scan_enable", "")
        if net in module.ports and module.ports[net][0] == "input":
            return ("base", net)
        if net not in module.driver:
            sys.exit("net %s of the unit synthesis has no driver" % net)
        cell, pin = module.driver[net]
        master, pins = module.cells[cell]
        if cell == self.unit_instance:
            self.used_outputs.add(self.unit_net(pin, net))
            return ("new", self.unit_net(pin, net))
        if BUFFERS.match(master):
            return self.resolve(pins["A"][0])
        if SEQUENTIAL.match(master):
            if cell not in self.base.cells:
                sys.exit("register %s is new and lies outside the unit %s" % (cell, self.unit_instance))
            base_pins = self.base.cells[cell][1]
            if base_pins.get(pin):
                return ("base", base_pins[pin][0])
            if pin == "Q_N" and base_pins.get("Q"):
                inverter = "eco_cone_%s_qn" % cell.replace(".", "_").replace("[", "_").replace("]", "_").replace("$", "_")
                self.emit("cell", inverter, "sg13g2_inv_1")
                self.emit("pin", inverter, "A", "base", base_pins["Q"][0])
                self.emit("pin", inverter, "Y", "new", inverter)
                return ("new", inverter)
            sys.exit("register %s has no %s in the routed netlist" % (cell, pin))
        if MACRO.match(master):
            return ("base", self.base.cells[cell][1][pin][0])

        # A start net of the same function is looked for before anything is made, so that no cell is
        # copied for a cone that then goes unused.
        same = self.base_equivalent(net)
        if same:
            return ("base", same)
        match = self.functional_match(net)
        if match:
            return match
        rare = self.rare_equivalent(net)
        if rare:
            self.matched += 1
            return ("base", rare)
        inputs = {input_pin: self.resolve(nets[0]) for input_pin, nets in pins.items()
                  if input_pin not in OUTPUTS and nets}
        copy = "eco_cone_" + cell.strip("_")
        self.emit("cell", copy, master)
        for input_pin, (kind, value) in inputs.items():
            self.emit("pin", copy, input_pin, kind, value) if value else self.emit("pin", copy, input_pin, kind)
        self.emit("pin", copy, pin, "new", copy)
        self.count += 1
        return ("new", copy)

    # a start net that carries the same function, by the signature or by a start cell of the same kind on
    # the same start nets; nothing is emitted
    def base_equivalent(self, net, depth=0):
        if net in self.equivalents:
            return self.equivalents[net]
        module = self.parent
        result = None
        if net in module.ports and module.ports[net][0] == "input" and net not in ("clk", "scan_en"):
            result = net
        elif net in module.driver:
            cell, pin = module.driver[net]
            master, pins = module.cells[cell]
            if cell == self.unit_instance or master in TIES or MACRO.match(master):
                result = None
            elif SEQUENTIAL.match(master):
                result = (self.base.cells.get(cell, (None, {}))[1].get(pin) or [None])[0]
            elif BUFFERS.match(master):
                result = self.base_equivalent(pins["A"][0], depth + 1)
            else:
                self.functional_match(None)
                value = self.new_values(net)
                if value not in (0, FULL) and value in self.signatures:
                    result = self.signatures[value]
                elif depth < 12:
                    inputs = {input_pin: self.base_equivalent(nets[0], depth + 1) for input_pin, nets in pins.items()
                              if input_pin not in OUTPUTS and nets}
                    if inputs and all(inputs.values()):
                        key = cell_key(master, [(input_pin, self.base_root(value)) for input_pin, value in inputs.items()])
                        result = self.base_index.get(key)
        self.equivalents[net] = result
        return result

    # A net that is constant over the random states (a decode of many bits, say) has no signature to go by.
    # Start nets of the same constant and the same sources are candidates, and the first that a solver
    # proves equal is taken.
    def rare_equivalent(self, net):
        self.functional_match(None)
        value = self.new_values(net)
        if value not in (0, FULL):
            return None
        support = self.support(self.parent, net)
        if self.rare is None:
            self.rare = {}
            base_values = simulator(self.base, self.functions, {}, "match")
            for candidate, (cell, _) in self.base.driver.items():
                master = self.base.cells[cell][0]
                if SEQUENTIAL.match(master) or MACRO.match(master) or master in TIES or BUFFERS.match(master):
                    continue
                constant = base_values(candidate)
                if constant in (0, FULL):
                    self.rare.setdefault(constant, []).append(candidate)
        for candidate in self.rare.get(value, []):
            if self.support(self.base, candidate) == support and self.proved_equal(net, candidate):
                return self.base_root(candidate)
        return None

    def support(self, module, net):
        key = (id(module), net)
        if key not in self.supports:
            found = set()
            stack, seen = [net], set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                driver = module.driver.get(current)
                if not driver:
                    found.add(current)
                    continue
                cell, pin = driver
                master, pins = module.cells[cell]
                if SEQUENTIAL.match(master) or MACRO.match(master) or cell == getattr(self, "unit_instance", None):
                    found.add(cell)
                    continue
                for input_pin, nets in pins.items():
                    if input_pin not in OUTPUTS:
                        stack.extend(nets)
            self.supports[key] = frozenset(found)
        return self.supports[key]

    def proved_equal(self, net, candidate):
        import subprocess
        import tempfile
        lines = []
        declared = set()
        defined = {}

        def name_of(module, value, tag):
            if value in ("1'b0", "1'h0"):
                return "false"
            if value in ("1'b1", "1'h1"):
                return "true"
            driver = module.driver.get(value)
            if not driver:
                source = "s_" + re.sub(r"\W", "_", value)
                inverse = False
            else:
                cell, pin = driver
                master, pins = module.cells[cell]
                if SEQUENTIAL.match(master) or MACRO.match(master):
                    source = "s_" + re.sub(r"\W", "_", cell + "/" + ("Q" if pin == "Q_N" else pin))
                    inverse = pin == "Q_N"
                elif master in TIES:
                    return "true" if master == "sg13g2_tiehi" else "false"
                else:
                    key = (tag, value)
                    if key not in defined:
                        inputs = {input_pin: name_of(module, nets[0], tag) for input_pin, nets in pins.items()
                                  if input_pin not in OUTPUTS and nets}
                        expression = eval(self.functions[master][1], {}, {pin_name: Term(text) for pin_name, text in inputs.items()})
                        defined[key] = "%s_%d" % (tag, len(defined))
                        lines.append("(define-fun %s () Bool %s)" % (defined[key], expression.text))
                    return defined[key]
            if source not in declared:
                declared.add(source)
                lines.insert(0, "(declare-const %s Bool)" % source)
            return "(not %s)" % source if inverse else source

        left = name_of(self.parent, net, "n")
        right = name_of(self.base, candidate, "b")
        lines.append("(assert (xor %s %s))" % (left, right))
        lines.append("(check-sat)")
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("\n".join(lines) + "\n")
        result = subprocess.run(["z3", "-T:20", "-smt2", handle.name], capture_output=True, text=True).stdout.strip()
        return result == "unsat"

    # a start net with the same function over random states of the shared registers and ports, or its
    # complement through a new inverter; the equivalence check of the result proves the pairing
    def functional_match(self, net):
        if self.signatures is None:
            base_values = simulator(self.base, self.functions, {}, "match")
            self.signatures = {}
            for candidate, (cell, _) in self.base.driver.items():
                master = self.base.cells[cell][0]
                if SEQUENTIAL.match(master) or MACRO.match(master) or master in TIES:
                    continue
                value = base_values(candidate)
                if value not in (0, FULL):
                    self.signatures.setdefault(value, self.base_root(candidate))
            self.new_values = simulator(self.parent, self.functions, {}, "match")
        if net is None:
            return None
        value = self.new_values(net)
        if value in (0, FULL):
            return None
        if value in self.signatures:
            self.matched += 1
            return ("base", self.signatures[value])
        inverse = ~value & FULL
        if inverse in self.signatures:
            self.matched += 1
            inverter = "eco_cone_" + net.strip("_") + "_inverse"
            self.emit("cell", inverter, "sg13g2_inv_1")
            self.emit("pin", inverter, "A", "base", self.signatures[inverse])
            self.emit("pin", inverter, "Y", "new", inverter)
            return ("new", inverter)
        return None

    def tie(self, master):
        name = "eco_%s_%d" % (master.split("_")[1], len(self.lines))
        self.emit("cell", name, master)
        self.emit("pin", name, TIES[master], "new", name)
        return ("new", name)

    def unit_net(self, port_pin, parent_net):
        index = self.unit_pins[port_pin].index(parent_net)
        return self.unit_prefixed(self.unit.ports[port_pin][1][index])

    def unit_prefixed(self, local):
        return self.unit_instance + "." + local

    def unit_cell_name(self, local, master):
        if SEQUENTIAL.match(master) and not master.startswith("sg13g2_slgcp"):
            if stem(local) not in self.full_registers:
                sys.exit("register %s of the unit synthesis is not in the full synthesis" % local)
            return self.full_registers.pop(stem(local))
        return self.unit_prefixed(local)

    # the unit's cells that reach a register or an output that the patch uses
    def live_cells(self):
        module = self.unit
        live = set()
        stack = [nets[0] for local, (master, pins) in module.cells.items() if SEQUENTIAL.match(master)
                 for pin, nets in pins.items() if pin not in OUTPUTS and nets]
        stack += [net for port, (direction, members) in module.ports.items() if direction == "output"
                  for net in members if self.unit_prefixed(net) in self.used_outputs]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = module.driver.get(net)
            if not driver:
                continue
            cell = driver[0]
            if cell in live:
                continue
            live.add(cell)
            for pin, nets in module.cells[cell][1].items():
                if pin not in OUTPUTS:
                    stack.extend(nets)
        for local, (master, _) in module.cells.items():
            if SEQUENTIAL.match(master):
                live.add(local)
        return live

    # A copy of a unit output's cone, back to the unit's registers and inputs, for insertions far from the
    # unit: a few register outputs then travel in place of the decoded bits.
    def local_copy(self, net, tag):
        module = self.unit
        key = (tag, net)
        if key in self.local_nets:
            return self.local_nets[key]
        driver = module.driver.get(net)
        port = next((port for port, (direction, members) in module.ports.items()
                     if direction == "input" and net in members), None)
        if port is not None:
            result = self.resolve(self.unit_pins[port][module.ports[port][1].index(net)])
        elif net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            result = self.resolve(net)
        elif not driver:
            sys.exit("unit net %s has no driver" % net)
        elif SEQUENTIAL.match(module.cells[driver[0]][0]):
            result = ("new", self.unit_prefixed(net))
        elif BUFFERS.match(module.cells[driver[0]][0]):
            result = self.local_copy(module.cells[driver[0]][1]["A"][0], tag)
        else:
            cell, out_pin = driver
            master, pins = module.cells[cell]
            name = "%s.%s_%s" % (self.unit_instance, tag, cell.strip("_"))
            inputs = {pin: self.local_copy(nets[0], tag) for pin, nets in pins.items() if pin not in OUTPUTS and nets}
            self.emit("cell", name, master)
            for pin, (kind, value) in inputs.items():
                self.emit("pin", name, pin, kind, value) if value else self.emit("pin", name, pin, kind)
            self.emit("pin", name, out_pin, "new", name)
            self.local_count += 1
            result = ("new", name)
        self.local_nets[key] = result
        return result

    def copy_unit(self):
        module = self.unit
        live = self.live_cells()
        self.dropped = len(module.cells) - len(live)
        for local, (master, pins) in module.cells.items():
            if local not in live:
                continue
            name = self.unit_cell_name(local, master)
            self.emit("cell", name, master)
            for pin, nets in pins.items():
                if not nets:
                    continue
                net = nets[0]
                port = next((port for port, (direction, members) in module.ports.items()
                             if direction == "input" and net in members), None)
                if port is not None:
                    parent_net = self.unit_pins[port][module.ports[port][1].index(net)]
                    kind, value = self.resolve(parent_net)
                elif net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                    kind, value = self.resolve(net)
                else:
                    kind, value = "new", self.unit_prefixed(net)
                if value:
                    self.emit("pin", name, pin, kind, value)
                else:
                    self.emit("pin", name, pin, kind)
        left = [name for local, name in self.full_registers.items()]
        gates = [name for name in left if "slgcp" in self.full.cells[name][0]]
        if [name for name in left if name not in gates]:
            sys.exit("registers of the full synthesis missing from the unit synthesis: %s" % left[:5])

    def insert(self, register, cell, operands, local=""):
        gate = "eco_insert_" + re.sub(r"[^\w]", "_", stem(register))
        self.emit("cell", gate, cell)
        old_pin = None
        for pin, port in operands:
            if port == "old":
                old_pin = pin
                continue
            unit_net = self.port_unit_net(port)
            if local and port.split("[")[0] == local:
                kind, value = self.local_copy(unit_net, "near_" + local)
            else:
                kind, value = self.resolve(self.port_net(port))
                self.used_outputs.add(self.unit_prefixed(unit_net))
            self.emit("pin", gate, pin, kind, value)
        if old_pin is None:
            sys.exit("insertion at %s takes no old input" % register)
        self.emit("insert", register, "D", gate, old_pin)

    # the unit's select AND an enable register, made once for all groups that use the pair
    def shared_select(self, select, enable):
        key = (select, enable)
        if key not in self.selects:
            name = "eco_insert_select_%d" % len(self.selects)
            kind, select_net = self.resolve(self.port_net(select))
            if enable not in self.base.cells or not self.base.cells[enable][1].get("Q"):
                sys.exit("no register %s with an output" % enable)
            self.emit("cell", name, "sg13g2_and2_1")
            self.emit("pin", name, "A", kind, select_net)
            self.emit("pin", name, "B", "base", self.base.cells[enable][1]["Q"][0])
            self.emit("pin", name, "X", "new", name)
            self.selects[key] = name
        return self.selects[key]

    # a register whose input is a tie today takes the unit's net in its place
    def tie_to(self, register, port):
        old = self.base.cells[register][1]["D"][0]
        if simulate(self.base, self.functions, old, {}, 1) not in (0, FULL):
            sys.exit("register %s does not take a constant today" % register)
        kind, value = self.resolve(self.port_net(port))
        self.emit("reconnect", register, "D", kind, value)

    def port_unit_net(self, port):
        match = re.match(r"^(\w+)(?:\[(\d+)\])?$", port)
        if not match or match.group(1) not in self.unit.ports:
            sys.exit("no port %s on the unit" % port)
        local = "%s[%s]" % match.groups() if match.group(2) is not None else match.group(1)
        if local not in self.unit.ports[match.group(1)][1]:
            sys.exit("no bit %s on the unit" % port)
        return local

    def port_net(self, port):
        match = re.match(r"^(\w+)(?:\[(\d+)\])?$", port)
        if not match or match.group(1) not in self.unit.ports:
            sys.exit("no port %s on the unit" % port)
        name, index = match.group(1), match.group(2)
        members = self.unit.ports[name][1]
        local = "%s[%s]" % (name, index) if index is not None else name
        if local not in members:
            sys.exit("no bit %s on the unit" % port)
        return self.unit_pins[name][members.index(local)]


# Liberty functions evaluated on these give the solver's text.
class Term:
    def __init__(self, text):
        self.text = text

    def __and__(self, other):
        return Term("(and %s %s)" % (self.text, other.text))

    def __or__(self, other):
        return Term("(or %s %s)" % (self.text, other.text))

    def __xor__(self, other):
        return Term("(xor %s %s)" % (self.text, other.text))

    def __invert__(self):
        return Term("(not %s)" % self.text)


# fan-in of a base net back to registers, ports, macros and ties
def base_cone(base, net):
    nets, cells = set(), set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in nets:
            continue
        nets.add(current)
        if current not in base.driver:
            continue
        cell, _ = base.driver[current]
        master, pins = base.cells[cell]
        if SEQUENTIAL.match(master) or MACRO.match(master) or master in TIES:
            continue
        cells.add(cell)
        for pin, values in pins.items():
            if pin not in OUTPUTS:
                stack.extend(values)
    return nets, cells


class Levels:
    def __init__(self, base):
        self.base = base
        self.memo = {}

    def __call__(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.base.driver.get(current)
            if not driver:
                self.memo[current] = 0
                stack.pop()
                continue
            master, pins = self.base.cells[driver[0]]
            if SEQUENTIAL.match(master) or MACRO.match(master) or master in TIES:
                self.memo[current] = 0
                stack.pop()
                continue
            inputs = [value for pin, values in pins.items() if pin not in OUTPUTS for value in values]
            waiting = [value for value in inputs if value not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            self.memo[current] = 1 + max([self.memo[value] for value in inputs] or [0])
            stack.pop()
        return self.memo[net]


# The value of a base net over 64 random states of its sources, with some registers held.
def simulate(base, functions, net, held, seed):
    return simulator(base, functions, held, seed)(net)


# Sources take values keyed by their names, so that two netlists that share register and port names
# can be compared net by net.
WIDTH = 256
FULL = (1 << WIDTH) - 1


def simulator(module, functions, held, seed):
    import random
    values = {"1'b0": 0, "1'b1": FULL, "1'h0": 0, "1'h1": FULL}

    def keyed(name):
        return random.Random("%s:%s" % (seed, name)).getrandbits(WIDTH)

    def evaluate(current):
        stack = [current]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            driver = module.driver.get(top)
            if not driver:
                values[top] = keyed(top)
                stack.pop()
                continue
            cell, pin = driver
            master, pins = module.cells[cell]
            if cell in held:
                value = 0 if held[cell] == 0 else FULL
                values[top] = value if pin != "Q_N" else ~value & FULL
                stack.pop()
                continue
            if SEQUENTIAL.match(master) or MACRO.match(master) or master not in functions and master not in TIES:
                value = keyed(cell + "/" + ("Q" if pin == "Q_N" else pin))
                values[top] = value if pin != "Q_N" else ~value & FULL
                stack.pop()
                continue
            if master in TIES:
                values[top] = FULL if master == "sg13g2_tiehi" else 0
                stack.pop()
                continue
            inputs = {input_pin: nets[0] for input_pin, nets in pins.items() if input_pin not in OUTPUTS and nets}
            waiting = [value for value in inputs.values() if value not in values]
            if waiting:
                stack.extend(waiting)
                continue
            values[top] = eval(functions[master][1], {}, {name: values[value] for name, value in inputs.items()}) & FULL
            stack.pop()
        return values[current]

    return evaluate


def shared_nets(base, registers):
    cones = [base_cone(base, base.cells[register][1]["D"][0]) for register in registers]
    return set.intersection(*[nets for nets, _ in cones]), set.union(*[cells for _, cells in cones])


def converge(patch, base, functions, registers, select, value, enable, group_name, shared, foreign):
    common, cells = shared
    common = common - foreign
    if not common:
        sys.exit("the fan-in of %s shares no net" % group_name)
    # the deepest shared net that the enable register holds and that moves otherwise
    levels = Levels(base)
    held = simulator(base, functions, {enable: 0}, 1)
    free = simulator(base, functions, {}, 2)
    full = FULL
    candidates = [candidate for candidate in common
                  if held(candidate) in (0, full) and free(candidate) not in (0, full)]
    if not candidates:
        sys.exit("no net shared by %s is held by %s" % (group_name, enable))
    net = max(candidates, key=lambda candidate: (levels(candidate), candidate))
    loads = [(cell, pin) for cell, pin in base.loads.get(net, []) if cell in cells]
    others = [(cell, pin) for cell, pin in base.loads.get(net, []) if cell not in cells]
    if others:
        sys.exit("net %s of %s also feeds %s" % (net, group_name, others[:3]))

    # The net reads a constant while its enable register is low; a one marks an inverted copy. Since the
    # net is already low (or high) while the enable is low, the select can take the select AND the enable,
    # shared by all groups, and the new value alone, inverted for an inverted copy.
    inverted = held(net) != 0
    name = "eco_insert_" + re.sub(r"[^\w]", "_", group_name)
    kind, value_net = patch.resolve(patch.port_net(value))
    if inverted:
        patch.emit("cell", name + "_value", "sg13g2_inv_1")
        patch.emit("pin", name + "_value", "A", kind, value_net)
        patch.emit("pin", name + "_value", "Y", "new", name + "_value")
        kind, value_net = "new", name + "_value"
    patch.emit("cell", name, "sg13g2_mux2_1")
    patch.emit("pin", name, "S", "new", patch.shared_select(select, enable))
    patch.emit("pin", name, "A1", kind, value_net)
    patch.emit("divert", net, name, "A0", *["%s/%s" % (cell, pin) for cell, pin in loads])
    return net, inverted, len(loads)


def main(unit_path, full_path, base_path, changed_path, insertions_path, unit_instance, liberty_path, out_path):
    functions = cell_functions(liberty_path)
    unit_modules = read_modules(unit_path)
    full_top = top_of(read_modules(full_path))
    base = top_of(read_modules(base_path))
    patch = Patch(unit_modules, full_top, base, unit_instance)
    patch.functions = functions
    unit_instance = patch.unit_instance

    # changed cones
    added, changed = [], {}
    for line in open(changed_path):
        words = line.split()
        if not words:
            continue
        if words[0] != "register":
            sys.exit("changed cone that no insertion can take: %s" % line.strip())
        if words[2] == "added":
            added.append(words[1])
        elif words[2] == "removed":
            sys.exit("register %s is gone from the patched RTL, and the ECO removes no cell" % words[1])
        else:
            changed.setdefault(words[1], []).append(words[2])
    outside = [name for name in added if not name.startswith(unit_instance + ".")]
    if outside:
        sys.exit("new registers outside the unit %s: %s" % (unit_instance, outside[:5]))

    # insertions
    entries = []
    for line in open(insertions_path):
        words = line.split("#")[0].split()
        if words:
            entries.append({"pattern": words[0], "kind": words[1], "words": words[2:], "hits": 0})
    failures = []
    inserts = []
    for register, kinds in sorted(changed.items()):
        if kinds != ["data"]:
            failures.append("register %s changes at %s, not only at its data input" % (register, ", ".join(kinds)))
            continue
        hits = [(entry, pattern_regex(entry["pattern"]).match(stem(register))) for entry in entries]
        hits = [(entry, match) for entry, match in hits if match]
        if len(hits) != 1:
            failures.append("changed register %s has %d insertions" % (register, len(hits)))
            continue
        entry, match = hits[0]
        entry["hits"] += 1
        inserts.append((register, entry, match.groups()))
    for entry in entries:
        if entry["hits"] == 0:
            failures.append("insertion %s has no changed register" % entry["pattern"])
    if failures:
        for failure in failures:
            print("FAULT " + failure)
        sys.exit("%d faults between the changed cones and the insertions" % len(failures))

    groups = {}
    for register, entry, indices in inserts:
        words = entry["words"]
        if entry["kind"] == "gate":
            local = [word.split("=", 1)[1] for word in words[1:] if word.startswith("near=")]
            cell = words[0]
            pins = [word.split("=", 1) for word in words[1:] if not word.startswith("near=")]
            patch.insert(register, cell, [(pin, fill(port, indices)) for pin, port in pins], local[0] if local else "")
        elif entry["kind"] == "tie":
            patch.tie_to(register, fill(words[0], indices))
        elif entry["kind"] == "converge":
            key = indices[int(words[0]) - 1]
            groups.setdefault((entry["pattern"], key), (entry, indices, []))[2].append(register)
        else:
            sys.exit("unknown insertion kind %s" % entry["kind"])
    # a group's net is one that no other group of the same insertion shares
    shared = {key: shared_nets(base, registers) for key, (_, _, registers) in groups.items()}
    for (pattern, key), (entry, indices, registers) in sorted(groups.items()):
        _, select, value, enable = entry["words"]
        group_name = "%s_%s" % (pattern.split("[")[0], key)
        foreign = set()
        for other, (common, _) in shared.items():
            if other != (pattern, key) and other[0] == pattern:
                foreign |= common
        net, inverted, loads = converge(patch, base, functions, registers, fill(select, indices),
                                        fill(value, indices), enable, group_name, shared[(pattern, key)], foreign)
        print("insertion on %s for %d registers of %s, %s, %d loads" % (net, len(registers), pattern.replace("*", "N"),
              "inverted" if inverted else "as is", loads))

    patch.copy_unit()
    with open(out_path, "w") as out:
        for line in patch.lines:
            out.write(line + "\n")
    cells = sum(1 for line in patch.lines if line.startswith("cell "))
    print("patch: %d cells, %d of them copied from the cones outside the unit, %d copied near insertions, "
          "%d of the unit's left out as unused, %d nets found by function, %d insertions, %d new registers"
          % (cells, patch.count, patch.local_count, patch.dropped, patch.matched, len(inserts), len(added)))


if __name__ == "__main__":
    if len(sys.argv) != 9:
        sys.exit(__doc__)
    main(*sys.argv[1:])
