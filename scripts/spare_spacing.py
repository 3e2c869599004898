#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict

# cell kinds that every cluster holds, by master
KINDS = [
    ("inverter", re.compile(r"sg13g2_inv_\d+$")),
    ("nand2", re.compile(r"sg13g2_nand2_\d+$")),
    ("nor2", re.compile(r"sg13g2_nor2_\d+$")),
    ("a21oi", re.compile(r"sg13g2_a21oi_\d+$")),
    ("mux2", re.compile(r"sg13g2_mux2_\d+$")),
    ("buffer", re.compile(r"sg13g2_buf_\d+$")),
    ("scan flop", re.compile(r"sg13g2_sdfrbpq_1$")),
    ("tie low", re.compile(r"sg13g2_tielo$")),
]
BUFFER_DRIVES = 2
COLUMNS = ("cluster", "instance", "master", "x_um", "y_um")
STATES = ("complete", "partly_used")

# LEF classes that carry no logic, and why they are not measured
PHYSICAL_ONLY = {
    "CORE SPACER": "fill and decap cells, which carry no logic",
    "CORE ANTENNACELL": "antenna diodes, which only load the net they protect",
    "CORE WELLTAP": "well taps, which carry no logic",
    "ENDCAP": "end caps, which carry no logic",
}

STATEMENT_END = re.compile(r";\s*$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "CORE", "size": None, "inputs": set(), "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                    if pin["use"] == "SIGNAL" and pin["direction"] == "INPUT":
                        masters[name]["inputs"].add(pin["name"])
                    elif pin["use"] == "SIGNAL" and pin["direction"] == "OUTPUT":
                        masters[name]["outputs"].add(pin["name"])
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def statements(stream, section):
    inside = False
    current = []
    for line in stream:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        if stripped.startswith("- ") and current:
            yield " ".join(current)
            current = []
        current.append(stripped)
        if STATEMENT_END.search(stripped):
            yield " ".join(current)
            current = []


def read_def(path, spare_names):
    units = 1000.0
    components = {}
    pins = []
    nets = defaultdict(list)
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                break

        for text in statements(stream, "COMPONENTS"):
            words = text.split()
            name, master = words[1].replace("\\", ""), words[2]
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if placed:
                components[name] = (master, int(placed.group(2)) / units, int(placed.group(3)) / units,
                                    placed.group(4))
            else:
                components[name] = (master, None, None, None)

        for text in statements(stream, "PINS"):
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
                continue
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if placed:
                pins.append((text.split()[1], int(placed.group(2)) / units, int(placed.group(3)) / units))

        # connections stand before the first '+' of a net; routing follows it
        for text in statements(stream, "NETS"):
            head = text.split(" + ", 1)[0]
            members = [(instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(head)]
            if any(instance in spare_names for instance, _ in members):
                net = head.split()[1]
                nets[net] = members
    return components, pins, nets


def box_of(component, masters):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def distance_to_box(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def box_distance(first, second):
    dx = max(second[0] - first[2], 0.0, first[0] - second[2])
    dy = max(second[1] - first[3], 0.0, first[1] - second[3])
    return math.hypot(dx, dy)


def kind_of(master):
    for kind, pattern in KINDS:
        if pattern.match(master):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spares")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=150.0,
                        help="um from a cell's centre to the nearest complete cluster")
    parser.add_argument("--pin-clearance", type=float, default=20.0, help="um from any spare cell to a signal pin")
    parser.add_argument("--drop-cluster", action="append", default=[], help="measure as if this cluster were absent")
    parser.add_argument("--drop-worst", action="store_true", help="leave out the cluster whose absence hurts most")
    parser.add_argument("--worst", type=int, default=10)
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        with open(arguments.spares, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        sys.exit(f"spare_spacing: {error}")
    if not rows or not set(COLUMNS) <= set(rows[0]) <= set(COLUMNS) | {"cluster_state"}:
        sys.exit(f"spare_spacing: {arguments.spares} has no rows under {','.join(COLUMNS)}[,cluster_state]")

    # cluster states, all complete in a list without the column
    states = {}
    for row in rows:
        state = row.get("cluster_state", "complete")
        if state not in STATES:
            sys.exit(f"spare_spacing: cluster {row['cluster']} of {arguments.spares} has state '{state}', "
                     f"not {' or '.join(STATES)}")
        if states.setdefault(row["cluster"], state) != state:
            sys.exit(f"spare_spacing: cluster {row['cluster']} of {arguments.spares} is both "
                     f"{states[row['cluster']]} and {state}")

    listed = {row["instance"]: row for row in rows}
    twice = sorted(name for name, count in Counter(row["instance"] for row in rows).items() if count > 1)
    try:
        components, pins, nets = read_def(arguments.def_file, set(listed))
    except OSError as error:
        sys.exit(f"spare_spacing: {error}")
    print(f"layout {arguments.def_file}: {len(components)} components, {len(pins)} signal pins")
    print(f"spare list {arguments.spares}: {len(rows)} cells in {len(states)} clusters")
    partly_used = sorted(cluster for cluster, state in states.items() if state == "partly_used")
    if partly_used:
        print(f"partly used clusters: {' '.join(partly_used)}")

    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAULT {text}")

    if twice:
        fault(f"{len(twice)} spares are listed twice, first {', '.join(twice[:5])}")

    for master, *_ in components.values():
        if master not in masters or masters[master]["size"] is None:
            sys.exit(f"spare_spacing: no LEF size for master {master}")

    # the listed spares as placed
    clusters = defaultdict(list)
    for name, row in listed.items():
        if name not in components:
            fault(f"listed spare {name} is not in the layout")
            continue
        master, x, y, _ = components[name]
        if x is None:
            fault(f"listed spare {name} is not placed")
            continue
        if master != row["master"]:
            fault(f"listed spare {name} is {row['master']} in the list and {master} in the layout")
        if abs(float(row["x_um"]) - x) > 0.006 or abs(float(row["y_um"]) - y) > 0.006:
            fault(f"listed spare {name} is at ({row['x_um']}, {row['y_um']}) in the list and at ({x:.3f}, {y:.3f}) "
                  f"in the layout")
        clusters[row["cluster"]].append(name)

    # A spare of a partly used cluster that the list leaves out has been taken into the logic, so it is
    # measured as a standard cell and not faulted.
    used = defaultdict(list)
    unlisted = []
    for name in sorted(components):
        if not name.startswith("spare_") or name in listed:
            continue
        owner = next((cluster for cluster in partly_used if name.startswith(f"spare_{cluster}_")), None)
        if owner is None:
            unlisted.append(name)
        else:
            used[owner].append(name)
    for cluster in partly_used:
        names = used[cluster]
        print(f"used spares of {cluster}: {len(names)}, measured as standard cells"
              + (f": {' '.join(names)}" if names else ""))
    for name in unlisted[:10]:
        fault(f"spare {name} of the layout is not listed")
    if len(unlisted) > 10:
        fault(f"{len(unlisted) - 10} more spares of the layout are not listed")

    # cells measured, and those left out
    unlisted_names = set(unlisted)
    measured = []
    left_out = Counter()
    for name, component in components.items():
        master, x, y, _ = component
        lef_class = masters[master]["class"]
        if name in listed or name in unlisted_names:
            continue
        if not lef_class.startswith("CORE") or lef_class in PHYSICAL_ONLY:
            left_out[lef_class] += 1
            continue
        if x is None:
            fault(f"cell {name} is not placed")
            continue
        box = box_of(component, masters)
        measured.append((name, master, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    for lef_class, count in sorted(left_out.items()):
        reason = PHYSICAL_ONLY.get(lef_class, "macros and other blocks, which are not standard cells")
        print(f"left out: {count} cells of class {lef_class}, {reason}")
    print(f"left out: {len(listed)} listed spares, which are what is measured against")
    print(f"measured: {len(measured)} standard cells")
    if not measured or not clusters:
        sys.exit("spare_spacing: nothing to measure")

    # each cluster as the box of its placed cells
    boxes = {}
    for cluster, names in clusters.items():
        cell_boxes = [box_of(components[name], masters) for name in names]
        boxes[cluster] = (min(b[0] for b in cell_boxes), min(b[1] for b in cell_boxes),
                          max(b[2] for b in cell_boxes), max(b[3] for b in cell_boxes))

    # The two nearest clusters of all and the two nearest complete ones give every cell's distances with
    # any one cluster left out.
    def nearest(x, y):
        first = second = (math.inf, None)
        complete_first = complete_second = (math.inf, None)
        for cluster, box in boxes.items():
            entry = (distance_to_box(x, y, box), cluster)
            if entry < first:
                first, second = entry, first
            elif entry < second:
                second = entry
            if states[cluster] != "complete":
                continue
            if entry < complete_first:
                complete_first, complete_second = entry, complete_first
            elif entry < complete_second:
                complete_second = entry
        return first, second, complete_first, complete_second

    # a cell counts against the bound unless its nearest cluster is partly used
    def judged(distances, dropped=None):
        first, second, complete_first, complete_second = distances
        if first[1] == dropped:
            first = second
        if complete_first[1] == dropped:
            complete_first = complete_second
        return complete_first[0] if states.get(first[1]) == "complete" else 0.0

    dropped = list(arguments.drop_cluster)
    for name in dropped:
        if name not in boxes:
            sys.exit(f"spare_spacing: no cluster {name} in the list")
    if arguments.drop_worst:
        all_nearest = [nearest(x, y) for _, _, x, y in measured]
        effect = {cluster: max(judged(distances, cluster) for distances in all_nearest) for cluster in boxes}
        farthest = max(judged(distances) for distances in all_nearest)
        chosen = max(effect, key=lambda cluster: (effect[cluster], cluster))
        print(f"drop-worst: without cluster {chosen} the farthest cell held to the bound would lie "
              f"{effect[chosen]:.1f} um from a complete cluster, against {farthest:.1f} um with it")
        dropped.append(chosen)
    for name in dropped:
        print(f"measured as if cluster {name} ({len(clusters[name])} cells) were absent")
        for instance in clusters.pop(name):
            del listed[instance]
        del boxes[name]
    if not any(states[cluster] == "complete" for cluster in boxes):
        sys.exit("spare_spacing: no complete cluster left")

    # cell kinds of each cluster
    print(f"{'cluster':<8} {'cells':>5} " + " ".join(f"{kind:>9}" for kind, _ in KINDS)
          + f" {'served':>7} {'farthest':>8}  {'state':<11} box (um)")
    kind_counts = {}
    for cluster, names in clusters.items():
        counts = Counter()
        drives = set()
        for name in names:
            kind = kind_of(components[name][0])
            counts[kind] += 1
            if kind == "buffer":
                drives.add(components[name][0])
        kind_counts[cluster] = (counts, drives)

    # distance of every measured cell to the nearest complete cluster
    distances = []
    served = defaultdict(list)
    for name, master, x, y in measured:
        (_, cluster), _, (distance, complete), _ = nearest(x, y)
        distances.append((distance, name, master, x, y, complete, cluster))
        served[cluster].append(distance)

    for cluster in sorted(clusters):
        counts, drives = kind_counts[cluster]
        box = boxes[cluster]
        print(f"{cluster:<8} {len(clusters[cluster]):>5} " + " ".join(f"{counts[kind]:>9}" for kind, _ in KINDS)
              + f" {len(served[cluster]):>7} {max(served[cluster], default=0):>8.1f}  {states[cluster]:<11}"
              + f" ({box[0]:.1f}, {box[1]:.1f}) ({box[2]:.1f}, {box[3]:.1f})")
        missing = [kind for kind, _ in KINDS if counts[kind] == 0]
        if states[cluster] == "partly_used":
            taken = {kind_of(components[name][0]) for name in used[cluster]}
            missing = [kind for kind in missing if kind not in taken]
        if missing:
            fault(f"cluster {cluster} has no {', no '.join(missing)}")

    # Each cluster holds one buffer, and the drives alternate from cluster to cluster, so the set as a
    # whole must hold both.
    all_drives = set().union(*(drives for _, drives in kind_counts.values()))
    if len(all_drives) < BUFFER_DRIVES:
        fault(f"the spare buffers have {len(all_drives)} drive, not {BUFFER_DRIVES}")

    # inputs tied low, outputs open
    tie_nets = {net for net, members in nets.items()
                if any(components.get(instance, ("",))[0] == "sg13g2_tielo" and pin == "L_LO"
                       for instance, pin in members)}
    pin_net = {}
    for net, members in nets.items():
        for instance, pin in members:
            pin_net[(instance, pin)] = net
    untied = []
    driving = []
    for name in listed:
        if name not in components:
            continue
        master = masters[components[name][0]]
        for pin in sorted(master["inputs"]):
            if pin_net.get((name, pin)) not in tie_nets:
                untied.append(f"{name}/{pin}")
        for pin in sorted(master["outputs"]):
            net = pin_net.get((name, pin))
            if net is not None and components[name][0] != "sg13g2_tielo" and len(nets[net]) > 1:
                driving.append(f"{name}/{pin}")
    print(f"ties: {len(tie_nets)} tie nets, {len(untied)} spare inputs not tied low, "
          f"{len(driving)} spare outputs with loads")
    if untied:
        fault(f"{len(untied)} spare inputs are not tied low, first {', '.join(untied[:5])}")
    if driving:
        fault(f"{len(driving)} spare outputs drive a net, first {', '.join(driving[:5])}")

    # clear of the pins
    closest = (math.inf, None, None)
    for name in listed:
        if name not in components or components[name][1] is None:
            continue
        box = box_of(components[name], masters)
        for pin, x, y in pins:
            distance = distance_to_box(x, y, box)
            if distance < closest[0]:
                closest = (distance, name, pin)
    if closest[1] is not None:
        print(f"pins: closest spare {closest[1]} lies {closest[0]:.1f} um from pin {closest[2]}")
        if closest[0] < arguments.pin_clearance:
            fault(f"spare {closest[1]} lies {closest[0]:.1f} um from pin {closest[2]}, "
                  f"within the {arguments.pin_clearance:g} um kept clear beside the pins")

    # distances
    distances.sort(reverse=True)
    values = sorted(entry[0] for entry in distances)
    percentile = values[max(0, math.ceil(0.99 * len(values)) - 1)]
    print(f"worst {min(arguments.worst, len(distances))} cells:")
    for distance, name, master, x, y, complete, cluster in distances[:arguments.worst]:
        print(f"  {distance:7.1f} um  {name} ({master}) at ({x:.1f}, {y:.1f}), nearest complete cluster {complete}"
              + (f", nearest cluster {cluster} partly used" if cluster != complete else ""))
    edges = [25 * k for k in range(int(max(values[-1], arguments.limit) // 25) + 2)]
    histogram = Counter(min(int(value // 25), len(edges) - 2) for value in values)
    print("distance to the nearest complete cluster (um): cells")
    for index in range(len(edges) - 1):
        print(f"  {edges[index]:>4} to {edges[index + 1]:>4}: {histogram[index]}")
    print(f"distance: max {values[-1]:.1f} um, 99th percentile {percentile:.1f} um, median "
          f"{values[len(values) // 2]:.1f} um, limit {arguments.limit:g} um")

    # Complete clusters lie a lattice step (about 235 um) apart, so the cells around a partly used cluster
    # lie beyond the bound by construction. Only the cells whose nearest cluster is partly used are excepted.
    excepted = [entry for entry in distances if states[entry[6]] == "partly_used"]
    excepted_beyond = [entry for entry in excepted if entry[0] > arguments.limit]
    for cluster in sorted({entry[6] for entry in excepted}):
        nearest_here = [entry for entry in excepted if entry[6] == cluster]
        step = min((box_distance(boxes[cluster], boxes[other]), other) for other in boxes
                   if states[other] == "complete")
        print(f"partly used cluster {cluster}: nearest cluster of {len(nearest_here)} cells, which lie at most "
              f"{nearest_here[0][0]:.1f} um from a complete cluster (nearest complete cluster {step[1]}, "
              f"{step[0]:.1f} um away)")
    if excepted:
        named = ", ".join(cluster for cluster in partly_used if cluster in boxes)
        print(f"excepted: {len(excepted_beyond)} of the {len(excepted)} cells nearest a partly used cluster ({named}) "
              f"lie over {arguments.limit:g} um from a complete cluster, farthest {excepted[0][1]} at "
              f"{excepted[0][0]:.1f} um, because a metal-only change used part of their cluster and the next "
              f"complete one is a lattice step away")
    beyond = [entry for entry in distances if entry[0] > arguments.limit and states[entry[6]] == "complete"]
    if beyond:
        fault(f"{len(beyond)} cells lie over {arguments.limit:g} um from the nearest cluster, "
              f"worst {beyond[0][1]} at {beyond[0][0]:.1f} um")

    if faults:
        sys.exit(f"spare_spacing: {len(faults)} faults")
    summary = (f"spare_spacing: passes, {len(listed)} spares in {len(clusters)} clusters, every one of "
               f"{len(measured)} cells within {arguments.limit:g} um of a complete cluster")
    if excepted_beyond:
        summary += f" except {len(excepted_beyond)} nearest a partly used cluster"
    print(summary)


if __name__ == "__main__":
    main()
