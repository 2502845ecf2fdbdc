#!/usr/bin/env python3
# ====================================================================
# eco_patch.py   Logic difference and patch netlist for metal ECO
# ====================================================================

import argparse
import gzip
import hashlib
import os
import re
import sys
import time
from collections import Counter


class EcoError(Exception):
    pass


SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
ANONYMOUS = re.compile(r"_\d+_$")
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CONSTANT_NETS = {"1'b0": 0, "1'b1": 1}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as problem:
        raise EcoError(f"cannot read {path}: {problem}")


# ====================================================================
# Liberty
# ====================================================================

LIBERTY_TOKEN = re.compile(
    r'"[^"]*"|/\*.*?\*/|(?P<open>\{)|(?P<close>\})'
    r'|\b(?P<group>cell|pin|bus|type|ff|latch|statetable|ff_bank|latch_bank)\s*\(\s*(?P<name>[^)]*?)\s*\)\s*(?=\{)'
    r'|\b(?P<attribute>direction|function|bus_type|bit_from|bit_to|clock_gating_integrated_cell'
    r'|clock_gate_clock_pin|clocked_on|clock)\s*:\s*(?P<value>"[^"]*"|[^;\s]+)', re.S)

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|(\S))")


class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.problem = None
        self.inputs = []
        self.outputs = []
        self.pin_bits = {}
        self.clocks = set()
        self.functions = {}


def compile_function(text, inputs, mask):
    """Liberty function string to a Python function of the input pins."""
    tokens = []
    for name, symbol in FUNCTION_TOKEN.findall(text):
        tokens.append(name or symbol)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_factor(token):
        return token is not None and (token in ("(", "!", "0", "1") or SIMPLE_NAME.match(token))

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            inner = disjunction()
            if peek() != ")":
                raise EcoError(f"unbalanced parentheses in function '{text}'")
            take()
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token in inputs:
            return f"p{inputs.index(token)}"
        raise EcoError(f"function '{text}' names '{token}', which is no input pin")

    def unary():
        if peek() == "!":
            take()
            return f"(M ^ {unary()})"
        value = primary()
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value = f"({value} ^ {unary()})"
        return value

    def conjunction():
        value = exclusive()
        while True:
            if peek() in ("*", "&"):
                take()
            elif not starts_factor(peek()):
                return value
            value = f"({value} & {exclusive()})"

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    if not tokens:
        raise EcoError("empty function")
    expression = disjunction()
    if position != len(tokens):
        raise EcoError(f"cannot parse function '{text}'")
    arguments = ", ".join(f"p{index}" for index in range(len(inputs)))
    return eval(f"lambda {arguments}: {expression}", {"M": mask})


def finish_cell(cell, functions, mask):
    sequential = cell.kind in ("register", "clockgate")
    if not sequential:
        if not cell.outputs:
            cell.kind = "empty"
        elif not functions:
            cell.kind = "macro"
        elif set(functions) != set(cell.outputs):
            cell.kind = "invalid"
            cell.problem = f"cell {cell.name} has outputs without a function"
        else:
            try:
                for pin, text in functions.items():
                    cell.functions[pin] = compile_function(text, cell.inputs, mask)
            except EcoError as problem:
                cell.kind = "invalid"
                cell.problem = f"cell {cell.name}: {problem}"


def read_liberty(paths, mask):
    library = {}
    for path in paths:
        text = read_text(path)
        bus_types = {}
        stack = []
        pending = None
        cell = None
        functions = {}
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("open"):
                stack.append(pending)
                pending = None
                if stack[-1] and stack[-1][0] == "cell":
                    cell = LibraryCell(stack[-1][1])
                    functions = {}
                continue
            if match.group("close"):
                if not stack:
                    raise EcoError(f"{path}: unbalanced braces")
                group = stack.pop()
                if group and group[0] == "cell" and cell is not None:
                    finish_cell(cell, functions, mask)
                    library.setdefault(cell.name, cell)
                    cell = None
                elif group and group[0] in ("pin", "bus") and group[3] is not None:
                    record_pin(cell, group, bus_types, functions)
                continue
            kind = match.group("group")
            if kind:
                parent = stack[-1] if stack else None
                name = match.group("name").strip('"')
                if kind == "cell":
                    pending = ("cell", name)
                elif kind == "type":
                    pending = ["type", name, {}, None]
                elif cell is not None and parent and parent[0] == "cell" and kind in ("pin", "bus"):
                    pending = [kind, name, {}, cell]
                elif cell is not None and parent and parent[0] == "cell":
                    if cell.kind == "comb" and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                        cell.kind = "register"
                    pending = (kind, name)
                continue
            attribute = match.group("attribute")
            if attribute is None:
                continue
            value = match.group("value").strip('"').strip()
            group = stack[-1] if stack else None
            if group is None:
                continue
            if group[0] == "type" and attribute in ("bit_from", "bit_to"):
                group[2][attribute] = int(value)
                bus_types[group[1]] = group[2]
            elif group[0] in ("pin", "bus") and group[3] is not None:
                group[2][attribute] = value
            elif group[0] == "cell" and cell is not None and attribute == "clock_gating_integrated_cell":
                cell.kind = "clockgate"
            elif group[0] == "ff" and attribute == "clocked_on" and cell is not None:
                cell.clocks.update(re.findall(r"[A-Za-z_]\w*", value))
        if stack:
            raise EcoError(f"{path}: unbalanced braces")
    return library


def record_pin(cell, group, bus_types, functions):
    kind, name, attributes = group[0], group[1], group[2]
    direction = attributes.get("direction")
    if direction not in ("input", "output"):
        return
    if kind == "bus":
        bus_type = bus_types.get(attributes.get("bus_type"))
        if bus_type is None:
            cell.kind = "invalid"
            cell.problem = f"cell {cell.name}: bus {name} has no known bus_type"
            return
        first, last = bus_type["bit_from"], bus_type["bit_to"]
        step = -1 if first > last else 1
        bits = [f"{name}[{index}]" for index in range(first, last + step, step)]
    else:
        bits = [name]
    cell.pin_bits[name] = bits
    (cell.inputs if direction == "input" else cell.outputs).extend(bits)
    if attributes.get("clock") == "true" or attributes.get("clock_gate_clock_pin") == "true":
        cell.clocks.add(name)
    if "function" in attributes and kind == "pin":
        functions[name] = attributes["function"]


# ====================================================================
# Netlist reader
# ====================================================================

NETLIST_TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bB][01]+|\d+|\S", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "tri", "wand",
            "wor", "supply0", "supply1", "parameter", "localparam", "always", "initial", "generate"}


def net_name(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if SIMPLE_NAME.match(body) else token
    return token


def display_name(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if SIMPLE_NAME.match(name) and name not in KEYWORDS else f"\\{name} "


class Tokens:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.items = [token for token in NETLIST_TOKEN.findall(text) if token[:2] not in ("//", "/*")]
        self.items += [None] * 6
        self.index = 0

    def take(self):
        token = self.items[self.index]
        if token is not None:
            self.index += 1
        return token

    def peek(self):
        return self.items[self.index]

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            self.error(f"expected '{wanted}', found '{token}'")

    def number(self):
        token = self.take()
        if token is None or not token.isdigit():
            self.error(f"expected a number, found '{token}'")
        return int(token)

    def error(self, message):
        # Token positions are found again only here, to keep reading fast
        count = 0
        position = len(self.text)
        for match in NETLIST_TOKEN.finditer(self.text):
            if match.group()[:2] in ("//", "/*"):
                continue
            if count == max(self.index - 1, 0):
                position = match.start()
                break
            count += 1
        line = self.text.count("\n", 0, position) + 1
        raise EcoError(f"{self.path}:{line}: {message}")


def bit_range(name, first, last):
    step = -1 if first > last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.header = []
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []


def read_netlist(path, allow_assign=False):
    tokens = Tokens(read_text(path), path)
    netlist = Netlist(path)
    if tokens.take() != "module":
        tokens.error("expected 'module'")
    netlist.module = net_name(tokens.take() or "")
    tokens.expect("(")
    while tokens.peek() != ")":
        name = tokens.take()
        if name is None or not (SIMPLE_NAME.match(name) or name.startswith("\\")) or name in KEYWORDS:
            tokens.error(f"unexpected '{name}' in the port list")
        netlist.header.append(net_name(name))
        if tokens.peek() == ",":
            tokens.take()
    tokens.take()
    tokens.expect(";")

    while True:
        word = tokens.take()
        if word is None:
            tokens.error("missing endmodule")
        if word == "endmodule":
            break
        if word in ("input", "output", "wire"):
            read_declaration(tokens, netlist, word)
        elif word == "assign" and allow_assign:
            target = read_bits(tokens, netlist)
            tokens.expect("=")
            source = read_bits(tokens, netlist)
            tokens.expect(";")
            if len(target) != 1 or len(source) != 1:
                tokens.error("only scalar assignments are read")
            netlist.assigns.append((target[0], source[0]))
        elif word not in KEYWORDS and (SIMPLE_NAME.match(word) or word.startswith("\\")):
            read_instance(tokens, netlist, word)
        else:
            tokens.error(f"cannot read a statement starting with '{word}'")
    if tokens.take() is not None:
        tokens.error("text after endmodule (one module is read)")
    for name in netlist.header:
        if name not in netlist.ports:
            tokens.error(f"port {name} has no direction")
    return netlist


def read_declaration(tokens, netlist, word):
    span = None
    if tokens.peek() == "[":
        tokens.take()
        first = tokens.number()
        tokens.expect(":")
        last = tokens.number()
        tokens.expect("]")
        span = (first, last)
    while True:
        token = tokens.take()
        if token is None or token in KEYWORDS or not (SIMPLE_NAME.match(token) or token.startswith("\\")):
            tokens.error(f"unexpected '{token}' in a declaration")
        name = net_name(token)
        if span:
            if netlist.vectors.get(name, span) != span:
                tokens.error(f"{name} is declared with two ranges")
            netlist.vectors[name] = span
        if word != "wire":
            if name not in netlist.header:
                tokens.error(f"{name} is declared {word} but not in the port list")
            bits = bit_range(name, *span) if span else [name]
            netlist.ports[name] = (word, bits)
        separator = tokens.take()
        if separator == ";":
            return
        if separator != ",":
            tokens.error(f"expected ',' or ';', found '{separator}'")


def read_bits(tokens, netlist):
    token = tokens.take()
    if token == "{":
        bits = []
        while True:
            bits.extend(read_bits(tokens, netlist))
            separator = tokens.take()
            if separator == "}":
                return bits
            if separator != ",":
                tokens.error(f"expected ',' or '}}', found '{separator}'")
    if token and "'" in token:
        value = token.split("'")[1][1:]
        width = int(token.split("'")[0])
        if len(value) > width:
            tokens.error(f"constant {token} is wider than its size")
        return ["1'b" + bit for bit in value.rjust(width, "0")]
    if token is None or token in KEYWORDS or not (SIMPLE_NAME.match(token) or token.startswith("\\")):
        tokens.error(f"unexpected '{token}' in a connection")
    name = net_name(token)
    if tokens.peek() == "[":
        tokens.take()
        first = tokens.number()
        last = first
        if tokens.peek() == ":":
            tokens.take()
            last = tokens.number()
        tokens.expect("]")
        return bit_range(name, first, last)
    if name in netlist.vectors:
        return bit_range(name, *netlist.vectors[name])
    return [name]


def read_instance(tokens, netlist, master):
    token = tokens.take()
    if token is None or token in KEYWORDS or not (SIMPLE_NAME.match(token) or token.startswith("\\")):
        tokens.error(f"expected an instance name after {master}, found '{token}'")
    name = display_name(token)
    tokens.expect("(")
    pins = {}
    items = tokens.items
    vectors = netlist.vectors
    if tokens.peek() == ")":
        tokens.take()
    else:
        while True:
            # Scalar connections, nearly all of them, are read in one step
            index = tokens.index
            net = items[index + 3]
            if (items[index] == "." and items[index + 2] == "(" and items[index + 4] == ")"
                    and items[index + 5] in (",", ")") and net and net not in KEYWORDS
                    and (net[0] == "\\" or SIMPLE_NAME.match(net))):
                pin = items[index + 1]
                net = net_name(net)
                if pin not in pins and net not in vectors and SIMPLE_NAME.match(pin):
                    pins[pin] = [net]
                    tokens.index = index + 6
                    if items[index + 5] == ")":
                        break
                    continue
            if tokens.take() != ".":
                tokens.error(f"instance {name}: only named pin connections are read")
            pin = display_name(tokens.take() or "")
            tokens.expect("(")
            if pin in pins:
                tokens.error(f"instance {name}: pin {pin} is connected twice")
            if tokens.peek() == ")":
                tokens.take()
                pins[pin] = []
            else:
                pins[pin] = read_bits(tokens, netlist)
                tokens.expect(")")
            separator = tokens.take()
            if separator == ")":
                break
            if separator != ",":
                tokens.error(f"instance {name}: expected ',' or ')', found '{separator}'")
    tokens.expect(";")
    netlist.instances.append((master, name, pins))


def read_layout(path):
    """Instance names of a DEF file's COMPONENTS section, unescaped."""
    text = read_text(path)
    start = re.search(r"^\s*COMPONENTS\b[^;]*;", text, re.M)
    end = re.search(r"^\s*END\s+COMPONENTS\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise EcoError(f"{path}: no COMPONENTS section")
    names = re.findall(r"^\s*-\s+(\S+)", text[start.end():end.start()], re.M)
    return {re.sub(r"\\(.)", r"\1", name) for name in names}


# ====================================================================
# Connected design
# ====================================================================

class Instance:
    def __init__(self, name, master, cell, connections):
        self.name = name
        self.master = master
        self.cell = cell
        self.connections = connections
        self.kind = cell.kind
        if cell.kind == "comb" and not cell.inputs:
            self.kind = "constant" if ANONYMOUS.match(name) else "tie"


class Design:
    def __init__(self, netlist, library):
        self.path = netlist.path
        self.inputs = []
        self.outputs = []
        for name in netlist.header:
            direction, bits = netlist.ports[name]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.instances = {}
        self.driver = {net: None for net in self.inputs}
        for master, name, pins in netlist.instances:
            where = f"{netlist.path}: instance {name} ({master})"
            cell = library.get(master)
            if cell is None:
                raise EcoError(f"{where}: no liberty cell {master}; pass its liberty with --liberty")
            if cell.kind == "invalid":
                raise EcoError(f"{where}: {cell.problem}")
            if name in self.instances:
                raise EcoError(f"{where}: instance name used twice")
            connections = {}
            for pin, bits in pins.items():
                pin_bits = cell.pin_bits.get(pin)
                if pin_bits is None:
                    raise EcoError(f"{where}: {master} has no pin {pin}")
                if bits and len(bits) != len(pin_bits):
                    raise EcoError(f"{where}: pin {pin} takes {len(pin_bits)} bits, {len(bits)} connected")
                connections.update(zip(pin_bits, bits))
            if cell.kind == "empty":
                continue
            for bit in cell.inputs:
                if bit not in connections:
                    raise EcoError(f"{where}: input pin {bit} is not connected")
            self.instances[name] = Instance(name, master, cell, connections)
            for bit in cell.outputs:
                net = connections.get(bit)
                if net is None:
                    continue
                if net in CONSTANT_NETS:
                    raise EcoError(f"{where}: output pin {bit} drives a constant")
                if net in self.driver:
                    other = self.driver[net]
                    source = f"input port {net}" if other is None else f"{other[0]}/{other[1]}"
                    raise EcoError(f"{where}: net {net} is driven by {bit} and by {source}")
                self.driver[net] = (name, bit)
        if netlist.assigns:
            target, source = netlist.assigns[0]
            raise EcoError(f"{netlist.path}: assign {target} = {source} in a design netlist")

    def of_kind(self, *kinds):
        return {name: instance for name, instance in self.instances.items() if instance.kind in kinds}

    def topological_order(self):
        """Combinational instances with every driver ahead of its loads."""
        logic = [instance for instance in self.instances.values() if instance.kind in ("comb", "constant")]
        waiting = {}
        loads = {}
        for instance in logic:
            count = 0
            for bit in instance.cell.inputs:
                source = self.driver.get(instance.connections[bit])
                if source and self.instances[source[0]].kind in ("comb", "constant"):
                    count += 1
                    loads.setdefault(source[0], []).append(instance.name)
            waiting[instance.name] = count
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(self.instances[name])
            for load in loads.get(name, ()):
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)
        if len(order) != len(logic):
            stuck = sorted(name for name, count in waiting.items() if count > 0)[:5]
            raise EcoError(f"{self.path}: combinational loop through {', '.join(stuck)}")
        return order

    def prepare(self, leaf_keys, one_sided):
        """Evaluation order, logic levels and the nets that reach a one-sided leaf."""
        self.leaf = leaf_keys
        self.order = self.topological_order()
        tainted = {net for net, key in leaf_keys.items() if key in one_sided}
        level = dict.fromkeys(CONSTANT_NETS, 0)
        level.update(dict.fromkeys(leaf_keys, 0))
        for instance in self.order:
            depth = 0
            marked = False
            for bit in instance.cell.inputs:
                net = instance.connections[bit]
                if net not in level:
                    raise EcoError(f"{self.path}: net {net} at {instance.name}/{bit} has no driver")
                depth = max(depth, level[net])
                marked = marked or net in tainted
            for bit in instance.cell.functions:
                net = instance.connections.get(bit)
                if net:
                    level[net] = depth + 1
                    if marked:
                        tainted.add(net)
        self.level = level
        self.tainted = tainted

    def signatures(self, value_of, mask):
        values = {"1'b0": 0, "1'b1": mask}
        for net, key in self.leaf.items():
            values[net] = value_of(key)
        for instance in self.order:
            connections = instance.connections
            arguments = [values[connections[bit]] for bit in instance.cell.inputs]
            for bit, function in instance.cell.functions.items():
                net = connections.get(bit)
                if net:
                    values[net] = function(*arguments)
        return values

    def fan_in(self, nets):
        """Every net in the combinational fan-in of nets, leaves included."""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if net not in self.leaf and source:
                instance = self.instances[source[0]]
                stack.extend(instance.connections[bit] for bit in instance.cell.inputs)
        return seen

    def fan_out(self, nets):
        reached = set(nets)
        for instance in self.order:
            if any(instance.connections[bit] in reached for bit in instance.cell.inputs):
                reached.update(net for bit, net in instance.connections.items()
                               if bit in instance.cell.functions and net)
        return reached


def pattern_source(seed, patterns):
    """Leaf key to its random patterns, the same for the same key in both netlists.

    The patterns come in eight blocks whose probability of a one is 1/2, 1/2,
    1/4, 3/4, 1/8, 7/8, 1/16 and 15/16. The skewed blocks reach carry chains
    and wide AND or OR terms that even patterns would rarely set.
    """
    size = patterns // 8
    blocks = [((1 << size) - 1) << (size * index) for index in range(8)]
    prefix = f"eco_patch:{seed}:"

    def value_of(key):
        digest = hashlib.shake_256((prefix + repr(key)).encode()).digest(4 * size)
        first, second, third, fourth = (int.from_bytes(digest[index * size:(index + 1) * size], "little")
                                        for index in range(4))
        low, high = first & second, first | second
        shares = [first, second, low, high, low & third, high | third,
                  low & third & fourth, high | third | fourth]
        value = 0
        for share, block in zip(shares, blocks):
            value |= share & block
        return value

    return value_of


# ====================================================================
# Pairing and leaves
# ====================================================================

def pair_registers(old, new):
    """NEW register name to OLD register name, with renamed pairs listed."""
    old_names = set(old.of_kind("register"))
    new_names = set(new.of_kind("register"))
    pairs = {name: name for name in old_names & new_names}
    old_rest = {}
    new_rest = {}
    for name in old_names - new_names:
        if CELL_SUFFIX.search(name):
            old_rest.setdefault(CELL_SUFFIX.sub("", name), []).append(name)
    for name in new_names - old_names:
        if CELL_SUFFIX.search(name):
            new_rest.setdefault(CELL_SUFFIX.sub("", name), []).append(name)
    renamed = []
    for base in sorted(set(old_rest) & set(new_rest)):
        before, after = old_rest[base], new_rest[base]
        if len(before) > 1 or len(after) > 1:
            raise EcoError(f"register name {base} pairs twice: "
                           f"OLD {', '.join(sorted(before))}, NEW {', '.join(sorted(after))}")
        pairs[after[0]] = before[0]
        renamed.append((before[0], after[0]))
    added = sorted(new_names - set(pairs))
    removed = sorted(old_names - set(pairs.values()))
    return pairs, renamed, added, removed


def check_pairs(old, new, register_pairs):
    """Paired cut-point cells must keep their pins, so that only logic changes."""
    if old.inputs != new.inputs or old.outputs != new.outputs:
        only = sorted(set(old.inputs + old.outputs) ^ set(new.inputs + new.outputs))[:5]
        raise EcoError(f"the port lists differ ({', '.join(only) or 'in order'})")
    pairs = [(old_name, new_name) for new_name, old_name in register_pairs.items()]
    for kind in ("clockgate", "macro"):
        old_names, new_names = set(old.of_kind(kind)), set(new.of_kind(kind))
        if old_names != new_names:
            only = sorted(old_names ^ new_names)[:5]
            raise EcoError(f"{kind} instances differ between the netlists ({', '.join(only)}); "
                           "a metal-only ECO cannot add or remove them")
        pairs.extend((name, name) for name in old_names)
    master_changes = []
    for old_name, new_name in sorted(pairs):
        before, after = old.instances[old_name], new.instances[new_name]
        if before.master == after.master:
            continue
        if before.cell.pin_bits != after.cell.pin_bits:
            raise EcoError(f"{old_name} changes from {before.master} to {after.master}, "
                           "whose pins differ; a metal-only ECO cannot do that")
        master_changes.append((old_name, before.master, after.master))
    return master_changes


def leaf_keys(design, canonical):
    """Leaf net to its key; OLD and NEW leaves of one key take the same patterns."""
    keys = {net: ("port", net) for net in design.inputs}
    for name, instance in design.instances.items():
        kind = instance.kind
        for bit in instance.cell.outputs:
            net = instance.connections.get(bit)
            if not net:
                continue
            if kind == "register":
                owner = canonical.get(name)
                keys[net] = ("register", owner, bit) if owner else ("new-register", name, bit)
            elif kind in ("clockgate", "macro"):
                keys[net] = (kind, name, bit)
            elif kind == "tie":
                keys[net] = ("tie", name)
    return keys


def compare_points(design, canonical):
    """Compare point key to net: inputs of paired cut-point cells and output port bits."""
    points = {}
    for name, instance in design.instances.items():
        kind = instance.kind
        if kind == "register" and name not in canonical:
            continue
        if kind in ("register", "clockgate", "macro"):
            owner = canonical.get(name, name)
            for bit in instance.cell.inputs:
                points[(kind, owner, bit)] = instance.connections[bit]
    for net in design.outputs:
        if net not in design.driver:
            raise EcoError(f"{design.path}: output port {net} has no driver")
        points[("output", net)] = net
    return points


# ====================================================================
# Patch cone
# ====================================================================

def leaf_reference(key, old):
    """ports.txt reference of an OLD leaf."""
    kind = key[0]
    if kind == "port":
        return ("port", display_name(key[1]))
    if kind == "tie":
        return ("tie", key[1], old.instances[key[1]].cell.outputs[0])
    return key


def reuse_table(old, values, blocked, in_cone, patterns, placed):
    """OLD net signature to the preferred OLD driver of that signature."""
    weakest = max(4, patterns // 256)
    table = {}
    for net, signature in values.items():
        if net in CONSTANT_NETS or net in old.tainted or net in blocked:
            continue
        ones = signature.bit_count()
        # Nets that are almost constant on the patterns would match each other by chance
        if ones < weakest or patterns - ones < weakest:
            continue
        key = old.leaf.get(net)
        if key is not None:
            reference = leaf_reference(key, old)
        elif old.driver.get(net):
            reference = ("pin",) + old.driver[net]
        else:
            continue
        if placed is not None and reference[0] != "port" and reference[1] not in placed:
            continue
        rank = (net in in_cone, old.level[net], reference)
        if signature not in table or rank < table[signature][0]:
            table[signature] = (rank, reference)
    return {signature: entry[1] for signature, entry in table.items()}


def build_patch(old, new, roots, added, register_pairs, reuse, values, rejected, mask):
    """Patch cells of NEW and the cut nets that feed them, with their OLD references."""
    cells = {}
    inputs = {}
    clock_owner = {}
    for new_name in sorted(register_pairs):
        instance = new.instances[new_name]
        for bit in instance.cell.clocks:
            if instance.connections.get(bit):
                clock_owner.setdefault(instance.connections[bit], register_pairs[new_name])
    stack = list(reversed(roots))

    def include(instance):
        if instance.name in cells:
            return
        cells[instance.name] = instance
        for bit in instance.cell.inputs:
            net = instance.connections[bit]
            if instance.kind != "register" or bit not in instance.cell.clocks:
                stack.append(net)
            elif net in clock_owner:
                inputs.setdefault(net, ("clock", clock_owner[net]))
            elif new.leaf.get(net, ("",))[0] in ("port", "clockgate"):
                inputs.setdefault(net, leaf_reference(new.leaf[net], old))
            else:
                raise EcoError(f"new register {instance.name}: its clock net {net} is on no register "
                               "of both netlists")

    for name in added:
        include(new.instances[name])
    root_set = set(roots)
    old_keys = set(old.leaf.values())
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in CONSTANT_NETS:
            continue
        seen.add(net)
        key = new.leaf.get(net)
        if key in old_keys:
            inputs[net] = leaf_reference(key, old)
        elif key is not None:
            if key[0] not in ("new-register", "tie"):
                raise EcoError(f"{key[1]} exists in NEW only and cannot be patched in metal")
            include(new.instances[key[1]])
        elif (net not in root_set and net not in rejected and values[net] not in (0, mask)
              and values[net] in reuse):
            inputs[net] = reuse[values[net]]
        elif new.driver.get(net):
            include(new.instances[new.driver[net][0]])
        else:
            raise EcoError(f"{new.path}: net {net} has no driver")

    # A cut net that a patch cell drives anyway is taken from that cell
    for instance in cells.values():
        for bit in instance.cell.outputs:
            inputs.pop(instance.connections.get(bit), None)
    return cells, inputs


# ====================================================================
# Outputs
# ====================================================================

def write_patch(path, cells, inputs, roots):
    """Writes patch.v; returns the patch net name of every NEW net and the output ports."""
    names = {}
    input_ports = {}
    for net in sorted(inputs, key=lambda net: inputs[net]):
        reference = inputs[net]
        if reference not in input_ports:
            input_ports[reference] = f"in_{len(input_ports)}"
        names[net] = input_ports[reference]
    driven = {instance.connections.get(bit) for instance in cells.values() for bit in instance.cell.outputs}
    output_ports = {}
    assigns = []
    for net in roots:
        port = f"out_{len(output_ports)}"
        output_ports[net] = port
        if net in inputs:
            assigns.append((port, names[net]))
        elif net in driven:
            names[net] = port
        else:
            raise EcoError(f"patch output {port} (NEW net {net}) has no driver in the patch")
    used = {instance.connections[bit] for instance in cells.values() for bit in instance.cell.inputs}
    wires = []
    for name in sorted(cells):
        instance = cells[name]
        for bit in instance.cell.outputs:
            net = instance.connections.get(bit)
            if net and net not in names and net in used:
                names[net] = f"n_{len(wires)}"
                wires.append(names[net])

    ports = list(input_ports.values()) + list(output_ports.values())
    lines = [f"module eco_patch ({', '.join(ports)});"]
    lines += [f"  input {port};" for port in input_ports.values()]
    lines += [f"  output {port};" for port in output_ports.values()]
    lines += [f"  wire {wire};" for wire in wires]
    for name in sorted(cells):
        instance = cells[name]
        pins = []
        for pin, bits in instance.cell.pin_bits.items():
            if len(bits) > 1:
                raise EcoError(f"patch cell {name} has the bus pin {pin}")
            net = instance.connections.get(pin)
            if net in CONSTANT_NETS:
                pins.append(f"    .{pin}({net})")
            elif net in names:
                pins.append(f"    .{pin}({names[net]})")
            elif pin in instance.cell.inputs:
                raise EcoError(f"patch cell {name}: input {pin} has no patch net")
            else:
                pins.append(f"    .{pin}()")
        lines.append(f"  {instance.master} {escaped(name)} (")
        lines.append(",\n".join(pins))
        lines.append("  );")
    lines += [f"  assign {port} = {source};" for port, source in assigns]
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return input_ports, output_ports


def point_reference(key):
    return ("port", display_name(key[1])) if key[0] == "output" else key


def write_ports(path, input_ports, output_ports, changed, new_points):
    with open(path, "w") as handle:
        handle.write("# direction\tport\tkind\treference\n")
        for reference, port in input_ports.items():
            handle.write("\t".join(("input", port) + reference) + "\n")
        for key in changed:
            reference = point_reference(key)
            handle.write("\t".join(("output", output_ports[new_points[key]]) + reference) + "\n")


def change_lines(changed, tie_changes, added, removed):
    lines = []
    for key in changed:
        if key[0] == "macro":
            lines.append(key)
        elif key[0] == "output":
            lines.append(("output", display_name(key[1])))
        elif (key[0], key[1]) not in lines:
            lines.append((key[0], key[1]))
    lines += [("tie",) + change for change in tie_changes]
    lines += [("new-register", name) for name in added]
    lines += [("removed-register", name) for name in removed]
    return lines


# ====================================================================
# Read-back check
# ====================================================================

def old_net(old, reference, direction):
    """OLD net that a ports.txt reference names; fails when OLD has no such pin."""
    kind, name = reference[0], reference[1]
    if kind == "port":
        ports = old.inputs if direction == "input" else old.outputs
        for net in (name, "\\" + name):
            if net in ports:
                return net
        raise EcoError(f"ports.txt: {name} is no {direction} port of OLD")
    instance = old.instances.get(name)
    if instance is None:
        raise EcoError(f"ports.txt: instance {name} is not in OLD")
    if kind == "clock":
        if instance.kind != "register" or not instance.cell.clocks:
            raise EcoError(f"ports.txt: {name} is no register with a clock pin in OLD")
        return instance.connections[min(instance.cell.clocks)]
    if kind in ("register", "clockgate", "macro", "tie") and instance.kind != kind:
        raise EcoError(f"ports.txt: {name} is no {kind} in OLD")
    pin = reference[2] if len(reference) > 2 else None
    pins = instance.cell.outputs if direction == "input" else instance.cell.inputs
    if pin not in pins or not instance.connections.get(pin):
        side = "output" if direction == "input" else "input"
        raise EcoError(f"ports.txt: {name} has no connected {side} pin {pin} in OLD")
    return instance.connections[pin]


def check_outputs(directory, library, old, new, roots, old_values, new_values, mask):
    """Reads patch.v and ports.txt back and simulates the patch on OLD's signatures."""
    netlist = read_netlist(os.path.join(directory, "patch.v"), allow_assign=True)
    assigns = netlist.assigns
    netlist.assigns = []
    patch = Design(netlist, library)
    declared = {}
    for direction, bits in netlist.ports.values():
        declared.update(dict.fromkeys(bits, direction))
    port_lines = []
    for line in open(os.path.join(directory, "ports.txt")):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 4 or fields[0] not in ("input", "output"):
            raise EcoError(f"ports.txt: cannot read '{line.strip()}'")
        if declared.get(fields[1]) != fields[0]:
            raise EcoError(f"ports.txt lists {fields[0]} {fields[1]}, which patch.v does not declare so")
        port_lines.append(fields)
    if {fields[1] for fields in port_lines} != set(declared):
        raise EcoError("patch.v and ports.txt name different ports")

    values = {"1'b0": 0, "1'b1": mask}
    for direction, port, *reference in port_lines:
        net = old_net(old, reference, direction)
        if direction == "input":
            values[port] = old_values[net]
    # Flops and named ties of the patch are leaves of NEW, so they take NEW's patterns
    for instance in patch.instances.values():
        if instance.kind in ("register", "tie"):
            original = new.instances[instance.name]
            for bit in instance.cell.outputs:
                if instance.connections.get(bit):
                    values[instance.connections[bit]] = new_values[original.connections[bit]]
    for instance in patch.topological_order():
        arguments = []
        for bit in instance.cell.inputs:
            net = instance.connections[bit]
            if net not in values:
                raise EcoError(f"patch.v: {instance.name}/{bit} reads {net}, which nothing drives")
            arguments.append(values[net])
        for bit, function in instance.cell.functions.items():
            if instance.connections.get(bit):
                values[instance.connections[bit]] = function(*arguments)
    for target, source in assigns:
        if source not in values:
            raise EcoError(f"patch.v: assign {target} reads {source}, which nothing drives")
        values[target] = values[source]
    for net, port in roots.items():
        if values.get(port) != new_values[net]:
            raise EcoError(f"patch.v: {port} does not give NEW's net {net} on the second pattern set")


# ====================================================================
# Main
# ====================================================================

def run(options):
    started = time.time()
    patterns = options.patterns
    mask = (1 << patterns) - 1
    library = read_liberty(options.liberty, mask)
    old = Design(read_netlist(options.old), library)
    new = Design(read_netlist(options.new), library)
    read_time = time.time() - started

    # Pairing and signatures
    register_pairs, renamed, added, removed = pair_registers(old, new)
    master_changes = check_pairs(old, new, register_pairs)
    old_leaves = leaf_keys(old, {name: name for name in old.of_kind("register")})
    new_leaves = leaf_keys(new, register_pairs)
    one_sided = set(old_leaves.values()) ^ set(new_leaves.values())
    old.prepare(old_leaves, one_sided)
    new.prepare(new_leaves, one_sided)
    first = pattern_source(options.seed, patterns)
    second = pattern_source(f"{options.seed}:second", patterns)
    old_values = [old.signatures(first, mask), old.signatures(second, mask)]
    new_values = [new.signatures(first, mask), new.signatures(second, mask)]

    # Compare points
    old_points = compare_points(old, {name: name for name in register_pairs.values()})
    new_points = compare_points(new, register_pairs)
    if set(old_points) != set(new_points):
        only = sorted(map(str, set(old_points) ^ set(new_points)))[:3]
        raise EcoError(f"compare points differ between the netlists: {', '.join(only)}")
    changed = []
    second_only = 0
    for key in sorted(old_points):
        before, after = old_points[key], new_points[key]
        if before in old.tainted or after in new.tainted or old_values[0][before] != new_values[0][after]:
            changed.append(key)
        elif old_values[1][before] != new_values[1][after]:
            changed.append(key)
            second_only += 1
    old_ties, new_ties = old.of_kind("tie"), new.of_kind("tie")
    tie_changes = [(name, old_ties[name].master, new_ties[name].master)
                   for name in sorted(set(old_ties) & set(new_ties))
                   if old_ties[name].master != new_ties[name].master]

    # Patch cone, with every reused net confirmed on the second pattern set
    roots = list(dict.fromkeys(new_points[key] for key in changed))
    changed_ports = [old_points[key] for key in changed if key[0] == "output"]
    blocked = old.fan_out(changed_ports) if changed_ports else set()
    in_cone = old.fan_in(old_points[key] for key in changed)
    placed = read_layout(options.layout) if options.layout else None
    reuse = reuse_table(old, old_values[0], blocked, in_cone, patterns, placed)
    rejected = set()
    while True:
        cells, inputs = build_patch(old, new, roots, added, register_pairs, reuse, new_values[0], rejected, mask)
        false_cuts = {net for net, reference in inputs.items() if reference[0] != "clock"
                      and new_values[1][net] != old_values[1][old_net(old, reference, "input")]}
        if not false_cuts:
            break
        rejected |= false_cuts
    if placed is not None:
        references = list(inputs.values()) + [point_reference(key) for key in changed]
        missing = sorted({reference[1] for reference in references
                          if reference[0] != "port" and reference[1] not in placed})
        if missing:
            raise EcoError(f"the layout has no instance {', '.join(missing[:5])}"
                           f"{' and more' if len(missing) > 5 else ''}")

    # Outputs
    os.makedirs(options.out, exist_ok=True)
    input_ports, output_ports = write_patch(os.path.join(options.out, "patch.v"), cells, inputs, roots)
    write_ports(os.path.join(options.out, "ports.txt"), input_ports, output_ports, changed, new_points)
    changes = change_lines(changed, tie_changes, added, removed)
    with open(os.path.join(options.out, "changes.txt"), "w") as handle:
        handle.write("# kind\tname\n")
        handle.writelines("\t".join(line) + "\n" for line in changes)
    check_outputs(options.out, library, old, new, output_ports, old_values[1], new_values[1], mask)

    facts = {"points": old_points, "changed": changed, "changes": changes, "second_only": second_only,
             "rejected": len(rejected), "inputs": input_ports, "outputs": output_ports, "cells": cells,
             "renamed": renamed, "master_changes": master_changes, "read_time": read_time,
             "elapsed": time.time() - started}
    summary = summarize(options, old, new, facts)
    with open(os.path.join(options.out, "summary.txt"), "w") as handle:
        handle.write(summary)
    sys.stdout.write(summary)
    if not changes:
        print("eco_patch: no change between OLD and NEW on the random patterns")
        return 2
    return 0


def summarize(options, old, new, facts):
    lines = ["Logic difference for a metal-only ECO", ""]
    lines.append(f"OLD netlist        {options.old}  ({len(old.instances)} cells)")
    lines.append(f"NEW netlist        {options.new}  ({len(new.instances)} cells)")
    lines.append(f"Patterns           2 x {options.patterns} (seed {options.seed})")
    if options.layout:
        lines.append(f"Layout             {options.layout}  (reuse limited to its instances)")
    lines.append("")
    lines.append("Compare points (cut-point cell input pins and output port bits)")
    point_kinds = Counter(key[0] for key in facts["points"])
    changed_kinds = Counter(key[0] for key in facts["changed"])
    lines.append(f"  {'kind':<18}{'points':>8}{'changed':>9}")
    for kind in ("register", "clockgate", "macro", "output"):
        lines.append(f"  {kind:<18}{point_kinds[kind]:>8}{changed_kinds[kind]:>9}")
    lines.append(f"  changed on the second pattern set only: {facts['second_only']}")
    lines.append("")
    lines.append("Changes (lines of changes.txt)")
    change_kinds = Counter(line[0] for line in facts["changes"])
    for kind in ("register", "clockgate", "macro", "output", "tie", "new-register", "removed-register"):
        lines.append(f"  {kind:<18}{change_kinds[kind]:>8}")
    lines.append("")
    lines.append("Patch ports")
    for kind, count in sorted(Counter(reference[0] for reference in facts["inputs"]).items()):
        lines.append(f"  input   {kind:<10}{count:>8}")
    lines.append(f"  output            {len(facts['outputs']):>8}")
    lines.append(f"  reused nets rejected by the second pattern set: {facts['rejected']}")
    lines.append("")
    cells = facts["cells"]
    lines.append(f"Patch cells        {len(cells)}")
    for master, count in sorted(Counter(cell.master for cell in cells.values()).items()):
        lines.append(f"  {master:<26}{count:>6}")
    lines.append("")
    if facts["renamed"]:
        lines.append(f"Registers paired by the name before '$' ({len(facts['renamed'])})")
        lines += [f"  {before}  ->  {after}" for before, after in facts["renamed"]]
        lines.append("")
    master_changes = facts["master_changes"]
    if master_changes:
        lines.append(f"Paired cut-point cells resized or swapped in threshold voltage ({len(master_changes)})")
        lines += [f"  {name}  {before} -> {after}" for name, before, after in master_changes[:20]]
        if len(master_changes) > 20:
            lines.append(f"  ... and {len(master_changes) - 20} more")
        lines.append("")
    lines.append(f"Run time           {facts['elapsed']:.1f} s "
                 f"({facts['read_time']:.1f} s reading liberty and netlists)")
    lines.append("")
    lines.append(f"A compare point counts as unchanged when its signatures on both sets of {options.patterns} "
                 "random patterns are equal in OLD and NEW and its cone reaches no leaf of one netlist only. "
                 "Equality on random patterns is no proof; the equivalence check of the patched "
                 "netlist decides.")
    return "\n".join(lines) + "\n"


class Arguments(argparse.ArgumentParser):
    # Status 2 means "no change", so a usage error must not exit with it
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"eco_patch: error: {message}", file=sys.stderr)
        sys.exit(1)


def main():
    parser = Arguments(description="Logic difference and patch netlist for a metal-only ECO")
    parser.add_argument("--old", required=True, help="released synthesized netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="liberty files, gzip or plain")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--layout", help="released DEF; only its instances are reused")
    parser.add_argument("--patterns", type=int, default=8192, help="patterns in each of the two sets")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    if options.patterns < 64 or options.patterns % 64:
        parser.error("--patterns must be a multiple of 64")
    try:
        return run(options)
    except EcoError as problem:
        print(f"eco_patch: error: {problem}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
