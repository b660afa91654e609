#!/usr/bin/env python3
"""Pictures of the static supply drop of sign-off runs, and the worst drop of each rail."""

import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import zlib

import numpy as np
import klayout.db as db
import klayout.lay as lay

LABEL = "ir-maps"
RUNS = ("mvi_region", "mvi_region-shift", "mvi_top", "mvi_top-shift")
RAILS = ("VDD", "VSS")
COLUMNS = ("Instance", "X location", "Y location", "Voltage")
MAP_WIDTH = 440                  # pixels, the largest map
MAP_HEIGHT = 300
MARGIN = 10
BAR_WIDTH = 14
EMPTY = (228, 228, 228)          # pixels with no cell terminal
OUTLINE = (40, 40, 40)
# Low drop in blue through pale yellow to dark red.
SCALE = np.array([(49, 54, 149), (116, 173, 209), (255, 255, 191), (244, 109, 67), (165, 0, 38)], dtype=float)


class MapError(Exception):
    pass


# INPUTS
def read_log(path):
    """The solver's own summary of one rail."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise MapError(f"{path}: {error.strerror}")
    figures = {}
    for key in ("Supply voltage", "Worstcase IR drop", "Total power"):
        match = re.search(rf"^{key}\s*:\s*(\S+) ([VW])$", text, re.MULTILINE)
        if not match:
            raise MapError(f"{path}: no line '{key}'")
        figures[key] = float(match[1])
    return figures


def read_voltages(path):
    """Instance names, locations (um) and voltages of every terminal in a solver's voltage file."""
    names, points, volts = [], [], []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None:
                raise MapError(f"{path} is empty")
            missing = [column for column in COLUMNS if column not in header]
            if missing:
                raise MapError(f"{path} has no column {', '.join(missing)} (columns {', '.join(header)})")
            index = [header.index(column) for column in COLUMNS]
            for number, row in enumerate(reader, 2):
                try:
                    name, x, y, volt = (row[i] for i in index)
                    points.append((float(x), float(y)))
                    volts.append(float(volt))
                except (IndexError, ValueError):
                    raise MapError(f"{path}:{number}: can't read '{','.join(row)}'")
                names.append(name.replace("\\", ""))
    except OSError as error:
        raise MapError(f"{path}: {error.strerror}")
    if not volts:
        raise MapError(f"{path} has no terminals")
    return names, np.array(points), np.array(volts)


def read_die(path):
    """The die area of the run's DEF, in um."""
    units = die = None
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match[1])
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
                if line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        raise MapError(f"{path}: {error.strerror}")
    if units is None or die is None:
        raise MapError(f"{path} has no UNITS or rectangular DIEAREA before its components")
    return [value / units for value in die]


def judged_database(run_folder, run):
    """The database that the run judged, as its report names it."""
    path = os.path.join(run_folder, "report.json")
    if not os.path.isfile(path):
        return "the run wrote no report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise MapError(f"{path}: {error}")
    databases = [f"{name} {value[:12]}" for name, value in report.get("inputs", {}).items() if name.endswith("final.odb")]
    if not databases:
        raise MapError(f"{path} names no final.odb among its inputs")
    return f"run {report.get('name', run)}, {report.get('verdict', 'no verdict')}, on {', '.join(databases)}"


# PICTURE
def colour(fractions):
    position = np.clip(fractions, 0.0, 1.0) * (len(SCALE) - 1)
    low = np.minimum(position.astype(int), len(SCALE) - 2)
    part = (position - low)[..., None]
    return (SCALE[low] * (1 - part) + SCALE[low + 1] * part).astype(np.uint8)


def nice_step(top):
    """A tick step that gives four to eight ticks up to top."""
    magnitude = 10 ** math.floor(math.log10(top / 4))
    for factor in (1, 2, 2.5, 5, 10):
        if top / (factor * magnitude) <= 8:
            return factor * magnitude
    return 10 * magnitude


class Lettering:
    """Text in the layout viewer's own bitmap font, which has lower case letters."""

    def __init__(self):
        reference = self.render("Mgy|(")
        rows = np.where((reference > 0.5).any(axis=1))[0]
        self.top, self.height = int(rows.min()), int(rows.max() - rows.min() + 1)
        self.left = int(np.where((reference > 0.5).any(axis=0))[0].min())

    @staticmethod
    def render(text):
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("LABEL")
        cell.shapes(layout.layer(1, 0)).insert(db.Text(text, db.Trans(db.Point(2000, 0))))
        # The viewer draws nothing of a cell whose only shapes are texts, so a
        # hidden box gives the cell its extent.
        cell.shapes(layout.layer(2, 0)).insert(db.Box(0, -20000, 10000 * (len(text) + 2), 20000))
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-color", "#000000")
        view.show_layout(layout, False)
        view.max_hier()
        layers = view.begin_layers()
        while not layers.at_end():
            properties = layers.current()
            properties.visible = properties.source_layer == 1
            view.set_layer_properties(layers, properties)
            layers.next()
        width = 10 * (len(text) + 2)
        pixels = view.get_pixels_with_options(width, 40, 1, 1, 0.0, db.DBox(0, -20, width, 20))
        # The buffer's bytes are its width and height, then the pixels row by row.
        values = np.frombuffer(pixels.to_bytes(), dtype=np.uint32)
        if values[0] != pixels.width() or values[1] != pixels.height():
            raise MapError("the viewer's pixel buffer is laid out differently than assumed")
        values = values[2:].reshape(pixels.height(), pixels.width())
        return 1.0 - (values & 0xFF) / 255.0

    def label(self, text):
        coverage = self.render(text)
        columns = np.where((coverage > 0.5).any(axis=0))[0]
        if not len(columns):
            raise MapError(f"the text '{text}' rendered empty")
        return coverage[self.top:self.top + self.height, self.left:columns.max() + 1]


def stamp(image, coverage, x, y):
    """Black text of a label with its top left corner at pixel (x, y)."""
    height, width = coverage.shape
    x0, y0 = max(x, 0), max(y, 0)
    x1, y1 = min(x + width, image.shape[1]), min(y + height, image.shape[0])
    part = coverage[y0 - y:y1 - y, x0 - x:x1 - x, None]
    image[y0:y1, x0:x1] = (image[y0:y1, x0:x1] * (1 - part)).astype(np.uint8)


def rectangle(image, left, top, right, bottom, colour_value):
    image[top, left:right + 1] = colour_value
    image[bottom, left:right + 1] = colour_value
    image[top:bottom + 1, left] = colour_value
    image[top:bottom + 1, right] = colour_value


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def picture(path, lettering, title, die, points, drops, worst):
    left, bottom, right, top = die
    pitch = max((right - left) / MAP_WIDTH, (top - bottom) / MAP_HEIGHT)
    columns = math.ceil((right - left) / pitch)
    rows = math.ceil((top - bottom) / pitch)

    # Each pixel shows the largest drop among the terminals in it.
    grid = np.full((rows, columns), -1.0)
    column = np.clip(((points[:, 0] - left) / pitch).astype(int), 0, columns - 1)
    row = np.clip(((top - points[:, 1]) / pitch).astype(int), 0, rows - 1)
    np.maximum.at(grid, (row, column), drops)
    # Terminals lie on the rails of every other row, which can be further
    # apart than a pixel, so an empty pixel takes the largest drop beside it.
    padded = np.pad(grid, 1, constant_values=-1.0)
    beside = np.maximum.reduce([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]])
    grid = np.where(grid >= 0, grid, beside)

    # LABELS
    step = nice_step(max(drops.max(), 1e-6))
    full = step * max(math.ceil(drops.max() / step - 1e-9), 1)
    values = np.arange(0.0, full + step / 2, step)
    ticks = [(tick, lettering.label(f"{tick:g}" + (" mV" if index == len(values) - 1 else ""))) for index, tick in enumerate(values)]
    heading = lettering.label(title)
    footer = lettering.label(f"worst {worst[2]:.2f} mV at ({worst[0]:.1f}, {worst[1]:.1f}) um")
    text = lettering.height

    map_left, map_top = MARGIN + 1, MARGIN + text + 6
    bar_left = map_left + columns + 1 + MARGIN
    width = max(bar_left + BAR_WIDTH + 5 + max(label.shape[1] for _, label in ticks),
                map_left + heading.shape[1], map_left + footer.shape[1]) + MARGIN
    height = map_top + rows + 1 + 6 + text + MARGIN
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    # MAP AND OUTLINE
    shown = np.where(grid[..., None] >= 0, colour(grid / full), np.array(EMPTY, dtype=np.uint8))
    image[map_top:map_top + rows, map_left:map_left + columns] = shown
    rectangle(image, map_left - 1, map_top - 1, map_left + columns, map_top + rows, OUTLINE)

    # WORST POINT
    x = map_left + int((worst[0] - left) / pitch)
    y = map_top + int((top - worst[1]) / pitch)
    for radius, shade in ((7, (255, 255, 255)), (6, (0, 0, 0)), (5, (0, 0, 0)), (4, (255, 255, 255))):
        for angle in np.linspace(0, 2 * math.pi, 96, endpoint=False):
            px, py = int(round(x + radius * math.cos(angle))), int(round(y + radius * math.sin(angle)))
            if 0 <= py < height and 0 <= px < width:
                image[py, px] = shade

    # COLOUR BAR
    levels = np.linspace(1.0, 0.0, rows)[:, None].repeat(BAR_WIDTH, axis=1)
    image[map_top:map_top + rows, bar_left:bar_left + BAR_WIDTH] = colour(levels)
    rectangle(image, bar_left - 1, map_top - 1, bar_left + BAR_WIDTH, map_top + rows, OUTLINE)
    for tick, label in ticks:
        ty = map_top + int(round((1 - tick / full) * (rows - 1)))
        image[ty, bar_left + BAR_WIDTH:bar_left + BAR_WIDTH + 4] = OUTLINE
        stamp(image, label, bar_left + BAR_WIDTH + 6, min(max(ty - text // 2, 0), height - text))

    stamp(image, heading, map_left, MARGIN)
    stamp(image, footer, map_left, map_top + rows + 7)
    write_png(path, image)


# RUNS
def shown(folder):
    """The run folder as the records name it: from the checkout, or by the run's name outside it."""
    relative = os.path.relpath(os.path.abspath(folder))
    if relative == ".." or relative.startswith(".." + os.sep):
        return os.path.basename(os.path.normpath(folder))
    return relative


def map_run(signoff, run, out, lettering):
    folder = os.path.join(signoff, run)
    if not os.path.isdir(folder):
        raise MapError(f"{folder} does not exist")
    die = read_die(os.path.join(folder, "layout", "final.def"))
    logs = {rail: read_log(os.path.join(folder, "ir", f"{rail}.log")) for rail in RAILS}
    supply = logs["VDD"]["Supply voltage"]
    if supply <= 0:
        raise MapError(f"{folder}/ir/VDD.log gives a supply of {supply} V")

    results = []
    for rail in RAILS:
        names, points, volts = read_voltages(os.path.join(folder, "ir", f"{rail}.voltage.csv"))
        drops = 1000 * ((supply - volts) if rail == "VDD" else (volts - logs[rail]["Supply voltage"]))
        worst = int(drops.argmax())
        logged = 1000 * logs[rail]["Worstcase IR drop"]
        # The log gives three digits, and must agree with the file's worst point.
        if abs(drops[worst] - logged) > 0.006 * logged + 0.001:
            raise MapError(f"{folder}/ir/{rail}: worst drop {drops[worst]:.3f} mV in the voltage file, {logged:.3f} mV in the log")
        inside = ((points[:, 0] >= die[0] - 1) & (points[:, 0] <= die[2] + 1) &
                  (points[:, 1] >= die[1] - 1) & (points[:, 1] <= die[3] + 1))
        if not inside.all():
            raise MapError(f"{folder}/ir/{rail}: {int((~inside).sum())} terminals lie outside the die")
        ties = int((drops >= drops[worst] - 0.0005).sum())
        place = (points[worst, 0], points[worst, 1], drops[worst])
        picture(os.path.join(out, f"{rail}.png"), lettering, f"{run}, {rail} static drop", die, points, drops, place)
        results.append((rail, drops[worst], 100 * drops[worst] / (1000 * supply), names[worst], place, ties, len(drops)))

    lines = [f"{run}: static drop from {shown(folder)}/ir ({judged_database(folder, run)}), "
             f"{1000 * logs['VDD']['Total power']:.1f} mW at {supply:g} V"]
    for rail, drop, share, name, place, ties, count in results:
        also = f", one of {ties} terminals within 0.5 uV of it" if ties > 1 else ""
        lines.append(f"{rail} {drop:.2f} mV ({share:.2f}% of the supply) at {name} ({place[0]:.2f}, {place[1]:.2f}) um"
                     f"{also}, {count} terminals")
    with open(os.path.join(out, "drop.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff", help="folder of sign-off runs")
    parser.add_argument("--out", default="runs/ir")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()

    lettering = Lettering()
    failed = 0
    for run in args.runs:
        out = os.path.join(args.out, run)
        os.makedirs(out, exist_ok=True)
        for name in ("drop.txt",) + tuple(f"{rail}.png" for rail in RAILS):
            if os.path.exists(os.path.join(out, name)):
                os.remove(os.path.join(out, name))
        try:
            lines = map_run(args.signoff, run, out, lettering)
        except MapError as error:
            print(f"FAIL {LABEL} {run}: {error}")
            failed += 1
            continue
        print(f"NOTE {LABEL} {run}: pictures and worst drops in {out}")
        for line in lines[1:]:
            print(f"  {line}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
