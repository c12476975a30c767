"""A small Liberty reader: groups, attributes and tables, with the place of each table's values in the text."""
import re
from pathlib import Path

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.spans = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word[0].isspace() or word.startswith(("/*", "//", "\\")):
            continue
        yield word, match.start(), match.end()


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ValueError("the Liberty ends inside a group")
        word = stream[position]
        if expected is not None and word[0] != expected:
            raise ValueError(f"expected {expected!r} at character {word[1]}, found {word[0]!r}")
        position += 1
        return word

    def body(group):
        while stream[position][0] != "}":
            name, start, _ = take()
            word, at, _ = take()
            if word == ":":
                value = []
                while stream[position][0] != ";":
                    value.append(unquote(take()[0]))
                    if stream[position][0] == "}":
                        break
                if stream[position][0] == ";":
                    take()
                group.attributes[name] = " ".join(value)
            elif word == "(":
                args = []
                while stream[position][0] != ")":
                    item = take()[0]
                    if item != ",":
                        args.append(unquote(item))
                end = take(")")[2]
                if position < len(stream) and stream[position][0] == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    group.complex[name] = args
                    group.spans[name] = (start, end)
                    if position < len(stream) and stream[position][0] == ";":
                        take()
            else:
                raise ValueError(f"cannot read {name} {word} at character {at}")

    name = take()[0]
    take("(")
    args = []
    while stream[position][0] != ")":
        item = take()[0]
        if item != ",":
            args.append(unquote(item))
    take(")")
    take("{")
    library = Group(name, args)
    body(library)
    return library


def numbers(args):
    return [[float(value) for value in re.split(r"[,\s]+", arg.strip()) if value] for arg in args]


class Table:
    """A table of a timing group, with its axes by variable and its values as rows."""

    def __init__(self, group, templates, span):
        self.group = group
        self.span = span
        template = templates.get(group.args[0] if group.args else "scalar", {})
        self.variables = [template.get(f"variable_{index}") for index in (1, 2)]
        self.axes = []
        for index in (1, 2):
            key = f"index_{index}"
            values = group.complex.get(key, template.get(key))
            if values is not None and self.variables[index - 1]:
                self.axes.append((self.variables[index - 1], numbers(values)[0]))
        self.rows = numbers(group.complex["values"])
        if not self.axes and (len(self.rows) != 1 or len(self.rows[0]) != 1):
            raise ValueError("a table without a template holds more than one value")
        if len(self.axes) == 1 and len(self.rows) != 1:
            self.rows = [[row[0] for row in self.rows]]

    def axis(self, variable):
        for name, values in self.axes:
            if name == variable:
                return values
        return None

    def place(self, point):
        """The row and column of the point, which must lie on the table's axes."""
        indices = []
        for variable, values in self.axes:
            wanted = point[variable]
            found = [index for index, value in enumerate(values) if abs(value - wanted) <= 1e-9 + 1e-6 * abs(value)]
            if not found:
                raise ValueError(f"{wanted} is not on the {variable} axis {values}")
            indices.append(found[0])
        if not indices:
            return 0, 0
        if len(indices) == 1:
            return 0, indices[0]
        return indices[0], indices[1]

    def value(self, point):
        row, column = self.place(point)
        return self.rows[row][column]

    def text(self):
        return "values(" + ", \\\n".join('"' + ",".join(f"{value:.6g}" for value in row) + '"' for row in self.rows) + ")"


def templates_of(library):
    found = {}
    for group in library.groups:
        if group.kind.endswith("_template") and group.args:
            entry = dict(group.attributes)
            entry.update({key: value for key, value in group.complex.items()})
            found[group.args[0]] = entry
    return found


def pins(cell):
    """Every pin of the cell, those of buses too."""
    for group in cell.groups:
        if group.kind == "pin":
            yield group
        elif group.kind == "bus":
            yield from (child for child in group.groups if child.kind == "pin")


def read(path):
    text = Path(path).read_text()
    return text, parse(text)
