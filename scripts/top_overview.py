#!/usr/bin/env python3
"""Small picture of the routed top for the README: partitions, SRAM banks, the top's cells, the monitor keep-out and the top straps."""

import argparse
import os
import re
import sys

import numpy as np
import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import Lettering, MapError, rectangle, stamp, write_png  # noqa: E402

PARTITION = "mvi_region"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TOP_METAL1 = (126, 0)
TOP_METAL2 = (134, 0)
MARGIN = 10
BACKGROUND = (255, 255, 255)
CORE = (238, 238, 238)            # the top's own cells
PARTITION_FILL = (170, 196, 236)
PARTITION_EDGE = (40, 70, 140)
SRAM_FILL = (40, 56, 88)
CELLS = (80, 80, 80)              # the top's logic, by density
KEEPOUT_EDGE = (0, 130, 60)
STRAP1 = ((200, 40, 30), 0.55)    # colour, opacity
STRAP2 = ((235, 140, 0), 0.85)
DIE_EDGE = (40, 40, 40)
BOUNDARY = (189, 4)               # cell outline, the GDS bounding box includes the wells
STRAP_LENGTH = 300                # um, shorter shapes are pins and wires
STRAP_WIDTH = 2.0                 # um, narrower ones are signal wires
FILLER = "sg13g2_fill_"
KEEPOUT_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1"}


def placements(path):
    """Partition instance names and origins (um) from the top's DEF."""
    units = None
    found = []
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match[1])
                match = re.match(rf"\s*- (\S+) {PARTITION} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    found.append((match[1], int(match[2]), int(match[3]), match[4]))
    except OSError as error:
        raise MapError(f"{path}: {error.strerror}")
    if units is None:
        raise MapError(f"{path} has no UNITS line")
    if len(found) != 4:
        raise MapError(f"{path} places {len(found)} instances of {PARTITION}, not 4")
    return [(name, x / units, y / units, orient) for name, x, y, orient in found]


def top_cells(path):
    """Masters, origins (um) and orientations of the top's own placed cells, fillers left out."""
    units = None
    found = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match[1])
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match[1] != PARTITION and not match[1].startswith(FILLER):
                    found.append((match[1], int(match[2]) / units, int(match[3]) / units, match[4]))
    if not found:
        raise MapError(f"{path} places no cell of the top")
    return found


def keepout_of(path):
    """The monitor keep-out (um): the one placement blockage that also blocks Metal1 to Metal5."""
    units = None
    placement = []
    routing = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match[1])
            if line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside:
                match = re.match(r"\s*- (?:LAYER (\S+)|PLACEMENT) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if not match:
                    continue
                box = tuple(int(value) / units for value in match.groups()[1:])
                if match[1] is None:
                    placement.append(box)
                else:
                    routing.setdefault(box, set()).add(match[1])
    found = [box for box in placement if KEEPOUT_LAYERS <= routing.get(box, set())]
    if len(found) != 1:
        raise MapError(f"{path} has {len(found)} placement blockages that also block Metal1 to Metal5, not 1")
    return found[0]


def boxes_of(layout, top, layer):
    """Every box on a layer, through the hierarchy, in um."""
    index = layout.find_layer(*layer)
    if index is None:
        raise MapError(f"the stream has no layer {layer[0]}/{layer[1]}")
    result = []
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        box = shapes.shape().bbox().transformed(shapes.trans())
        result.append((box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
        shapes.next()
    if not result:
        raise MapError(f"no shape on layer {layer[0]}/{layer[1]}")
    return result


def instances_of(layout, top, name):
    """Bounding boxes (um) of every placement of a cell, through the hierarchy."""
    cell = layout.cell(name)
    if cell is None:
        raise MapError(f"the stream has no cell {name}")
    result = []
    found = top.begin_instances_rec()
    found.targets = [cell.cell_index()]
    while not found.at_end():
        box = cell.bbox().transformed(found.trans() * found.inst_trans())
        result.append((box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
        found.next()
    return result


def centre_lines(boxes, width):
    """Each strap as a line of the given width (um) along its middle."""
    lines = []
    for left, bottom, right, top in boxes:
        if max(right - left, top - bottom) < STRAP_LENGTH or min(right - left, top - bottom) < STRAP_WIDTH:
            continue
        if right - left >= top - bottom:
            middle = (bottom + top) / 2
            lines.append((left, middle - width / 2, right, middle + width / 2))
        else:
            middle = (left + right) / 2
            lines.append((middle - width / 2, bottom, middle + width / 2, top))
    return lines


class Canvas:
    def __init__(self, die, width):
        self.left, self.bottom, right, self.top = die
        self.scale = width / (right - self.left)
        self.width = width
        self.height = round((self.top - self.bottom) * self.scale)
        self.image = np.full((self.height, self.width, 3), CORE, dtype=float)

    def span(self, low, high, size):
        """Share of each pixel that lies between low and high (pixels)."""
        edges = np.arange(size + 1)
        return np.clip(np.minimum(edges[1:], high) - np.maximum(edges[:-1], low), 0.0, 1.0)

    def coverage(self, boxes):
        cover = np.zeros((self.height, self.width))
        for left, bottom, right, top in boxes:
            x0, x1 = (left - self.left) * self.scale, (right - self.left) * self.scale
            y0, y1 = (self.top - top) * self.scale, (self.top - bottom) * self.scale
            columns = slice(max(int(x0), 0), min(int(np.ceil(x1)), self.width))
            rows = slice(max(int(y0), 0), min(int(np.ceil(y1)), self.height))
            across = self.span(x0, x1, self.width)[columns]
            down = self.span(y0, y1, self.height)[rows]
            cover[rows, columns] = np.maximum(cover[rows, columns], np.outer(down, across))
        return cover

    def paint(self, boxes, colour, opacity=1.0):
        share = (self.coverage(boxes) * opacity)[..., None]
        self.image = self.image * (1 - share) + np.array(colour, dtype=float) * share

    def density(self, boxes, colour):
        """Cell area per pixel, each cell counted at its centre."""
        area = np.zeros((self.height, self.width))
        for left, bottom, right, top in boxes:
            x, y = self.pixel((left + right) / 2, (bottom + top) / 2)
            area[min(max(y, 0), self.height - 1), min(max(x, 0), self.width - 1)] += (right - left) * (top - bottom)
        share = np.clip(area * self.scale ** 2, 0.0, 1.0)[..., None]
        self.image = self.image * (1 - share) + np.array(colour, dtype=float) * share

    def outline(self, boxes, colour, thickness=1):
        for left, bottom, right, top in boxes:
            x0, x1 = round((left - self.left) * self.scale), round((right - self.left) * self.scale) - 1
            y0, y1 = round((self.top - top) * self.scale), round((self.top - bottom) * self.scale) - 1
            for step in range(thickness):
                rectangle(self.image, max(x0 + step, 0), max(y0 + step, 0), min(x1 - step, self.width - 1),
                          min(y1 - step, self.height - 1), colour)

    def pixel(self, x, y):
        return round((x - self.left) * self.scale), round((self.top - y) * self.scale)


def label(image, lettering, text, x, y):
    """Text centred on pixel (x, y) on a white patch."""
    coverage = lettering.label(text)
    height, width = coverage.shape
    left, top = x - width // 2, y - height // 2
    image[top - 2:top + height + 2, left - 3:left + width + 3] = 255
    stamp(image, coverage, left, top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stream", help="routed top GDS with the partitions in it")
    parser.add_argument("definition", help="routed top DEF, for the partition instance names")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    try:
        layout = db.Layout()
        layout.read(args.stream)
        top = layout.top_cell()
        if top is None or top.name != "mvi_top":
            raise MapError(f"{args.stream} has no single top cell mvi_top")
        die = [value * layout.dbu for value in (top.bbox().left, top.bbox().bottom, top.bbox().right, top.bbox().top)]
        partitions = instances_of(layout, top, PARTITION)
        if len(partitions) != 4:
            raise MapError(f"{args.stream} places {len(partitions)} instances of {PARTITION}, not 4")
        srams = instances_of(layout, top, SRAM)
        if len(srams) != 16:
            raise MapError(f"{args.stream} places {len(srams)} SRAM banks, not 16")
        names = placements(args.definition)
        for name, x, y, _ in names:
            if not any(abs(box[0] - x) < 0.01 and abs(box[1] - y) < 0.01 for box in partitions):
                raise MapError(f"{name} at ({x}, {y}) in the DEF is no partition of the stream")

        # LAYOUT
        canvas = Canvas(die, args.width)
        keepout = keepout_of(args.definition)
        boundary = layout.find_layer(*BOUNDARY)
        if boundary is None:
            raise MapError(f"the stream has no layer {BOUNDARY[0]}/{BOUNDARY[1]}")
        cells = []
        for master, x, y, orient in top_cells(args.definition):
            cell = layout.cell(master)
            if cell is None or cell.bbox_per_layer(boundary).empty():
                raise MapError(f"the stream has no cell {master} with an outline on {BOUNDARY[0]}/{BOUNDARY[1]}")
            outline = cell.bbox_per_layer(boundary)
            width, height = outline.width() * layout.dbu, outline.height() * layout.dbu
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells.append((x, y, x + width, y + height))
        # Compared in nanometres, because a cell that abuts the keep-out
        # overlaps it by a rounding error in um.
        nm = [[round(value * 1000) for value in box] for box in cells + [keepout]]
        clear = nm.pop()
        intruders = [cells[index] for index, box in enumerate(nm) if box[0] < clear[2] and box[2] > clear[0]
                     and box[1] < clear[3] and box[3] > clear[1]]
        if intruders:
            raise MapError(f"{len(intruders)} cells of the top lie in the keep-out, the first at "
                           f"({intruders[0][0]:.2f}, {intruders[0][1]:.2f})")
        canvas.density(cells, CELLS)
        canvas.paint(partitions, PARTITION_FILL)
        canvas.paint(srams, SRAM_FILL)
        # The straps cover most of the die at their true width, which would
        # hide the partitions, so each is drawn as a line a pixel wide.
        pixel = 1 / canvas.scale
        canvas.paint(centre_lines(boxes_of(layout, top, TOP_METAL1), pixel), *STRAP1)
        canvas.paint(centre_lines(boxes_of(layout, top, TOP_METAL2), pixel), *STRAP2)
        canvas.outline(partitions, PARTITION_EDGE)
        canvas.outline([keepout], KEEPOUT_EDGE, 2)
        map_image = canvas.image.astype(np.uint8)

        # LABELS AND LEGEND
        lettering = Lettering()
        for name, x, y, _ in names:
            box = next(box for box in partitions if abs(box[0] - x) < 0.01 and abs(box[1] - y) < 0.01)
            px, py = canvas.pixel((box[0] + box[2]) / 2, box[1] + 0.88 * (box[3] - box[1]))
            label(map_image, lettering, name, px, py)
        px, py = canvas.pixel((keepout[0] + keepout[2]) / 2, keepout[3])
        label(map_image, lettering, "monitor keep-out", px, py - lettering.height)
        legend = [(PARTITION_FILL, 1.0, f"partition ({PARTITION})"), (SRAM_FILL, 1.0, "SRAM bank"),
                  (CELLS, 1.0, "top cells"), (KEEPOUT_EDGE, 1.0, "keep-out"),
                  (STRAP1[0], STRAP1[1], "TopMetal1"),
                  (STRAP2[0], STRAP2[1], "TopMetal2")]
        text = lettering.height
        height = MARGIN + canvas.height + 2 + 8 + text + MARGIN
        width = canvas.width + 2 * MARGIN + 2
        image = np.full((height, width, 3), BACKGROUND, dtype=np.uint8)
        image[MARGIN + 1:MARGIN + 1 + canvas.height, MARGIN + 1:MARGIN + 1 + canvas.width] = map_image
        rectangle(image, MARGIN, MARGIN, MARGIN + canvas.width + 1, MARGIN + canvas.height + 1, DIE_EDGE)
        x, y = MARGIN, MARGIN + canvas.height + 2 + 8
        for colour, opacity, words in legend:
            swatch = np.array(BACKGROUND, dtype=float) * (1 - opacity) + np.array(colour, dtype=float) * opacity
            image[y:y + text, x:x + text] = swatch.astype(np.uint8)
            rectangle(image, x, y, x + text - 1, y + text - 1, DIE_EDGE)
            words_image = lettering.label(words)
            stamp(image, words_image, x + text + 5, y)
            x += text + 5 + words_image.shape[1] + 20
        write_png(args.image, image)
    except MapError as error:
        sys.exit(f"top_overview: {error}")
    print(f"{args.image}: {width} x {height} pixels, 4 partitions, {len(srams)} SRAM banks, {len(cells)} top cells, "
          f"none in the keep-out ({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f}) um")


if __name__ == "__main__":
    main()
