#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

WITHDRAWN = [
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_dlygate4sd3_1",
    "sg13g2_buf_1",
    "sg13g2_inv_1",
]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
RAISED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FACTOR = 1.12


class Missing(Exception):
    pass


def number(value):
    return f"{value:.6g}"


# liberty
def closing_brace(text, start):
    depth = 0
    quoted = False
    index = start
    while index < len(text):
        char = text[index]
        if quoted:
            if char == "\\":
                index += 1
            elif char == '"':
                quoted = False
        elif char == '"':
            quoted = True
        elif text.startswith("/*", index):
            index = text.index("*/", index) + 1
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise Missing("unbalanced braces")


def liberty_cells(text):
    return re.findall(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M)


def strip_liberty(text, path):
    for cell in WITHDRAWN:
        match = re.search(r'^[ \t]*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text, re.M)
        if not match:
            raise Missing(f"{path}: no cell {cell}")
        end = closing_brace(text, match.end() - 1)
        tail = end + 1
        if text[tail:tail + 1] == "\n":
            tail += 1
        text = text[:match.start()] + text[tail:]
    return text


# The frozen database still holds the withdrawn cells, and sign-off reads their functions from a library
# of their own when it compares the ECO with it.
def withdrawn_liberty(text, path):
    first = re.search(r'^[ \t]*cell\s*\(', text, re.M)
    if not first:
        raise Missing(f"{path}: no cells")
    header = text[:first.start()]
    header, count = re.subn(r'^(\s*library\s*\(\s*"?)([\w$]+)', r'\1\2_withdrawn', header, count=1, flags=re.M)
    if count != 1:
        raise Missing(f"{path}: no library name")
    cells = []
    for cell in WITHDRAWN:
        match = re.search(r'^[ \t]*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text, re.M)
        if not match:
            raise Missing(f"{path}: no cell {cell}")
        end = closing_brace(text, match.end() - 1)
        cells.append(text[match.start():end + 1] + "\n")
    return header + "".join(cells) + "}\n"


# cell and technology LEF
def strip_cell_lef(text, path):
    for cell in WITHDRAWN:
        pattern = r'^MACRO %s\s*\n.*?^END %s\s*\n\n?' % (re.escape(cell), re.escape(cell))
        text, count = re.subn(pattern, "", text, flags=re.M | re.S)
        if count != 1:
            raise Missing(f"{path}: {count} macros {cell}")
    return text


def raise_tech_lef(text, path, changes):
    for layer in RAISED_LAYERS:
        block = re.search(r'^LAYER %s\s*\n(.*?)^END %s\b' % (layer, layer), text, re.M | re.S)
        if not block:
            raise Missing(f"{path}: no layer {layer}")
        body = block.group(1)
        found = 0
        for label, keyword in (("CPERSQDIST", r"CAPACITANCE\s+CPERSQDIST"), ("EDGECAPACITANCE", "EDGECAPACITANCE")):
            pattern = re.compile(r'^(\s*%s\s+)([0-9.eE+-]+)(\s*;)' % keyword, re.M)
            match = pattern.search(body)
            if not match:
                continue
            old = float(match.group(2))
            body = body[:match.start(2)] + number(old * FACTOR) + body[match.end(2):]
            changes.append(f"{layer} {label} {number(old)} -> {number(old * FACTOR)}")
            found += 1
        if not found:
            raise Missing(f"{path}: layer {layer} has no capacitance")
        text = text[:block.start(1)] + body + text[block.end(1):]
    return text


# resistance and capacitance per unit length for the estimates
def raise_rc_setup(text, path, changes):
    lines = text.split("\n")
    raised = set()
    for index, line in enumerate(lines):
        layer = re.search(r"set_layer_rc\s+-layer\s+(\S+)", line)
        wire = re.search(r"set_wire_rc\s+(-signal|-clock)", line)
        name = layer.group(1) if layer else (wire.group(1) if wire else None)
        if name is None or (layer and name not in RAISED_LAYERS):
            continue
        match = re.search(r"(-capacitance\s+)([0-9.eE+-]+)", line)
        if not match:
            raise Missing(f"{path}: {name} has no capacitance")
        old = float(match.group(2))
        lines[index] = line[:match.start(2)] + number(old * FACTOR) + line[match.end(2):]
        changes.append(f"{name} {number(old)} -> {number(old * FACTOR)}")
        raised.add(name)
    for name in RAISED_LAYERS + ["-signal", "-clock"]:
        if name not in raised:
            raise Missing(f"{path}: no capacitance set for {name}")
    return "\n".join(lines)


# extraction rules
# Each row of a capacitance table is distance, coupling, fringe and resistance: the two middle
# columns are raised, and the resistance tables (RESOVER) are left alone.
def raise_rules(text, path, changes):
    metals = {str(index + 1) for index in range(len(RAISED_LAYERS))}
    lines = text.split("\n")
    metal = None
    rows = {name: 0 for name in metals}
    tables = {name: 0 for name in metals}
    for index, line in enumerate(lines):
        header = re.match(r"^Metal (\d+) (\w+)(.*)$", line)
        if header:
            table = header.group(2) != "RESOVER" and re.search(r"\d", header.group(3) or "")
            metal = header.group(1) if table and header.group(1) in metals else None
            continue
        if line.startswith("DIST count") and metal:
            tables[metal] += 1
            continue
        if line.startswith("END DIST") or line.startswith("WIDTH Table"):
            continue
        fields = line.split()
        if metal and len(fields) == 4:
            values = [float(field) for field in fields]
            fields[1] = number(values[1] * FACTOR)
            fields[2] = number(values[2] * FACTOR)
            lines[index] = " ".join(fields)
            rows[metal] += 1
    for name in sorted(metals):
        if not rows[name]:
            raise Missing(f"{path}: no capacitance table for Metal {name}")
        changes.append(f"Metal {name}: {tables[name]} tables, {rows[name]} rows")
    return "\n".join(lines)


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2"))
    parser.add_argument("--rules", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"))
    parser.add_argument("--out", default="build/kit_update")
    args = parser.parse_args()
    platform = Path(args.platform)
    out = Path(args.out)

    try:
        for corner in CORNERS:
            source = platform / "lib" / f"sg13g2_stdcell_{corner}.lib"
            text = source.read_text()
            before = liberty_cells(text)
            text = strip_liberty(text, source)
            after = liberty_cells(text)
            if len(after) != len(before) - len(WITHDRAWN) or set(WITHDRAWN) & set(after):
                raise Missing(f"{source}: {len(before)} cells became {len(after)}")
            write(out / "lib" / source.name, text)
            print(f"  {corner}: {len(before)} cells, {len(after)} left")
            withdrawn = withdrawn_liberty(source.read_text(), source)
            if sorted(liberty_cells(withdrawn)) != sorted(WITHDRAWN):
                raise Missing(f"{source}: the withdrawn cells' library holds {liberty_cells(withdrawn)}")
            write(out / "lib" / f"sg13g2_stdcell_withdrawn_{corner}.lib", withdrawn)

        source = platform / "lef" / "sg13g2_stdcell.lef"
        text = source.read_text()
        before = re.findall(r"^MACRO (\S+)", text, re.M)
        text = strip_cell_lef(text, source)
        after = re.findall(r"^MACRO (\S+)", text, re.M)
        write(out / "lef" / source.name, text)
        print(f"  cell LEF: {len(before)} macros, {len(after)} left")

        source = platform / "lef" / "sg13g2_tech.lef"
        changes = []
        text = raise_tech_lef(source.read_text(), source, changes)
        write(out / "lef" / source.name, text)
        for change in changes:
            print(f"  {change}")

        source = platform / "setRC.tcl"
        changes = []
        text = raise_rc_setup(source.read_text(), source, changes)
        write(out / source.name, text)
        for change in changes:
            print(f"  {change}")

        source = Path(args.rules)
        changes = []
        text = raise_rules(source.read_text(), source, changes)
        write(out / source.name, text)
        for change in changes:
            print(f"  {change}")
    except (Missing, OSError) as error:
        sys.exit(f"kit_update: {error}")

    print(f"kit_update: {len(WITHDRAWN)} cells withdrawn, Metal1 to Metal5 capacitance times {FACTOR}")


if __name__ == "__main__":
    main()
