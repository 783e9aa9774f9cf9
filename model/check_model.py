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
from hdr_model import Header, Scene, SourceFrame, Tile

failures = []


def expect(label, got, wanted):
    if got != wanted:
        failures.append(label)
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


def main():
    parser = argparse.ArgumentParser(description='Self-check of the reference model.')
    parser.add_argument('--bad', action='store_true', help='expect two wrong values')
    arguments = parser.parse_args()

    check_search(arguments.bad)
    check_filter()
    check_merge(arguments.bad)
    check_flat()
    check_stream()
    check_direct()

    if failures:
        print(f'{len(failures)} checks failed')
        return 1
    print('model checks passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
