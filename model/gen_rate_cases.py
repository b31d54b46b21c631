#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jpeg_writer as writer  # noqa: E402
import jpegdec_model as model  # noqa: E402

NOT_APPLICABLE = 0xFFFFFFFF
RECORD_WORD_LIMIT = 8

# The 162 symbols of a baseline AC table: EOB, ZRL and every run and size up to size 10.
AC_SYMBOLS = [0x00, 0xF0] + [run << 4 | size for run in range(16) for size in range(1, 11)]


def flat_table(length):
    """AC table holding all of AC_SYMBOLS, every code the same length."""
    counts = [0] * 16
    counts[length - 1] = len(AC_SYMBOLS)
    return counts, list(AC_SYMBOLS)


def signed(rng, magnitudes):
    return magnitudes * rng.choice([-1, 1], len(magnitudes))


def dc_walk(rng, rows, columns, step):
    return np.cumsum(rng.integers(-step, step + 1, rows * columns)).reshape(rows, columns)


def colour_image(width, height, seed, noise):
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:width]
    red = 128 + 100 * np.sin(x / 19.0 + 0.5)
    green = 128 + 90 * np.cos(y / 7.0 + x / 41.0)
    blue = 128 + 80 * np.sin((x - y) / 13.0)
    image = np.stack([red, green, blue], axis=-1)
    image += rng.normal(0, noise, image.shape)
    return np.clip(image, 0, 255)


def drawn(rng, bounds):
    """Draws only when the bounds differ, so that a case of fixed count keeps its random sequence."""
    least, most = bounds
    return least if least == most else int(rng.integers(least, most + 1))


def span(bounds):
    least, most = bounds
    return f"{least}" if least == most else f"{least} to {most}"


def spill_text(spills, blocks):
    groups = -(-blocks // model.GROUP_BLOCKS)
    if spills == 0:
        return "no group spilled"
    return "every group spilled" if spills == groups else f"{spills} of {groups} groups spilled"


def progressive_stream(width, height, sampling, coefficients, tables, table_numbers, script, huffman=None):
    stream = writer.ProgressiveWriter(width, height, sampling, coefficients)
    stream.soi()
    stream.dqt(tables)
    stream.sof2(table_numbers)
    for components, ss, se, ah, al in script:
        custom = huffman if ss > 0 and ah == 0 else None
        stream.scan(components, ss, se, ah, al, huffman=custom)
    stream.eoi()
    return stream.data()


# SYMBOL RATE
# Every AC coefficient has size 10, so each symbol carries 10 extra bits after its code.
def make_symbol(code_length):
    width, height = 64, 32
    rng = np.random.default_rng(1000 + code_length)
    rows, columns = 4, 8
    coefficients = np.zeros((rows, columns, 64), dtype=np.int64)
    for by in range(rows):
        for bx in range(columns):
            coefficients[by, bx, 1:] = signed(rng, rng.integers(512, 1024, 63))
    coefficients[..., 0] = dc_walk(rng, rows, columns, 40)
    script = [
        ([0], 0, 0, 0, 0),
        ([0], 1, 63, 0, 0),
    ]
    data = progressive_stream(width, height, [(1, 1)], [coefficients], {0: [8] + [1] * 63}, [0], script,
                              huffman={(1, 0): flat_table(code_length)})
    text = (f"grey 64 x 32, scan 2 is a dense AC first scan at Al 0 (63 coefficients of size 10 a block) "
            f"coded with an AC table of 162 codes all {code_length} bits long")
    return data, text, [coefficients], {"symbol_scan": 2}


# REFINEMENT RATE
# Band 1 to 5 of every block holds three coefficients of 2 or more, which get correction bits, and
# one of magnitude 1, which the refinement adds. Every block also carries 36 coefficients past 5, so
# every record is 8 words long. A group of 32 such records and its header takes 257 words, so all four
# groups spill in scan 2, and the refinement reads and writes two pages for each.
def make_refine8():
    width, height = 128, 64
    band_count = 36
    rng = np.random.default_rng(2036)
    rows, columns = 8, 16
    coefficients = np.zeros((rows, columns, 64), dtype=np.int64)
    for by in range(rows):
        for bx in range(columns):
            block = coefficients[by, bx]
            low = rng.permutation(np.arange(1, 6))
            block[low[:3]] = signed(rng, rng.integers(2, 16, 3))
            block[low[3]] = rng.choice([-1, 1])
            positions = rng.choice(np.arange(6, 64), band_count, replace=False)
            block[positions] = signed(rng, rng.integers(1, 200, band_count))
    coefficients[..., 0] = dc_walk(rng, rows, columns, 20)
    script = [
        ([0], 0, 0, 0, 0),
        ([0], 6, 63, 0, 0),
        ([0], 1, 5, 0, 1),
        ([0], 1, 5, 1, 0),
    ]
    data = progressive_stream(width, height, [(1, 1)], [coefficients], {0: [4] + [2] * 63}, [0], script)
    text = (f"grey 128 x 64, scan 4 refines band 1 to 5 (one new coefficient and three correction bits a block) "
            f"over 8-word records of {band_count + 4} coefficients, every group spilled")
    return data, text, [coefficients], {"refine_scan": 4, "spills": 4}


# About 38 coefficients of 2 or more a block, refined at Al 0 with up to two new ones of magnitude 1,
# so records grow from 7 words to 8. The last block of each group stays at 7 words, so that no group
# spills and the figure is the record path's alone.
def make_refine_dense():
    width, height = 128, 64
    rng = np.random.default_rng(2100)
    rows, columns = 8, 16
    coefficients = np.zeros((rows, columns, 64), dtype=np.int64)
    for by in range(rows):
        for bx in range(columns):
            if (by * columns + bx) % model.GROUP_BLOCKS == model.GROUP_BLOCKS - 1:
                large, small = 32, 2
            else:
                large = int(rng.integers(36, 39))
                small = int(rng.integers(0, 41 - large))
            positions = rng.choice(np.arange(1, 64), large + small, replace=False)
            magnitudes = np.concatenate([rng.integers(2, 120, large), np.ones(small, dtype=np.int64)])
            coefficients[by, bx, positions] = signed(rng, magnitudes)
    coefficients[..., 0] = dc_walk(rng, rows, columns, 20)
    script = [
        ([0], 0, 0, 0, 0),
        ([0], 1, 63, 0, 1),
        ([0], 1, 63, 1, 0),
    ]
    data = progressive_stream(width, height, [(1, 1)], [coefficients], {0: [4] + [2] * 63}, [0], script)
    text = ("grey 128 x 64, scan 3 is a dense AC refinement at Al 0 after an Al 1 first scan of 36 to 38 "
            "coefficients a block")
    return data, text, [coefficients], {"refine_scan": 3, "spills": 0}


# Every block carries 20 coefficients past 5 at Al 0, so records are 5 or 6 words long, while band
# 1 to 5 at Al 1 holds few, so the refinement codes one new coefficient and a few correction bits a
# block in about 6 bits. No group spills.
# The long cases carry 34 coefficients past 5 instead, or 28 to 34 drawn for each block in the 256 x 256
# ones, so that records are mostly 7 and 8 words long and the record path has at most one spare cycle a
# block. At exactly 34 every record grows to 8 words, and 32 of them with the header take 257 words, so
# every group of the 128 x 64 cases spills whatever the seed. The 256 x 256 seeds used do not spill.
def make_refine_sparse(seed=2150, band_counts=(20, 20), width=128, height=64, words="5 and 6 words",
                       spills=0):
    rng = np.random.default_rng(seed)
    rows, columns = height // 8, width // 8
    coefficients = np.zeros((rows, columns, 64), dtype=np.int64)
    for by in range(rows):
        for bx in range(columns):
            block = coefficients[by, bx]
            band_count = drawn(rng, band_counts)
            positions = rng.choice(np.arange(6, 64), band_count, replace=False)
            block[positions] = signed(rng, rng.integers(1, 301, band_count))
            new = int(rng.integers(1, 6))
            for k in range(1, 6):
                if k != new and rng.random() < 0.3:
                    block[k] = signed(rng, rng.integers(2, 10, 1))[0]
            block[new] = rng.choice([-1, 1])
    coefficients[..., 0] = dc_walk(rng, rows, columns, 20)
    script = [
        ([0], 0, 0, 0, 0),
        ([0], 6, 63, 0, 0),
        ([0], 1, 5, 0, 1),
        ([0], 1, 5, 1, 0),
    ]
    data = progressive_stream(width, height, [(1, 1)], [coefficients], {0: [1] * 64}, [0], script)
    text = (f"grey {width} x {height}, scan 4 refines band 1 to 5 (one new coefficient and up to four correction "
            f"bits a block) over records of {words} holding {span(band_counts)} coefficients past 5, "
            f"{spill_text(spills, rows * columns)}")
    return data, text, [coefficients], {"refine_scan": 4, "spills": spills}


# Every position of 1 to 63 is taken with probability 0.65 in order until 38 are, all of 2 or more,
# so the refinement at Al 0 adds a correction bit to each and no new coefficient, and most records
# grow from 7 words to 8. Blocks of 34 or fewer stay at 7 words, and each seed used leaves at least
# one in every group, so that no group spills. Seeds 2204 and 2206 spill and are skipped.
# The 256 x 256 cases draw the limit from 30 to 38 for each block, so that records average about 7.4
# words after the refinement over a long scan. Their seeds do not spill.
def make_refine_wide(seed=2203, limits=(38, 38), width=128, height=64, words="6 and 7 words grown to 7 and 8"):
    rng = np.random.default_rng(seed)
    rows, columns = height // 8, width // 8
    coefficients = np.zeros((rows, columns, 64), dtype=np.int64)
    for by in range(rows):
        for bx in range(columns):
            block = coefficients[by, bx]
            limit = drawn(rng, limits)
            placed = 0
            for k in range(1, 64):
                if placed < limit and rng.random() < 0.65:
                    block[k] = signed(rng, rng.integers(2, 301, 1))[0]
                    placed += 1
    coefficients[..., 0] = dc_walk(rng, rows, columns, 20)
    script = [
        ([0], 0, 0, 0, 0),
        ([0], 1, 63, 0, 1),
        ([0], 1, 63, 1, 0),
    ]
    data = progressive_stream(width, height, [(1, 1)], [coefficients], {0: [1] * 64}, [0], script)
    text = (f"grey {width} x {height}, scan 3 refines band 1 to 63 at Al 0 after an Al 1 first scan of up to "
            f"{span(limits)} coefficients a block, a correction bit for each, over records of {words}, no group spilled")
    return data, text, [coefficients], {"refine_scan": 3, "spills": 0}


# FINAL PASS RATE
# Coarse AC tables leave short records, and with short records the final pass waits longest at the
# start of components 1 and 2. Finely quantized images and grey ones run at 32 cycles a block.
def make_final444(seed=444, noise=8, luma_step=20, chroma_step=40, width=96, height=64):
    sampling = [(1, 1), (1, 1), (1, 1)]
    planes = writer.rgb_to_ycbcr(colour_image(width, height, seed, noise))
    luma = [16] + [luma_step] * 63
    chroma = [16] + [chroma_step] * 63
    coefficients = writer.coefficients_from_planes(planes, width, height, sampling, [luma, chroma, chroma])
    script = [
        ([0, 1, 2], 0, 0, 0, 0),
        ([0], 1, 63, 0, 0),
        ([1], 1, 63, 0, 0),
        ([2], 1, 63, 0, 0),
    ]
    data = progressive_stream(width, height, sampling, coefficients, {0: luma, 1: chroma}, [0, 1, 1], script)
    return (data, f"4:4:4 colour {width} x {height} with sparse AC, one DC scan and one AC scan a component",
            coefficients, {})


# CHECKS

def refine_record_words(decoder, result, scan_index):
    """Longest record that the scan reads and writes."""
    scan = result.scans[scan_index - 1]
    component = scan.components[0]
    store = decoder.store
    read = max(model.record_length(block.map, scan.width_old) for block in scan.ac_blocks)
    written = 0
    for group in range(store.groups[component]):
        records = store.read_group(component, group, store.widths[component])
        written = max(written, max(len(record) for record in records))
    return read, written


def check(name, decoder, result, coefficients, scans):
    if result.error or result.stream_ended:
        raise SystemExit(f"{name}: model stops with {result.error_text or result.stream_ended}")
    for c, blocks in zip(result.frame.components, result.coefficients):
        grid = coefficients[c.index]
        for block, values in enumerate(blocks):
            if values != [int(v) for v in grid[block // c.bw, block % c.bw]]:
                raise SystemExit(f"{name}: component {c.index} block {block} differs from the writer")
    notes = ["coefficients equal"]

    if "symbol_scan" in scans:
        scan = result.scans[scans["symbol_scan"] - 1]
        notes.append(f"{scan.symbols} symbols in {scan.entropy_last - scan.entropy_first + 1} bytes")
    if len(result.spills) != scans.get("spills", len(result.spills)):
        raise SystemExit(f"{name}: {len(result.spills)} groups spill, expected {scans['spills']}")
    if "refine_scan" in scans:
        read, written = refine_record_words(decoder, result, scans["refine_scan"])
        if max(read, written) > RECORD_WORD_LIMIT:
            raise SystemExit(f"{name}: records of {read} words read and {written} written, over {RECORD_WORD_LIMIT}")
        notes.append(f"records up to {read} words read, {written} written")
    return notes


# OUTPUT

def write_case(directory, name, data, description, coefficients, scans):
    decoder = model.Decoder(data, keep_dram=False)
    result = decoder.run()
    notes = check(name, decoder, result, coefficients, scans)
    words = model.stream_words(data)

    meta = [len(words), len(result.beats), 0, result.pages_needed]
    for key in ("symbol_scan", "refine_scan"):
        if key not in scans:
            meta += [NOT_APPLICABLE] * 3
            continue
        scan = result.scans[scans[key] - 1]
        meta += [scan.entropy_first // 4, scan.entropy_last // 4]
        meta.append(scan.symbols if key == "symbol_scan" else scan.blocks)
    meta += [result.blocks_output, len(result.scans), len(result.spills)]

    base = os.path.join(directory, name)
    with open(base + ".jpg", "wb") as handle:
        handle.write(data)
    with open(base + ".in.hex", "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in words)
    with open(base + ".px.hex", "w") as handle:
        handle.writelines(model.beat_line(beat) + "\n" for beat in result.beats)
    with open(base + ".meta.hex", "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in meta)
    with open(base + ".txt", "w") as handle:
        handle.write(f"{description}. Written by model/gen_rate_cases.py.\n")
    return [name, result.blocks_output, len(result.scans), meta[0], meta[1], "; ".join(notes)]


CASES = {
    "rate_symbol16": lambda: make_symbol(16),
    "rate_symbol14": lambda: make_symbol(14),
    "rate_refine8": make_refine8,
    "rate_refine_dense": make_refine_dense,
    "rate_refine_sparse": make_refine_sparse,
    "rate_refine_sparse_2": lambda: make_refine_sparse(2151),
    "rate_refine_sparse_3": lambda: make_refine_sparse(2152),
    "rate_refine_sparse_4": lambda: make_refine_sparse(2153),
    "rate_refine_wide": make_refine_wide,
    "rate_refine_wide_2": lambda: make_refine_wide(2205),
    "rate_refine_wide_3": lambda: make_refine_wide(2207),
    "rate_refine_wide_4": lambda: make_refine_wide(2208),
    "rate_refine_long": lambda: make_refine_sparse(2250, (34, 34), words="7 and 8 words grown to 8", spills=4),
    "rate_refine_long_2": lambda: make_refine_sparse(2251, (34, 34), words="7 and 8 words grown to 8", spills=4),
    "rate_refine_long_3": lambda: make_refine_sparse(2252, (34, 34), words="7 and 8 words grown to 8", spills=4),
    "rate_refine_long_4": lambda: make_refine_sparse(2253, (34, 34), words="7 and 8 words grown to 8", spills=4),
    "rate_refine_long_large": lambda: make_refine_sparse(2260, (28, 34), 256, 256, words="6, 7 and 8 words"),
    "rate_refine_long_large_2": lambda: make_refine_sparse(2261, (28, 34), 256, 256, words="6, 7 and 8 words"),
    "rate_refine_wide_large": lambda: make_refine_wide(2310, (30, 38), 256, 256,
                                                       words="6 and 7 words grown to 6, 7 and 8"),
    "rate_refine_wide_large_2": lambda: make_refine_wide(2311, (30, 38), 256, 256,
                                                         words="6 and 7 words grown to 6, 7 and 8"),
    "rate_final444": make_final444,
    # 41 x 25 blocks a component, so each component's last group and its second DC page hold one block
    "rate_final444_tail": lambda: make_final444(seed=7, luma_step=40, chroma_step=40, width=328, height=200),
    # 48 x 32 blocks a component, so each component's second DC page holds half the words of its first
    "rate_final444_half": lambda: make_final444(seed=9, luma_step=26, chroma_step=26, width=384, height=256),
}


def main():
    parser = argparse.ArgumentParser(description="Write the throughput cases (rate_*) into tests/cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                      "cases"))
    parser.add_argument("--only", action="append", choices=sorted(CASES), help="case name (repeatable)")
    arguments = parser.parse_args()

    directory = os.path.normpath(arguments.out)
    os.makedirs(directory, exist_ok=True)
    rows = []
    for name, make in CASES.items():
        if arguments.only and name not in arguments.only:
            continue
        rows.append(write_case(directory, name, *make()))

    print(f"{'case':24} {'blocks':>6} {'scans':>5} {'words':>6} {'beats':>6}")
    for name, blocks, scans, words, beats, notes in rows:
        print(f"{name:24} {blocks:6d} {scans:5d} {words:6d} {beats:6d}  {notes}")


if __name__ == "__main__":
    main()
