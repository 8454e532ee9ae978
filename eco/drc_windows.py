#!/opt/eda/bin/python3
import argparse
import functools
import math
import os
import re
import sys
from pathlib import Path

import klayout.db as db

# the deck splits the die evenly into ceil(size / 10 um) windows a side, so a window is a little
# under 10 um. each window file also holds whole shapes reaching 0.6 um past the window and a copy
# of the nearest tap cell, while markers count only where they touch the window itself.
WINDOW_UM = 10
MARGIN_UM = 0.6
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Unreadable(Exception):
    pass


class Grid:
    def __init__(self, die):
        self.die = die
        self.width, self.height = die[2] - die[0], die[3] - die[1]
        self.columns = math.ceil(self.width / WINDOW_UM - 1e-9)
        self.rows = math.ceil(self.height / WINDOW_UM - 1e-9)

    # windows whose closed box touches [low, high]
    @functools.cache
    def span(self, low, high, axis):
        origin, size, count = (self.die[0], self.width, self.columns) if axis == 0 else (self.die[1], self.height, self.rows)
        first = math.ceil((low - origin) * count / size - 1e-6) - 1
        last = math.floor((high - origin) * count / size + 1e-6)
        return range(max(first, 0), min(last, count - 1) + 1)

    def windows(self, box, margin=0.0):
        columns = self.span(box[0] - margin, box[2] + margin, 0)
        rows = self.span(box[1] - margin, box[3] + margin, 1)
        return [(column, row) for column in columns for row in rows]

    def box(self, window):
        column, row = window
        x, y = self.width / self.columns, self.height / self.rows
        return (self.die[0] + column * x, self.die[1] + row * y, self.die[0] + (column + 1) * x, self.die[1] + (row + 1) * y)


def unescape(name):
    return name.replace("\\", "")


def read_record(path):
    sections, current = {}, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if not line[0].isspace():
            header = re.fullmatch(r"([a-z][a-z ]*[a-z]) (\d+)", line.strip())
            if not header:
                raise Unreadable(f"{path}:{number}: not a section header: {line.strip()}")
            current = sections[header[1]] = (int(header[2]), [])
        elif current is None:
            raise Unreadable(f"{path}:{number}: entry before any section")
        else:
            current[1].append(line.split())

    for name, (count, entries) in sections.items():
        if count != len(entries):
            raise Unreadable(f"{path}: section '{name}' says {count} but lists {len(entries)}")
    for name in ("cells added", "nets to route"):
        if name not in sections:
            raise Unreadable(f"{path}: no '{name}' section")
        if not sections[name][1]:
            raise Unreadable(f"{path}: section '{name}' is empty")

    cells = {}
    for entry in sections["cells added"][1]:
        try:
            cells[unescape(entry[0])] = (entry[1], float(entry[2]), float(entry[3]))
        except (IndexError, ValueError):
            raise Unreadable(f"{path}: added cell entry is not 'name master x y': {' '.join(entry)}")
    nets = set()
    for entry in sections["nets to route"][1]:
        if len(entry) != 1:
            raise Unreadable(f"{path}: net entry is not one name: {' '.join(entry)}")
        nets.add(unescape(entry[0]))
    return cells, nets


def read_sizes(folder):
    sizes = {}
    for name in LEFS:
        path = folder / name
        if not path.is_file():
            raise Unreadable(f"cell LEF {path} is missing")
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# boxes of one net's wiring, in DEF units
def wiring_boxes(name, tokens):
    boxes, routed, last, at = [], False, None, 0

    def point(at):
        close = tokens.index(")", at)
        values = tokens[at + 1:close]
        if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
            raise Unreadable(f"net {name}: bad point ( {' '.join(values)} )")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        return (x, y), close + 1

    while at < len(tokens):
        token = tokens[at]
        if token == "+":
            routed = tokens[at + 1] in WIRING
            last = None
            at += 3 if routed else 2
        elif not routed or token == ";":
            at += 1
        elif token == "NEW":
            last = None
            at += 2
        elif token == "(":
            spot, at = point(at)
            start = last or spot
            boxes.append((min(start[0], spot[0]), min(start[1], spot[1]), max(start[0], spot[0]), max(start[1], spot[1])))
            last = spot
        elif token == "VIRTUAL":
            last, at = point(at + 1)
        elif token == "RECT":
            if last is None or tokens[at + 1] != "(" or tokens[at + 6] != ")":
                raise Unreadable(f"net {name}: RECT without a point before it")
            left, bottom, right, top = (int(value) for value in tokens[at + 2:at + 6])
            boxes.append((last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
            at += 7
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            at += 2
        elif token == "TAPER":
            at += 1
        elif last is not None and not re.fullmatch(r"[-\d*]+", token):
            at += 1
        else:
            raise Unreadable(f"net {name}: cannot read '{token}' in its wiring")
    return boxes


def read_def(path, cells, nets):
    design = units = die = None
    placed, wired, seen = {}, {}, set()
    section, keep, statement = None, False, []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    seen.add(section)
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if words[0] == "-":
                name = unescape(words[1])
                keep = name in (cells if section == "COMPONENTS" else nets)
                statement = []
            if not keep:
                continue
            statement.extend(words)
            if not line.rstrip().endswith(";"):
                continue
            keep = False
            if section == "COMPONENTS":
                where = [at for at, word in enumerate(statement) if word in ("PLACED", "FIXED", "COVER")]
                if not where:
                    raise Unreadable(f"{path}:{number}: added cell {name} is not placed")
                at = where[0]
                placed[name] = (statement[2], int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
            else:
                tokens = " ".join(statement).replace("(", " ( ").replace(")", " ) ").split()
                wired[name] = wiring_boxes(name, tokens)

    if design is None or units is None or die is None or seen != {"COMPONENTS", "NETS"}:
        raise Unreadable(f"{path}: no DESIGN, UNITS DISTANCE MICRONS, DIEAREA, COMPONENTS or NETS")
    if section is not None:
        raise Unreadable(f"{path}: {section} section has no END")
    return design, units, die, placed, wired


# the grid square whose box, grown by the cut margin, touches the window file's shapes
def locate(path, grid, design):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != design:
        raise Unreadable(f"{path}: top cell is not {design}")
    top = tops[0]
    outline = top.dbbox()
    if max(abs(a - b) for a, b in zip((outline.left, outline.bottom, outline.right, outline.top), grid.die)) > 0.001:
        raise Unreadable(f"{path}: outline {outline} is not the die's")

    top.flatten(True)
    reaches, shapes = {}, 0
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            reach = (grid.span(box.left - MARGIN_UM, box.right + MARGIN_UM, 0),
                     grid.span(box.bottom - MARGIN_UM, box.top + MARGIN_UM, 1))
            reaches[reach] = reaches.get(reach, 0) + 1
            shapes += 1

    votes = {}
    for (columns, rows), count in reaches.items():
        for window in ((column, row) for column in columns for row in rows):
            votes[window] = votes.get(window, 0) + count
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    # a window over a macro has few shapes of its own, and the copy of its nearest tap lies outside it: seed 5's
    # window67 over an SRAM held 1,139 of its 1,171 shapes in one grid square, so 90% is asked, not all
    if not ranked or ranked[0][1] < 0.9 * shapes or (len(ranked) > 1 and ranked[1][1] == ranked[0][1]):
        raise Unreadable(f"{path}: no single window holds its shapes")
    return ranked[0][0]


def drawn_windows(folder, grid, design):
    files = sorted((folder / "drc").glob("window*.gds"))
    if not files:
        raise Unreadable(f"{folder}/drc holds no window*.gds")
    windows = {}
    for path in files:
        # a window file is cut before the deck runs, so it counts only with a finished deck log
        log = path.with_suffix(".log")
        if not log.is_file() or "DECK FINISHED" not in log.read_text(errors="replace"):
            raise Unreadable(f"{path}: the deck did not finish on it ({log.name})")
        window = locate(path, grid, design)
        if window in windows:
            raise Unreadable(f"{path}: same window as {windows[window].name}")
        windows[window] = path
    return windows


def main():
    parser = argparse.ArgumentParser(description="Windows of the die that hold the ECO, and the drc draws that checked them.")
    parser.add_argument("definition", metavar="DEF", type=Path)
    parser.add_argument("record", metavar="PATCH_RECORD", type=Path)
    parser.add_argument("folders", metavar="DRC_FOLDER", type=Path, nargs="+")
    parser.add_argument("--require-all", action="store_true", help="exit 1 when a window of the ECO was never drawn")
    parser.add_argument("--routed-nets", type=Path,
                        help="the nets that the route stage routed (e2_routed_nets.txt), the held nets that it routed "
                             "again among them, counted besides the record's nets to route")
    parser.add_argument("--missing-ok", action="store_true",
                        help="place added cells that the DEF lacks from the record, and list nets that it lacks or leaves "
                             "unrouted, instead of failing (trial runs on the start database)")
    options = parser.parse_args()

    try:
        for path in [options.record, options.definition]:
            if not path.is_file():
                raise Unreadable(f"{path} is missing")
        cells, nets = read_record(options.record)
        if options.routed_nets:
            if not options.routed_nets.is_file():
                raise Unreadable(f"{options.routed_nets} is missing")
            extra = {unescape(name) for name in options.routed_nets.read_text().split()}
            if not extra:
                raise Unreadable(f"{options.routed_nets} lists no net")
            nets |= extra
        if "FLOW_HOME" not in os.environ:
            raise Unreadable("FLOW_HOME is not set, so the cell LEFs cannot be found")
        sizes = read_sizes(Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef")
        design, units, die, placed, wired = read_def(options.definition, cells, nets)
        grid = Grid([value / units for value in die])

        # added cells
        holders, from_record = {}, 0
        for name, (master, x, y) in cells.items():
            if name in placed:
                master, x, y, orient = placed[name]
                x, y = x / units, y / units
            elif options.missing_ok:
                orient = "N"
                from_record += 1
            else:
                raise Unreadable(f"added cell {name} is not in the DEF")
            if master not in sizes:
                raise Unreadable(f"no LEF size for {master} of {name}")
            width, height = sizes[master] if orient in ("N", "S", "FN", "FS") else reversed(sizes[master])
            for window in grid.windows((x, y, x + width, y + height)):
                holders.setdefault(window, (set(), set()))[0].add(name)

        # rerouted nets
        unrouted = sorted(net for net in nets if not wired.get(net))
        if len(unrouted) == len(nets):
            raise Unreadable(f"none of the {len(nets)} nets to route has wiring in {options.definition}")
        if unrouted and not options.missing_ok:
            raise Unreadable(f"{len(unrouted)} nets to route have no wiring in the DEF, first {unrouted[0]}")
        for net, boxes in wired.items():
            for box in boxes:
                for window in grid.windows([value / units for value in box]):
                    holders.setdefault(window, (set(), set()))[1].add(net)

        draws = {folder: drawn_windows(folder, grid, design) for folder in options.folders}
    except (Unreadable, OSError, ValueError) as error:
        sys.exit(f"drc_windows: {error}")

    print(f"die {grid.width:.3f} x {grid.height:.3f} um: {grid.columns} columns x {grid.rows} rows = "
          f"{grid.columns * grid.rows} windows of {grid.width / grid.columns:.3f} x {grid.height / grid.rows:.3f} um")
    print(f"added cells {len(cells)} ({len(cells) - from_record} placed in the DEF, {from_record} at the record's place), "
          f"nets to route {len(nets)} ({len(nets) - len(unrouted)} routed in the DEF)")
    if unrouted:
        print(f"nets without wiring in the DEF: {' '.join(unrouted)}")
    for number, (folder, windows) in enumerate(draws.items(), 1):
        print(f"draw {number} ({folder}): {len(windows)} windows, {len(set(windows) & set(holders))} of them hold the ECO")
    print()

    print(f"{'column':>6} {'row':>4} {'box (um)':^31} {'cells':>5} {'nets':>5}  drawn by")
    never = []
    for window in sorted(holders, key=lambda window: (window[1], window[0])):
        drawers = [str(number) for number, windows in enumerate(draws.values(), 1) if window in windows]
        if not drawers:
            never.append(window)
        box = " ".join(f"{value:7.3f}" for value in grid.box(window))
        print(f"{window[0]:6} {window[1]:4} {box} {len(holders[window][0]):5} {len(holders[window][1]):5}  "
              f"{' '.join(drawers) or 'never'}")
    print()

    print(f"{len(holders)} windows hold the ECO, {len(holders) - len(never)} drawn, {len(never)} never drawn")
    if never:
        print("never drawn (column, row): " + " ".join(f"({column},{row})" for column, row in never))
    sys.exit(1 if options.require_all and never else 0)


if __name__ == "__main__":
    main()
