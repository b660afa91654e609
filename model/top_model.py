import random
from dataclasses import dataclass, field
from typing import Sequence

import mvi_model as mvi

# SOURCE ROWS
Image = list[list[int]]                      # image[view][column] over the whole source row


def source_columns(cfg: mvi.Config) -> int:
    last = max(first + cfg.width for first in cfg.first_col)
    return last + (last % 2)


def random_image(generator: random.Random, cfg: mvi.Config) -> Image:
    columns = source_columns(cfg)
    return [[generator.getrandbits(30) for _ in range(columns)] for _ in range(cfg.views)]


def render_order(cfg: mvi.Config, pair_limit: int | None = None) -> list[tuple[int, int]]:
    # Region-interleaved and view-rotated. A pair that two regions share is sent
    # once, at its first place in the order, because the router must write it
    # to both partitions from a single transfer.
    sent = set()
    order = []
    for region, view, col in mvi.source_write_order(cfg):
        if pair_limit is not None and col - cfg.first_col[region] // 2 >= pair_limit:
            continue
        if (view, col) in sent:
            continue
        sent.add((view, col))
        order.append((view, col))
    return order


def outside_pairs(cfg: mvi.Config, count: int, generator: random.Random) -> list[tuple[int, int]]:
    columns = [col for col in range(1 << mvi.PAIR_BITS) if not mvi.regions_of_pair(cfg, col)]
    picks = [columns[-1]] + generator.sample(columns, count - 1)
    return [(generator.randrange(1 << mvi.VIEW_BITS), col) for col in picks]


@dataclass
class Transfer:
    buffer: int
    col: int
    view: int
    data: int


def row_transfers(cfg: mvi.Config, image: Image, buffer: int, order: Sequence[tuple[int, int]],
                  drops: Sequence[tuple[int, int]] = (), generator: random.Random | None = None) -> list[Transfer]:
    transfers = []
    for view, col in order:
        even = image[view][2 * col]
        odd = image[view][2 * col + 1]
        transfers.append(Transfer(buffer, col, view, mvi.pack_pair(even, odd)))
    for view, col in drops:
        place = generator.randrange(len(transfers) + 1)
        transfers.insert(place, Transfer(buffer, col, view, generator.getrandbits(64)))
    return transfers


def dropped(cfg: mvi.Config, transfers: Sequence[Transfer]) -> int:
    return sum(1 for transfer in transfers if not mvi.regions_of_pair(cfg, transfer.col))


# DISPLAY
def frame_pixels(cfg: mvi.Config, images: Sequence[Image], lines: int) -> list[tuple[int, ...]]:
    # Active line v shows source row v div ROW_REPEAT of the frame, with the
    # row position restarting from REGION_PHASE at line 0.
    repeat = mvi.row_repeat(cfg)
    words = {}
    pixels = []
    for line in range(lines):
        row = line // repeat
        per_region = []
        for region in range(mvi.REGIONS):
            if (row, region) not in words:
                words[(row, region)] = mvi.pack_row(cfg, region, images[row])
            per_region.append(mvi.line_pixels(cfg, region, line, words[(row, region)]))
        pixels.extend(zip(*per_region))
    return pixels


def timing_registers(cfg: mvi.Config) -> dict[int, int]:
    names = ["H_TOTAL", "H_ACTIVE", "HSYNC_START", "HSYNC_END",
             "V_TOTAL", "V_ACTIVE", "VSYNC_START", "VSYNC_END"]
    values = mvi.register_values(cfg)
    return {mvi.REGISTERS[name][0]: values[mvi.REGISTERS[name][0]] for name in names}


@dataclass
class Case:
    cfg: mvi.Config
    groups: list[dict[int, int]] = field(default_factory=list)
    rows: list[list[Transfer]] = field(default_factory=list)
    pixels: list[tuple[int, ...]] = field(default_factory=list)
    drops: int = 0
    miss_mask: int = 0
    marks: list[int] = field(default_factory=lambda: [0, 0, 0, 0])

    def add_row(self, transfers: list[Transfer], cfg: mvi.Config | None = None) -> None:
        self.rows.append(transfers)
        self.drops += dropped(cfg or self.cfg, transfers)
