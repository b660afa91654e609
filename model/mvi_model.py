import os
import re
from dataclasses import dataclass, replace
from typing import NamedTuple, Sequence

# SIZES
FRACTION_BITS = 16
ONE = 1 << FRACTION_BITS
COMPONENT_BITS = 10
COMPONENT_MASK = (1 << COMPONENT_BITS) - 1
PIXEL_MASK = (1 << 30) - 1
REGIONS = 4
BANKS = 4
BUFFER_WORDS = 1024
BANK_WORDS = BUFFER_WORDS // BANKS            # per bank and buffer
MIN_VIEWS = 8
MAX_VIEWS = 64
MIN_ROW_REPEAT = 4
WRITE_QUEUE = 8
LOAD_CYCLE = 32                               # configuration load in the first line of vertical blanking


# PIPELINE
def _window_depth() -> int:
    # the package sets the depth; 8 is the planned value
    package = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "mvi_pkg.sv")
    try:
        with open(package) as handle:
            found = re.search(r"WINDOW_DEPTH\s*=\s*(\d+)", handle.read())
    except OSError:
        found = None
    return int(found.group(1)) if found else 8


WINDOW_DEPTH = _window_depth()
LATENCY = 11 + WINDOW_DEPTH

# FIELD WIDTHS AT THE PARTITION PORTS
VIEWS_BITS = 7
PITCH_BITS = 17
SLANT_BITS = 22
SCALE_BITS = 17
COLUMN_BITS = 11
PAIR_BITS = 10
VIEW_BITS = 6


@dataclass(frozen=True)
class Config:
    views: int = 8
    pitch: int = 0x10000
    slant: int = 0
    scale: int = 0x04000
    width: int = 256
    first_col: tuple[int, ...] = (0, 256, 512, 768)
    phase: tuple[int, ...] = (0, 0, 0, 0)
    row_repeat: int = 4
    h_total: int = 1064
    h_active: int = 1024
    hsync_start: int = 4
    hsync_end: int = 26
    v_total: int = 2222
    v_active: int = 2160
    vsync_start: int = 2164
    vsync_end: int = 2174
    hsync_pol: int = 0                        # 1: active-low
    vsync_pol: int = 0

    def with_region(self, region: int, first_col: int, phase: int = 0) -> "Config":
        columns = list(self.first_col)
        phases = list(self.phase)
        columns[region] = first_col
        phases[region] = phase
        return replace(self, first_col=tuple(columns), phase=tuple(phases))


# REGISTERS
# name: (address, bits, reset)
REGISTERS = {
    "ID": (0x00, 32, 0x4D564931),
    "CTRL": (0x01, 2, 0),
    "STATUS": (0x02, 7, 0),
    "MISS_COUNT": (0x03, 32, 0),
    "DROP_COUNT": (0x04, 32, 0),
    "BIST_CTRL": (0x05, 1, 0),
    "BIST_FAIL": (0x06, 16, 0),
    "VIEWS": (0x08, 7, 8),
    "PITCH": (0x09, 17, 0x10000),
    "SLANT": (0x0A, 22, 0),
    "SCALE": (0x0B, 17, 0x04000),
    "SRC_WIDTH": (0x0C, 11, 256),
    "ROW_REPEAT": (0x0D, 8, 4),
    "FIRST_COL0": (0x10, 11, 0),
    "FIRST_COL1": (0x11, 11, 256),
    "FIRST_COL2": (0x12, 11, 512),
    "FIRST_COL3": (0x13, 11, 768),
    "REGION_PHASE0": (0x14, 22, 0),
    "REGION_PHASE1": (0x15, 22, 0),
    "REGION_PHASE2": (0x16, 22, 0),
    "REGION_PHASE3": (0x17, 22, 0),
    "H_TOTAL": (0x20, 11, 1064),
    "H_ACTIVE": (0x21, 11, 1024),
    "HSYNC_START": (0x22, 11, 4),
    "HSYNC_END": (0x23, 11, 26),
    "V_TOTAL": (0x24, 12, 2222),
    "V_ACTIVE": (0x25, 12, 2160),
    "VSYNC_START": (0x26, 12, 2164),
    "VSYNC_END": (0x27, 12, 2174),
}
FIRST_SHADOWED = 0x08

# Sync polarities: bit 15 of HSYNC_START and VSYNC_START, 1 for active-low
SYNC_POL = 15
_POLARITY_FIELDS = {
    "HSYNC_START": "hsync_pol",
    "VSYNC_START": "vsync_pol",
}

# CTRL bits
RUN = 1
COMMIT = 2

_CONFIG_FIELDS = {
    "VIEWS": "views",
    "PITCH": "pitch",
    "SLANT": "slant",
    "SCALE": "scale",
    "SRC_WIDTH": "width",
    "ROW_REPEAT": "row_repeat",
    "H_TOTAL": "h_total",
    "H_ACTIVE": "h_active",
    "HSYNC_START": "hsync_start",
    "HSYNC_END": "hsync_end",
    "V_TOTAL": "v_total",
    "V_ACTIVE": "v_active",
    "VSYNC_START": "vsync_start",
    "VSYNC_END": "vsync_end",
}


def register_values(cfg: Config) -> dict[int, int]:
    values = {}
    for name, field in _CONFIG_FIELDS.items():
        address, bits, _ = REGISTERS[name]
        values[address] = getattr(cfg, field) & ((1 << bits) - 1)
    for name, field in _POLARITY_FIELDS.items():
        values[REGISTERS[name][0]] |= (getattr(cfg, field) & 1) << SYNC_POL
    for region in range(REGIONS):
        address, bits, _ = REGISTERS[f"FIRST_COL{region}"]
        values[address] = cfg.first_col[region] & ((1 << bits) - 1)
        address, bits, _ = REGISTERS[f"REGION_PHASE{region}"]
        values[address] = cfg.phase[region] & ((1 << bits) - 1)
    return values


def config_from_registers(values: dict[int, int]) -> Config:
    fields = {}
    for name, field in _CONFIG_FIELDS.items():
        address, bits, reset = REGISTERS[name]
        fields[field] = values.get(address, reset) & ((1 << bits) - 1)
    for name, field in _POLARITY_FIELDS.items():
        address, _, reset = REGISTERS[name]
        fields[field] = values.get(address, reset) >> SYNC_POL & 1
    columns = []
    phases = []
    for region in range(REGIONS):
        address, bits, reset = REGISTERS[f"FIRST_COL{region}"]
        columns.append(values.get(address, reset) & ((1 << bits) - 1))
        address, bits, reset = REGISTERS[f"REGION_PHASE{region}"]
        phases.append(values.get(address, reset) & ((1 << bits) - 1))
    return Config(first_col=tuple(columns), phase=tuple(phases), **fields)


def register_read(address: int, value: int) -> int:
    for name, (reg_address, bits, _) in REGISTERS.items():
        if reg_address == address:
            mask = (1 << bits) - 1
            if name in _POLARITY_FIELDS:
                mask |= 1 << SYNC_POL
            return value & mask
    return 0


class Registers:
    # The shadows follow the live registers while RUN is 0. At the end of
    # active video they take the live values only when COMMIT is set, and
    # that load clears COMMIT.
    def __init__(self) -> None:
        self.live = {address: reset for address, _, reset in REGISTERS.values() if address >= FIRST_SHADOWED}
        self.shadow = dict(self.live)
        self.ctrl = 0

    def write(self, address: int, value: int) -> None:
        if address == REGISTERS["CTRL"][0]:
            self.ctrl = register_read(address, value)
        elif address in self.live:
            self.live[address] = register_read(address, value)
        if not self.ctrl & RUN:
            self.shadow = dict(self.live)

    def frame_end(self) -> None:
        if self.ctrl & RUN and self.ctrl & COMMIT:
            self.shadow = dict(self.live)
            self.ctrl &= ~COMMIT

    def config(self) -> Config:
        return config_from_registers(self.shadow)


# LAYOUT
def row_repeat(cfg: Config) -> int:
    return max(MIN_ROW_REPEAT, cfg.row_repeat)


def pairs(cfg: Config, region: int = 0) -> int:
    # source pairs that hold a column of the region
    first = cfg.first_col[region]
    return (first + cfg.width - 1) // 2 - first // 2 + 1


def row_words(cfg: Config) -> int:
    return (cfg.views * cfg.width + 1) // 2


def config_error(cfg: Config, region: int = 0) -> bool:
    views = cfg.views
    if views < MIN_VIEWS or views > MAX_VIEWS:
        return True
    if views * cfg.width > 2 * BUFFER_WORDS:
        return True
    limit = views << FRACTION_BITS
    return cfg.slant >= limit or cfg.phase[region] >= limit


def word_index(cfg: Config, pair: int, view: int) -> int:
    return pair * cfg.views + view


def last_column(cfg: Config, local_column: int) -> bool:
    # an odd width leaves a last column that is packed two views to a word
    return cfg.width % 2 == 1 and local_column == cfg.width - 1


def column_word(cfg: Config, local_column: int, view: int) -> tuple[int, int]:
    # word index and half of one view of a region column, counted from FIRST_COL
    pair = local_column >> 1
    if last_column(cfg, local_column):
        return word_index(cfg, pair, view >> 1), view & 1
    return word_index(cfg, pair, view), local_column & 1


def bank_address(index: int, buffer: int) -> tuple[int, int]:
    return index % BANKS, (buffer << 8) | ((index // BANKS) & (BANK_WORDS - 1))


def pack_pair(even: int, odd: int) -> int:
    return (even & PIXEL_MASK) | ((odd & PIXEL_MASK) << 32)


def unpack_pair(word: int) -> tuple[int, int]:
    return word & PIXEL_MASK, (word >> 32) & PIXEL_MASK


def pack_pixel(red: int, green: int, blue: int) -> int:
    return ((red & COMPONENT_MASK) << 20) | ((green & COMPONENT_MASK) << 10) | (blue & COMPONENT_MASK)


def component(pixel: int, color: int) -> int:
    return (pixel >> (20 - 10 * color)) & COMPONENT_MASK


# SOURCE WRITES
def regions_of_pair(cfg: Config, col: int) -> list[int]:
    even = 2 * col
    hits = []
    for region in range(REGIONS):
        first = cfg.first_col[region]
        last = first + cfg.width - 1
        if even <= last and even + 1 >= first:
            hits.append(region)
    return hits


class HalfWrite(NamedTuple):
    index: int
    mask: int                                 # halves written: 1 low, 2 high, 3 both
    swap: bool                                # source halves exchanged on the way


def write_parts(cfg: Config, region: int, view: int, col: int) -> list[HalfWrite]:
    # The queue places a pair in one pass when FIRST_COL is even and in two
    # passes, one for each column, when it is odd. Part p covers source column
    # 2 * col + p, and a pass of an even FIRST_COL covers the next column too.
    first = cfg.first_col[region]
    result = []
    for part in ((0, 1) if first % 2 else (0,)):
        local = 2 * col + part - first
        if local < 0 or local >= cfg.width or view >= cfg.views:
            continue
        index, half = column_word(cfg, local, view)
        if index >= BUFFER_WORDS:
            continue
        if first % 2 == 0 and not last_column(cfg, local):
            result.append(HalfWrite(index, 3, False))
        else:
            result.append(HalfWrite(index, 1 << half, half != part))
    return result


def merge_write(word: int, data: int, part: HalfWrite) -> int:
    data &= (1 << 64) - 1
    if part.swap:
        data = (data >> 32) | ((data & 0xFFFFFFFF) << 32)
    mask = (0xFFFFFFFF if part.mask & 1 else 0) | (0xFFFFFFFF << 32 if part.mask & 2 else 0)
    return (word & ~mask) | (data & mask)


def region_write_order(cfg: Config, region: int = 0) -> list[tuple[int, int]]:
    base = cfg.first_col[region] // 2
    return [(view, base + pair) for pair in range(pairs(cfg, region)) for view in range(cfg.views)]


def source_write_order(cfg: Config) -> list[tuple[int, int, int]]:
    order = []
    counts = [pairs(cfg, region) for region in range(REGIONS)]
    for pair in range(max(counts)):
        for view in range(cfg.views):
            for region in range(REGIONS):
                if pair < counts[region]:
                    order.append((region, view, cfg.first_col[region] // 2 + pair))
    return order


class RegionMemory:
    def __init__(self, fill: int = 0):
        self.banks = [[fill] * (2 * BANK_WORDS) for _ in range(BANKS)]

    def write(self, cfg: Config, region: int, buffer: int, view: int, col: int, data: int) -> list[HalfWrite]:
        parts = write_parts(cfg, region, view, col)
        for part in parts:
            bank, address = bank_address(part.index, buffer)
            self.banks[bank][address] = merge_write(self.banks[bank][address], data, part)
        return parts

    def read(self, index: int, buffer: int) -> int:
        bank, address = bank_address(index % BUFFER_WORDS, buffer)
        return self.banks[bank][address]

    def words(self, buffer: int) -> list[int]:
        return [self.read(index, buffer) for index in range(BUFFER_WORDS)]

    def clear(self) -> None:
        for bank in self.banks:
            bank[:] = [0] * len(bank)


# POSITIONS
def _wrap_add(value: int, step: int, limit: int) -> int:
    value += step
    if value >= limit:
        value -= limit
    return value


def row_positions(cfg: Config, region: int, lines: int) -> list[int]:
    limit = cfg.views << FRACTION_BITS
    position = cfg.phase[region]
    result = [position]
    for _ in range(1, lines):
        position = _wrap_add(position, cfg.slant, limit)
        result.append(position)
    return result


def row_position(cfg: Config, region: int, line: int) -> int:
    return row_positions(cfg, region, line + 1)[line]


def line_positions(cfg: Config, region: int, line: int, row: int | None = None) -> list[tuple[tuple[int, int, int], int]]:
    # accumulator form: per pixel (three subpixel positions, source column)
    limit = cfg.views << FRACTION_BITS
    position = row_position(cfg, region, line) if row is None else row
    column = cfg.first_col[region] << FRACTION_BITS
    result = []
    for _ in range(cfg.h_active):
        green = _wrap_add(position, cfg.pitch, limit)
        blue = _wrap_add(position, 2 * cfg.pitch, limit)
        result.append(((position, green, blue), column >> FRACTION_BITS))
        position = _wrap_add(position, 3 * cfg.pitch, limit)
        column += cfg.scale
    return result


def position(cfg: Config, region: int, line: int, x: int, color: int) -> int:
    total = cfg.phase[region] + line * cfg.slant + (3 * x + color) * cfg.pitch
    return total % (cfg.views << FRACTION_BITS)


def column(cfg: Config, region: int, x: int) -> int:
    return ((cfg.first_col[region] << FRACTION_BITS) + x * cfg.scale) >> FRACTION_BITS


def view_of(pos: int) -> int:
    return pos >> FRACTION_BITS


def phase_of(pos: int) -> int:
    return (pos >> 10) & 0x3F


def subpixel(cfg: Config, region: int, line: int, x: int, color: int) -> tuple[int, int, int]:
    pos = position(cfg, region, line, x, color)
    return view_of(pos), phase_of(pos), column(cfg, region, x)


def operands(cfg: Config, region: int, view: int, source_column: int) -> tuple[tuple[int, int], tuple[int, int]]:
    local = source_column - cfg.first_col[region]
    other = view + 1 if view + 1 < cfg.views else 0
    return column_word(cfg, local, view), column_word(cfg, local, other)


# BLEND
def blend(a: int, b: int, phase: int) -> int:
    return (64 * a + phase * (b - a) + 32) >> 6


def blend_pixel(cfg: Config, region: int, positions: Sequence[int], source_column: int, words: Sequence[int]) -> int:
    result = 0
    for color, pos in enumerate(positions):
        (index_a, half_a), (index_b, half_b) = operands(cfg, region, view_of(pos), source_column)
        word_a = words[index_a % BUFFER_WORDS]
        word_b = words[index_b % BUFFER_WORDS]
        a = component(unpack_pair(word_a)[half_a], color)
        b = component(unpack_pair(word_b)[half_b], color)
        result |= blend(a, b, phase_of(pos)) << (20 - 10 * color)
    return result


def line_pixels(cfg: Config, region: int, line: int, words: Sequence[int], row: int | None = None) -> list[int]:
    if config_error(cfg, region):
        return [0] * cfg.h_active
    return [blend_pixel(cfg, region, positions, source_column, words)
            for positions, source_column in line_positions(cfg, region, line, row)]


def pack_row(cfg: Config, region: int, row: Sequence[Sequence[int]]) -> list[int]:
    # row[view][column] over the whole source row; missing columns read as 0
    words = [0] * BUFFER_WORDS
    for view, col in region_write_order(cfg, region):
        pixels = row[view] if view < len(row) else ()
        even = pixels[2 * col] if 2 * col < len(pixels) else 0
        odd = pixels[2 * col + 1] if 2 * col + 1 < len(pixels) else 0
        for part in write_parts(cfg, region, view, col):
            words[part.index] = merge_write(words[part.index], pack_pair(even, odd), part)
    return words


def region_line(cfg: Config, region: int, line: int, row: Sequence[Sequence[int]]) -> list[int]:
    return line_pixels(cfg, region, line, pack_row(cfg, region, row))


# GATHER SCHEDULE
# The window below decides every bank cycle by cycle as the specification's
# gather window does, so the pixels that miss above the supported pitch are
# known. It takes no writes into account, so it only holds for lines shown
# while the write queue is empty.
MISS = 1 << 30                                # expected sts_miss beside a black pixel


def pixel_words(cfg: Config, region: int, positions: Sequence[int], source_column: int) -> list[int]:
    # word index of A0, B0, A1, B1, A2 and B2
    words = []
    for pos in positions:
        for index, _ in operands(cfg, region, view_of(pos), source_column):
            words.append(index % BUFFER_WORDS)
    return words


class WindowEntry:
    # An entry keeps two words of each bank, in the order of their first
    # operand. An operand whose word is a third in its bank cannot be read.
    def __init__(self, words: Sequence[int]):
        self.slots: list[list[int]] = [[] for _ in range(BANKS)]
        self.complete = True
        for word in words:
            slots = self.slots[word % BANKS]
            if word in slots:
                continue
            if len(slots) == 2:
                self.complete = False
            else:
                slots.append(word)
        self.pending = [list(slots) for slots in self.slots]


class Grant(NamedTuple):
    cycle: int
    bank: int
    pixel: int
    age: int
    slot: int                                 # 0 for the bank's first word of the entry, 1 for the second
    word: int


def gather_line(cfg: Config, region: int, line: int, last: Sequence[int | None] | None = None
                ) -> tuple[list[bool], list[Grant], list[int | None]]:
    # Pixel x enters the window in cycle x and may be granted reads in cycles
    # x to x + WINDOW_DEPTH - 1. A read granted in cycle t is in flight in
    # cycles t + 1 and t + 2 and is the bank's last word from t + 3. last gives
    # the last word of each bank when the line begins. Returns the pixels that
    # miss, the grants and the last word of each bank after the line.
    entries = [WindowEntry(pixel_words(cfg, region, positions, source_column))
               for positions, source_column in line_positions(cfg, region, line)]
    last_word = list(last) if last is not None else [None] * BANKS
    issue: list[int | None] = [None] * BANKS
    access: list[int | None] = [None] * BANKS
    grants = []
    for cycle in range(len(entries) + WINDOW_DEPTH):
        live = range(max(0, cycle - WINDOW_DEPTH + 1), min(cycle + 1, len(entries)))
        granted: list[int | None] = [None] * BANKS
        for bank in range(BANKS):
            held = {issue[bank], access[bank], last_word[bank]}
            for pixel in live:
                pending = entries[pixel].pending[bank]
                pending[:] = [word for word in pending if word not in held]

            # oldest entry first, and its first word before its second
            for pixel in live:
                pending = entries[pixel].pending[bank]
                if pending:
                    word = pending.pop(0)
                    slot = entries[pixel].slots[bank].index(word)
                    grants.append(Grant(cycle, bank, pixel, cycle - pixel, slot, word))
                    granted[bank] = word
                    break
        for bank in range(BANKS):
            if access[bank] is not None:
                last_word[bank] = access[bank]
        access, issue = issue, granted
    for bank in range(BANKS):
        for word in (access[bank], issue[bank]):
            if word is not None:
                last_word[bank] = word
    misses = [not entry.complete or any(entry.pending) for entry in entries]
    return misses, grants, last_word


def scheduled_row(cfg: Config, region: int, lines: Sequence[int], words: Sequence[int]) -> list[list[int]]:
    # Expected pixels of the lines of one row, a miss as MISS. The last word of
    # each bank is forgotten at the line start, but reads of the line before
    # can still complete after it, so the row must give the same schedule
    # either way.
    result = []
    last = None
    for line in lines:
        misses, grants, after = gather_line(cfg, region, line)
        if last is not None:
            kept, kept_grants, _ = gather_line(cfg, region, line, last)
            if (kept, kept_grants) != (misses, grants):
                raise ValueError(f"line {line} depends on the last words of the line before")
        last = after
        pixels = line_pixels(cfg, region, line, words)
        result.append([MISS if miss else pixel for pixel, miss in zip(pixels, misses)])
    return result


# PANEL TIMING
class Timing(NamedTuple):
    de: int
    hsync: int
    vsync: int
    line: int
    frame: int
    rdbuf: int
    hold: int


def source_row(cfg: Config, line: int) -> int:
    return line // row_repeat(cfg)


def read_buffer(cfg: Config, line: int) -> int:
    return source_row(cfg, line) % 2


def last_swap_line(cfg: Config) -> int:
    repeat = row_repeat(cfg)
    return ((cfg.v_active - 1) // repeat) * repeat


def timing(cfg: Config, v: int, h: int) -> Timing:
    active = v < cfg.v_active
    rdbuf = read_buffer(cfg, v)
    hold = 0
    if active:
        hold = 3 if v >= last_swap_line(cfg) else 1 << rdbuf
    return Timing(
        de=int(active and h >= cfg.h_total - cfg.h_active),
        hsync=cfg.hsync_pol ^ int(cfg.hsync_start <= h < cfg.hsync_end),
        vsync=cfg.vsync_pol ^ int(cfg.vsync_start <= v < cfg.vsync_end),
        line=int(active and h == 0),
        frame=int(v == 0 and h == 0),
        rdbuf=rdbuf,
        hold=hold,
    )


# While RUN is 0 each sync is its polarity bit, its inactive level. IDLE is
# the idle timing with the reset polarities (active-high).
IDLE = Timing(de=0, hsync=0, vsync=0, line=0, frame=0, rdbuf=0, hold=0)


def idle(cfg: Config) -> Timing:
    return IDLE._replace(hsync=cfg.hsync_pol, vsync=cfg.vsync_pol)


def buffer_release(cfg: Config, row: int) -> tuple[int, int]:
    # (line, cycle) from which the buffer of row `row` of a frame takes writes
    # again: the start of the next row, or the configuration load when the
    # next row is the last of the frame
    line = (row + 1) * row_repeat(cfg)
    if line >= last_swap_line(cfg):
        return cfg.v_active, LOAD_CYCLE
    return line, 0


# SOURCE ROWS
# The router numbers source rows by changes of the buffer tag and panel rows
# by swaps. lead is the newest source row minus the row being read.
LATE = "late"
WRITE = "write"
HOLD = "hold"


class SourceRows:
    def __init__(self) -> None:
        self.buffer = 1
        self.lead = 0

    def offer(self, buffer: int, hold: int) -> str:
        # state of a pair at the head of the router, given tim_hold
        if buffer != self.buffer:
            self.buffer = buffer
            self.lead += 1
        if self.lead < 1:
            return LATE
        if self.lead >= 3 or hold >> buffer & 1:
            return HOLD
        return WRITE

    def swap(self) -> None:
        self.lead -= 1
        if self.lead < -1:
            self.lead = 0

    def stop(self) -> None:
        self.lead = 0 if self.buffer else 1


def partition_late(hold: int, buffer: int) -> bool:
    # a queued write whose buffer is held by tim_hold is dropped as late
    return bool(hold >> buffer & 1)


def shown_rows(rows: int, late_row: int, pairs: int = 4) -> list[int | None]:
    # Row r is sent while row r - 1 is shown, except the last pair of
    # late_row, which comes just after its own swap. Gives the row that each
    # slot shows, or None for a buffer that holds pairs of other rows.
    tracker = SourceRows()
    contents = [[None] * pairs for _ in range(2)]
    queue = []
    for row in range(rows):
        for index in range(pairs):
            ready = row if row == late_row and index == pairs - 1 else row - 1
            queue.append((ready, row, index))
    shown = []
    for slot in range(-1, rows):
        hold = 0
        if slot >= 0:
            tracker.swap()
            buffer = contents[slot % 2]
            shown.append(slot if all(row == slot for row in buffer) else None)
            hold = 1 << (slot % 2)
        while queue and queue[0][0] <= slot:
            _, row, index = queue[0]
            state = tracker.offer(row % 2, hold)
            if state == HOLD:
                break
            queue.pop(0)
            if state == WRITE:
                contents[row % 2][index] = row
    return shown


# SELF CHECK
def _check() -> None:
    import random
    generator = random.Random(1)
    for _ in range(200):
        views = generator.randint(MIN_VIEWS, MAX_VIEWS)
        cfg = Config(
            views=views,
            pitch=generator.randint(0, (1 << PITCH_BITS) - 1),
            slant=generator.randint(0, (views << FRACTION_BITS) - 1),
            scale=generator.randint(0, (1 << SCALE_BITS) - 1),
            first_col=(generator.randint(0, 1023), 0, 0, 0),
            phase=(generator.randint(0, (views << FRACTION_BITS) - 1), 0, 0, 0),
        )
        line = generator.randint(0, 40)
        accumulated = line_positions(cfg, 0, line)
        for x in range(0, cfg.h_active, 37):
            positions, source_column = accumulated[x]
            for color in range(3):
                assert positions[color] == position(cfg, 0, line, x, color)
            assert source_column == column(cfg, 0, x)
    for a in range(0, 1024, 31):
        for b in range(0, 1024, 29):
            for phase in range(64):
                value = blend(a, b, phase)
                assert min(a, b) <= value <= max(a, b)
    cfg = Config(views=9, width=227, first_col=(257, 0, 0, 0))
    assert row_words(cfg) == 1022 and not config_error(cfg)
    assert config_error(replace(cfg, width=228))
    cfg = Config(views=64, width=32, first_col=(1, 33, 65, 97))
    assert not config_error(cfg) and config_error(replace(cfg, width=33))
    for cfg in (Config(views=9, width=227, first_col=(256, 0, 0, 0)), Config(views=9, width=227, first_col=(257, 0, 0, 0)),
                Config(views=13, width=156, first_col=(3, 0, 0, 0)), Config(views=11, width=186, first_col=(2, 0, 0, 0))):
        halves = set()
        for view, col in region_write_order(cfg):
            for part in write_parts(cfg, 0, view, col):
                for half in (0, 1):
                    if part.mask >> half & 1:
                        assert (part.index, half) not in halves
                        halves.add((part.index, half))
        wanted = {column_word(cfg, local, view) for local in range(cfg.width) for view in range(cfg.views)}
        assert halves == wanted and max(index for index, _ in halves) == row_words(cfg) - 1
    assert regions_of_pair(Config(width=255, first_col=(0, 255, 510, 765)), 127) == [0, 1]
    assert regions_of_pair(Config(), 127) == [0]
    assert shown_rows(540, 101) == [row if row != 101 else None for row in range(540)]

    # sync polarity: bit 15 of HSYNC_START and VSYNC_START, bits 14 to 11 unlisted
    assert register_read(0x22, 0xFFFFFFFF) == 0x87FF and register_read(0x26, 0xFFFFFFFF) == 0x8FFF
    cfg = Config(hsync_pol=1, vsync_pol=1)
    assert config_from_registers(register_values(cfg)) == cfg
    assert register_values(Config())[0x22] == 4 and register_values(cfg)[0x26] == 0x8000 | 2164
    assert timing(cfg, 0, 4).hsync == 0 and timing(cfg, 0, 26).hsync == 1 and timing(cfg, 2164, 0).vsync == 0
    assert idle(cfg) == IDLE._replace(hsync=1, vsync=1) and idle(Config()) == IDLE

    # no miss at pitch 1.0 for full buffers, and a schedule that breaks down above it
    for views in (8, 9, 10, 63, 64):
        cfg = Config(views=views, width=2048 // views, scale=(2048 // views) * 64, first_col=(1, 0, 0, 0),
                     slant=0x2A000, phase=(0x13000, 0, 0, 0))
        assert not any(gather_line(cfg, 0, 1)[0])
    cfg = Config(views=64, width=16, pitch=0x1FFFF, scale=16 * 64)
    misses, grants, _ = gather_line(cfg, 0, 0)
    assert sum(misses) > 900 and max(grant.age for grant in grants) == WINDOW_DEPTH - 1


if __name__ == "__main__":
    _check()
    print("mvi_model self check passed")
