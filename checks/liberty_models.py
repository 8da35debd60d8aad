import gzip
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|\\\n|\n|[{}();:,]|[^\s{}();:,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_group(tokens, position, group):
    # a simple attribute ends at a semicolon or, in some kit files, at the line end
    while position < len(tokens):
        token = tokens[position]
        if token in ("\n", ";"):
            position += 1
            continue
        if token == "}":
            return position + 1
        name = token
        following = tokens[position + 1]
        if following == ":":
            end = position + 2
            while tokens[end] not in (";", "\n", "}"):
                end += 1
            group.attributes[name] = " ".join(unquote(value) for value in tokens[position + 2:end])
            position = end
        elif following == "(":
            end = tokens.index(")", position + 2)
            args = [unquote(value) for value in tokens[position + 2:end] if value not in (",", "\n")]
            after = end + 1
            while tokens[after] == "\n":
                after += 1
            if tokens[after] == "{":
                child = Group(name, args)
                group.groups.append(child)
                position = parse_group(tokens, after + 1, child)
            else:
                position = after
        else:
            raise LibertyError("unexpected text near " + " ".join(tokens[position:position + 6]))
    return position


def read_cells(paths, wanted):
    found = {}
    pattern = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in pattern.finditer(text):
            name = match.group(1)
            if name not in wanted or name in found:
                continue
            depth = 1
            end = match.end()
            while depth:
                brace = text.find("}", end)
                opening = text.find("{", end)
                if brace < 0:
                    raise LibertyError("cell %s in %s does not end" % (name, path))
                if 0 <= opening < brace:
                    depth += 1
                    end = opening + 1
                else:
                    depth -= 1
                    end = brace + 1
            body = [token for token in TOKEN.findall(text[match.end():end]) if token != "\\\n"]
            cell = Group("cell", [name])
            parse_group(body, 0, cell)
            found[name] = cell
    return found


# Liberty expressions: ! and ' invert, ^ is exclusive or, * & and juxtaposition
# are and, + and | are or.
EXPRESSION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]")


def to_verilog(expression):
    tokens = EXPRESSION_TOKEN.findall(expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise LibertyError("unparsed expression: " + expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise LibertyError("unbalanced expression: " + expression)
            value = "(" + inner + ")"
        elif token == "!":
            value = "(~" + primary() + ")"
        elif token in ("0", "1"):
            value = "1'b" + token
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise LibertyError("unexpected %s in %s" % (token, expression))
        while peek() == "'":
            take()
            value = "(~" + value + ")"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = "(" + value + " ^ " + primary() + ")"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            value = "(" + value + " & " + exclusive() + ")"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = "(" + value + " | " + conjunction() + ")"
        return value

    result = disjunction()
    if position != len(tokens):
        raise LibertyError("unparsed expression: " + expression)
    return result


def edge_of(expression):
    expression = expression.strip()
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", expression):
        return "posedge " + expression
    match = re.fullmatch(r"!\s*([A-Za-z_][A-Za-z0-9_]*)", expression)
    if match:
        return "negedge " + match.group(1)
    raise LibertyError("clock expression %s is not a pin or its inverse" % expression)


def verilog_model(cell):
    name = cell.args[0]
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = pin.attributes
    if cell.children("bus") or cell.children("bundle"):
        raise LibertyError(name + " has buses")
    inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
    outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
    lines = ["module %s (%s);" % (name, ", ".join(outputs + inputs))]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += ["  output %s;" % pin for pin in outputs]

    for ff in cell.children("ff"):
        state, inverse = ff.args
        clock = edge_of(ff.attributes["clocked_on"])
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        events = [clock]
        branches = []
        if "clear" in ff.attributes:
            lines.append("  wire %s_clear = %s;" % (state, to_verilog(ff.attributes["clear"])))
            events.append("posedge %s_clear" % state)
            branches.append(("%s_clear" % state, "1'b0"))
        if "preset" in ff.attributes:
            lines.append("  wire %s_preset = %s;" % (state, to_verilog(ff.attributes["preset"])))
            events.append("posedge %s_preset" % state)
            branches.append(("%s_preset" % state, "1'b1"))
        lines.append("  always @(%s)" % " or ".join(events))
        keyword = "if"
        for condition, value in branches:
            lines.append("    %s (%s) %s <= %s;" % (keyword, condition, state, value))
            keyword = "else if"
        body = "%s <= %s;" % (state, to_verilog(ff.attributes["next_state"]))
        lines.append("    " + ("else " + body if branches else body))

    for latch in cell.children("latch"):
        state, inverse = latch.args
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        lines.append("  always @*")
        lines.append("    if (%s) %s = %s;" % (to_verilog(latch.attributes["enable"]),
                                               state, to_verilog(latch.attributes["data_in"])))

    if cell.children("statetable"):
        if cell.attributes.get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
            raise LibertyError(name + " has a state table that is not a clock gate")
        clock = [pin for pin, attributes in pins.items() if attributes.get("clock_gate_clock_pin") == "true"]
        enables = [pin for pin, attributes in pins.items()
                   if attributes.get("clock_gate_enable_pin") == "true" or attributes.get("clock_gate_test_pin") == "true"]
        internal = [attributes["internal_node"] for attributes in pins.values() if "internal_node" in attributes]
        if len(clock) != 1 or not enables or len(internal) != 1:
            raise LibertyError(name + ": clock gate pins not understood")
        lines.append("  reg %s;" % internal[0])
        lines.append("  always @*")
        lines.append("    if (!%s) %s = %s;" % (clock[0], internal[0], " | ".join(enables)))

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise LibertyError("%s.%s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, to_verilog(function)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def repeater_kind(cell):
    pins = {pin.args[0]: pin.attributes for pin in cell.children("pin")}
    inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
    outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell.children("ff") or cell.children("latch") or cell.children("statetable"):
        return None
    function = re.sub(r"[\s()]", "", pins[outputs[0]].get("function", ""))
    if function == inputs[0]:
        return "buffer"
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return "inverter"
    return None
