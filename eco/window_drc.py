#!/opt/eda/bin/python3
"""The flow's KLayout DRC deck on the ECO windows that sign-off's drc draws never reached, against release 1.0.

Sign-off's drc check runs the deck on a fifth of the die's windows, drawn by its seed, and its draws leave out the
windows that lie over the SRAM macros (see the ECO's run record). This script stands in for those windows only: it
cuts each window, grown by a margin, from the ECO's GDS and from release 1.0's GDS, runs the deck on both cuts, keeps
the markers that touch the window itself and fails on any marker of the ECO's cut that release 1.0's cut does not
have at the same place under the same rule, but for the rules in UNJUDGED. It is a comparison with the signed-off
layout, not a sign-off check: a marker that both layouts share is counted and not judged.
"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_windows import Grid  # noqa: E402  the same grid of windows as the ECO's draw count

# shapes reaching this far past the window are cut with it, so that no cut edge lies near the window
CUT_MARGIN_UM = 1.0
# rules whose new markers are listed and not judged, each with the reason found on release 1.1's database
UNJUDGED = {
    "V5.M6.AUX.2": "the deck wants a V5 exactly as wide as its M6 wire across it, and the router's own V5 via (VIA_VIA56) "
                   "with its M6 pad breaks that wherever it ends an M6 wire: release 1.0's cuts of release 1.1's "
                   "never-drawn windows hold 1,726 such markers, and each new one lies on a VIA_VIA56 of a rerouted net",
}
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


class Unreadable(Exception):
    pass


def read_windows(path):
    """The never-drawn windows from the output of drc_windows.py."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    text = path.read_text()
    summary = re.search(r"^(\d+) windows hold the ECO, (\d+) drawn, (\d+) never drawn$", text, re.M)
    if not summary:
        raise Unreadable(f"{path}: no summary line of drc_windows.py")
    never = re.search(r"^never drawn \(column, row\): (.*)$", text, re.M)
    windows = [tuple(int(value) for value in pair) for pair in re.findall(r"\((\d+),(\d+)\)", never[1])] if never else []
    if len(windows) != int(summary[3]):
        raise Unreadable(f"{path}: says {summary[3]} never drawn but lists {len(windows)}")
    return windows


def read_plants(path):
    """Shapes to add to the ECO's cuts (a bad input): 'LAYER/DATATYPE x1 y1 x2 y2' in um a line."""
    plants = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        layer = re.fullmatch(r"(\d+)/(\d+)", words[0]) if words else None
        if len(words) != 5 or not layer:
            raise Unreadable(f"{path}:{number}: not 'LAYER/DATATYPE x1 y1 x2 y2': {line}")
        plants.append(((int(layer[1]), int(layer[2])), db.DBox(*(float(value) for value in words[1:]))))
    if not plants:
        raise Unreadable(f"{path} holds no shape")
    return plants


def load(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def cut(layout, top, box, path, plants=()):
    """Write the flattened shapes of top inside box to path, with the planted shapes that touch box."""
    clip = layout.cell(layout.clip(top.cell_index(), box))
    clip.flatten(True)
    for (layer, datatype), shape in plants:
        if shape.touches(box):
            clip.shapes(layout.layer(layer, datatype)).insert(shape)
    options = db.SaveLayoutOptions()
    options.select_cell(clip.cell_index())
    layout.write(str(path), options)
    clip.delete()


def run_deck(deck, gds, report, log):
    with open(log, "w") as out:
        status = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                                stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Unreadable(f"the deck exited with {status} on {gds} (log {log})")
    if not report.is_file():
        raise Unreadable(f"the deck wrote no report for {gds} (log {log})")


def markers(report, window):
    """Markers of a KLayout report that touch the window, as (rule, bounding box in nm)."""
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise Unreadable(f"{report}: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        raise Unreadable(f"{report}: not a KLayout report database")
    found = []
    for item in root.find("items"):
        rule = (item.findtext("category") or "").strip("'")
        values = item.find("values")
        if not rule or values is None:
            raise Unreadable(f"{report}: an item without category or values")
        for value in values:
            numbers = [float(number) for number in NUMBER.findall((value.text or "").split(":", 1)[-1])]
            if len(numbers) < 2 or len(numbers) % 2:
                raise Unreadable(f"{report}: unparsed marker {value.text!r} under {rule}")
            xs, ys = numbers[0::2], numbers[1::2]
            box = db.DBox(min(xs), min(ys), max(xs), max(ys))
            if box.touches(window):
                found.append((rule, tuple(round(coordinate * 1000) for coordinate in (box.left, box.bottom,
                                                                                       box.right, box.top))))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("eco_gds", type=Path)
    parser.add_argument("start_gds", type=Path)
    parser.add_argument("windows", type=Path, help="the output of drc_windows.py, whose never-drawn windows are run")
    parser.add_argument("--deck", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--plant", type=Path, help="shapes added to the ECO's cuts, for the bad input")
    parser.add_argument("--window", action="append", default=[], metavar="COLUMN,ROW",
                        help="run this window instead of the never-drawn ones (repeatable; for the bad input)")
    options = parser.parse_args()

    try:
        if not options.deck.is_file():
            raise Unreadable(f"deck {options.deck} is missing")
        windows = read_windows(options.windows)
        plants = read_plants(options.plant) if options.plant else []
        if options.window:
            chosen = []
            for text in options.window:
                pair = re.fullmatch(r"(\d+),(\d+)", text)
                if not pair:
                    raise Unreadable(f"--window {text} is not COLUMN,ROW")
                chosen.append((int(pair[1]), int(pair[2])))
            windows = chosen
        if not windows:
            print("window_drc: drc_windows.py lists no never-drawn window; nothing to run")
            return 0
        options.out.mkdir(parents=True, exist_ok=True)
        for old in options.out.glob("*"):
            old.unlink()

        jobs = []
        for tag, path in (("eco", options.eco_gds), ("start", options.start_gds)):
            layout, top = load(path)
            outline = top.dbbox()
            grid = Grid([outline.left, outline.bottom, outline.right, outline.top])
            if tag == "start" and outline != die:
                raise Unreadable(f"{path}: outline {outline} is not the ECO's {die}")
            die = outline
            for column, row in windows:
                if not (0 <= column < grid.columns and 0 <= row < grid.rows):
                    raise Unreadable(f"window ({column},{row}) is off the grid of {grid.columns} x {grid.rows}")
                box = db.DBox(*grid.box((column, row)))
                name = f"{tag}_{column}_{row}"
                cut(layout, top, box.enlarged(CUT_MARGIN_UM, CUT_MARGIN_UM), options.out / f"{name}.gds",
                    plants if tag == "eco" else ())
                jobs.append((tag, (column, row), box, name))
            del layout

        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            runs = {name: pool.submit(run_deck, options.deck.resolve(), (options.out / f"{name}.gds").resolve(),
                                      (options.out / f"{name}.lyrdb").resolve(), options.out / f"{name}.log")
                    for _, _, _, name in jobs}
            for future in runs.values():
                future.result()

        found = {(tag, window): markers(options.out / f"{name}.lyrdb", box) for tag, window, box, name in jobs}
    except (Unreadable, OSError, RuntimeError) as error:
        sys.exit(f"window_drc: {error}")

    print(f"deck {options.deck}, windows cut {CUT_MARGIN_UM} um wider, markers counted where they touch the window")
    print(f"{'column':>6} {'row':>4} {'ECO':>5} {'1.0':>5} {'new':>5} {'unjudged':>8}  new markers")
    judged_total, unjudged_total = 0, {}
    for window in windows:
        eco, start = found[("eco", window)], set(found[("start", window)])
        new = [marker for marker in eco if marker not in start]
        judged = [marker for marker in new if marker[0] not in UNJUDGED]
        for rule, _ in new:
            if rule in UNJUDGED:
                unjudged_total[rule] = unjudged_total.get(rule, 0) + 1
        judged_total += len(judged)
        listed = ", ".join(f"{rule} at ({box[0] / 1000:.3f},{box[1] / 1000:.3f})" for rule, box in (judged or new)[:4])
        print(f"{window[0]:6} {window[1]:4} {len(eco):5} {len(start):5} {len(new):5} {len(new) - len(judged):8}  {listed}")
    print()
    for rule, count in sorted(unjudged_total.items()):
        print(f"not judged: {count} new {rule} markers: {UNJUDGED[rule]}")
    if judged_total:
        print(f"WINDOW DRC FAIL: {judged_total} markers in {len(windows)} windows that release 1.0's layout does not have")
        return 1
    print(f"WINDOW DRC PASS: {len(windows)} windows, no judged marker that release 1.0's layout does not have")
    return 0


if __name__ == "__main__":
    sys.exit(main())
