#!/usr/bin/env python3
"""Constant propagation across the flattened netlist, between mapped cells"""
# Hierarchical synthesis leaves the cone behind a tied module input, and repair_design skips
# its constant nets however many loads they have. Registers, latches and clock cells are kept.

import json
import re
import sys
from itertools import product

TIE_CELL = "sky130_fd_sc_hd__conb_1"


def liberty_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find("}", index)
            opening = text.find("{", index)
            if opening != -1 and opening < brace:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        body = text[start:index]
        sequential = re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(|clock_gating_integrated_cell', body)
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', chunk)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk.split("pin (")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        cells[match.group(1)] = {"sequential": bool(sequential), "pins": pins}
    return cells


class Expression:
    """Boolean function of a Liberty pin, with ! & * | + ^ and parentheses"""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[!&*|+^()']|[01]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"unparsed function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("|", "+"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() in ("&", "*") or (self.peek() not in (None, "|", "+", "^", ")", "'")):
            if self.peek() in ("&", "*"):
                self.take()
            node = ("and", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected token {token!r}")
        return ("pin", token)

    def inputs(self, node=None):
        node = node or self.tree
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.inputs(child) for child in node[1:]))

    def value(self, values, node=None):
        node = node or self.tree
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.value(values, node[1])
        left = self.value(values, node[1])
        right = self.value(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


def constant_output(expression, known):
    """The output's value if it is the same for every value of the unknown inputs, else None"""
    free = sorted(expression.inputs() - set(known))
    results = set()
    for values in product((0, 1), repeat=len(free)):
        assignment = dict(known)
        assignment.update(zip(free, values))
        results.add(expression.value(assignment))
        if len(results) > 1:
            return None
    return results.pop()


def main(netlist_json, liberty, out_json, report):
    library = liberty_cells(liberty)
    design = json.load(open(netlist_json))
    module = design["modules"]["updraft_bgs"]
    cells = module["cells"]

    functions = {}
    for name, cell in library.items():
        if cell["sequential"] or "clk" in name or "lpflow" in name:
            continue
        outputs = {pin: Expression(function) for pin, (direction, function) in cell["pins"].items()
                   if direction == "output" and function}
        if outputs:
            functions[name] = outputs

    # Drivers and loads of every bit
    driver = {}
    loads = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if directions.get(port) == "output":
                    driver[bit] = (name, port)
                else:
                    loads.setdefault(bit, []).append((name, port, index))
    port_bits = set()
    for port in module["ports"].values():
        port_bits.update(bit for bit in port["bits"] if not isinstance(bit, str))

    # Constant bits, from the tie cells outwards
    constant = {}
    for name, cell in cells.items():
        if cell["type"] == TIE_CELL:
            for port, value in (("HI", 1), ("LO", 0)):
                for bit in cell["connections"].get(port, []):
                    if not isinstance(bit, str):
                        constant[bit] = value

    def bit_value(bit):
        if bit in ("0", "1"):
            return int(bit)
        return constant.get(bit)

    pending = list(constant)
    while pending:
        bit = pending.pop()
        for name, _, _ in loads.get(bit, []):
            cell = cells[name]
            outputs = functions.get(cell["type"])
            if not outputs:
                continue
            known = {}
            for port, bits in cell["connections"].items():
                if len(bits) == 1 and bit_value(bits[0]) is not None:
                    known[port] = bit_value(bits[0])
            for port, expression in outputs.items():
                out_bits = cell["connections"].get(port, [])
                if len(out_bits) != 1 or isinstance(out_bits[0], str) or out_bits[0] in constant:
                    continue
                value = constant_output(expression, known)
                if value is not None:
                    constant[out_bits[0]] = value
                    pending.append(out_bits[0])

    # Loads of constant outputs take the constant, ports and ties aside
    replaced_nets = 0
    replaced_loads = 0
    for bit, value in constant.items():
        source = driver.get(bit)
        if source is None or cells[source[0]]["type"] == TIE_CELL or bit in port_bits:
            continue
        moved = 0
        for name, port, index in loads.get(bit, []):
            cells[name]["connections"][port][index] = str(value)
            moved += 1
        loads[bit] = []
        if moved:
            replaced_nets += 1
            replaced_loads += moved

    # Gates left without loads
    removed = {}
    changed = True
    while changed:
        changed = False
        for name in list(cells):
            cell = cells[name]
            if cell["type"] not in functions and cell["type"] != TIE_CELL:
                continue
            outputs = [bit for port, bits in cell["connections"].items()
                       if cell.get("port_directions", {}).get(port) == "output"
                       for bit in bits if not isinstance(bit, str)]
            if any(loads.get(bit) or bit in port_bits for bit in outputs):
                continue
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    continue
                for index, bit in enumerate(bits):
                    if not isinstance(bit, str):
                        loads[bit] = [load for load in loads.get(bit, []) if load[0] != name]
            removed[cell["type"]] = removed.get(cell["type"], 0) + 1
            del cells[name]
            changed = True

    design["modules"] = {"updraft_bgs": module}
    json.dump(design, open(out_json, "w"))
    with open(report, "w") as out:
        out.write(f"constant nets {len(constant)}\n")
        out.write(f"nets replaced by a constant {replaced_nets}, loads moved {replaced_loads}\n")
        out.write(f"cells removed {sum(removed.values())}\n")
        for kind, count in sorted(removed.items(), key=lambda item: -item[1]):
            out.write(f"  {kind} {count}\n")
    print(open(report).read(), end="")


if __name__ == "__main__":
    main(*sys.argv[1:])
