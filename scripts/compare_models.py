#!/usr/bin/env python3
import argparse
import re
import sys

INTERFACES = ("pix_", "map_", "res_", "apb_", "scan_")
CONSTRAINTS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
DELAYS = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall")
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition")
TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[^\s"(){}:;,]+|[(){}:;,]')


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    line = 1
    end = 0
    for match in TOKEN.finditer(text):
        if match.start() != end:
            break
        token = match.group()
        if not token.isspace():
            yield token, line
        line += token.count("\n")
        end = match.end()
    if end != len(text):
        if text[end] == '"':
            raise ModelError(f"{path}: line {line}: a string that does not end (truncated?)")
        raise ModelError(f"{path}: line {line}: unreadable text {text[end:end + 20]!r}")


def parse(path):
    try:
        with open(path) as model_file:
            text = model_file.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ModelError(f"{path}: cannot read: {error}")
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group().count("\n"), text, flags=re.S)
    text = re.sub(r"\\\n", "\n", text)
    stream = list(tokens(text, path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ModelError(f"{path}: ends inside a group (truncated?)")
        token, line = stream[position]
        if expected is not None and token != expected:
            raise ModelError(f"{path}: line {line}: expected '{expected}', found '{token}'")
        position += 1
        return token, line

    def statements(group):
        while True:
            if position >= len(stream):
                if group.kind is None:
                    return
                raise ModelError(f"{path}: ends inside {group.kind}({','.join(group.names)}) from line {group.line}"
                                 " (truncated?)")
            if stream[position][0] == "}":
                if group.kind is None:
                    raise ModelError(f"{path}: line {stream[position][1]}: unmatched '}}'")
                take("}")
                return
            name, line = take()
            token, _ = take()
            if token == ":":
                words = []
                while stream[position:position + 1] and stream[position][0] != ";":
                    words.append(take()[0].strip('"'))
                take(";")
                group.attributes[name] = " ".join(words)
            elif token == "(":
                words = []
                while True:
                    word, _ = take()
                    if word == ")":
                        break
                    if word != ",":
                        words.append(word.strip('"'))
                following, _ = take()
                if following == "{":
                    child = Group(name, words, line)
                    statements(child)
                    group.groups.append(child)
                elif following == ";":
                    group.attributes[name] = words
                else:
                    raise ModelError(f"{path}: line {line}: '{name}(...)' followed by '{following}'")
            else:
                raise ModelError(f"{path}: line {line}: '{name}' followed by '{token}'")

    top = Group(None, [], 0)
    statements(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ModelError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def numbers(text, what):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise ModelError(f"{what}: not a list of numbers: {text[:60]}")


def first_entry(table, templates, what):
    """the table's value at the first point of each index, and those points"""
    if not isinstance(table.attributes.get("values"), list) or not table.attributes["values"]:
        raise ModelError(f"{what}: {table.kind} has no values")
    rows = [numbers(row, what) for row in table.attributes["values"]]
    template = table.names[0] if table.names else "scalar"
    if template == "scalar":
        if len(rows) != 1 or len(rows[0]) != 1:
            raise ModelError(f"{what}: scalar {table.kind} with {sum(map(len, rows))} values")
        return rows[0][0], ()
    if template not in templates:
        raise ModelError(f"{what}: unknown template {template}")
    axes = dict(templates[template])
    for key in ("index_1", "index_2"):
        if key in table.attributes:
            axes[key] = numbers(table.attributes[key][0], what)
    width = len(axes.get("index_2", axes["index_1"]))
    height = len(axes["index_1"]) if "index_2" in axes else 1
    if len(rows) != height or any(len(row) != width for row in rows):
        raise ModelError(f"{what}: {table.kind} is not {height} x {width} as its index")
    return rows[0][0], tuple(axes[key][0] for key in ("index_1", "index_2") if key in axes)


def read_model(path):
    library = parse(path)
    templates = {}
    for template in library.children("lu_table_template"):
        axes = {}
        for key in ("index_1", "index_2"):
            if key in template.attributes:
                axes[key] = numbers(template.attributes[key][0], f"{path}: template {template.names[0]}")
        if "index_1" not in axes:
            raise ModelError(f"{path}: template {template.names[0]} has no index_1")
        templates[template.names[0]] = axes
    cells = library.children("cell")
    if len(cells) != 1:
        raise ModelError(f"{path}: {len(cells)} cells, expected the block alone")

    pins = [(pin, None) for pin in cells[0].children("pin")]
    for bus in cells[0].children("bus"):
        pins += [(pin, bus.attributes.get("direction")) for pin in bus.children("pin")]
    directions = {}
    arcs = {}
    for pin, bus_direction in pins:
        name = pin.names[0] if pin.names else ""
        what = f"{path}: pin {name} (line {pin.line})"
        direction = pin.attributes.get("direction", bus_direction)
        if not name or direction not in ("input", "output", "inout"):
            raise ModelError(f"{what}: no name or no direction")
        directions[name] = direction
        for timing in pin.children("timing"):
            # every table is read, so that a damaged one fails even where it is not compared
            entries = {table.kind: first_entry(table, templates, what) for table in timing.groups
                       if "values" in table.attributes or table.kind in TABLES}
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            if kind in CONSTRAINTS:
                kind = CONSTRAINTS[kind]
                tables = ("rise_constraint", "fall_constraint")
            elif kind in DELAYS and "sdf_cond" not in timing.attributes:
                # The groups with an sdf_cond hold the early times, and only the late ones are compared.
                kind = "delay"
                tables = ("cell_rise", "cell_fall")
            else:
                continue
            if not clock:
                raise ModelError(f"{what}: a {kind} arc without related_pin")
            chosen = [entries[table] for table in tables if table in entries]
            if not chosen:
                raise ModelError(f"{what}: a {kind} arc from {clock} without {' or '.join(tables)}")
            value, points = max(chosen)
            key = (name, kind, clock)
            if key in arcs:
                value, points = max((value, points), arcs[key])
            arcs[key] = (value, points)
    return directions, arcs


def interface(port):
    return next((prefix for prefix in INTERFACES if port.startswith(prefix)), "other")


def point_text(points):
    return "/".join(f"{value:g}" for value in points) if points else "scalar"


def main():
    parser = argparse.ArgumentParser(description="compare two timing models of the block port by port")
    parser.add_argument("reference", help="Liberty model taken as the reference")
    parser.add_argument("model", help="Liberty model compared with it, same corner and mode")
    parser.add_argument("--out", help="write the table here as well as the summary to stdout")
    parser.add_argument("--new-arc", action="append", default=[], metavar="PORT:KIND:CLOCK",
                        help="an arc that only the model may have, such as an input that the reference leaves unread")
    args = parser.parse_args()
    expected = set()
    for text in args.new_arc:
        parts = text.split(":")
        if len(parts) != 3:
            sys.exit(f"compare_models: --new-arc {text} is not PORT:KIND:CLOCK")
        expected.add(tuple(parts))

    try:
        reference_ports, reference_arcs = read_model(args.reference)
        model_ports, model_arcs = read_model(args.model)
    except ModelError as error:
        sys.exit(f"compare_models: {error}")

    only_reference = sorted(set(reference_ports) - set(model_ports))
    only_model = sorted(set(model_ports) - set(reference_ports))
    turned = sorted(port for port in set(reference_ports) & set(model_ports)
                    if reference_ports[port] != model_ports[port])
    shared = set(reference_ports) & set(model_ports)

    rows = []
    missing = []
    for key in sorted(set(reference_arcs) | set(model_arcs)):
        if key[0] not in shared:
            continue
        if key not in reference_arcs or key not in model_arcs:
            missing.append(key)
            continue
        (before, before_points), (after, after_points) = reference_arcs[key], model_arcs[key]
        rows.append((after - before, key, before, after, before_points, after_points))
    rows.sort(key=lambda row: (-abs(row[0]), row[1]))

    unmatched = []
    added = []
    for port, kind, clock in missing:
        side = "reference" if (port, kind, clock) in reference_arcs else "model"
        if side == "model" and (port, kind, clock) in expected:
            added.append(f"{port:<18} {kind:<6} {clock:<8} only in the model, as expected")
            continue
        unmatched.append(f"{port:<18} {kind:<6} {clock:<8} only in the {side}")
    for port, kind, clock in sorted(expected - {key for key in missing if key not in reference_arcs}):
        unmatched.append(f"{port:<18} {kind:<6} {clock:<8} expected only in the model, but not so")
    unmatched += [f"{port:<18} port only in the reference" for port in only_reference]
    unmatched += [f"{port:<18} port only in the model" for port in only_model]
    unmatched += [f"{port:<18} port {reference_ports[port]} in the reference, {model_ports[port]} in the model"
                  for port in turned]

    largest = {}
    for difference, key, *_ in rows:
        largest.setdefault(interface(key[0]), (difference, key))
    parts = []
    for group in INTERFACES + ("other",):
        if group in largest:
            difference, (port, kind, clock) = largest[group]
            parts.append(f"{group} {difference * 1000:+.1f} ps ({port} {kind} {clock})")
    summary = (f"compare_models: {len(shared)} ports and {len(rows)} arcs compared, "
               f"{len(only_reference)} ports only in the reference, {len(only_model)} only in the model, "
               f"{len(turned)} of another direction, {len(missing)} arcs on one side only, "
               f"largest differences {', '.join(parts) if parts else 'none'}")

    lines = [f"reference: {args.reference}", f"model:     {args.model}",
             "Each value is its table's first entry, at the first point of every index (clock and data transition",
             "0 ns, and for delays the port's own capacitance as load). The index columns give those points.",
             "Setup and hold are the larger of the rise and fall constraints, delays the later of rise and fall.",
             "",
             f"{'port':<18} {'kind':<6} {'clock':<8} {'ref (ns)':>9} {'new (ns)':>9} {'diff (ps)':>10}  "
             f"{'index ref':<16} index new"]
    for difference, (port, kind, clock), before, after, before_points, after_points in rows:
        lines.append(f"{port:<18} {kind:<6} {clock:<8} {before:9.4f} {after:9.4f} {difference * 1000:+10.1f}  "
                     f"{point_text(before_points):<16} {point_text(after_points)}")
    lines += added + unmatched + ["", summary]

    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    print(summary)
    if unmatched:
        for line in unmatched:
            print(f"compare_models: {line}", file=sys.stderr)
        sys.exit("compare_models: the two models do not have the same ports and arcs")

if __name__ == "__main__":
    main()
