#!/usr/bin/env python3
# =====================================================================
# check_model.py  Self-check of the reference model
# =====================================================================

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hdr_model as model
from hdr_model import DEST_HEADER, DEST_PARAMS, Header, Scene, SourceFrame, Tile, params_word

failures = []
checked = []
verbose = True


def expect(label, got, wanted):
    checked.append(label)
    if got != wanted:
        failures.append(label)
        if verbose:
            print(f'FAIL {label}: got {got}, expected {wanted}')


# =====================================================================
# Motion search tie-break
# =====================================================================

def search_window(generator, block, copies):
    """Random 40 x 24 window with `block` pasted at the given candidates."""
    window = [[generator.randrange(256) for _ in range(40)] for _ in range(24)]
    for dx, dy, error in copies:
        for j in range(8):
            for i in range(8):
                window[8 + j + dy][16 + i + dx] = block[j][i]
        window[8 + dy][16 + dx] = (block[0][0] + error) % 256
    return window


def check_search(bad):
    generator = random.Random(5)
    block = [[generator.randrange(200) for _ in range(8)] for _ in range(8)]

    window = search_window(generator, block, [(-9, 1, 0), (9, -1, 0)])
    expect('equal cost and length, lower raster index', model.best_vector(block, window, 0), (9, -1))

    window = search_window(generator, block, [(-9, 1, 0), (9, -1, 0), (0, -6, 0)])
    expect('equal cost, shorter vector', model.best_vector(block, window, 0), (0, -6))

    window = search_window(generator, block, [(12, 0, 0), (0, 0, 12)])
    expect('lambda 0 takes the exact match', model.best_vector(block, window, 0), (12, 0))
    expect('equal cost at lambda 1, shorter vector', model.best_vector(block, window, 1), (0, 0))

    window = search_window(generator, block, [(12, 0, 0), (0, 0, 13)])
    expect('lower cost at lambda 1', model.best_vector(block, window, 1), (12, 0))

    window = search_window(generator, block, [(-16, -6, 0), (16, 6, 0)])
    expect('range corners, raster order', model.best_vector(block, window, 0), (-16, -6))

    expect('key of (0, 0)', model.candidate_key(7, 0, 0, 3), (7, 0, 6 * 33 + 16))
    expect('key of (16, 6)', model.candidate_key(100, 16, 6, 255), (100 + 255 * 22, 22, 428))
    expect('search cycles, 2 engines', model.search_cycles(2), 444)
    expect('search cycles, 3 engines', model.search_cycles(3), 327 + (1 if bad else 0))


# =====================================================================
# Vector field, median and occlusion
# =====================================================================

def check_filter():
    expect('vector bits of (-16, -6)', model.encode_vector(-16, -6), 48 | 10 << 6)
    expect('vector round trip', model.decode_vector(model.encode_vector(-7, 5)), (-7, 5))

    ring = model.VectorRing()
    for number in range(model.VECTOR_RING):
        ring.write(number, (number % 33 - 16, number % 13 - 6))
    expect('ring entry 5 in word 1, bits 62:42', (ring.words[1] >> 42) & 0x3FF,
           model.encode_vector(5 % 33 - 16, 5 % 13 - 6))
    ring.write(model.VECTOR_RING + 4, (3, 3))
    expect('ring wraps at 720', ring.read(4), (3, 3))
    expect('ring neighbour kept', ring.read(5), (5 % 33 - 16, 5 % 13 - 6))

    frame = model.FrameState(Header(3, 2, 1, threshold=0))
    frame.base = 700
    field_x = [5, -3, 7, 0, 16, -16]
    field_y = [1, -5, 6, -6, 3, 0]
    backward = [(-5, -1), (3, 5), (-7, -6), (0, 6), (-16, -3), (15, 0)]
    forward_ring, backward_ring = model.VectorRing(), model.VectorRing()
    for block in range(6):
        forward_ring.write(frame.base + block, (field_x[block], field_y[block]))
        backward_ring.write(frame.base + block, backward[block])

    corner = frame_filter(frame, 0, 0, forward_ring, backward_ring)
    expect('median at corner (0, 0)', corner['median'], (5, 1))
    expect('half of (5, 1)', corner['half'], (2, 0))
    expect('consistent at threshold 0', corner['occluded'], False)

    far = frame_filter(frame, 1, 2, forward_ring, backward_ring)
    expect('median at corner (1, 2)', far['median'], (-3, 0))
    expect('half of (-3, 0)', far['half'], (-1, 0))
    expect('sum 1 over threshold 0', far['occluded'], True)
    frame.header.threshold = 1
    far = frame_filter(frame, 1, 2, forward_ring, backward_ring)
    expect('equal to threshold 1', far['occluded'], False)

    expect('half of -1', model.half_toward_zero(-1), 0)
    expect('half of -16', model.half_toward_zero(-16), -8)
    expect('half of 13', model.half_toward_zero(13), 6)


def frame_filter(frame, row, column, forward_ring, backward_ring):
    return model.BlockModel().filter_block(frame, row, column, forward_ring, backward_ring)


# =====================================================================
# Interpolation and merge rounding
# =====================================================================

def check_merge(bad):
    half = [128] * 16
    zero = [0] * 16
    expect('interpolation half up', model.interpolate(2, 3), 3)
    expect('interpolation top', model.interpolate(4095, 4094), 4095)

    expect('blend of 1000 and 200 x 4.0', model.merge_pixel(1000, 200, 1, 1024, half, False), 14400)
    expect('short 1 x 8/256, half rounds up', model.merge_pixel(1, 77, 0, 8, zero, False),
           0 if bad else 1)
    expect('short 1 x 7/256 rounds down', model.merge_pixel(1, 77, 0, 7, zero, False), 0)
    expect('largest sum', model.merge_pixel(4095, 4095, 0, 4095, zero, False), 1048064)
    expect('long, full weight', model.merge_pixel(4095, 0, 1, 4095, [256] * 16, False), 65520)

    expect('occluded long', model.merge_pixel(4095, 0, 1, 4095, half, True), 65520)
    expect('occluded short, half up', model.merge_pixel(1, 4095, 0, 8, half, True), 1)
    expect('occluded short, below half', model.merge_pixel(1, 4095, 0, 7, half, True), 0)
    expect('occluded short, largest', model.merge_pixel(4095, 0, 0, 4095, half, True), 1048064)

    table = [0, 256, 257, 511, 128, 1, 255, 300, 0, 256, 384, 64, 200, 511, 256, 0]
    decoded = Header.decode(*Header(240, 135, 1, 4095, 255, 127, table, 65535).beats())
    expect('header table clamped', decoded.table, [min(entry, 256) for entry in table])
    expect('header fields', (decoded.width, decoded.height, decoded.current_long, decoded.ratio,
                             decoded.lambda_, decoded.threshold, decoded.pending),
           (240, 135, 1, 4095, 255, 127, 65535))


# =====================================================================
# End to end
# =====================================================================

def flat_frame(width, height, value):
    return [[value] * (16 * width) for _ in range(16 * height)]


def check_flat():
    header = Header(2, 2, 1, ratio=1024, lambda_=0, threshold=0, table=[128] * 16)
    frame = SourceFrame(header, flat_frame(2, 2, 800), flat_frame(2, 2, 2000), flat_frame(2, 2, 800))
    beats, _ = model.flatten(model.source_tiles([frame]))
    expect('flat stream length', len(beats), 2 + 2 * 2 * 6 * 12 + 2 * 2 * 4 * 56 + 4 * 32)
    outputs, block_model = model.run_model(beats)
    full = 41600 | 41600 << 20 | 41600 << 40
    expect('flat output length', len(outputs), 4 * 86)
    expect('flat first beat', outputs[0], (1, 0, full))
    expect('flat last beat of block 0', outputs[85], (0, 1, 41600))
    expect('flat first beat of block 1', outputs[86], (0, 0, full))
    expect('flat vectors', {motion['forward'] for motion in block_model.frames[0].motion}, {(0, 0)})


def textured_frames(count, width, height):
    scene = Scene(3, pan=[(4, 2)], noise=0)
    frames = []
    for time in range(1, count + 1):
        header = Header(width, height, int(time % 2 == 0))
        frames.append(SourceFrame(header, scene.raw(time - 1, width, height),
                                  scene.raw(time, width, height), scene.raw(time + 1, width, height)))
    return frames


def check_stream():
    frames = textured_frames(3, 3, 3)
    tiles = model.source_tiles(frames)
    beats, starts = model.flatten(tiles)
    outputs, block_model = model.run_model(beats)
    expect('three frames out', len(outputs), 3 * 9 * 86)
    expect('pending of frame 1', frames[1].header.pending, 5)
    expect('inner vector', block_model.frames[0].motion[4]['forward'], (4, 2))
    expect('inner backward vector', block_model.frames[0].motion[4]['backward'], (-4, -2))

    luma = frames[0].luma[0]
    strip = model.luma_strip_rows(model.luma_strip_words(luma, 0, -1))
    expect('luma strip -1 repeats the edge', strip[0], [luma[0][0]] * 8)
    raw = frames[0].previous
    rows = model.raw_tile_rows(model.raw_strip_words(raw, 0, 3))
    expect('raw strip past the edge keeps the Bayer phase', rows[0][:4],
           [raw[0][46], raw[0][47], raw[0][46], raw[0][47]])

    header = next(index for index, tile in enumerate(tiles) if tile.note == ('header', 1))
    after, _ = model.run_model(beats[starts[header] + 1:])
    expect('resync after a reset in a header', after, outputs[2 * 9 * 86:])
    expect('first beat after resync', after[0][0], 1)

    generator = random.Random(9)
    noisy = []
    for tile in tiles:
        if tile.note == ('luma', 0, 1, 1, 3):
            noisy.append(Tile(2, [generator.getrandbits(128) for _ in range(7)], ()))
        if tile.note == ('raw', 0, 0, 1, 0):
            tile = Tile(4, tile.words + [generator.getrandbits(128)], ())
        if tile.note == ('current', 1, 2):
            noisy.append(Tile(6, [generator.getrandbits(128)], ()))
            noisy.append(Tile(5, tile.words[:31], ()))
        if tile.note == ('header', 2):
            noisy.append(Tile(0, tile.words[:1], ()))
        noisy.append(tile)
    noisy_beats, _ = model.flatten(noisy)
    expect('malformed tiles leave the output', model.run_model(noisy_beats)[0], outputs)


def direct_outputs(frame):
    """Output beats of one frame computed from the scene, without beats."""
    header = frame.header
    width, height = header.width, header.height
    luma = frame.luma
    raw_rows, raw_columns = 16 * height, 16 * width

    def luma_at(neighbour, x, y):
        return luma[neighbour][min(max(y, 0), 8 * height - 1)][min(max(x, 0), 8 * width - 1)]

    def raw_at(raw, x, y):
        return raw[model.quad_edge(y, raw_rows)][model.quad_edge(x, raw_columns)]

    def search(own, other, x0, y0):
        best = None
        for dy in range(-6, 7):
            for dx in range(-16, 17):
                sad = sum(abs(luma_at(own, x0 + i, y0 + j) - luma_at(other, x0 + i + dx, y0 + j + dy))
                          for i in range(8) for j in range(8))
                key = (sad + header.lambda_ * (abs(dx) + abs(dy)), abs(dx) + abs(dy),
                       (dy + 6) * 33 + dx + 16)
                if best is None or key < best[0]:
                    best = (key, (dx, dy))
        return best[1]

    vectors = {}
    for row in range(height):
        for column in range(width):
            vectors[row, column] = (search(0, 1, 8 * column, 8 * row),
                                    search(1, 0, 8 * column, 8 * row))

    beats = []
    for row in range(height):
        for column in range(width):
            near = [vectors[min(max(row + a, 0), height - 1), min(max(column + b, 0), width - 1)][0]
                    for a in (-1, 0, 1) for b in (-1, 0, 1)]
            median = [sorted(vector[axis] for vector in near)[4] for axis in (0, 1)]
            half = [int(value / 2) for value in median]
            forward, backward = vectors[row, column]
            hidden = (abs(forward[0] + backward[0]) + abs(forward[1] + backward[1])
                      > header.threshold)
            pixels = []
            for v in range(16):
                for u in range(16):
                    x, y = 16 * column + u, 16 * row + v
                    interpolated = (raw_at(frame.previous, x - 2 * half[0], y - 2 * half[1])
                                    + raw_at(frame.next, x + 2 * half[0], y + 2 * half[1]) + 1) // 2
                    pixels.append(model.merge_pixel(frame.current[y][x], interpolated,
                                                    header.current_long, header.ratio,
                                                    header.table, hidden))
            beats += model.pack_block(pixels, row == 0 and column == 0)
    return beats


def check_direct():
    scene = Scene(17, pan=[(6, 4)],
                  objects=[model.MovingObject(33, 20, 6, 14, 12, (-7, 3))])
    frames = []
    for time, (width, height) in zip((1, 2), ((3, 2), (2, 3))):
        header = Header(width, height, int(time % 2 == 0), ratio=700, lambda_=2, threshold=8)
        frames.append(SourceFrame(header, scene.raw(time - 1, width, height),
                                  scene.raw(time, width, height), scene.raw(time + 1, width, height)))
    beats, _ = model.flatten(model.source_tiles(frames))
    outputs, _ = model.run_model(beats)
    expect('beats against the scene', outputs, direct_outputs(frames[0]) + direct_outputs(frames[1]))


# =====================================================================
# Black levels: merge
# =====================================================================

DISTINCT_TABLE = [0, 256, 32, 224, 64, 192, 96, 160, 128, 16, 240, 48, 208, 80, 176, 112]


def check_level_merge():
    half = [128] * 16
    table = DISTINCT_TABLE
    merge = model.merge_pixel

    expect('levels 0, blend as in release 1.0', merge(1000, 200, 1, 1024, half, False, 0, 0), 14400)
    expect('level 64, weight from L before the subtraction',
           merge(300, 500, 1, 1024, table, False, 64, 64), 3776)
    expect('levels 72 and 64, short frame', merge(90, 100, 0, 2048, half, False, 72, 64), 1440)
    expect('levels 64 and 256, each on its own input',
           merge(1000, 1000, 1, 512, half, False, 64, 256), 19392)
    expect('level 256, weight from L before the subtraction',
           merge(200, 700, 0, 2048, table, False, 256, 256), 888)
    expect('level 256, occluded long', merge(1000, 0, 1, 4095, table, True, 256, 0), 11904)
    expect('level 256, occluded short', merge(1000, 0, 0, 7, table, True, 256, 0), 326)
    expect('level 4095 on both inputs', merge(4095, 4095, 1, 4095, table, False, 4095, 4095), 0)
    expect('levels 4095 and 256, weight from L before the subtraction',
           merge(4095, 4000, 0, 4095, table, False, 4095, 256), 26208)
    expect('level 4095, occluded short', merge(3000, 0, 0, 4095, table, True, 4095, 0), 0)
    expect('pixels below the level clip at zero', merge(50, 30, 1, 2048, table, False, 64, 64), 0)

    # Pedestal 64, g = 8.0, L = S = 64
    expect('dark scene, release 1.0, weight 256', merge(64, 64, 1, 2048, [256] * 16, False), 1024)
    expect('dark scene, release 1.0, weight 0', merge(64, 64, 1, 2048, [0] * 16, False), 8192)
    expect('dark scene, levels 64, weight 256', merge(64, 64, 1, 2048, [256] * 16, False, 64, 64), 0)
    expect('dark scene, levels 64, weight 0', merge(64, 64, 0, 2048, [0] * 16, False, 64, 64), 0)


# =====================================================================
# Black levels: parameters tile
# =====================================================================

def level_frames(levels, current=2000, side=800, ratio=1024, tables=None, long_flags=None):
    """Flat 2 x 2 frames, one for each entry of `levels`."""
    frames = []
    for index, pair in enumerate(levels):
        current_long = 1 if long_flags is None else long_flags[index]
        table = tables[index] if tables else [128] * 16
        header = Header(2, 2, current_long, ratio=ratio, lambda_=0, threshold=0, table=table)
        frames.append(SourceFrame(header, flat_frame(2, 2, side), flat_frame(2, 2, current),
                                  flat_frame(2, 2, side), pair))
    return frames


def frame_pixels(outputs):
    """Set of the pixel values of every frame, which TUSER starts."""
    frames = []
    for first in range(0, len(outputs), model.BLOCK_BEATS):
        block = outputs[first:first + model.BLOCK_BEATS]
        values = [(beat[2] >> (20 * lane)) & 0xFFFFF for beat in block for lane in range(3)]
        if block[0][0]:
            frames.append(set())
        frames[-1].update(values[:model.BLOCK_PIXELS])
    return frames


def stream_pixels(tiles, skip=0):
    beats, _ = model.flatten(tiles)
    outputs, _ = model.run_model(beats[skip:])
    return frame_pixels(outputs)


def edited(tiles, after=None, before=None, replace=None):
    """Tiles with tiles put after or before the one of a note, or in its place."""
    result = []
    for tile in tiles:
        if before and tile.note == before[0]:
            result += before[1]
        if replace and tile.note == replace[0]:
            result += replace[1]
        else:
            result.append(tile)
        if after and tile.note == after[0]:
            result += after[1]
    return result


def check_level_tiles():
    taken, other, release = {31200}, {20800}, {41600}
    one = model.source_tiles(level_frames([(100, 300)]))
    plain = model.source_tiles(level_frames([None]))
    stray = [Tile(DEST_PARAMS, [params_word(100, 300)], ())]

    expect('levels tile after a header found in the hunt', stream_pixels(one), [taken])
    expect('no levels tile, release 1.0 output', stream_pixels(plain), [release])

    longer = Tile(DEST_PARAMS, [params_word(100, 300), params_word(200, 600), params_word(7, 7)], ())
    expect('long levels tile, beat 0 taken', stream_pixels(edited(one, replace=(('levels', 0), [longer]))),
           [taken])
    expect('second levels tile dropped',
           stream_pixels(edited(one, after=(('levels', 0), [Tile(DEST_PARAMS, [params_word(200, 600)], ())]))),
           [taken])
    expect('levels tile after a luma strip dropped',
           stream_pixels(edited(plain, after=(('luma', 0, 0, 0, -2), stray))), [release])
    expect('levels tile after a pixel tile dropped',
           stream_pixels(edited(plain, after=(('current', 0, 0), stray))), [release])
    expect('levels tile in the hunt dropped', stream_pixels(stray + plain), [release])

    wrong = Header(2, 2, 1, start=model.START_CODE ^ 1).beats()
    expect('levels tile after a dropped header dropped',
           stream_pixels(edited(one, before=(('levels', 0), [Tile(DEST_HEADER, wrong, ())]))), [release])
    header = one[0]
    long_header = Tile(DEST_HEADER, header.words + [params_word(200, 600)], (),
                       dests=[DEST_HEADER, DEST_HEADER, DEST_PARAMS])
    expect('levels tile after a long header taken',
           stream_pixels(edited(one, replace=(('header', 0), [long_header]))), [taken])
    reserved = Tile(DEST_PARAMS, [params_word(100, 300, model.MASK_128)], ())
    expect('reserved bits of the levels tile ignored',
           stream_pixels(edited(one, replace=(('levels', 0), [reserved]))), [taken])

    two = model.source_tiles(level_frames([(100, 300), (200, 600)]))
    expect('levels of each frame', stream_pixels(two), [taken, other])
    expect('frame without a levels tile after one with',
           stream_pixels(model.source_tiles(level_frames([(100, 300), None]))), [taken, release])

    # Reset between header 1 and its levels tile: the tile passes in the
    # hunt, and the next header found takes its own.
    three = model.source_tiles(level_frames([(100, 300), (7, 7), (200, 600)]))
    _, starts = model.flatten(three)
    header = next(index for index, tile in enumerate(three) if tile.note == ('header', 1))
    expect('reset between a header and its levels tile',
           stream_pixels(three, starts[header] + 2), [other])

    dark = level_frames([(64, 64), (64, 64)], current=64, side=64, ratio=2048,
                        tables=[[256] * 16, [0] * 16], long_flags=[1, 0])
    expect('dark scene with levels', stream_pixels(model.source_tiles(dark)), [{0}, {0}])
    for frame in dark:
        frame.levels = None
    expect('dark scene without levels', stream_pixels(model.source_tiles(dark)), [{1024}, {8192}])


# =====================================================================
# Faults that the level checks must see
# =====================================================================

def wrong_merge(kind):
    def merge(current, interpolated, current_long, ratio, table, occluded_block,
              black_current=0, black_neighbour=0):
        if kind == 'release':
            black_current = black_neighbour = 0
        elif kind == 'one level':
            black_neighbour = black_current
        elif kind == 'levels swapped':
            black_current, black_neighbour = black_neighbour, black_current
        if kind == 'no clip':
            current_level = (current - black_current) & 0xFFF
            interpolated_level = (interpolated - black_neighbour) & 0xFFF
        else:
            current_level = max(current - black_current, 0)
            interpolated_level = max(interpolated - black_neighbour, 0)

        if occluded_block:
            value = current if kind == 'occluded without level' else current_level
            if current_long:
                return 16 * value
            return min((value * ratio + 8) >> 4, model.OUT_MAX)

        if current_long:
            long_value, long_level, short_level = current, current_level, interpolated_level
        else:
            long_value, long_level, short_level = interpolated, interpolated_level, current_level
        if kind == 'weight after subtraction':
            long_value = long_level
        weight = min(table[long_value >> 8], 256)
        rest = 255 - weight if kind == 'short weight 255 - w' else 256 - weight
        return min((256 * weight * long_level + rest * short_level * ratio + 2048) >> 12,
                   model.OUT_MAX)
    return merge


def set_levels(frame, data, mask=0xFFF):
    frame.black_current = data & mask
    frame.black_neighbour = (data >> 16) & mask


def wrong_tiles(kind, accept, commit):
    """Replacements of BlockModel.accept and commit with one fault."""

    def faulty_accept(self, dest, last, data):
        starting = not self.in_tile
        was_open = self.params_open
        frame_count = len(self.frames)
        tail_of_header = self.in_tile and self.tile_dest == DEST_HEADER and self.tile_done

        if kind == 'levels tile anywhere' and starting and not self.hunting:
            self.params_open = True
        if kind == 'tail beats taken' and self.in_tile and getattr(self, 'taking', False):
            set_levels(self.frames[-1], data)
        if kind == 'hunt tile kept' and starting and self.hunting and dest == DEST_PARAMS:
            self.kept = data

        accept(self, dest, last, data)

        if kind == 'tail beats taken':
            if starting:
                self.taking = was_open and dest == DEST_PARAMS
            if last:
                self.taking = False
        if (kind == 'dropped header keeps the window' and starting and dest == DEST_HEADER
                and len(self.frames) == frame_count):
            self.params_open = was_open
        if kind == 'long header closes the window' and tail_of_header:
            self.params_open = False
        if kind == '16-bit levels' and starting and was_open and dest == DEST_PARAMS:
            set_levels(self.frames[-1], data, 0xFFFF)
        if kind == 'levels to the first frame' and starting and was_open and dest == DEST_PARAMS:
            set_levels(self.frames[-1], 0)
            set_levels(self.frames[0], data)

    def faulty_commit(self, dest, words):
        was_hunting = self.hunting
        frame_count = len(self.frames)
        commit(self, dest, words)
        if len(self.frames) == frame_count:
            return
        if kind == 'hunt header opens no window' and was_hunting:
            self.params_open = False
        if kind == 'hunt tile kept' and getattr(self, 'kept', None) is not None:
            set_levels(self.frames[-1], self.kept)
            self.kept = None
        if kind == 'levels kept from the frame before' and frame_count:
            self.frames[-1].black_current = self.frames[-2].black_current
            self.frames[-1].black_neighbour = self.frames[-2].black_neighbour

    return faulty_accept, faulty_commit


# Each fault with the checks that must fail under it
MERGE_FAULTS = {
    'release': ['level 4095 on both inputs', 'level 4095, occluded short',
                'dark scene, levels 64, weight 256', 'dark scene, levels 64, weight 0',
                'dark scene with levels'],
    'weight after subtraction': ['level 64, weight from L before the subtraction',
                                 'level 256, weight from L before the subtraction',
                                 'levels 4095 and 256, weight from L before the subtraction'],
    'one level': ['levels 72 and 64, short frame', 'levels 64 and 256, each on its own input'],
    'levels swapped': ['levels 72 and 64, short frame', 'levels 64 and 256, each on its own input'],
    'no clip': ['pixels below the level clip at zero'],
    'occluded without level': ['level 256, occluded long', 'level 256, occluded short',
                               'level 4095, occluded short'],
    'short weight 255 - w': ['levels 0, blend as in release 1.0', 'dark scene, release 1.0, weight 256',
                             'dark scene, release 1.0, weight 0', 'no levels tile, release 1.0 output',
                             'dark scene without levels'],
}
TILE_FAULTS = {
    'levels tile anywhere': ['second levels tile dropped', 'levels tile after a luma strip dropped',
                             'levels tile after a pixel tile dropped'],
    'tail beats taken': ['long levels tile, beat 0 taken'],
    'hunt tile kept': ['levels tile in the hunt dropped'],
    'hunt header opens no window': ['levels tile after a header found in the hunt',
                                    'reset between a header and its levels tile'],
    'dropped header keeps the window': ['levels tile after a dropped header dropped'],
    'long header closes the window': ['levels tile after a long header taken'],
    '16-bit levels': ['reserved bits of the levels tile ignored'],
    'levels to the first frame': ['levels of each frame'],
    'levels kept from the frame before': ['frame without a levels tile after one with'],
}


def run_level_checks():
    check_level_merge()
    check_level_tiles()


def check_faults():
    """Every level check must fail under a fault named for it."""
    global verbose
    checked.clear()
    failures.clear()
    run_level_checks()
    labels = list(checked)
    if failures:
        print('the level checks fail without a fault')
        return 1

    verbose = False
    merge, accept, commit = model.merge_pixel, model.BlockModel.accept, model.BlockModel.commit
    missed = []
    for kind, targets in list(MERGE_FAULTS.items()) + list(TILE_FAULTS.items()):
        failures.clear()
        if kind in MERGE_FAULTS:
            model.merge_pixel = wrong_merge(kind)
        else:
            model.BlockModel.accept, model.BlockModel.commit = wrong_tiles(kind, accept, commit)
        try:
            run_level_checks()
        finally:
            model.merge_pixel, model.BlockModel.accept, model.BlockModel.commit = merge, accept, commit
        print(f'{kind:34s} {len(failures):2d} of {len(labels)} level checks fail')
        missed += [(kind, label) for label in targets if label not in failures]

    named = {label for targets in list(MERGE_FAULTS.values()) + list(TILE_FAULTS.values())
             for label in targets}
    for kind, label in missed:
        print(f'passes under {kind}: {label}')
    for label in labels:
        if label not in named:
            print(f'no fault named for: {label}')
    if missed or any(label not in named for label in labels):
        return 1
    print(f'each of the {len(labels)} level checks failed under its fault')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Self-check of the reference model.')
    parser.add_argument('--bad', action='store_true', help='expect two wrong values')
    parser.add_argument('--faults', action='store_true',
                        help='run the level checks on models with one fault each')
    arguments = parser.parse_args()

    if arguments.faults:
        return check_faults()

    check_search(arguments.bad)
    check_filter()
    check_merge(arguments.bad)
    check_flat()
    check_stream()
    check_direct()
    check_level_merge()
    check_level_tiles()

    if failures:
        print(f'{len(failures)} checks failed')
        return 1
    print('model checks passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
