"""Liberty reading and table lookup for the block's timing views."""

import re
from pathlib import Path


class LibertyError(Exception):
    pass


def groups(text):
    """The Liberty text as nested groups: (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.finditer(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(((?:"[^"]*"|[^;])*)\)\s*;',
                         text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            stack.pop()
            if not stack:
                raise LibertyError("unbalanced braces")
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip('"')
        else:
            stack[-1][2][token.group(5)] = token.group(6).strip()
    return root


def numbers(value):
    return [float(item) for item in value.replace('"', "").replace("\\", "").replace(",", " ").split()]


def read(path, cell_name):
    """The cell's pins with their directions and timing groups, and the library's table templates."""
    root = groups(Path(path).read_text())
    library = next((group for group in root[3] if group[0] == "library"), None)
    if library is None:
        raise LibertyError(f"{path}: no library group")
    templates = {name: attributes for kind, name, attributes, _ in library[3] if kind == "lu_table_template"}
    cell = next((group for group in library[3] if group[0] == "cell" and group[1] == cell_name), None)
    if cell is None:
        raise LibertyError(f"{path}: no cell {cell_name}")
    pins = {}

    def take(group, direction):
        kind, name, attributes, children = group
        direction = attributes.get("direction", direction)
        if kind == "bus":
            for child in children:
                if child[0] == "pin":
                    take(child, direction)
        elif kind == "pin":
            pins[name] = {"direction": direction, "timing": [child for child in children if child[0] == "timing"]}

    for group in cell[3]:
        if group[0] in ("pin", "bus"):
            take(group, None)
    return {"pins": pins, "templates": templates}


def table_value(template, attributes, templates, point):
    """A table's value at the named variables, linear between and beyond its indices."""
    axes = templates.get(template, {})
    variables = [axes.get("variable_1"), axes.get("variable_2")]
    indices = [numbers(attributes.get("index_1", axes.get("index_1", ""))),
               numbers(attributes.get("index_2", axes.get("index_2", "")))]
    values = numbers(attributes["values"])
    if not indices[1]:
        indices[1] = [0.0]
        variables[1] = None
    if len(values) != len(indices[0]) * len(indices[1]):
        raise LibertyError(f"a table of {template} holds {len(values)} values")
    rows = [values[row * len(indices[1]):(row + 1) * len(indices[1])] for row in range(len(indices[0]))]

    def where(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(axis) - 2, sum(1 for item in axis if item <= value) - 1))
        return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])

    i0, i1, fi = where(indices[0], point.get(variables[0], 0.0))
    j0, j1, fj = where(indices[1], point.get(variables[1], 0.0))
    upper = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fj
    lower = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fj
    return upper + (lower - upper) * fi


def arc_value(pin, templates, clock, kinds, tables, point, early=False, pick=max):
    """The worst of a pin's tables from one clock; early picks the groups with an sdf_cond."""
    values = []
    for _, _, attributes, children in pin["timing"]:
        if attributes.get("related_pin") != clock or attributes.get("timing_type") not in kinds:
            continue
        if early != ("sdf_cond" in attributes):
            continue
        values += [table_value(child[1], child[2], templates, point) for child in children if child[0] in tables]
    if not values:
        raise LibertyError(f"no {'/'.join(kinds)} arc from {clock}")
    return pick(values)
