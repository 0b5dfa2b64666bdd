# =============================================================================
# smc_model.py  Bit-exact reference model of the stress map codec
# =============================================================================

import copy
from dataclasses import dataclass, field

COUNTER_MAX = (1 << 32) - 1
WORD_MASK = (1 << 32) - 1
BEAT_MASK = (1 << 64) - 1
MAX_DROP = 22
TILE_VALUES = 16
HEADER_BITS = 39
RESIDUAL_WIDTHS = (0, 4, 8, 12)
DEFAULT_LANES = 4


def tile_length(mode):
    return HEADER_BITS + (TILE_VALUES - 1) * RESIDUAL_WIDTHS[mode]


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


# -----------------------------------------------------------------------------
# Pseudo-random generators
# -----------------------------------------------------------------------------

STRESS_MASK = 0xB400
DITHER_MASK = 0x80200003


class Generator:
    """Galois generator shifting right; step() returns the state before it."""

    def __init__(self, mask, seed):
        self.mask = mask
        self.state = seed

    def step(self):
        value = self.state
        self.state = (value >> 1) ^ (self.mask if value & 1 else 0)
        return value


def stress_generator(lane):
    return Generator(STRESS_MASK, 0xACE1 ^ (lane << 8))


def dither_generator(lane):
    return Generator(DITHER_MASK, 0x9E3779B9 ^ lane)


# -----------------------------------------------------------------------------
# Tile format
# -----------------------------------------------------------------------------

@dataclass
class Tile:
    mode: int
    drop: int
    base: int
    residuals: list = field(default_factory=list)

    @property
    def length(self):
        return tile_length(self.mode)

    def bits(self):
        width = RESIDUAL_WIDTHS[self.mode]
        value = self.mode | (self.drop << 2) | (self.base << 7)
        position = HEADER_BITS
        for residual in self.residuals if width else []:
            value |= (residual & ((1 << width) - 1)) << position
            position += width
        return value


def read_tile(map_bits, position):
    """Fields of the tile that starts at bit `position` of a map."""
    mode = (map_bits >> position) & 3
    drop = (map_bits >> (position + 2)) & 0x1F
    base = (map_bits >> (position + 7)) & WORD_MASK
    width = RESIDUAL_WIDTHS[mode]
    residuals = []
    if width:
        for k in range(TILE_VALUES - 1):
            raw = map_bits >> (position + HEADER_BITS + k * width)
            residuals.append(to_signed(raw, width))
    return Tile(mode, drop, base, residuals)


def decode_tile(tile):
    if tile.drop > MAX_DROP:
        raise ValueError("drop %d is a map error" % tile.drop)
    if tile.mode == 0:
        return [tile.base] * TILE_VALUES
    values = [tile.base]
    for residual in tile.residuals:
        value = tile.base + (residual << tile.drop)
        values.append(max(0, min(COUNTER_MAX, value)))
    return values


def choose_drop(dmax, dmin):
    for drop in range(MAX_DROP + 1):
        if (dmax + (1 << drop) - 1) >> drop <= 2047 and dmin >> drop >= -2048:
            return drop
    raise AssertionError("drop 22 always qualifies")


def encode_tile(values, bound, dither):
    """Return (tile, clamped); the dither generator is advanced in place."""
    base = values[0]
    differences = [value - base for value in values[1:]]
    dmax = max(differences)
    dmin = min(differences)

    if dmax == 0 and dmin == 0:
        return Tile(0, 0, base), False

    clamped = False
    if -8 <= dmin and dmax <= 7:
        mode, drop = 1, 0
    elif -128 <= dmin and dmax <= 127:
        mode, drop = 2, 0
    else:
        mode, drop = 3, choose_drop(dmax, dmin)
        if drop > bound:
            drop = bound
            clamped = True

    width = RESIDUAL_WIDTHS[mode]
    residuals = []
    for difference in differences:
        dither_value = dither.step() & ((1 << drop) - 1)
        residuals.append(saturate((difference + dither_value) >> drop, width))
    return Tile(mode, drop, base, residuals), clamped


# -----------------------------------------------------------------------------
# Weighting
# -----------------------------------------------------------------------------

@dataclass
class Segment:
    start: int
    offset: int
    a: int
    a_negative: bool
    b: int
    b_negative: bool


def segment_from_words(first, second):
    return Segment(start=first & 0x3FF,
                   offset=(first >> 16) & 0xFFFF,
                   a=second & 0xF,
                   a_negative=bool((second >> 4) & 1),
                   b=(second >> 8) & 0xF,
                   b_negative=bool((second >> 12) & 1))


def segment_words(segment):
    first = (segment.start & 0x3FF) | ((segment.offset & 0xFFFF) << 16)
    second = ((segment.a & 0xF) | (int(segment.a_negative) << 4)
              | ((segment.b & 0xF) << 8) | (int(segment.b_negative) << 12))
    return first, second


def color_segments(table_words, color):
    segments = []
    for index in range(8):
        word = 2 * (8 * color + index)
        segments.append(segment_from_words(table_words[word], table_words[word + 1]))
    return segments


def increment(code, segments):
    """Increment in units of 1/256 stress, negative results clamped to 0."""
    chosen = 0
    for index in range(7, 0, -1):
        if segments[index].start <= code:
            chosen = index
            break
    segment = segments[chosen]
    start = segment.start if chosen else 0
    x = code - start
    term_a = -(x << segment.a) if segment.a_negative else x << segment.a
    term_b = -(x << segment.b) if segment.b_negative else x << segment.b
    return max(0, segment.offset + term_a + term_b)


def stress_added(inc, q):
    return (inc >> 8) + (1 if (inc & 0xFF) > q else 0)


def update_counter(value, added):
    return min(value + added, COUNTER_MAX)


# -----------------------------------------------------------------------------
# Compensation values
# -----------------------------------------------------------------------------

def comp_value(value, out_shift):
    return min(value >> out_shift, 0xFFFF)


def comp_beats(values, out_shift):
    beats = []
    for group in range(4):
        data = 0
        for index in range(4):
            data |= comp_value(values[4 * group + index], out_shift) << (16 * index)
        beats.append(data)
    return beats


# -----------------------------------------------------------------------------
# Maps in words and beats
# -----------------------------------------------------------------------------

def map_bits(beats):
    value = 0
    for index, beat in enumerate(beats):
        value |= (beat & BEAT_MASK) << (64 * index)
    return value


def pack_map(tiles):
    """Pack tiles LSB first and pad to a whole beat; returns the beats."""
    value = 0
    position = 0
    for tile in tiles:
        value |= tile.bits() << position
        position += tile.length
    count = (position + 63) // 64
    return [(value >> (64 * index)) & BEAT_MASK for index in range(count)]


def map_entries(maps):
    """Read maps as map_in entries: mrd_first in bit 65, mrd_last in 64."""
    entries = []
    for beats in maps:
        for index, beat in enumerate(beats):
            first = int(index == 0)
            last = int(index == len(beats) - 1)
            entries.append((first << 65) | (last << 64) | beat)
    return entries


def maps_from_entries(entries):
    """Read maps from map_in entries; mrd_first inside a map is ignored."""
    maps = []
    current = None
    for entry in entries:
        if current is None:
            if not (entry >> 65) & 1:
                raise ValueError("read beat outside a map without mrd_first")
            current = []
        current.append(entry & BEAT_MASK)
        if (entry >> 64) & 1:
            maps.append(current)
            current = None
    if current is not None:
        raise ValueError("read map without mrd_last")
    return maps


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

TABLE_WORDS = 0x30
SLOPE_RESET = 0x1000
REG_BOUND = 0x30
REG_GEOMETRY = 0x31
REG_OUT_SHIFT = 0x32
REG_MAP_CLEAR = 0x33
REG_MASK = 0x34
REG_STATUS_CLEAR = 0x35
LAST_REGISTER = REG_STATUS_CLEAR


class Registers:
    def __init__(self):
        # Odd words reset to 2^0 - 2^0, so the reset table adds no stress.
        self.table = [0, SLOPE_RESET] * (TABLE_WORDS // 2)
        self.bound = MAX_DROP
        self.geometry = None
        self.out_shift = 0
        self.map_clear = 0
        self.mask = 0
        self.status_clear = 0

    def write(self, address, word):
        if address < TABLE_WORDS:
            self.table[address] = word
        elif address == REG_BOUND:
            self.bound = min(word & 0x1F, MAX_DROP)
        elif address == REG_GEOMETRY:
            self.geometry = ((word & 0x7F) + 1, ((word >> 16) & 0x3FF) + 1)
        elif address == REG_OUT_SHIFT:
            self.out_shift = min(word & 0x1F, 16)
        elif address == REG_MAP_CLEAR:
            self.map_clear = word & 1
        elif address == REG_MASK:
            self.mask = word & 0xFF
        elif address == REG_STATUS_CLEAR:
            self.status_clear = word & 0xFF
        else:
            raise ValueError("register 0x%02x does not exist" % address)


def geometry_word(spans, lines):
    return ((spans - 1) & 0x7F) | (((lines - 1) & 0x3FF) << 16)


# -----------------------------------------------------------------------------
# Packets
# -----------------------------------------------------------------------------

PACKET_MARKER = 0xC5


def header_word(address, count):
    return (PACKET_MARKER << 24) | (count << 16) | address


def packet_words(address, data):
    """Header, data and the check word that makes the 32-bit sum zero."""
    words = [header_word(address, len(data))] + [word & WORD_MASK for word in data]
    words.append(-sum(words) & WORD_MASK)
    return words


def header_valid(word):
    count = (word >> 16) & 0xFF
    address = word & 0xFF
    return ((word >> 24) == PACKET_MARKER
            and 1 <= count <= 16
            and (word >> 8) & 0xFF == 0
            and address + count - 1 <= LAST_REGISTER)


# -----------------------------------------------------------------------------
# Status flags
# -----------------------------------------------------------------------------

FLAG_PACKET_REJECTED = 0x01
FLAG_PIXELS_DROPPED = 0x02
FLAG_MAP_ERROR = 0x04
FLAG_TILE_CLAMPED = 0x08
FLAG_ENDED_EARLY = 0x10
FLAG_OVERLONG = 0x20
FLAG_STREAM_ABANDONED = 0x40
FLAG_FRAME_SKIPPED = 0x80


# -----------------------------------------------------------------------------
# Stimulus entries
# -----------------------------------------------------------------------------

def stimulus_entry(valid=0, sof=0, cfg=0, data=0):
    return (valid << 63) | (sof << 62) | (cfg << 61) | (data & ((1 << 60) - 1))


def pixel_pair_data(first, second):
    """Two (red, green, blue) pixels as pix_data."""
    def pixel(codes):
        return codes[0] | (codes[1] << 10) | (codes[2] << 20)
    return pixel(first) | (pixel(second) << 30)


def split_pixels(data):
    pixels = []
    for half in range(2):
        bits = data >> (30 * half)
        pixels.append((bits & 0x3FF, (bits >> 10) & 0x3FF, (bits >> 20) & 0x3FF))
    return pixels


# -----------------------------------------------------------------------------
# Frame processing
# -----------------------------------------------------------------------------

@dataclass
class Frame:
    number: int
    spans: int
    lines: int
    config: Registers
    map_clear: bool
    pixels: list
    pairs: int = 0
    ended_early: bool = False

    @property
    def total_pairs(self):
        return 8 * self.spans * self.lines

    @property
    def tiles(self):
        return 3 * self.spans * self.lines


@dataclass
class FrameRecord:
    number: int
    spans: int
    lines: int
    out_shift: int
    bound: int
    map_clear: bool
    map_error: str
    error_tile: int
    ended_early: bool
    read_modes: list
    read_offsets: list
    read_drops: list
    written_modes: list
    clamped_tiles: int
    read_beats: int
    written_beats: int


@dataclass
class Result:
    comp: list
    writes: list
    flags: int
    irq: int
    maps_read: list
    frames: list
    skipped: int


class Model:
    """The block from core reset, fed pixel-clock entries in order.

    map_source(frame_number) gives the beats of the read map that the memory
    offers for the next frame that is not skipped.
    """

    def __init__(self, map_source, lanes=DEFAULT_LANES):
        self.lanes = lanes
        self.map_source = map_source
        self.stress = [stress_generator(lane) for lane in range(lanes)]
        self.dither = [dither_generator(lane) for lane in range(lanes)]
        self.staged = Registers()
        self.active = Registers()
        self.flags = 0
        self.packet_state = "idle"
        self.packet = []
        self.packet_in_frame = False
        self.frame_state = "none"
        self.frame = None
        self.frame_count = 0
        self.skipped = 0
        self.comp = []
        self.writes = []
        self.maps_read = []
        self.records = []

    # Pixel-clock entries

    def feed(self, entry):
        if not (entry >> 63) & 1:
            return
        sof = (entry >> 62) & 1
        cfg = (entry >> 61) & 1
        data = entry & ((1 << 60) - 1)
        # pix_cfg with pix_sof is a frame start carrying pixels
        if cfg and not sof:
            self.packet_word(data & WORD_MASK)
            return

        self.packet_interrupted()
        if sof:
            self.frame_start()
        self.pixel_pair(data)

    def finish(self):
        if self.frame_state == "open":
            raise ValueError("stimulus ends inside frame %d" % self.frame.number)
        return Result(comp=self.comp, writes=self.writes, flags=self.flags,
                      irq=int(self.flags & self.active.mask != 0),
                      maps_read=self.maps_read, frames=self.records,
                      skipped=self.skipped)

    # Packets

    def packet_word(self, word):
        if self.packet_state == "skip":
            return
        if self.packet_state == "idle":
            if not header_valid(word):
                self.flags |= FLAG_PACKET_REJECTED
                self.packet_state = "skip"
                return
            # Judge the packet by the frame state at its header, because a pair
            # or frame start between its words rejects it anyway. A frame that
            # ends early stays open up to the frame start that ends it.
            self.packet = [word]
            self.packet_in_frame = self.frame_state == "open"
            self.packet_state = "collect"
            return

        self.packet.append(word)
        count = (self.packet[0] >> 16) & 0xFF
        if len(self.packet) < count + 2:
            return
        self.packet_state = "idle"
        if sum(self.packet) & WORD_MASK or self.packet_in_frame:
            self.flags |= FLAG_PACKET_REJECTED
            return
        address = self.packet[0] & 0xFF
        for index, word in enumerate(self.packet[1:-1]):
            self.staged.write(address + index, word)

    def packet_interrupted(self):
        if self.packet_state == "collect":
            self.flags |= FLAG_PACKET_REJECTED
        self.packet_state = "idle"

    # Frames

    def frame_start(self):
        if self.frame_state == "open":
            self.frame.ended_early = True
            self.flags |= FLAG_ENDED_EARLY
            self.process_frame(self.frame)

        # commit
        previous_geometry = self.active.geometry
        self.active = copy.deepcopy(self.staged)
        self.staged.status_clear = 0
        self.flags &= ~self.active.status_clear & 0xFF

        # A skipped frame leaves map_clear staged for the next frame.
        if self.active.geometry is None:
            self.flags |= FLAG_FRAME_SKIPPED
            self.frame_state = "skipped"
            self.skipped += 1
            return
        self.staged.map_clear = 0

        changed = previous_geometry is not None and self.active.geometry != previous_geometry
        spans, lines = self.active.geometry
        self.frame = Frame(number=self.frame_count, spans=spans, lines=lines,
                           config=self.active,
                           map_clear=bool(self.active.map_clear) or changed,
                           pixels=[[None] * (16 * spans) for _ in range(lines)])
        self.frame_count += 1
        self.frame_state = "open"

    def pixel_pair(self, data):
        if self.frame_state == "complete":
            self.flags |= FLAG_OVERLONG
            return
        if self.frame_state != "open":
            return

        frame = self.frame
        pairs_per_line = 8 * frame.spans
        line = frame.pairs // pairs_per_line
        pair = frame.pairs % pairs_per_line
        first, second = split_pixels(data)
        frame.pixels[line][2 * pair] = first
        frame.pixels[line][2 * pair + 1] = second
        frame.pairs += 1
        if frame.pairs == frame.total_pairs:
            self.process_frame(frame)
            self.frame_state = "complete"

    def decode_map(self, frame, beats):
        """Decoded values, (mode, offset, drop) of the tiles read, the error."""
        zero = [0] * TILE_VALUES
        if frame.map_clear:
            return [zero] * frame.tiles, [], "", -1

        bits = map_bits(beats)
        total_bits = 64 * len(beats)
        position = 0
        values = []
        read = []
        error = ""
        error_tile = -1
        for index in range(frame.tiles):
            if error:
                values.append(zero)
                continue
            tile = read_tile(bits, position)
            if position + HEADER_BITS > total_bits or position + tile.length > total_bits:
                error, error_tile = "short", index
            elif tile.drop > MAX_DROP:
                error, error_tile = "drop", index
            if error:
                values.append(zero)
                continue
            read.append((tile.mode, position % 32, tile.drop))
            values.append(decode_tile(tile))
            position += tile.length

        # A long map is only seen after the last tile's words, so it zeroes no
        # tile, and its only effects are the flag and the aborted write map.
        if not error and len(beats) > (position + 63) // 64:
            error = "long"
        return values, read, error, error_tile

    def process_frame(self, frame):
        beats = list(self.map_source(frame.number))
        self.maps_read.append(beats)
        decoded, read, error, error_tile = self.decode_map(frame, beats)
        if error:
            self.flags |= FLAG_MAP_ERROR

        config = frame.config
        segments = [color_segments(config.table, color) for color in range(3)]
        tiles = []
        clamped_tiles = 0
        for index in range(frame.tiles):
            lane = index % self.lanes
            color = index % 3
            span = (index // 3) % frame.spans
            line = index // (3 * frame.spans)
            values = decoded[index]

            for beat_index, data in enumerate(comp_beats(values, config.out_shift)):
                self.comp.append((int(index == 0 and beat_index == 0), data))

            updated = []
            for position in range(TILE_VALUES):
                q = self.stress[lane].step() & 0xFF
                pixel = frame.pixels[line][16 * span + position]
                added = 0
                if pixel is not None:
                    added = stress_added(increment(pixel[color], segments[color]), q)
                updated.append(update_counter(values[position], added))

            tile, clamped = encode_tile(updated, config.bound, self.dither[lane])
            if clamped:
                clamped_tiles += 1
                self.flags |= FLAG_TILE_CLAMPED
            tiles.append(tile)

        written = pack_map(tiles)
        for index, beat in enumerate(written):
            last = index == len(written) - 1
            self.writes.append((int(index == 0), int(last and bool(error)), int(last), beat))

        self.records.append(FrameRecord(
            number=frame.number, spans=frame.spans, lines=frame.lines,
            out_shift=config.out_shift, bound=config.bound, map_clear=frame.map_clear, map_error=error, error_tile=error_tile,
            ended_early=frame.ended_early,
            read_modes=[mode for mode, _, _ in read],
            read_offsets=[offset for _, offset, _ in read],
            read_drops=[drop for _, _, drop in read],
            written_modes=[tile.mode for tile in tiles],
            clamped_tiles=clamped_tiles, read_beats=len(beats),
            written_beats=len(written)))


def run(stimulus, read_maps, lanes=DEFAULT_LANES):
    """Expected outputs for pixel-clock entries and the offered read maps."""
    pending = list(read_maps)

    def next_map(frame_number):
        if not pending:
            raise ValueError("no read map offered for frame %d" % frame_number)
        return pending.pop(0)

    model = Model(next_map, lanes)
    for entry in stimulus:
        model.feed(entry)
    result = model.finish()
    if pending:
        raise ValueError("%d read maps left unread" % len(pending))
    return result


def comp_entries(result):
    return [(sof << 64) | data for sof, data in result.comp]


def write_entries(result):
    return [(first << 66) | (abort << 65) | (last << 64) | data
            for first, abort, last, data in result.writes]
