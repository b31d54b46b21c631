#!/usr/bin/env python3
import argparse
import io
import os
import sys

import numpy as np
from PIL import Image

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jpeg_writer as writer  # noqa: E402
import jpegdec_model as model  # noqa: E402

NOT_APPLICABLE = 0xFFFFFFFF

# QUANTIZATION TABLES

LUMA_TABLE = [
    16, 11, 10, 16, 24, 40, 51, 61,
    12, 12, 14, 19, 26, 58, 60, 55,
    14, 13, 16, 24, 40, 57, 69, 56,
    14, 17, 22, 29, 51, 87, 80, 62,
    18, 22, 37, 56, 68, 109, 103, 77,
    24, 35, 55, 64, 81, 104, 113, 92,
    49, 64, 78, 87, 103, 121, 120, 101,
    72, 92, 95, 98, 112, 100, 103, 99,
]

CHROMA_TABLE = [
    17, 18, 24, 47, 99, 99, 99, 99,
    18, 21, 26, 66, 99, 99, 99, 99,
    24, 26, 56, 99, 99, 99, 99, 99,
    47, 66, 99, 99, 99, 99, 99, 99,
] + [99] * 32


def quality_table(natural, quality):
    """Zigzag table scaled as the common quality setting does."""
    scale = 5000 // quality if quality < 50 else 200 - 2 * quality
    scaled = [max(1, min(255, (value * scale + 50) // 100)) for value in natural]
    return [scaled[model.ZIGZAG[k]] for k in range(64)]


# TEST IMAGES

def label_image(width, height, seed):
    """Grey label: a soft gradient, dark bars like text lines, a frame and a little sensor noise."""
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:width]
    image = 200 + 40 * np.sin(x / 23.0) * np.cos(y / 17.0)
    for _ in range(max(2, width * height // 400)):
        left = int(rng.integers(0, width))
        top = int(rng.integers(0, height))
        image[top:top + int(rng.integers(2, 6)), left:left + int(rng.integers(3, 20))] = rng.integers(10, 90)
    image[0, :] = image[-1, :] = 30
    image[:, 0] = image[:, -1] = 30
    image += rng.normal(0, 3, image.shape)
    return np.clip(image, 0, 255)


def photo_image(width, height, seed):
    """Colour scene: smooth colour fields, a few discs and mild noise."""
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:width]
    red = 128 + 100 * np.sin(x / 37.0 + 1.0)
    green = 128 + 90 * np.cos(y / 5.0 + x / 53.0)
    blue = 128 + 80 * np.sin((x + y) / 29.0)
    image = np.stack([red, green, blue], axis=-1)
    for _ in range(max(3, width // 40)):
        cx, cy = rng.integers(0, width), rng.integers(0, height)
        radius = rng.integers(3, 12)
        inside = (x - cx) ** 2 + (y - cy) ** 2 < radius ** 2
        image[inside] = rng.integers(0, 256, 3)
    image += rng.normal(0, 4, image.shape)
    return np.clip(image, 0, 255).astype(np.uint8)


def pillow_stream(image, **options):
    buffer = io.BytesIO()
    image.save(buffer, "JPEG", progressive=True, **options)
    return buffer.getvalue()


# STREAMS

def colour_planes(rgb, sampling):
    planes = writer.rgb_to_ycbcr(rgb)
    if sampling[0] == (2, 2):
        planes = [planes[0], writer.downsample(planes[1]), writer.downsample(planes[2])]
    return planes


def stream_from_script(width, height, sampling, coefficients, tables, table_numbers, script,
                       restart_interval=0, between=None, refine_huffman=None):
    """Writer stream; between maps a scan index to a callable run just before that scan (index len: before EOI).

    refine_huffman, when given, holds the Huffman tables of every AC refinement scan.
    """
    stream = writer.ProgressiveWriter(width, height, sampling, coefficients)
    stream.soi()
    stream.dqt(tables)
    stream.sof2(table_numbers)
    if restart_interval:
        stream.dri(restart_interval)
    for index, (components, ss, se, ah, al) in enumerate(script):
        if between and index in between:
            between[index](stream)
        huffman = refine_huffman if ss > 0 and ah > 0 else None
        stream.scan(components, ss, se, ah, al, huffman=huffman)
    if between and len(script) in between:
        between[len(script)](stream)
    stream.eoi()
    return stream.data()


def make_wide420():
    image = Image.fromarray(photo_image(1032, 16, 420), "RGB")
    data = pillow_stream(image, quality=80, subsampling=2, restart_marker_blocks=24)
    return data, "4:2:0 colour 1032 x 16 from the Pillow progressive encoder, restart interval 24 MCUs"


def make_wide444():
    image = Image.fromarray(photo_image(1024, 8, 444), "RGB")
    data = pillow_stream(image, quality=80, subsampling=0)
    return data, "4:4:4 colour 1024 x 8 from the Pillow progressive encoder"


# Luma has 65 x 4 MCUs of four blocks, 1040 DC slots, so both interleaved DC scans move luma to its
# second DC page at slot 1024, inside MCU row 3.
def make_dc_evict():
    image = Image.fromarray(photo_image(1032, 64, 421), "RGB")
    data = pillow_stream(image, quality=80, subsampling=2)
    return data, "4:2:0 colour 1032 x 64 from the Pillow progressive encoder, 1040 luma DC slots over two DC pages"


def make_gray_tenscan():
    width, height = 64, 32
    table = quality_table(LUMA_TABLE, 90)
    coefficients = writer.coefficients_from_planes([label_image(width, height, 10)], width, height, [(1, 1)], [table])
    script = [
        ([0], 0, 0, 0, 2),
        ([0], 1, 2, 0, 1),
        ([0], 3, 9, 0, 2),
        ([0], 10, 63, 0, 2),
        ([0], 0, 0, 2, 1),
        ([0], 3, 63, 2, 1),
        ([0], 0, 0, 1, 0),
        ([0], 1, 2, 1, 0),
        ([0], 3, 20, 1, 0),
        ([0], 21, 63, 1, 0),
    ]
    between = {4: lambda stream: stream.comment("label 0001")}
    data = stream_from_script(width, height, [(1, 1)], coefficients, {0: table}, [0], script, between=between)
    return (data, "grey label 64 x 32 in one home page, ten scans (seven AC scans rewrite the same page), "
                  "a COM segment between scans 4 and 5", coefficients)


def make_dc_al():
    width, height = 40, 24
    sampling = [(2, 2), (1, 1), (1, 1)]
    grids = writer.component_grids(width, height, sampling)
    patterns = [[-5, -1, 0, 1, -2, 3, -6, 5], [-5, -1, 0, 1, 2, -3], [1, 0, -1, -5, 3, -2]]
    coefficients = []
    for (rows, columns), pattern in zip(grids, patterns):
        block_values = np.zeros((rows, columns, 64), dtype=np.int64)
        block_values[..., 0] = np.resize(pattern, rows * columns).reshape(rows, columns)
        coefficients.append(block_values)
    tables = {0: [16] + [1] * 63, 1: [8] + [1] * 63}
    script = [
        ([0], 0, 0, 0, 1),
        ([1, 2], 0, 0, 0, 2),
        ([1, 2], 0, 0, 2, 1),
        ([0, 1, 2], 0, 0, 1, 0),
    ]
    data = stream_from_script(width, height, sampling, coefficients, tables, [0, 1, 1], script)
    return (data, "4:2:0 40 x 24, DC only: luma first scan at Al 1, chroma at Al 2, refined to Al 0, "
                  "DC values -6 to 5 including -5, -1, 0 and +1", coefficients)


def make_eobrun_restart():
    width, height = 128, 40
    rng = np.random.default_rng(77)
    rows, columns = 5, 16
    coefficients = np.zeros((rows, columns, 64), dtype=np.int64)
    coefficients[..., 0] = np.cumsum(rng.integers(-6, 7, rows * columns)).reshape(rows, columns)
    textured = rng.random((rows, columns)) < 0.25
    for by in range(rows):
        for bx in range(columns):
            if not textured[by, bx]:
                continue
            count = int(rng.integers(3, 14))
            positions = rng.choice(np.arange(1, 64), count, replace=False)
            magnitudes = rng.integers(1, 40, count)
            signs = rng.choice([-1, 1], count)
            coefficients[by, bx, positions] = magnitudes * signs
    # a few blocks whose only content is low bits, so refinement runs carry correction bits alone
    for by, bx in [(1, 3), (2, 9), (4, 14)]:
        coefficients[by, bx, [1, 2, 5]] = [1, -1, 1]
    script = [
        ([0], 0, 0, 0, 0),
        ([0], 1, 63, 0, 2),
        ([0], 1, 63, 2, 1),
        ([0], 1, 63, 1, 0),
    ]
    table = [8] + [4] * 63
    data = stream_from_script(width, height, [(1, 1)], [coefficients], {0: table}, [0], script, restart_interval=7)
    return (data, "grey 128 x 40, restart interval 7 blocks, sparse blocks so EOB runs reach the interval ends, "
                  "two AC refinement scans with correction bits", [coefficients])


def dense_block(rng, large, medium, small, high):
    """One block of noise-like coefficients: large magnitudes, magnitudes 2..3 and magnitudes 1."""
    block = np.zeros(64, dtype=np.int64)
    positions = rng.choice(np.arange(1, 64), large + medium + small, replace=False)
    magnitudes = np.concatenate([
        np.minimum(4 + rng.geometric(1 / 40, large), high),
        rng.integers(2, 4, medium),
        np.ones(small, dtype=np.int64),
    ])
    block[positions] = magnitudes * rng.choice([-1, 1], len(positions))
    return block


def make_spill():
    width, height = 256, 24
    rng = np.random.default_rng(31)
    rows, columns = 3, 32
    coefficients = np.zeros((rows, columns, 64), dtype=np.int64)
    # row 0 outgrows its page at the Al 1 refinement, row 2 at the Al 0 refinement, row 1 never
    shapes = [(30, 12, 10), (12, 4, 4), (30, 4, 16)]
    for by in range(rows):
        for bx in range(columns):
            coefficients[by, bx] = dense_block(rng, *shapes[by], 1000)
    coefficients[..., 0] = np.cumsum(rng.integers(-20, 21, rows * columns)).reshape(rows, columns)
    script = [
        ([0], 0, 0, 0, 0),
        ([0], 1, 63, 0, 2),
        ([0], 1, 63, 2, 1),
        ([0], 1, 63, 1, 0),
    ]
    table = [2] + [1] * 63
    data = stream_from_script(width, height, [(1, 1)], [coefficients], {0: table}, [0], script)
    return (data, "grey 256 x 24, noise-like coefficients of a high-quality encode: group 0 spills in scan 3, "
                  "group 2 in scan 4, group 1 never", [coefficients])


def make_dqt_redef():
    width, height = 32, 16
    sampling = [(2, 2), (1, 1), (1, 1)]
    luma, chroma = quality_table(LUMA_TABLE, 75), quality_table(CHROMA_TABLE, 75)
    planes = colour_planes(photo_image(width, height, 8), sampling)
    coefficients = writer.coefficients_from_planes(planes, width, height, sampling, [luma, chroma, chroma])
    script = [
        ([0, 1, 2], 0, 0, 0, 0),
        ([0], 1, 63, 0, 1),
        ([0], 1, 63, 1, 0),
        ([1], 1, 63, 0, 0),
        ([2], 1, 63, 0, 0),
    ]
    between = {
        3: lambda stream: stream.dqt({0: [3 * v for v in luma[:1]] + [1] * 63, 1: [1] * 64}),
        5: lambda stream: stream.dqt({0: [255] * 64, 1: [200] * 64}),
    }
    data = stream_from_script(width, height, sampling, coefficients, {0: luma, 1: chroma}, [0, 1, 1], script,
                              between=between)
    return (data, "4:2:0 32 x 16, DQT redefines both tables after the first scan of every component and again "
                  "before EOI; output must use the tables in force at each component's first scan", coefficients)


def make_chroma_no_ac():
    width, height = 64, 32
    sampling = [(2, 2), (1, 1), (1, 1)]
    luma, chroma = quality_table(LUMA_TABLE, 85), quality_table(CHROMA_TABLE, 85)
    planes = colour_planes(photo_image(width, height, 5), sampling)
    coefficients = writer.coefficients_from_planes(planes, width, height, sampling, [luma, chroma, chroma])
    script = [
        ([0, 1, 2], 0, 0, 0, 1),
        ([0], 1, 5, 0, 2),
        ([0], 6, 63, 0, 2),
        ([0], 1, 63, 2, 1),
        ([0, 1, 2], 0, 0, 1, 0),
        ([0], 1, 63, 1, 0),
    ]
    data = stream_from_script(width, height, sampling, coefficients, {0: luma, 1: chroma}, [0, 1, 1], script)
    return (data, "4:2:0 64 x 32, DC scans for all components, AC scans for luma only (chroma blocks read as map 0)",
            coefficients)


# Every component is one block with its own quantization table, and the last scan writes the DC
# pages again, so the final pass can take luma's record before its DC page is readable.
def make_late_dc():
    width, height = 8, 8
    sampling = [(1, 1), (1, 1), (1, 1)]
    rng = np.random.default_rng(2412)
    coefficients = []
    for rows, columns in writer.component_grids(width, height, sampling):
        blocks = rng.integers(-2, 3, (rows, columns, 64)).astype(np.int64)
        blocks[..., 0] = rng.integers(-12, 13, (rows, columns))
        coefficients.append(blocks)
    tables = {0: [8] + [3] * 63, 1: [6] + [2] * 63, 2: [7] + [5] * 63}
    script = [
        ([0, 1, 2], 0, 0, 0, 1),
        ([0], 1, 63, 0, 0),
        ([1], 1, 63, 0, 1),
        ([1], 1, 63, 1, 0),
        ([2], 1, 63, 0, 0),
        ([0, 1, 2], 0, 0, 1, 0),
    ]
    data = stream_from_script(width, height, sampling, coefficients, tables, [0, 1, 2], script)
    return (data, "4:4:4 8 x 8, one block per component, three quantization tables, AC values -2 to 2 in every "
                  "position, the DC refinement scan last", coefficients)


def make_workload():
    width, height = 256, 96
    rng = np.random.default_rng(5150)
    rows, columns = 12, 32
    coefficients = np.zeros((rows, columns, 64), dtype=np.int64)
    # alternate 8-word and 7-word records, so a group of 32 stays inside its home page
    for by in range(rows):
        for bx in range(columns):
            coefficients[by, bx] = dense_block(rng, 36 if bx % 2 == 0 else 32, 0, int(rng.integers(0, 3)), 511)
    coefficients[..., 0] = np.cumsum(rng.integers(-30, 31, rows * columns)).reshape(rows, columns)
    script = [
        ([0], 0, 0, 0, 0),
        ([0], 1, 63, 0, 1),
        ([0], 1, 63, 1, 0),
    ]
    table = [4] + [1] * 63
    data = stream_from_script(width, height, [(1, 1)], [coefficients], {0: table}, [0], script)
    return (data, "sustained workload: grey 256 x 96 (384 blocks), scan 2 is the dense AC first scan, "
                  "scan 3 the AC refinement with records of at most 8 words", [coefficients])



# DC refinement last. The script refines the AC bands and then the DC slots, so the final pass reads
# its first group's records while the DC refinement's page-outs still wait for their write-done, and
# the DC page read comes behind the record beats on the link. Every coefficient is random, with the
# quantization table all 2s, so records are long and their words fill the word queue that the record
# reader keeps at more than 4 lanes (Specification, sections Record path and Final pass).
def random_blocks(rng, rows, columns, density, high):
    """Blocks whose AC positions are nonzero with the given chance, magnitudes 1 to high, DC -high to high."""
    blocks = np.zeros((rows, columns, 64), dtype=np.int64)
    present = rng.random((rows, columns, 63)) < density
    magnitudes = rng.integers(1, high + 1, (rows, columns, 63))
    signs = rng.choice([-1, 1], (rows, columns, 63))
    blocks[..., 1:] = present * magnitudes * signs
    blocks[..., 0] = rng.integers(-high, high + 1, (rows, columns))
    return blocks


def dc_refine_last_script(count, bands):
    """DC first scan at Al 1, each component's AC bands at Al 1, its AC refinement to Al 0, the DC refinement last."""
    components = list(range(count))
    script = [(components, 0, 0, 0, 1)]
    for c in components:
        script += [([c], first, last, 0, 1) for first, last in bands]
    script += [([c], 1, 63, 1, 0) for c in components]
    script.append((components, 0, 0, 1, 0))
    return script


def dc_refine_last_case(width, height, sampling, seed, bands, density, high=60):
    rng = np.random.default_rng(seed)
    coefficients = [random_blocks(rng, rows, columns, density, high)
                    for rows, columns in writer.component_grids(width, height, sampling)]
    script = dc_refine_last_script(len(sampling), bands)
    data = stream_from_script(width, height, sampling, coefficients, {0: [2] * 64}, [0] * len(sampling), script)
    return data, coefficients


DC_REFINE_SAMPLING = {
    "gray": [(1, 1)],
    "420": [(2, 2), (1, 1), (1, 1)],
    "444": [(1, 1), (1, 1), (1, 1)],
}


def make_dc_refine_last():
    width, height = 24, 32
    bands = [(1, 21), (22, 42), (43, 63)]
    data, coefficients = dc_refine_last_case(width, height, [(1, 1)], 2402, bands, 0.4)
    return (data, "grey 24 x 32 (12 blocks, one DC page and one home page), quantization table of 2s, about 40% "
                  "of the coefficients nonzero with magnitudes up to 60; DC first scan at Al 1, AC first scans "
                  "1 to 21, 22 to 42 and 43 to 63 at Al 1, the AC refinement 1 to 63 and the DC refinement last. "
                  "Written by model/gen_cases.py.", coefficients)


def make_dc_refine_variant(kind, seed):
    """Small image of a kind with its size, density and AC bands drawn from the seed."""
    rng = np.random.default_rng(seed)
    sampling = DC_REFINE_SAMPLING[kind]
    # More than one MCU each way, so that the reference decoder upsamples 4:2:0 chroma as the check does
    step = 16 if kind == "420" else 8
    width = int(rng.integers(step + 1, 5 * step + 1))
    height = int(rng.integers(step + 1, 4 * step + 1))
    cuts = sorted(int(v) for v in rng.choice(np.arange(2, 64), int(rng.integers(0, 3)), replace=False))
    edges = [1] + cuts + [64]
    bands = [(first, last - 1) for first, last in zip(edges, edges[1:])]
    density = round(float(rng.uniform(0.25, 0.5)), 2)
    data, coefficients = dc_refine_last_case(width, height, sampling, seed, bands, density)
    names = {"gray": "grey", "420": "4:2:0", "444": "4:4:4"}
    band_text = ", ".join(f"{first} to {last}" for first, last in bands)
    return (data, f"{names[kind]} {width} x {height}, quantization table of 2s, {density:.0%} of the AC "
                  f"coefficients nonzero with magnitudes up to 60; DC first scan at Al 1, AC first scans "
                  f"{band_text} at Al 1 for each component, then each component's AC refinement and the DC "
                  f"refinement last (seed {seed}). Written by model/gen_cases.py.", coefficients)


# Kind, number and seed of each variant. Of the seeds from 4101, 4201 and 4401 on, these are the first
# two of each kind whose image stopped the final pass at 8 lanes with the record reader of commit
# c756364, whose full word queue paused the page-in while the reader was in a record.
DC_REFINE_VARIANTS = [("gray", 1, 4101), ("gray", 2, 4102), ("420", 1, 4202), ("420", 2, 4204),
                      ("444", 1, 4401), ("444", 2, 4403)]


# REFINEMENT CODES PAST THE SYMBOL CACHE
# With more than 4 lanes a refinement code whose symbol is among the first 32 of its table takes the
# symbol from the symbol cache, and only later symbols are picked from a table word. The AC
# refinement tables here list 40 symbols that a refinement never codes ahead of the refinement
# symbols, and give those codes of 10 to 14 bits with an unused symbol after every third, so a byte
# taken from the wrong place in a word is an illegal size or another run.
UNUSED_AC_SYMBOLS = [run << 4 | size for run in range(16) for size in range(2, 11)]
REFINE_AC_SYMBOLS = [run << 4 | size for run in range(16) for size in (1, 0)]


def padded_refine_table():
    """Counts and symbols: 16 unused codes of 5 bits, 24 of 7, then the refinement symbols and 10 unused."""
    spare = iter(UNUSED_AC_SYMBOLS)
    symbols = [next(spare) for _ in range(40)]
    for index, symbol in enumerate(REFINE_AC_SYMBOLS):
        symbols.append(symbol)
        if index % 3 == 2:
            symbols.append(next(spare))
    counts = [0] * 16
    counts[4], counts[6], counts[9], counts[11] = 16, 24, 12, 12
    counts[13] = len(symbols) - sum(counts)
    return counts, symbols


def refine_exit_script(count, levels, first_al):
    """DC first scan at Al 1, AC bands first at first_al and refined one bit plane at a time, the DC refinement last."""
    components = list(range(count))
    script = [(components, 0, 0, 0, 1)]
    for level, bands in enumerate(levels):
        ah, al = (0, first_al) if level == 0 else (first_al - level + 1, first_al - level)
        for c in components:
            script += [([c], first, last, ah, al) for first, last in bands]
    script.append((components, 0, 0, 1, 0))
    return script


def drawn_bands(rng):
    cuts = sorted(int(v) for v in rng.choice(np.arange(2, 64), int(rng.integers(0, 3)), replace=False))
    edges = [1] + cuts + [64]
    return [(first, last - 1) for first, last in zip(edges, edges[1:])]


def make_refine_exit_variant(kind, seed, restart_mcus):
    """Small image of a kind, its AC refined from Al 4 to Al 0 in bands drawn from the seed at every bit plane."""
    rng = np.random.default_rng(seed)
    sampling = DC_REFINE_SAMPLING[kind]
    step = 16 if kind == "420" else 8
    width = int(rng.integers(step + 1, 4 * step + 1))
    height = int(rng.integers(step + 1, 3 * step + 1))
    first_al = 4
    levels = [drawn_bands(rng) for _ in range(first_al + 1)]
    density = round(float(rng.uniform(0.3, 0.6)), 2)
    coefficients = [random_blocks(rng, rows, columns, density, 60)
                    for rows, columns in writer.component_grids(width, height, sampling)]
    script = refine_exit_script(len(sampling), levels, first_al)
    table = padded_refine_table()
    data = stream_from_script(width, height, sampling, coefficients, {0: [2] * 64}, [0] * len(sampling), script,
                              restart_interval=restart_mcus, refine_huffman={(1, 0): table, (1, 1): table})
    names = {"gray": "grey", "420": "4:2:0", "444": "4:4:4"}
    level_text = "; ".join(", ".join(f"{first} to {last}" for first, last in bands) + f" at Al {first_al - level}"
                           for level, bands in enumerate(levels))
    restart_text = f", restart interval {restart_mcus} MCUs" if restart_mcus else ""
    return (data, f"{names[kind]} {width} x {height}{restart_text}, quantization table of 2s, {density:.0%} of the "
                  f"AC coefficients nonzero with magnitudes up to 60; DC first scan at Al 1, then for each component "
                  f"AC first scans at Al 4 and an AC refinement for each bit plane down to Al 0, in the bands "
                  f"{level_text}, and the DC refinement last. Every AC refinement table lists 40 symbols that no "
                  f"refinement codes ahead of the refinement symbols, whose codes are 10 to 14 bits long "
                  f"(seed {seed}). Written by model/gen_cases.py.", coefficients)


# Kind, number, seed and restart interval in MCUs
REFINE_EXIT_VARIANTS = [("gray", 1, 5101, 0), ("gray", 2, 5102, 5), ("420", 1, 5201, 0), ("420", 2, 5202, 2),
                        ("444", 1, 5401, 0), ("444", 2, 5402, 3)]


# AC table 2 holds its symbols from RAM word 126 and table 3 from word 167, so only these two
# tables take the upper half of the Huffman RAM's addresses.
def make_high_tables():
    width, height = 32, 16
    sampling = [(1, 1), (1, 1), (1, 1)]
    luma, chroma = quality_table(LUMA_TABLE, 80), quality_table(CHROMA_TABLE, 80)
    planes = colour_planes(photo_image(width, height, 23), sampling)
    coefficients = writer.coefficients_from_planes(planes, width, height, sampling, [luma, chroma, chroma])
    huffman = {0: (3, 2), 1: (2, 3), 2: (1, 3)}
    script = [
        ([0, 1, 2], 0, 0, 0, 0),
        ([0], 1, 63, 0, 1),
        ([1], 1, 63, 0, 0),
        ([2], 1, 63, 0, 0),
        ([0], 1, 63, 1, 0),
    ]
    stream = writer.ProgressiveWriter(width, height, sampling, coefficients)
    stream.soi()
    stream.dqt({0: luma, 1: chroma})
    stream.sof2([0, 1, 1])
    for components, ss, se, ah, al in script:
        stream.scan(components, ss, se, ah, al, tables={c: huffman[c] for c in components})
    stream.eoi()
    return (stream.data(), "4:4:4 32 x 16, Huffman tables 2 and 3: DC tables 3, 2 and 1, AC tables 2, 3 and 3 "
                           "(luma's refinement scan on AC table 2)", coefficients)


# Every AC coefficient is 2 or more, so the refinement scan is one EOB run after another with 63
# correction bits a block, which the decoder takes faster than the window fills.
def make_dense_refine():
    width, height = 64, 16
    rng = np.random.default_rng(6363)
    rows, columns = 2, 8
    coefficients = rng.integers(2, 8, (rows, columns, 64)) * rng.choice([-1, 1], (rows, columns, 64))
    coefficients[..., 0] = np.cumsum(rng.integers(-8, 9, rows * columns)).reshape(rows, columns)
    script = [
        ([0], 0, 0, 0, 0),
        ([0], 1, 63, 0, 1),
        ([0], 1, 63, 1, 0),
    ]
    table = [4] + [1] * 63
    data = stream_from_script(width, height, [(1, 1)], [coefficients], {0: table}, [0], script)
    return (data, "grey 64 x 16, every AC coefficient 2 to 7 in magnitude, so the Al 0 refinement scan carries "
                  "only correction bits, 63 a block", [coefficients])


# The AC scan is coded for the band 1 to 7 and its SOS then says 5. Block 0 alone has a coefficient
# past 5, so the run to it is the first symbol that leaves the band, and the rest of the scan
# stays in step.
def make_err_band():
    width, height = 32, 16
    rng = np.random.default_rng(505)
    rows, columns = 2, 4
    coefficients = np.zeros((rows, columns, 64), dtype=np.int64)
    coefficients[..., 0] = rng.integers(-20, 21, (rows, columns))
    coefficients[..., 1:5] = rng.integers(-6, 7, (rows, columns, 4))
    coefficients[0, 0, 7] = 3
    table = [4] + [2] * 63
    stream = writer.ProgressiveWriter(width, height, [(1, 1)], [coefficients])
    stream.soi()
    stream.dqt({0: table})
    stream.sof2([0])
    stream.scan([0], 0, 0, 0, 0)
    header = len(stream.output)
    stream.scan([0], 1, 7, 0, 0)
    sos = stream.output.index(b"\xff\xda", header)
    stream.output[sos + 8] = 5
    stream.eoi()
    return stream.data(), "grey 32 x 16, AC scan coded for the band 1 to 7 under an SOS band of 1 to 5; block 0 runs to 7"


def insert_bad_code(data):
    result = model.decode(data)
    position = result.scans[2].entropy_first
    return data[:position] + b"\xff\x00\xff\x00" + data[position:]


def truncate_scan(data):
    result = model.decode(data)
    scan = result.scans[1]
    # cut where a code ends on the byte boundary, so the decoder starves with no valid bits left
    for cut in range((scan.entropy_first + scan.entropy_last) // 2, scan.entropy_last):
        if data[cut - 1] == 0xFF:
            continue
        candidate = data[:cut] + b"\xff\xd9"
        truncated = model.decode(candidate, keep_dram=False)
        if truncated.error == model.TRUNCATED and truncated.error_bits_left == 0:
            return candidate
    raise SystemExit("err_truncated: no cut on a code boundary")


def move_frame_header(data):
    position = 2
    while True:
        length = data[position + 2] << 8 | data[position + 3]
        if data[position + 1] == 0xC2:
            frame = data[position:position + 2 + length]
            rest = data[:position] + data[position + 2 + length:]
            return rest[:-2] + frame + rest[-2:]
        position += 2 + length


# CHECKS

def component_planes(result):
    planes = []
    beat = 0
    for c in result.frame.components:
        plane = np.zeros((c.bh * 8, c.bw * 8), dtype=np.int64)
        for block in range(c.nblocks):
            bx, by = block % c.bw, block // c.bw
            for row in range(8):
                data = result.beats[beat][3]
                beat += 1
                plane[by * 8 + row, bx * 8:bx * 8 + 8] = [(data >> (8 * x)) & 0xFF for x in range(8)]
        planes.append(plane[:c.height, :c.width])
    return planes


def fancy_upsample(plane, width, height):
    """Triangle-filter 2x2 upsampling with the rounding of the libjpeg decoder that Pillow uses."""
    plane = np.asarray(plane, dtype=np.int64)
    above = np.vstack([plane[:1], plane[:-1]])
    below = np.vstack([plane[1:], plane[-1:]])
    rows = []
    for neighbour in (above, below):
        column_sum = plane * 3 + neighbour
        left = np.hstack([column_sum[:, :1], column_sum[:, :-1]])
        right = np.hstack([column_sum[:, 1:], column_sum[:, -1:]])
        even = (column_sum * 3 + left + 8) >> 4
        odd = (column_sum * 3 + right + 7) >> 4
        even[:, 0] = (column_sum[:, 0] * 4 + 8) >> 4
        odd[:, -1] = (column_sum[:, -1] * 4 + 7) >> 4
        rows.append(np.stack([even, odd], axis=-1).reshape(plane.shape[0], -1))
    upsampled = np.stack(rows, axis=1).reshape(-1, plane.shape[1] * 2)
    return upsampled[:height, :width]


def psnr(first, second):
    error = np.mean((np.asarray(first, dtype=np.float64) - np.asarray(second, dtype=np.float64)) ** 2)
    return float("inf") if error == 0 else 10 * np.log10(255.0 ** 2 / error)


def float_planes(result):
    """Planes from the model's own coefficients through a double-precision IDCT."""
    planes = []
    for c, blocks in zip(result.frame.components, result.coefficients):
        table = result.quantization[c.index]
        plane = np.zeros((c.bh * 8, c.bw * 8))
        for block, values in enumerate(blocks):
            natural = np.zeros(64)
            for k in range(64):
                natural[model.ZIGZAG[k]] = values[k] * table[k]
            samples = writer.DCT_BASIS.T @ natural.reshape(8, 8) @ writer.DCT_BASIS
            bx, by = block % c.bw, block // c.bw
            plane[by * 8:by * 8 + 8, bx * 8:bx * 8 + 8] = np.clip(np.floor(samples + 128.5), 0, 255)
        planes.append(plane[:c.height, :c.width])
    return planes


def complete_components(result):
    """Components whose every coefficient was decoded to bit plane 0 (the only ones a reference decoder matches)."""
    complete = []
    for c in result.frame.components:
        ac_done = all(width == 10 for width in result.store_widths[c.index][1:])
        dc_done = result.dc_al[c.index] == 0
        complete.append(ac_done and dc_done)
    return complete


def check_case(name, data, result, writer_coefficients):
    notes = []
    model_planes = component_planes(result)

    # float IDCT of the model's coefficients
    for index, (plane, reference) in enumerate(zip(model_planes, float_planes(result))):
        figure = psnr(plane, reference)
        notes.append(f"c{index} float {figure:.1f} dB")
        if figure < 40:
            raise SystemExit(f"{name}: component {index} is {figure:.1f} dB from the float IDCT")

    # writer coefficients
    if writer_coefficients is not None:
        for c, blocks in zip(result.frame.components, result.coefficients):
            grid = writer_coefficients[c.index]
            complete = complete_components(result)[c.index]
            for block, values in enumerate(blocks):
                expected = [int(v) for v in grid[block // c.bw, block % c.bw]]
                if not complete:
                    expected = reduce_to_store(expected, result, c.index)
                if values != expected:
                    raise SystemExit(f"{name}: component {c.index} block {block} coefficients differ from the writer")
        notes.append("coefficients equal")

    # reference decoder
    image = Image.open(io.BytesIO(data))
    if image.mode != "L":
        image.draft("YCbCr", image.size)
    decoded = np.asarray(image).astype(np.int64)
    if decoded.ndim == 2:
        decoded = decoded[..., None]
    for index, (plane, complete) in enumerate(zip(model_planes, complete_components(result))):
        if not complete:
            continue
        reference = decoded[..., index]
        if reference.shape != plane.shape:
            plane = fancy_upsample(plane, reference.shape[1], reference.shape[0])
        figure = psnr(plane, reference)
        peak = int(np.abs(plane - reference).max())
        notes.append(f"c{index} Pillow {figure:.1f} dB peak {peak}")
        if figure < 40:
            raise SystemExit(f"{name}: component {index} is {figure:.1f} dB from Pillow")
    return notes


def reduce_to_store(values, result, component):
    """Writer coefficients as far as the scans decoded them."""
    widths = result.store_widths[component]
    reduced = [0] * 64
    for k in range(1, 64):
        if widths[k]:
            al = 10 - widths[k]
            magnitude = abs(values[k]) >> al << al
            reduced[k] = -magnitude if values[k] < 0 else magnitude
    al = result.dc_al[component]
    reduced[0] = values[0] >> al << al
    return reduced


def decode_for_check(data):
    decoder = model.Decoder(data, keep_dram=False)
    result = decoder.run()
    if not result.error:
        result.store_widths = [list(w) for w in decoder.store.widths]
        result.dc_al = [min((s.al for s in result.scans if s.is_dc and c in s.components), default=None)
                        for c in range(len(result.frame.components))]
    return result


# OUTPUT

def write_case(directory, name, data, description, error=0, symbol_scan=None, refine_scan=None,
               writer_coefficients=None, pool_case=False):
    result = decode_for_check(data)
    if result.error != (0 if pool_case else error):
        raise SystemExit(f"{name}: model gives error {result.error} ({result.error_text}), expected {error}")
    if pool_case:
        for pool_count in (result.pages_needed - 1, result.layout_pages - 1):
            short = model.decode(data, pool_count=pool_count, keep_dram=False)
            if short.error != error:
                raise SystemExit(f"{name}: a pool of {pool_count} pages gives error {short.error}, expected {error}")

    notes = check_case(name, data, result, writer_coefficients) if not error else [result.error_text]
    if pool_case:
        notes = [f"pools of {result.pages_needed - 1} and {result.layout_pages - 1} pages give POOL_EXHAUSTED"]
    words = model.stream_words(data)

    meta = [len(words), len(result.beats), error, result.pages_needed]
    for index in (symbol_scan, refine_scan):
        if index is None:
            meta += [NOT_APPLICABLE] * 3
            continue
        scan = result.scans[index - 1]
        meta += [scan.entropy_first // 4, scan.entropy_last // 4]
        meta.append(scan.symbols if index == symbol_scan else scan.blocks)
    meta += [result.blocks_output, len(result.scans), len(result.spills)]
    if pool_case:
        meta[1] = 0
        meta[10] = 0
        meta[11] = NOT_APPLICABLE

    base = os.path.join(directory, name)
    with open(base + ".jpg", "wb") as handle:
        handle.write(data)
    with open(base + ".in.hex", "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in words)
    with open(base + ".px.hex", "w") as handle:
        if not pool_case:
            handle.writelines(model.beat_line(beat) + "\n" for beat in result.beats)
    with open(base + ".meta.hex", "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in meta)
    with open(base + ".txt", "w") as handle:
        handle.write(description + "\n")

    blocks = sum(c.nblocks for c in result.frame.components) if result.frame else 0
    return [name, blocks, len(result.scans), meta[0], meta[1], meta[3], meta[12], error, "; ".join(notes)]


def main():
    parser = argparse.ArgumentParser(
        formatter_class=argparse.RawDescriptionHelpFormatter,
        description="Write the decoder test cases (NAME.jpg, .in.hex, .px.hex, .meta.hex, .txt).\n\n"
                    "  python3 model/gen_cases.py              rewrite tests/cases/ (make cases)\n"
                    "  python3 model/gen_cases.py --only spill write one case\n"
                    "  python3 model/jpegdec_model.py tests/cases/spill.jpg --px out.hex --trace out.txt\n\n"
                    "Every case is decoded by the model and checked before it is written: exact coefficients\n"
                    "against the writer, 40 dB against a float IDCT of the model's coefficients, and the planes\n"
                    "of fully decoded components against Pillow. The two stock files come from the installed\n"
                    "Pillow, so a different libjpeg build can change their bytes.",
    )
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                      "cases"))
    parser.add_argument("--only", action="append", help="case name (repeatable)")
    arguments = parser.parse_args()

    directory = os.path.normpath(arguments.out)
    os.makedirs(directory, exist_ok=True)
    wanted = set(arguments.only or [])

    def selected(name):
        return not wanted or name in wanted

    rows = []

    # STOCK FILES
    if selected("wide420"):
        rows.append(write_case(directory, "wide420", *make_wide420()))
    if selected("wide444"):
        rows.append(write_case(directory, "wide444", *make_wide444()))
    if selected("dc_evict"):
        rows.append(write_case(directory, "dc_evict", *make_dc_evict()))

    # WRITER FILES
    tenscan, text, coefficients = make_gray_tenscan()
    if selected("gray_tenscan"):
        rows.append(write_case(directory, "gray_tenscan", tenscan, text, writer_coefficients=coefficients))
    if selected("dc_al"):
        data, text, coefficients = make_dc_al()
        rows.append(write_case(directory, "dc_al", data, text, writer_coefficients=coefficients))
    if selected("eobrun_restart"):
        data, text, coefficients = make_eobrun_restart()
        rows.append(write_case(directory, "eobrun_restart", data, text, writer_coefficients=coefficients))
    spill, text, coefficients = make_spill()
    if selected("spill"):
        rows.append(write_case(directory, "spill", spill, text, writer_coefficients=coefficients))
    if selected("dqt_redef"):
        data, text, coefficients = make_dqt_redef()
        rows.append(write_case(directory, "dqt_redef", data, text, writer_coefficients=coefficients))
    chroma, text, coefficients = make_chroma_no_ac()
    if selected("chroma_no_ac"):
        rows.append(write_case(directory, "chroma_no_ac", chroma, text, writer_coefficients=coefficients))
    if selected("late_dc"):
        data, text, coefficients = make_late_dc()
        rows.append(write_case(directory, "late_dc", data, text, writer_coefficients=coefficients))
    if selected("high_tables"):
        data, text, coefficients = make_high_tables()
        rows.append(write_case(directory, "high_tables", data, text, writer_coefficients=coefficients))
    if selected("dense_refine"):
        data, text, coefficients = make_dense_refine()
        rows.append(write_case(directory, "dense_refine", data, text, writer_coefficients=coefficients))
    if selected("workload"):
        data, text, coefficients = make_workload()
        rows.append(write_case(directory, "workload", data, text, symbol_scan=2, refine_scan=3,
                               writer_coefficients=coefficients))
    if selected("dc_refine_last"):
        data, text, coefficients = make_dc_refine_last()
        rows.append(write_case(directory, "dc_refine_last", data, text, writer_coefficients=coefficients))
    for kind, number, seed in DC_REFINE_VARIANTS:
        name = f"dc_refine_last_{kind}_{number}"
        if selected(name):
            data, text, coefficients = make_dc_refine_variant(kind, seed)
            rows.append(write_case(directory, name, data, text, writer_coefficients=coefficients))
    for kind, number, seed, restart_mcus in REFINE_EXIT_VARIANTS:
        name = f"refine_exit_code_{kind}_{number}"
        if selected(name):
            data, text, coefficients = make_refine_exit_variant(kind, seed, restart_mcus)
            rows.append(write_case(directory, name, data, text, writer_coefficients=coefficients))

    # CORRUPT STREAMS
    if selected("err_huffman"):
        rows.append(write_case(directory, "err_huffman", insert_bad_code(tenscan),
                               "gray_tenscan with 16 one bits at the start of scan 3 (no code of the table matches)",
                               error=model.BAD_HUFFMAN))
    if selected("err_truncated"):
        rows.append(write_case(directory, "err_truncated", truncate_scan(chroma),
                               "chroma_no_ac cut in the middle of scan 2 and closed with EOI",
                               error=model.TRUNCATED))
    if selected("err_marker"):
        rows.append(write_case(directory, "err_marker", move_frame_header(tenscan),
                               "gray_tenscan with its SOF2 segment moved before EOI, so SOS comes before SOF",
                               error=model.BAD_MARKER))
    if selected("err_band"):
        data, text = make_err_band()
        rows.append(write_case(directory, "err_band", data, text, error=model.BAD_HUFFMAN))
    if selected("err_pool"):
        rows.append(write_case(directory, "err_pool", spill,
                               "the spill stream: set POOL_COUNT below meta[3]; meta[12] is the spill count of a "
                               "complete decode, so meta[3] - meta[12] pages hold the layout; scans completed "
                               "before the error depend on POOL_COUNT",
                               error=model.POOL_EXHAUSTED, pool_case=True))

    print(f"{'case':16} {'blocks':>6} {'scans':>5} {'words':>6} {'beats':>6} {'pages':>5} {'spills':>6} {'error':>5}")
    for row in rows:
        print(f"{row[0]:16} {row[1]:6d} {row[2]:5d} {row[3]:6d} {row[4]:6d} {row[5]:5d} {row[6]:6d} {row[7]:5d}"
              f"  {row[8]}")


if __name__ == "__main__":
    main()
