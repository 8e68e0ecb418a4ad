import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []

    def name(self):
        return self.args[0] if self.args else ""

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]

    def __getitem__(self, key):
        return self.attributes[key]

    def get(self, key, default=None):
        return self.attributes.get(key, default)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            stack.pop()
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces")
            at += 1
            continue
        if token == ";":
            at += 1
            continue
        name = token
        following = tokens[at + 1] if at + 1 < len(tokens) else ""
        if following == ":":
            value = []
            at += 2
            while tokens[at] not in (";", "}"):
                value.append(unquote(tokens[at]))
                at += 1
            stack[-1].attributes[name] = " ".join(value)
        elif following == "(":
            close = tokens.index(")", at + 2)
            args = [unquote(value) for value in tokens[at + 2:close] if value != ","]
            at = close + 1
            if at < len(tokens) and tokens[at] == "{":
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                at += 1
            else:
                stack[-1].complex.setdefault(name, []).append(args)
        else:
            raise LibertyError(f"{path}: cannot read {name!r} {following!r}")
    if len(stack) != 1:
        raise LibertyError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def floats(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name())
        self.variables = []
        indexes = []
        for number in (1, 2):
            variable = template.get(f"variable_{number}") if template else None
            index = group.complex.get(f"index_{number}") or (template.complex.get(f"index_{number}") if template else None)
            if variable is None and index is None:
                break
            self.variables.append(variable)
            indexes.append(floats(index[0][0]) if index else [0.0])
        self.indexes = indexes
        rows = group.complex.get("values")
        if not rows:
            raise LibertyError(f"table {group.kind} has no values")
        self.values = [floats(row) for row in rows[0]]
        if len(indexes) == 1 and len(self.values) > 1:
            self.values = [[value[0] for value in self.values]]
        if len(indexes) == 2 and len(self.values) != len(indexes[0]):
            raise LibertyError(f"table {group.kind}: {len(self.values)} rows for {len(indexes[0])} index values")

    def lookup(self, **inputs):
        if not self.indexes:
            return self.values[0][0]
        points = []
        for variable in self.variables:
            if variable not in inputs:
                raise LibertyError(f"no value given for {variable}")
            points.append(inputs[variable])
        if len(self.indexes) == 1:
            return interpolate(self.indexes[0], self.values[0], points[0])
        column = [interpolate(self.indexes[1], row, points[1]) for row in self.values]
        return interpolate(self.indexes[0], column, points[0])


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < point:
        upper += 1
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


def templates_of(library):
    return {group.name(): group for group in library.groups("lu_table_template")}


def cell_pins(cell):
    pins = {}
    for pin in cell.groups("pin"):
        for name in pin.args:
            pins[name] = pin
    for bus in cell.groups("bus"):
        for pin in bus.groups("pin"):
            for name in pin.args:
                pins[name if "[" in name else f"{bus.name()}[{name}]"] = pin
    return pins
