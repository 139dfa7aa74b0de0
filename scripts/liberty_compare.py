#!/usr/bin/env python3
# ============================================================================
# liberty_compare.py : port arcs of two timing models
# ============================================================================

import argparse
import bisect
import re
import sys
from pathlib import Path

TIME_UNITS = {"1ps": 0.001, "10ps": 0.01, "100ps": 0.1, "1ns": 1.0}
LOAD_UNITS = {"ff": 0.001, "pf": 1.0}
TABLES = {
    "cell_rise": "delay rise",
    "cell_fall": "delay fall",
    "rise_transition": "transition rise",
    "fall_transition": "transition fall",
    "rise_constraint": "constraint rise",
    "fall_constraint": "constraint fall",
}
TIMING_ATTRIBUTES = {"related_pin", "timing_type", "timing_sense", "sdf_cond", "when"}
TRANSITION_VARIABLES = {"related_pin_transition", "constrained_pin_transition", "input_net_transition"}
LOAD_VARIABLES = {"total_output_net_capacitance"}
CORNER_ATTRIBUTES = ("nom_process", "nom_voltage", "nom_temperature")
PIN_LIMITS = ("capacitance", "max_capacitance", "max_transition")
SPLIT_CAPACITANCE = ("rise_capacitance", "fall_capacitance")


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# ============================================================================
# Reading
# ============================================================================
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\n", " \n", text)
    tokens = []
    for line_number, line in enumerate(text.split("\n"), start=1):
        position = 0
        for match in TOKEN.finditer(line):
            if line[position:match.start()].strip():
                raise ModelError(f"line {line_number}: cannot read {line[position:match.start()].strip()!r}")
            tokens.append((match.group(0), line_number))
            position = match.end()
        if line[position:].strip():
            raise ModelError(f"line {line_number}: cannot read {line[position:].strip()!r}")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ModelError("the file ends inside a group")
        token, line = tokens[position]
        if expected is not None and token != expected:
            raise ModelError(f"line {line}: {expected!r} expected, not {token!r}")
        position += 1
        return token, line

    def statements(parent):
        while peek() not in (None, "}"):
            name, line = take()
            if name in "(){}:;,":
                raise ModelError(f"line {line}: a name expected, not {name!r}")
            if peek() == ":":
                take(":")
                words = []
                while peek() not in (";", None):
                    if peek() in ("{", "}"):
                        raise ModelError(f"line {line}: attribute {name} has no ';'")
                    words.append(unquote(take()[0]))
                take(";")
                parent.attributes.setdefault(name, " ".join(words))
                continue
            take("(")
            args = []
            while peek() != ")":
                token, arg_line = take()
                if token == ",":
                    continue
                if token in "(){}:;":
                    raise ModelError(f"line {arg_line}: {token!r} in the arguments of {name}")
                args.append(unquote(token))
            take(")")
            if peek() == "{":
                take("{")
                group = Group(name, args, line)
                statements(group)
                take("}")
                parent.groups.append(group)
            else:
                if peek() == ";":
                    take(";")
                parent.complex.append((name, args, line))

    root = Group("file", [], 0)
    statements(root)
    if peek() is not None:
        raise ModelError(f"line {tokens[position][1]}: '}}' without a group")
    return root


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ModelError(f"{where}: {text!r} is not a number") from None


def numbers(text, where):
    return [number(value.strip(), where) for value in text.split(",")]


# ============================================================================
# Model
# ============================================================================
class Table:
    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        self.values = values

    def at(self, point):
        if not self.variables:
            return self.values[0]
        coordinates = [point[variable] for variable in self.variables]
        return interpolate(self.indices, self.values, coordinates)

    def largest(self):
        return max(self.values)


def interpolate(indices, values, coordinates):
    # Linear in each variable, extended beyond the table's edges as timers do
    def weights(index, value):
        if len(index) == 1:
            return [(0, 1.0)]
        upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
        lower = upper - 1
        fraction = (value - index[lower]) / (index[upper] - index[lower])
        return [(lower, 1.0 - fraction), (upper, fraction)]

    if len(indices) == 1:
        return sum(weight * values[position] for position, weight in weights(indices[0], coordinates[0]))
    columns = len(indices[1])
    return sum(row_weight * column_weight * values[row * columns + column]
               for row, row_weight in weights(indices[0], coordinates[0])
               for column, column_weight in weights(indices[1], coordinates[1]))


class Model:
    def __init__(self, path):
        self.path = path
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise ModelError(f"cannot read {path}: {error.strerror}") from None
        libraries = parse(text).children("library")
        if len(libraries) != 1:
            raise ModelError(f"{len(libraries)} library groups, not 1")
        library = libraries[0]

        time_unit = library.attributes.get("time_unit", "").replace(" ", "").lower()
        if time_unit not in TIME_UNITS:
            raise ModelError(f"time_unit {time_unit or 'missing'} is not one this comparison knows")
        self.time_scale = TIME_UNITS[time_unit]
        load_unit = next((args for name, args, _ in library.complex if name == "capacitive_load_unit"), None)
        if not load_unit or len(load_unit) != 2 or load_unit[1].lower() not in LOAD_UNITS:
            raise ModelError(f"capacitive_load_unit {load_unit} is not one this comparison knows")
        self.load_scale = number(load_unit[0], "capacitive_load_unit") * LOAD_UNITS[load_unit[1].lower()]
        self.corner = {name: library.attributes.get(name) for name in CORNER_ATTRIBUTES}

        self.templates = {"scalar": ([], [])}
        for template in library.children("lu_table_template"):
            variables, indices = [], []
            for position in (1, 2, 3):
                variable = template.attributes.get(f"variable_{position}")
                if variable is None:
                    break
                index = next((args for name, args, _ in template.complex if name == f"index_{position}"), None)
                if not index:
                    raise ModelError(f"line {template.line}: template {template.args} has no index_{position}")
                variables.append(variable)
                indices.append(numbers(index[0], f"line {template.line}"))
            self.templates[template.args[0]] = (variables, indices)

        cells = library.children("cell")
        if len(cells) != 1:
            raise ModelError(f"{len(cells)} cells, not 1")
        cell = cells[0]
        self.cell = cell.args[0]

        pins = cell.children("pin")
        for bus in cell.children("bus"):
            others = [group.kind for group in bus.groups if group.kind != "pin"]
            if others:
                raise ModelError(f"line {bus.line}: bus {bus.args[0]} holds {others[0]}, which is not compared")
            pins += bus.children("pin")
        others = [group for group in cell.groups if group.kind not in ("pin", "bus", "pg_pin")]
        if others:
            raise ModelError(f"line {others[0].line}: cell holds {others[0].kind}, which is not compared")

        self.pins = {}
        self.arcs = {}
        for pin in pins:
            name = pin.args[0]
            if name in self.pins:
                raise ModelError(f"line {pin.line}: pin {name} is given twice")
            for limit in PIN_LIMITS:
                if limit in pin.attributes:
                    number(pin.attributes[limit], f"line {pin.line}: {limit} of {name}")
            self.pins[name] = pin.attributes
            for group in pin.groups:
                if group.kind != "timing":
                    raise ModelError(f"line {group.line}: pin {name} holds {group.kind}, which is not compared")
                self.read_timing(name, group)
        if not self.arcs:
            raise ModelError("no timing arcs")

    def read_timing(self, pin, timing):
        unknown = set(timing.attributes) - TIMING_ATTRIBUTES
        if unknown:
            raise ModelError(f"line {timing.line}: timing of {pin} has {sorted(unknown)[0]}, which is not compared")
        timing_type = timing.attributes.get("timing_type", "combinational")
        # The model writer puts the early times of an arc in a second group
        # that carries an sdf_cond, so that group is named early
        if "sdf_cond" in timing.attributes:
            timing_type += ", early"
        if "when" in timing.attributes:
            timing_type += f", when {timing.attributes['when']}"
        related = timing.attributes.get("related_pin", "")
        for group in timing.groups:
            if group.kind not in TABLES:
                raise ModelError(f"line {group.line}: timing of {pin} holds {group.kind}, which is not compared")
            key = (pin, related, timing_type, TABLES[group.kind])
            if key in self.arcs:
                raise ModelError(f"line {group.line}: two arcs {' '.join(key)}")
            self.arcs[key] = (self.read_table(group), timing.attributes.get("timing_sense"))

    def read_table(self, group):
        where = f"line {group.line}"
        if not group.args or group.args[0] not in self.templates:
            raise ModelError(f"{where}: table template {group.args} is not defined")
        variables, indices = self.templates[group.args[0]]
        indices = list(indices)
        for name, args, _ in group.complex:
            if name.startswith("index_"):
                indices[int(name[6:]) - 1] = numbers(args[0], where)
        for variable in variables:
            if variable not in TRANSITION_VARIABLES | LOAD_VARIABLES:
                raise ModelError(f"{where}: table variable {variable} is not compared")
        rows = next((args for name, args, _ in group.complex if name == "values"), None)
        if rows is None:
            raise ModelError(f"{where}: {group.kind} has no values")
        values = [value for row in rows for value in numbers(row, where)]
        size = 1
        for index in indices:
            size *= len(index)
        if len(values) != size:
            raise ModelError(f"{where}: {group.kind} has {len(values)} values for a table of {size}")
        indices = [[value * (self.load_scale if variable in LOAD_VARIABLES else self.time_scale) for value in index]
                   for variable, index in zip(variables, indices)]
        values = [value * self.time_scale for value in values]
        return Table(variables, indices, values)


# ============================================================================
# Comparison
# ============================================================================
def compare(reference, revision, point, largest, reference_cell=None):
    failures = []
    if (reference_cell or revision.cell) != reference.cell:
        failures.append(f"cell {revision.cell}, reference {reference.cell}")
    for name in CORNER_ATTRIBUTES:
        if reference.corner[name] != revision.corner[name]:
            failures.append(f"{name} {revision.corner[name]}, reference {reference.corner[name]}: not the same corner")

    for pin in reference.pins.keys() - revision.pins.keys():
        failures.append(f"pin {pin} is not in the revision")
    for pin in revision.pins.keys() - reference.pins.keys():
        failures.append(f"pin {pin} is not in the reference")
    common_pins = [pin for pin in reference.pins if pin in revision.pins]
    for pin in common_pins:
        if reference.pins[pin].get("direction") != revision.pins[pin].get("direction"):
            failures.append(f"pin {pin} is {revision.pins[pin].get('direction')}, "
                            f"reference {reference.pins[pin].get('direction')}")
    for side, model, other in (("revision", reference, revision), ("reference", revision, reference)):
        for key in model.arcs:
            if key[0] in other.pins and key not in other.arcs:
                failures.append(f"arc {' / '.join(part or '-' for part in key)} is not in the {side}")

    arcs = []
    for key, (table, sense) in reference.arcs.items():
        if key not in revision.arcs:
            continue
        other_table, other_sense = revision.arcs[key]
        if sense != other_sense:
            failures.append(f"arc {' / '.join(key)} is {other_sense}, reference {sense}")
        if largest:
            before, after = table.largest(), other_table.largest()
        else:
            before, after = table.at(point), other_table.at(point)
        arcs.append((key, before, after))

    attributes = []
    for pin in common_pins:
        for name in sorted(reference.pins[pin].keys() | revision.pins[pin].keys()):
            before, after = reference.pins[pin].get(name), revision.pins[pin].get(name)
            if before == after or name in SPLIT_CAPACITANCE:
                continue
            if name in PIN_LIMITS:
                # Capacitance in fF, where one decimal keeps the model's resolution
                scale = 1000 * reference.load_scale if "capacitance" in name else reference.time_scale
                before = None if before is None else number(before, pin) * scale
                after = None if after is None else number(after, pin) * scale
                if before is not None and after is not None and round(after - before, 3 if "transition" in name else 1) == 0:
                    continue
            attributes.append((pin, name, before, after))
    return failures, arcs, attributes


# ============================================================================
# Report
# ============================================================================
def figure(value, digits=3):
    if value is None:
        return "none"
    return f"{value:.{digits}f}" if isinstance(value, float) else str(value)


def change(before, after, digits=3):
    if isinstance(before, float) and isinstance(after, float):
        difference = round(after - before, digits)
        return f"{difference:+.{digits}f}" if difference else f"{0:.{digits}f}"
    return "differs"


def table(caption, headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return [f".. table:: {caption}", "", rule, line(headings), rule, *[line(row) for row in rows], rule, ""]


def main():
    parser = argparse.ArgumentParser(description="compares the port arcs of a block's timing models")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "REFERENCE", "REVISION"))
    parser.add_argument("--transition", type=float, default=0.1, help="input and clock transition, ns")
    parser.add_argument("--load", type=float, default=0.02, help="output load, pF")
    parser.add_argument("--largest", action="store_true", help="take each table's largest value")
    parser.add_argument("--highlights", type=int, default=8, help="largest changes printed per corner")
    parser.add_argument("--reference-cell", help="the reference models' cell name, where the views are named otherwise")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    point = {variable: args.transition for variable in TRANSITION_VARIABLES}
    point.update({variable: args.load for variable in LOAD_VARIABLES})
    out = Path(args.out)
    out.unlink(missing_ok=True)

    failures = []
    results = []
    for corner, reference_path, revision_path in args.corner:
        models = []
        for path in (reference_path, revision_path):
            try:
                models.append(Model(path))
            except ModelError as error:
                failures.append(f"{corner}: {path}: {error}")
        if len(models) < 2:
            continue
        corner_failures, arcs, attributes = compare(*models, point, args.largest, args.reference_cell)
        failures += [f"{corner}: {failure}" for failure in sorted(corner_failures)]
        results.append((corner, models, arcs, attributes))

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        sys.exit(f"liberty_compare: {len(failures)} failure{'s' if len(failures) != 1 else ''}, so no report is written")

    cell = results[0][1][0].cell
    if args.largest:
        taken = "at the largest value of its table"
    else:
        taken = (f"at an input and clock transition of {args.transition:.3f} ns and an output load of "
                 f"{args.load:.3f} pF, interpolated in its table")
    lines = ["Timing models against the reference", "=" * 35, ""]
    lines += [f"The timing models of {cell} are compared arc by arc with the reference models. Each arc is "
              f"taken {taken}. Times are in ns, and a change is the revision's value less the reference's. "
              f"An early arc carries the early times of the arc of the same name. The clock pins' "
              f"min_clock_tree_path and max_clock_tree_path arcs are the models' insertion delay.", ""]
    rows = []
    for corner, (reference, revision), _, _ in results:
        rows.append((corner, reference.path, revision.path))
    lines += table("Table 1. Models compared", ("Corner", "Reference", "Revision"), rows)

    number_of_table = 2
    for corner, models, arcs, _ in results:
        rows = [(pin, related or "none", timing_type, kind, figure(before), figure(after), change(before, after))
                for (pin, related, timing_type, kind), before, after in arcs]
        lines += table(f"Table {number_of_table}. Port arcs at {corner}",
                       ("Pin", "Related pin", "Timing type", "Table", "Reference", "Revision", "Change"), rows)
        number_of_table += 1

    rows = []
    for corner, _, _, attributes in results:
        for pin, name, before, after in attributes:
            digits = 1 if "capacitance" in name else 3
            rows.append((corner, pin, name, figure(before, digits), figure(after, digits),
                         change(before, after, digits)))
    if rows:
        lines += [f"Table {number_of_table} lists the pin attributes that differ, with capacitance in fF and "
                  f"transition in ns. Rise and fall capacitance are not listed apart.", ""]
        lines += table(f"Table {number_of_table}. Pin attributes that differ",
                       ("Corner", "Pin", "Attribute", "Reference", "Revision", "Change"), rows)
    else:
        lines += ["Every pin attribute is the same in both models.", ""]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))

    for corner, models, arcs, attributes in results:
        changes = sorted((arc for arc in arcs if round(arc[2] - arc[1], 3)), key=lambda arc: -abs(arc[2] - arc[1]))
        largest_change = abs(changes[0][2] - changes[0][1]) if changes else 0.0
        print(f"{corner}: {len(arcs)} arcs, largest change {largest_change:.3f} ns, "
              f"{len(attributes)} pin attributes differ")
        for (pin, related, timing_type, kind), before, after in changes[:args.highlights]:
            print(f"  {after - before:+.3f}  {pin:<18} {related or 'none':<10} {timing_type:<26} {kind:<16}"
                  f"{before:8.3f} {after:8.3f}")
    print(f"liberty_compare: wrote {out}")


if __name__ == "__main__":
    main()
