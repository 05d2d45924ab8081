import gzip
import re

CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
PIN_RE = re.compile(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
GROUP_RE = re.compile(r"^\s*(ff|latch)\s*\(\s*([^,\s]+)\s*,\s*([^)\s]+)\s*\)\s*\{")
ATTR_RE = re.compile(r"^\s*([a-z_0-9]+)\s*:\s*\"?([^\";]*)\"?\s*;")
TOKEN_RE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


# a Liberty file or expression that the test cannot read
class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.group = None
        self.group_states = ()
        self.group_attrs = {}
        self.clock_gate = ""
        self.gate_pins = {}       # clock_gate_test_pin and its kind -> pin name

    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]

    def sequential(self):
        return self.group is not None or self.clock_gate != ""


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            read_file(handle, cells)
    return cells


def read_file(handle, cells):
    cell = None
    pin = None
    group_depth = None
    pin_depth = None
    depth = 0
    for line in handle:
        match = CELL_RE.match(line)
        if match:
            cell = Cell(match.group(1))
            cells[cell.name] = cell
        elif cell is not None:
            pin, pin_depth, group_depth = read_line(line, cell, pin, depth, pin_depth, group_depth)
        depth += line.count("{") - line.count("}")
        if pin_depth is not None and depth <= pin_depth:
            pin, pin_depth = None, None
        if group_depth is not None and depth <= group_depth:
            group_depth = None


# returns the pin and group being read
def read_line(line, cell, pin, depth, pin_depth, group_depth):
    match = PIN_RE.match(line)
    if match:
        return match.group(1), depth, group_depth
    match = GROUP_RE.match(line)
    if match:
        cell.group = match.group(1)
        cell.group_states = (match.group(2), match.group(3))
        return pin, pin_depth, depth
    match = ATTR_RE.match(line)
    if not match:
        return pin, pin_depth, group_depth
    key, value = match.group(1), match.group(2).strip()
    if group_depth is not None:
        cell.group_attrs[key] = value
    elif key == "clock_gating_integrated_cell":
        cell.clock_gate = value
    elif pin is not None and key.startswith("clock_gate_") and value == "true":
        cell.gate_pins[key] = pin
    elif pin is not None and key == "direction":
        cell.directions[pin] = value
    elif pin is not None and key in ("function", "state_function"):
        cell.functions[pin] = value
    return pin, pin_depth, group_depth


# Expressions: '!' and postfix "'" negate, '^' is exclusive or, '*', '&' and
# juxtaposition are and, '+' and '|' are or, from tightest to loosest.

def parse_expression(text):
    tokens = tokenize(text)
    tree, rest = parse_or(tokens)
    if rest:
        raise LibertyError(f"unparsed '{' '.join(rest)}' in expression '{text}'")
    return tree


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match:
            raise LibertyError(f"unreadable expression '{text}' at {position}")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def parse_or(tokens):
    left, tokens = parse_and(tokens)
    while tokens and tokens[0] in ("+", "|"):
        right, tokens = parse_and(tokens[1:])
        left = ("or", left, right)
    return left, tokens


def parse_and(tokens):
    left, tokens = parse_xor(tokens)
    while tokens and (tokens[0] in ("*", "&") or starts_operand(tokens[0])):
        if tokens[0] in ("*", "&"):
            tokens = tokens[1:]
        right, tokens = parse_xor(tokens)
        left = ("and", left, right)
    return left, tokens


def parse_xor(tokens):
    left, tokens = parse_unary(tokens)
    while tokens and tokens[0] == "^":
        right, tokens = parse_unary(tokens[1:])
        left = ("xor", left, right)
    return left, tokens


def starts_operand(token):
    return token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token) is not None


def parse_unary(tokens):
    if not tokens:
        raise LibertyError("expression ends early")
    if tokens[0] == "!":
        operand, tokens = parse_unary(tokens[1:])
        return ("not", operand), tokens
    if tokens[0] == "(":
        inner, tokens = parse_or(tokens[1:])
        if not tokens or tokens[0] != ")":
            raise LibertyError("unbalanced parenthesis in expression")
        node, tokens = inner, tokens[1:]
    elif tokens[0] in ("0", "1"):
        node, tokens = ("const", int(tokens[0])), tokens[1:]
    elif re.match(r"[A-Za-z_]", tokens[0]):
        node, tokens = ("var", tokens[0]), tokens[1:]
    else:
        raise LibertyError(f"unexpected '{tokens[0]}' in expression")
    while tokens and tokens[0] == "'":
        node, tokens = ("not", node), tokens[1:]
    return node, tokens


# three-valued, None for unknown
def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return combine(kind, left, right)


def combine(kind, left, right):
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if left is None or right is None:
        return None
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    found = set()
    for child in tree[1:]:
        found |= variables(child)
    return found


# rename maps a Liberty name to a signal
def to_verilog(tree, rename):
    kind = tree[0]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "var":
        return rename(tree[1])
    if kind == "not":
        return f"~({to_verilog(tree[1], rename)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1], rename)} {operator} {to_verilog(tree[2], rename)})"
