import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.instances = {}
        self.aliases = []


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule" and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise NetlistError("text after the last statement: " + " ".join(statement[:8]))


def net_name(tokens):
    # a name, a name with a bit select, a constant, or a concatenation of these
    if not tokens:
        return None
    if tokens[0] == "{" and tokens[-1] == "}":
        bits = []
        item = []
        for token in tokens[1:-1] + [","]:
            if token == ",":
                bits.append(net_name(item))
                item = []
            else:
                item.append(token)
        return bits
    if len(tokens) == 1:
        return strip_escape(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and tokens[2].isdigit():
        return "%s[%s]" % (strip_escape(tokens[0]), tokens[2])
    raise NetlistError("unexpected connection: " + " ".join(tokens[:12]))


def parse_instance(statement):
    cell, name = statement[0], strip_escape(statement[1])
    body = statement[2:]
    if not body or body[0] != "(" or body[-1] != ")":
        raise NetlistError("unparsed statement: " + " ".join(statement[:8]))
    body = body[1:-1]
    pins = {}
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise NetlistError("positional or odd connection in %s: %s" % (name, " ".join(body[index:index + 6])))
        pin = body[index + 1]
        depth = 1
        end = index + 3
        while depth:
            if end >= len(body):
                raise NetlistError("unbalanced connection in " + name)
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
            end += 1
        pins[pin] = net_name(body[index + 3:end - 1])
        index = end
    return cell, name, pins


def parse(path):
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    modules = {}
    module = None
    for statement in split_statements(tokens):
        head = statement[0]
        if head == "module":
            module = Module(strip_escape(statement[1]))
            modules[module.name] = module
            module.ports = [strip_escape(token) for token in statement[2:] if token not in "(),"]
        elif module is None:
            raise NetlistError("statement outside a module: " + " ".join(statement[:8]))
        elif head == "endmodule":
            module = None
        elif head in ("input", "output", "inout"):
            width = 1
            rest = statement[1:]
            if rest and rest[0] == "[":
                width = abs(int(rest[1]) - int(rest[3])) + 1
                rest = rest[5:]
            for token in rest:
                if token != ",":
                    module.directions[strip_escape(token)] = (head, width)
        elif head == "wire":
            continue
        elif head == "assign":
            equal = statement.index("=")
            module.aliases.append((net_name(statement[1:equal]), net_name(statement[equal + 1:])))
        elif len(statement) >= 3 and statement[2] == "(":
            cell, name, pins = parse_instance(statement)
            module.instances[name] = (cell, pins)
        else:
            raise NetlistError("unparsed statement: " + " ".join(statement[:8]))
    if module is not None:
        raise NetlistError("module %s has no endmodule" % module.name)
    if not modules:
        raise NetlistError("no module in " + path)
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise NetlistError("no module " + name)
        return modules[name]
    used = {cell for module in modules.values() for cell, _ in module.instances.values()}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError("cannot tell the top module among " + ", ".join(sorted(modules)))
    return tops[0]
