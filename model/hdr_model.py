#!/usr/bin/env python3
# =====================================================================
# hdr_model.py  Dowagiac-HDR bit-exact reference model
# =====================================================================

import argparse
import operator
import sys

# =====================================================================
# Constants
# =====================================================================

START_CODE = 0x48445246

WIDTH_MIN, WIDTH_MAX = 2, 240
HEIGHT_MIN, HEIGHT_MAX = 2, 135

TILE_BEATS = {0: 2, 1: 12, 2: 12, 3: 56, 4: 56, 5: 32}
DEST_HEADER, DEST_LUMA_PREV, DEST_LUMA_NEXT = 0, 1, 2
DEST_RAW_PREV, DEST_RAW_NEXT, DEST_CURRENT = 3, 4, 5
DEST_PARAMS = 6

SEARCH_X = 16
SEARCH_Y = 6
SEARCH_COLUMNS = 2 * SEARCH_X + 1
SEARCH_CANDIDATES = SEARCH_COLUMNS * (2 * SEARCH_Y + 1)

BLOCK_PIXELS = 256
BLOCK_BEATS = 86
OUT_MAX = (1 << 20) - 1

VECTOR_RING = 720
VECTOR_ENTRY_BITS = 21

MASK_12 = (1 << 12) - 1
MASK_32 = (1 << 32) - 1
MASK_128 = (1 << 128) - 1


class ModelError(Exception):
    pass


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# =====================================================================
# Scene
# =====================================================================

def _hash(seed, x, y):
    value = (x * 0x27D4EB2D) ^ (y * 0x165667B1) ^ (seed * 0x9E3779B9)
    value &= MASK_32
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & MASK_32
    value ^= value >> 12
    value = (value * 0x297A2D39) & MASK_32
    value ^= value >> 15
    return value


def value_noise(seed, x, y, scale):
    cell_x, frac_x = divmod(x, scale)
    cell_y, frac_y = divmod(y, scale)
    corner_00 = _hash(seed, cell_x, cell_y) & 0xFFF
    corner_10 = _hash(seed, cell_x + 1, cell_y) & 0xFFF
    corner_01 = _hash(seed, cell_x, cell_y + 1) & 0xFFF
    corner_11 = _hash(seed, cell_x + 1, cell_y + 1) & 0xFFF
    rest_x = scale - frac_x
    rest_y = scale - frac_y
    total = (corner_00 * rest_x * rest_y + corner_10 * frac_x * rest_y
             + corner_01 * rest_x * frac_y + corner_11 * frac_x * frac_y)
    return total // (scale * scale)


def texture(seed, x, y):
    coarse = value_noise(seed, x, y, 13)
    middle = value_noise(seed + 101, x, y, 5)
    fine = value_noise(seed + 202, x, y, 2)
    return (2 * coarse + middle + fine) // 4


class MovingObject:
    def __init__(self, seed, x, y, width, height, velocity):
        self.seed = seed
        self.x, self.y = x, y
        self.width, self.height = width, height
        self.velocity = velocity

    def origin(self, time):
        return (self.x + self.velocity[0] * time,
                self.y + self.velocity[1] * time)


class Scene:
    """Textured scene with a panning background and moving objects.

    Positions are in raw pixels. Sensor frame t has the long exposure
    when t is even. `pan` gives the background motion from frame t to
    t + 1, repeated when the list is shorter than the sequence.
    """

    COLOUR_GAIN = ((230, 256), (256, 180))

    def __init__(self, seed, pan=((0, 0),), objects=(), ratio=1024,
                 noise=2, extreme=False):
        self.seed = seed
        self.pan = list(pan)
        self.objects = list(objects)
        self.ratio = ratio
        self.noise = noise
        self.extreme = extreme

    def offset(self, time):
        offset_x = offset_y = 0
        for step in range(time):
            move_x, move_y = self.pan[step % len(self.pan)]
            offset_x += move_x
            offset_y += move_y
        return offset_x, offset_y

    def radiance(self, time, x, y, offset):
        for item in self.objects:
            origin_x, origin_y = item.origin(time)
            if (origin_x <= x < origin_x + item.width
                    and origin_y <= y < origin_y + item.height):
                return texture(item.seed, x - origin_x, y - origin_y)
        return texture(self.seed, x - offset[0], y - offset[1])

    def raw(self, time, width, height):
        """Raw RGGB frame of width x height blocks at sensor time `time`."""
        long_exposure = time % 2 == 0
        offset = self.offset(time)
        columns, rows = 16 * width, 16 * height
        frame = []
        for y in range(rows):
            line = []
            for x in range(columns):
                linear = (self.radiance(time, x, y, offset)
                          * self.COLOUR_GAIN[y % 2][x % 2]) >> 8
                jitter = _hash(self.seed + 7919 * (time + 1), x, y)
                jitter = jitter % (2 * self.noise + 1) - self.noise
                if self.extreme:
                    if linear < 900:
                        value = 0
                    elif linear > 3100:
                        value = 4095
                    else:
                        value = (linear - 900) * 4095 // 2200 + jitter
                elif long_exposure:
                    value = linear * 5 // 4 + jitter
                else:
                    value = linear * 5 * 256 // (4 * max(self.ratio, 256)) + jitter
                line.append(clamp(value, 0, 4095))
            frame.append(line)
        return frame


def luma_of(raw):
    """Binned luma, (R + G + G + B) >> 6 of every Bayer quad."""
    luma = []
    for y in range(0, len(raw), 2):
        upper, lower = raw[y], raw[y + 1]
        luma.append([(upper[x] + upper[x + 1] + lower[x] + lower[x + 1]) >> 6
                     for x in range(0, len(upper), 2)])
    return luma


# =====================================================================
# Frame header
# =====================================================================

class Header:
    def __init__(self, width, height, current_long, ratio=1024, lambda_=4,
                 threshold=3, table=None, pending=0, start=START_CODE,
                 reserved=(0, 0)):
        self.width = width
        self.height = height
        self.current_long = current_long
        self.ratio = ratio
        self.lambda_ = lambda_
        self.threshold = threshold
        self.table = list(table) if table is not None else default_table()
        self.pending = pending
        self.start = start
        self.reserved = reserved

    def beats(self):
        word0 = (self.start & MASK_32
                 | (self.width & 0xFF) << 32
                 | (self.height & 0xFF) << 40
                 | (self.current_long & 1) << 48
                 | (self.ratio & 0xFFF) << 56
                 | (self.lambda_ & 0xFF) << 72
                 | (self.threshold & 0x7F) << 80
                 | (self.pending & 0xFFFF) << 88
                 | (self.table[14] & 0x1FF) << 104
                 | (self.table[15] & 0x1FF) << 113)
        word1 = 0
        for index in range(14):
            word1 |= (self.table[index] & 0x1FF) << (9 * index)
        return [word0 | self.reserved[0], word1 | self.reserved[1]]

    @classmethod
    def decode(cls, word0, word1):
        table = [(word1 >> (9 * index)) & 0x1FF for index in range(14)]
        table += [(word0 >> 104) & 0x1FF, (word0 >> 113) & 0x1FF]
        return cls(width=(word0 >> 32) & 0xFF,
                   height=(word0 >> 40) & 0xFF,
                   current_long=(word0 >> 48) & 1,
                   ratio=(word0 >> 56) & 0xFFF,
                   lambda_=(word0 >> 72) & 0xFF,
                   threshold=(word0 >> 80) & 0x7F,
                   table=[min(entry, 256) for entry in table],
                   pending=(word0 >> 88) & 0xFFFF,
                   start=word0 & MASK_32)

    def size_legal(self):
        return (WIDTH_MIN <= self.width <= WIDTH_MAX
                and HEIGHT_MIN <= self.height <= HEIGHT_MAX)


def default_table():
    return [256] * 10 + [224, 176, 128, 80, 32, 0]


# =====================================================================
# Source model
# =====================================================================

class Tile:
    """One tile as the source sends it, with a note of what it carries.

    `dests` gives a TDEST for every beat when the later beats carry other
    values than the first. The block takes the first beat's TDEST.
    """

    def __init__(self, dest, words, note, dests=None):
        self.dest = dest
        self.words = words
        self.note = note
        self.dests = dests


class SourceFrame:
    """One frame as the source sends it.

    `levels` is (B_C, B_N) for a parameters tile after the header, or None
    for a frame sent without one.
    """

    def __init__(self, header, previous, current, next_, levels=None):
        self.header = header
        self.previous = previous
        self.current = current
        self.next = next_
        self.levels = levels
        self.luma = (luma_of(previous), luma_of(next_))

    @property
    def width(self):
        return self.header.width

    @property
    def height(self):
        return self.header.height

    @property
    def blocks(self):
        return self.header.width * self.header.height


def params_word(black_current, black_neighbour, reserved=0):
    """Beat of a parameters tile, reserved bits as given."""
    reserved &= MASK_128 & ~(MASK_12 | MASK_12 << 16)
    return (black_current & MASK_12) | (black_neighbour & MASK_12) << 16 | reserved


def luma_strip_words(luma, row, strip):
    last_x, last_y = len(luma[0]) - 1, len(luma) - 1
    words = []
    for beat in range(12):
        pair, band = divmod(beat, 3)
        word = 0
        for half in range(2):
            x = clamp(8 * strip + 2 * pair + half, 0, last_x)
            for index in range(8):
                y = clamp(8 * row - 8 + 8 * band + index, 0, last_y)
                word |= luma[y][x] << (64 * half + 8 * index)
        words.append(word)
    return words


def quad_edge(position, size):
    """Nearest edge Bayer quad for a raw coordinate outside the frame."""
    if position < 0:
        return position % 2
    if position >= size:
        return size - 2 + position % 2
    return position


def pack_lanes(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0xFFF) << (16 * lane)
    return word


def raw_strip_words(raw, row, strip):
    rows, columns = len(raw), len(raw[0])
    words = []
    for beat in range(56):
        y = quad_edge(16 * row - 6 + beat // 2, rows)
        first = 16 * strip + 8 * (beat % 2)
        words.append(pack_lanes(raw[y][quad_edge(first + lane, columns)]
                                for lane in range(8)))
    return words


def current_block_words(raw, row, column):
    words = []
    for beat in range(32):
        y = 16 * row + beat // 2
        first = 16 * column + 8 * (beat % 2)
        words.append(pack_lanes(raw[y][first:first + 8]))
    return words


def luma_tiles(frame, index, block):
    row, column = divmod(block, frame.width)
    strips = range(-2, 3) if column == 0 else [column + 2]
    tiles = []
    for strip in strips:
        for neighbour, dest in ((0, DEST_LUMA_PREV), (1, DEST_LUMA_NEXT)):
            tiles.append(Tile(dest,
                              luma_strip_words(frame.luma[neighbour], row, strip),
                              ('luma', index, block, neighbour, strip)))
    return tiles


def pixel_tiles(frame, index, block):
    row, column = divmod(block, frame.width)
    strips = range(-1, 2) if column == 0 else [column + 1]
    tiles = []
    for strip in strips:
        for raw, dest, neighbour in ((frame.previous, DEST_RAW_PREV, 0),
                                     (frame.next, DEST_RAW_NEXT, 1)):
            tiles.append(Tile(dest, raw_strip_words(raw, row, strip),
                              ('raw', index, block, neighbour, strip)))
    tiles.append(Tile(DEST_CURRENT,
                      current_block_words(frame.current, row, column),
                      ('current', index, block)))
    return tiles


def source_tiles(frames):
    """Tiles of a frame sequence in the order of interface section 3."""
    tiles = []
    pending = []
    previous_size = None
    for index, frame in enumerate(frames):
        width, blocks = frame.width, frame.blocks

        if (width, frame.height) != previous_size:
            for late_index, late_block in pending:
                tiles += pixel_tiles(frames[late_index], late_index, late_block)
            pending = []
        previous_size = (width, frame.height)

        frame.header.pending = len(pending)
        tiles.append(Tile(DEST_HEADER, frame.header.beats(), ('header', index)))
        if frame.levels is not None:
            tiles.append(Tile(DEST_PARAMS, [params_word(*frame.levels)], ('levels', index)))

        for step in range(blocks):
            tiles += luma_tiles(frame, index, step)
            block = step - width - 2
            if block >= 0:
                tiles += pixel_tiles(frame, index, block)
            elif pending:
                late_index, late_block = pending.pop(0)
                tiles += pixel_tiles(frames[late_index], late_index, late_block)

        pending += [(index, block) for block in range(max(blocks - width - 2, 0), blocks)]

    for late_index, late_block in pending:
        tiles += pixel_tiles(frames[late_index], late_index, late_block)
    return tiles


def flatten(tiles):
    """Beats (dest, last, data) of a tile list, with the index of each tile."""
    beats = []
    starts = []
    for tile in tiles:
        starts.append(len(beats))
        for position, word in enumerate(tile.words):
            dest = tile.dests[position] if tile.dests else tile.dest
            beats.append((dest, int(position == len(tile.words) - 1), word))
    return beats, starts


# =====================================================================
# Block model: search, filter, interpolation, merge
# =====================================================================

def search_cycles(engines):
    """Search cycles per block for SAD_ENGINES = engines."""
    candidates = 2 * SEARCH_CANDIDATES // engines
    refill = {2: 13, 3: 26}[engines]
    direction_change = 13 if engines == 3 else 0
    control = 2
    return candidates + refill + direction_change + control


def candidate_key(sad, dx, dy, lambda_):
    length = abs(dx) + abs(dy)
    return (sad + lambda_ * length, length,
            (dy + SEARCH_Y) * SEARCH_COLUMNS + dx + SEARCH_X)


def best_vector(current, window, lambda_):
    """Best (dx, dy) of an 8 x 8 block against a 40 x 24 luma window.

    Window row 8 + j and column 16 + i hold the block's own position.
    """
    row_sads = []
    for dy in range(-SEARCH_Y, SEARCH_Y + 1):
        per_dx = [0] * SEARCH_COLUMNS
        for j in range(8):
            reference = window[8 + j + dy]
            block_row = current[j]
            for shift in range(SEARCH_COLUMNS):
                per_dx[shift] += sum(map(abs, map(operator.sub, block_row,
                                                  reference[shift:shift + 8])))
        row_sads.append(per_dx)

    best = None
    for dy in range(-SEARCH_Y, SEARCH_Y + 1):
        for dx in range(-SEARCH_X, SEARCH_X + 1):
            key = candidate_key(row_sads[dy + SEARCH_Y][dx + SEARCH_X], dx, dy, lambda_)
            if best is None or key < best[0]:
                best = (key, dx, dy)
    return best[1], best[2]


def encode_vector(dx, dy):
    return (dx & 0x3F) | (dy & 0xF) << 6


def decode_vector(bits):
    dx = bits & 0x3F
    dy = (bits >> 6) & 0xF
    return (dx - 64 if dx & 0x20 else dx), (dy - 16 if dy & 0x8 else dy)


class VectorRing:
    """Vector field ring of 720 entries, three 21-bit entries a word."""

    def __init__(self):
        self.words = [0] * (VECTOR_RING // 3)

    def write(self, number, vector):
        entry = number % VECTOR_RING
        shift = VECTOR_ENTRY_BITS * (entry % 3)
        word = self.words[entry // 3]
        word &= ~(((1 << VECTOR_ENTRY_BITS) - 1) << shift)
        self.words[entry // 3] = word | encode_vector(*vector) << shift

    def read(self, number):
        entry = number % VECTOR_RING
        return decode_vector(self.words[entry // 3] >> (VECTOR_ENTRY_BITS * (entry % 3)))


def median9(values):
    return sorted(values)[4]


def half_toward_zero(value):
    return value // 2 if value >= 0 else -((-value) // 2)


def occluded(forward, backward, threshold):
    return abs(forward[0] + backward[0]) + abs(forward[1] + backward[1]) > threshold


def interpolate(previous, next_):
    return (previous + next_ + 1) >> 1


def merge_pixel(current, interpolated, current_long, ratio, table, occluded_block,
                black_current=0, black_neighbour=0):
    current_level = max(current - black_current, 0)
    interpolated_level = max(interpolated - black_neighbour, 0)
    if occluded_block:
        if current_long:
            return 16 * current_level
        return min((current_level * ratio + 8) >> 4, OUT_MAX)

    # The weight is looked up on L before the black level comes off.
    if current_long:
        long_value = current
        long_level, short_level = current_level, interpolated_level
    else:
        long_value = interpolated
        long_level, short_level = interpolated_level, current_level
    weight = min(table[long_value >> 8], 256)
    total = 256 * weight * long_level + (256 - weight) * short_level * ratio
    return min((total + 2048) >> 12, OUT_MAX)


def pack_block(pixels, first_of_frame):
    beats = []
    for beat in range(BLOCK_BEATS):
        word = 0
        for lane, value in enumerate(pixels[3 * beat:3 * beat + 3]):
            word |= value << (20 * lane)
        tuser = int(first_of_frame and beat == 0)
        beats.append((tuser, int(beat == BLOCK_BEATS - 1), word))
    return beats


# =====================================================================
# Block model: stream side
# =====================================================================

def unpack_lanes(word):
    return [(word >> (16 * lane)) & 0xFFF for lane in range(8)]


class FrameState:
    def __init__(self, header):
        self.header = header
        self.width = header.width
        self.height = header.height
        self.blocks = header.width * header.height
        self.luma = ([], [])
        self.raw = ([], [])
        self.current = []
        self.vectors = []
        self.motion = []
        self.base = None
        self.black_current = 0
        self.black_neighbour = 0

    def luma_needed(self):
        return (self.width + 4) * self.height

    def raw_needed(self):
        return (self.width + 2) * self.height


def luma_strip_rows(words):
    """Strip as 24 rows of 8 luma pixels."""
    rows = [[0] * 8 for _ in range(24)]
    for beat, word in enumerate(words):
        pair, band = divmod(beat, 3)
        for half in range(2):
            for index in range(8):
                rows[8 * band + index][2 * pair + half] = \
                    (word >> (64 * half + 8 * index)) & 0xFF
    return rows


def raw_tile_rows(words):
    """Raw strip (28 rows) or current block (16 rows) of 16 pixels."""
    return [unpack_lanes(words[beat]) + unpack_lanes(words[beat + 1])
            for beat in range(0, len(words), 2)]


class BlockModel:
    """Dowagiac-HDR from input beats to output beats, starting from reset."""

    def __init__(self):
        self.hunting = True
        self.pending_drop = 0
        self.in_tile = False
        self.tile_dest = None
        self.tile_words = []
        self.tile_done = False
        self.params_open = False
        self.frames = []
        self.dropped = []

    # Tile parsing

    def run(self, beats):
        for beat in beats:
            self.accept(*beat)
        return self.outputs()

    def accept(self, dest, last, data):
        if not self.in_tile:
            if self.hunting and not (dest == DEST_HEADER and not last
                                     and data & MASK_32 == START_CODE):
                self.dropped.append('hunt')
                return
            self.in_tile = True
            self.tile_dest = dest
            self.tile_words = []
            self.tile_done = False

            # Only the first tile after an accepted header can carry levels.
            if self.params_open and dest == DEST_PARAMS:
                frame = self.frames[-1]
                frame.black_current = data & MASK_12
                frame.black_neighbour = (data >> 16) & MASK_12
                self.tile_done = True
            self.params_open = False

        if not self.tile_done:
            self.tile_words.append(data & MASK_128)
            count = len(self.tile_words)
            nominal = TILE_BEATS.get(self.tile_dest)
            if self.tile_dest == DEST_HEADER and count == 1 and data & MASK_32 != START_CODE:
                self.tile_done = True
                self.dropped.append('start code')
            elif nominal is not None and count == nominal:
                self.tile_done = True
                self.commit(self.tile_dest, self.tile_words)

        if last:
            if not self.tile_done:
                self.dropped.append('reserved' if self.tile_dest in (6, 7) else 'short')
            self.in_tile = False

    def commit(self, dest, words):
        if dest == DEST_HEADER:
            header = Header.decode(words[0], words[1])
            if not header.size_legal():
                self.dropped.append('size')
                return
            if self.hunting:
                self.hunting = False
                self.pending_drop = header.pending
            self.frames.append(FrameState(header))
            self.params_open = True
            return

        if self.pending_drop and dest in (DEST_RAW_PREV, DEST_RAW_NEXT, DEST_CURRENT):
            if dest == DEST_CURRENT:
                self.pending_drop -= 1
            self.dropped.append('pending')
            return

        if dest in (DEST_LUMA_PREV, DEST_LUMA_NEXT):
            neighbour = dest - DEST_LUMA_PREV
            frame = self.open_frame(lambda item: len(item.luma[neighbour]) < item.luma_needed())
            frame.luma[neighbour].append(luma_strip_rows(words))
        elif dest in (DEST_RAW_PREV, DEST_RAW_NEXT):
            neighbour = dest - DEST_RAW_PREV
            frame = self.open_frame(lambda item: len(item.raw[neighbour]) < item.raw_needed())
            frame.raw[neighbour].append(raw_tile_rows(words))
        else:
            frame = self.open_frame(lambda item: len(item.current) < item.blocks)
            frame.current.append(raw_tile_rows(words))

    def open_frame(self, wants):
        for frame in self.frames:
            if wants(frame):
                return frame
        raise ModelError('tile arrives for no accepted frame')

    # Search and vector filter

    def run_search(self):
        ring_forward, ring_backward = VectorRing(), VectorRing()
        number = 0
        for frame in self.frames:
            frame.base = number
            width, height = frame.width, frame.height
            filtered = 0
            for block in range(frame.blocks):
                row, column = divmod(block, width)
                needed = row * (width + 4) + column + 5
                if min(len(frame.luma[0]), len(frame.luma[1])) < needed:
                    return
                forward, backward = self.search_block(frame, row, column)
                frame.vectors.append((forward, backward))
                ring_forward.write(number, forward)
                ring_backward.write(number, backward)
                number += 1

                while filtered < frame.blocks:
                    row_f, column_f = divmod(filtered, width)
                    trigger = min(row_f + 1, height - 1) * width + min(column_f + 1, width - 1)
                    if trigger > block:
                        break
                    frame.motion.append(self.filter_block(frame, row_f, column_f,
                                                          ring_forward, ring_backward))
                    filtered += 1

    def search_block(self, frame, row, column):
        base = row * (frame.width + 4) + column
        windows = []
        for neighbour in range(2):
            strips = frame.luma[neighbour][base:base + 5]
            windows.append([sum((strip[y] for strip in strips), []) for y in range(24)])
        blocks = [[window[8 + j][16:24] for j in range(8)] for window in windows]
        lambda_ = frame.header.lambda_
        forward = best_vector(blocks[0], windows[1], lambda_)
        backward = best_vector(blocks[1], windows[0], lambda_)
        return forward, backward

    def filter_block(self, frame, row, column, ring_forward, ring_backward):
        width, height = frame.width, frame.height
        xs, ys = [], []
        for a in (-1, 0, 1):
            for b in (-1, 0, 1):
                neighbour_row = clamp(row + a, 0, height - 1)
                neighbour_column = clamp(column + b, 0, width - 1)
                dx, dy = ring_forward.read(frame.base + neighbour_row * width + neighbour_column)
                xs.append(dx)
                ys.append(dy)
        number = frame.base + row * width + column
        forward = ring_forward.read(number)
        backward = ring_backward.read(number)
        median = (median9(xs), median9(ys))
        half = (half_toward_zero(median[0]), half_toward_zero(median[1]))
        return {'forward': forward, 'backward': backward, 'median': median,
                'half': half, 'occluded': occluded(forward, backward, frame.header.threshold)}

    # Pixel path

    def pixel_block(self, frame, block):
        width = frame.width
        row, column = divmod(block, width)
        motion = frame.motion[block]
        half_x, half_y = motion['half']
        header = frame.header
        base = row * (width + 2) + column
        windows = [[sum((strip[y] for strip in frame.raw[neighbour][base:base + 3]), [])
                    for y in range(28)] for neighbour in range(2)]
        current = frame.current[block]
        pixels = []
        for v in range(16):
            for u in range(16):
                previous = windows[0][v + 6 - 2 * half_y][u + 16 - 2 * half_x]
                next_ = windows[1][v + 6 + 2 * half_y][u + 16 + 2 * half_x]
                pixels.append(merge_pixel(current[v][u], interpolate(previous, next_),
                                          header.current_long, header.ratio,
                                          header.table, motion['occluded'],
                                          frame.black_current, frame.black_neighbour))
        return pixels

    def outputs(self):
        self.run_search()
        beats = []
        for frame in self.frames:
            for block in range(frame.blocks):
                row, column = divmod(block, frame.width)
                raw_needed = row * (frame.width + 2) + column + 3
                if (block >= len(frame.motion)
                        or min(len(frame.raw[0]), len(frame.raw[1])) < raw_needed
                        or block >= len(frame.current)):
                    return beats
                beats += pack_block(self.pixel_block(frame, block), block == 0)
        return beats


def run_model(beats):
    model = BlockModel()
    return model.run(beats), model


# =====================================================================
# Case files
# =====================================================================

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def stimulus_beat(value):
    return (value >> 129) & 0x7, (value >> 128) & 1, value & MASK_128


def output_value(beat):
    tuser, tlast, data = beat
    return tuser << 65 | tlast << 64 | data


def check_case(directory, trace=False):
    with open(f'{directory}/case.txt') as handle:
        lines = [line for line in handle if line.strip() and not line.startswith('//')]
    fields = lines[0].split()
    in_beats, out_beats, prefix_beats, reset_after = (int(value) for value in fields[:4])
    beats = [stimulus_beat(value) for value in read_hex(f'{directory}/stimulus.hex')]
    expected = read_hex(f'{directory}/expected.hex')
    failures = 0

    outputs, model = run_model(beats[reset_after + 1:])
    got = [output_value(beat) for beat in outputs]
    if got != expected or len(beats) != in_beats or len(got) != out_beats:
        print(f'{directory}: expected.hex differs from the model')
        failures += 1

    if prefix_beats:
        whole, _ = run_model(beats)
        if [output_value(beat) for beat in whole] != read_hex(f'{directory}/prefix.hex'):
            print(f'{directory}: prefix.hex differs from the model')
            failures += 1

    if trace:
        for index, frame in enumerate(model.frames):
            header = frame.header
            print(f'frame {index}: {header.width} x {header.height} long {header.current_long} '
                  f'ratio {header.ratio} lambda {header.lambda_} threshold {header.threshold} '
                  f'pending {header.pending} levels {frame.black_current} {frame.black_neighbour}')
            for block, motion in enumerate(frame.motion):
                print(f'  block {block:3d}  vf {motion["forward"]!s:10}  '
                      f'vb {motion["backward"]!s:10}  m {motion["median"]!s:10}  '
                      f'h {motion["half"]!s:9}  occluded {int(motion["occluded"])}')
    print(f'{directory}: {"ok" if not failures else "FAILED"}, '
          f'{len(beats)} beats in, {len(got)} out')
    return failures


def main():
    parser = argparse.ArgumentParser(description='Run the model on a case directory.')
    parser.add_argument('cases', nargs='+')
    parser.add_argument('--trace', action='store_true', help='print vectors per block')
    parser.add_argument('--engines', type=int, choices=(2, 3))
    arguments = parser.parse_args()
    if arguments.engines:
        print(f'search cycles per block: {search_cycles(arguments.engines)}')
    failures = sum(check_case(case, arguments.trace) for case in arguments.cases)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
