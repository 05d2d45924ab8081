import re

TOKEN_RE = re.compile(
    r"\\\S+"                              # escaped identifier
    r"|[A-Za-z_][A-Za-z0-9_$]*"           # identifier
    r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+"  # sized constant
    r"|\d+"                               # number
    r"|[()\[\]{}.,;:=#]"                  # punctuation
)
CONSTANT_BITS = {"0": "1'b0", "1": "1'b1"}
# characters of unread text, and tokens of a statement, quoted in an error
QUOTED_CHARACTERS = 40
QUOTED_TOKENS = 12


# a netlist statement that the test cannot read
class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins          # pin name -> list of bits, most significant first


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports        # port names in order
        self.directions = {}      # port name -> input, output or inout
        self.ranges = {}          # bus name -> (msb, lsb)
        self.instances = []
        self.assigns = []         # (bit driven, bit driving)

    def port_bits(self, port):
        return expand_name(port, self.ranges)


def tokenize(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    position = 0
    for match in TOKEN_RE.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unreadable text '{gap.strip()[:QUOTED_CHARACTERS]}'")
        tokens.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"unreadable text '{text[position:].strip()[:QUOTED_CHARACTERS]}'")
    return tokens


# Only what write_verilog and Yosys write is read, and anything else (a
# parameter, a generate block, an operator) is an error rather than a skip.
def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = tokenize(handle.read())
        for module in parse_modules(tokens, path):
            modules[module.name] = module
    return modules


def parse_modules(tokens, path):
    modules = []
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"{path}: '{tokens[position]}' outside a module")
        module, position = parse_module(tokens, position + 1, path)
        modules.append(module)
    return modules


def parse_module(tokens, position, path):
    name = tokens[position]
    ports, position = parse_port_list(tokens, position + 1)
    module = Module(name, ports)
    while tokens[position] != "endmodule":
        statement, position = take_statement(tokens, position)
        try:
            parse_statement(module, statement)
        except (NetlistError, IndexError, ValueError) as error:
            raise NetlistError(f"{path}: module {name}: {error} in '{' '.join(statement[:QUOTED_TOKENS])}'")
    return module, position + 1


def parse_port_list(tokens, position):
    ports = []
    if tokens[position] != "(":
        return ports, expect(tokens, position, ";")
    position += 1
    while tokens[position] != ")":
        if tokens[position] != ",":
            ports.append(tokens[position])
        position += 1
    return ports, expect(tokens, position + 1, ";")


def expect(tokens, position, token):
    if tokens[position] != token:
        raise NetlistError(f"'{token}' expected, '{tokens[position]}' found")
    return position + 1


def take_statement(tokens, position):
    end = position
    while tokens[end] != ";":
        end += 1
    return tokens[position:end], end + 1


def parse_statement(module, statement):
    keyword = statement[0]
    if keyword in ("input", "output", "inout"):
        parse_declaration(module, statement[1:], keyword)
    elif keyword in ("wire", "tri", "supply0", "supply1"):
        parse_declaration(module, statement[1:], None)
    elif keyword == "assign":
        parse_assign(module, statement[1:])
    else:
        parse_instance(module, statement)


def parse_declaration(module, rest, direction):
    bus = None
    if rest and rest[0] == "[":
        bus = (int(rest[1]), int(rest[3]))
        rest = rest[5:]
    for name in rest:
        if name == ",":
            continue
        if bus is not None:
            module.ranges[name] = bus
        if direction is not None:
            module.directions[name] = direction


def parse_assign(module, rest):
    split = rest.index("=")
    left = expression_bits(rest[:split], module.ranges)
    right = expression_bits(rest[split + 1:], module.ranges)
    if len(left) != len(right):
        right = fit_width(right, len(left))
    module.assigns.extend(zip(left, right))


def parse_instance(module, statement):
    cell = statement[0]
    position = 1
    if statement[position] == "#":
        raise NetlistError("parameters on an instance")
    name = statement[position]
    pins = {}
    position = expect(statement, position + 1, "(")
    while statement[position] != ")":
        if statement[position] == ",":
            position += 1
            continue
        position = expect(statement, position, ".")
        pin = statement[position]
        close = matching_parenthesis(statement, position + 1)
        pins[pin] = expression_bits(statement[position + 2:close], module.ranges)
        position = close + 1
    module.instances.append(Instance(cell, name, pins))


def matching_parenthesis(tokens, position):
    depth = 0
    for index in range(position, len(tokens)):
        if tokens[index] == "(":
            depth += 1
        elif tokens[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise NetlistError("unbalanced parenthesis")


# most significant first, [] for an open pin
def expression_bits(tokens, ranges):
    if not tokens:
        return []
    if tokens[0] == "{":
        return concatenation_bits(tokens, ranges)
    if re.match(r"\d*'", tokens[0]):
        if len(tokens) != 1:
            raise NetlistError("operator after a constant")
        return constant_bits(tokens[0])
    return name_bits(tokens, ranges)


def concatenation_bits(tokens, ranges):
    if tokens[-1] != "}":
        raise NetlistError("unclosed concatenation")
    bits = []
    part = []
    depth = 0
    for token in tokens[1:-1]:
        if token == "," and depth == 0:
            bits.extend(expression_bits(part, ranges))
            part = []
            continue
        depth += {"{": 1, "}": -1}.get(token, 0)
        part.append(token)
    bits.extend(expression_bits(part, ranges))
    return bits


def constant_bits(token):
    width_text, value = token.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise NetlistError(f"unknown bits in constant {token}")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(width_text) if width_text else max(number.bit_length(), 1)
    return [CONSTANT_BITS[str((number >> bit) & 1)] for bit in range(width - 1, -1, -1)]


def name_bits(tokens, ranges):
    name = tokens[0]
    if len(tokens) == 1:
        return expand_name(name, ranges)
    if tokens[1] != "[" or tokens[-1] != "]":
        raise NetlistError(f"operator after {name}")
    if len(tokens) == 4:
        return [f"{name}[{int(tokens[2])}]"]
    if len(tokens) == 6 and tokens[3] == ":":
        return range_bits(name, int(tokens[2]), int(tokens[4]))
    raise NetlistError(f"unreadable select on {name}")


def expand_name(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    return range_bits(name, msb, lsb)


def range_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# pad with zeros or cut from the top, as Verilog does for an assign
def fit_width(bits, width):
    if len(bits) >= width:
        return bits[len(bits) - width:]
    return [CONSTANT_BITS["0"]] * (width - len(bits)) + bits


def is_constant(bit):
    return bit in ("1'b0", "1'b1")


def constant_value(bit):
    return 1 if bit == "1'b1" else 0


# as a hierarchical reference must write it
def verilog_name(name):
    if name.startswith("\\"):
        return name + " "
    return name
