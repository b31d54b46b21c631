#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jpeg_writer as writer  # noqa: E402
import jpegdec_model as model  # noqa: E402

NOT_APPLICABLE = 0xFFFFFFFF
FLAT_TABLE = [1] * 64
AC_TABLE = (1, 0)


# STREAMS

def script_stream(width, height, sampling, coefficients, tables, table_numbers, script, between=None):
    stream = writer.ProgressiveWriter(width, height, sampling, coefficients)
    stream.soi()
    stream.dqt(tables)
    stream.sof2(table_numbers)
    for index, (components, ss, se, ah, al) in enumerate(script):
        if between and index in between:
            between[index](stream)
        stream.scan(components, ss, se, ah, al)
    stream.eoi()
    return stream.data()


def coded_scan(stream, component, ss, se, ah, al, items):
    """AC scan of one component from explicit items, so that symbols no encoder would choose can be placed."""
    frequencies = {}
    for item in items:
        if item[0] == "symbol":
            frequencies.setdefault(item[1], 0)
            frequencies[item[1]] += 1
    table = writer.optimal_table(frequencies)
    stream.dht({AC_TABLE: table})
    stream.marker(0xDA, bytes([1, component + 1, AC_TABLE[1], ss, se, ah << 4 | al]))
    codes = writer.code_table(*table)
    bits = writer.BitWriter()
    for item in items:
        if item[0] == "symbol":
            bits.put(*codes[item[1]])
        else:
            bits.put(item[1], item[2])
    bits.flush()
    stream.output += bits.output


def eob_run(items, length):
    size = length.bit_length() - 1
    items.append(("symbol", size << 4))
    if size:
        items.append(("bits", length - (1 << size), size))


def sparse_blocks(rng, rows, columns, density, largest):
    blocks = np.zeros((rows, columns, 64), dtype=np.int64)
    chosen = rng.random((rows, columns, 63)) < density
    magnitudes = np.minimum(rng.geometric(min(1.0, 4 / largest), (rows, columns, 63)), largest)
    signs = rng.choice([-1, 1], (rows, columns, 63))
    blocks[..., 1:] = np.where(chosen, magnitudes * signs, 0)
    blocks[..., 0] = np.cumsum(rng.integers(-40, 41, rows * columns)).reshape(rows, columns)
    return blocks


def random_frame(rng, width, height, sampling, density, largest):
    return [sparse_blocks(rng, rows, columns, density, largest)
            for rows, columns in writer.component_grids(width, height, sampling)]


def flat_frame(width, height, sampling, dc, ac):
    frame = []
    for rows, columns in writer.component_grids(width, height, sampling):
        blocks = np.full((rows, columns, 64), ac, dtype=np.int64)
        blocks[..., 0] = dc
        frame.append(blocks)
    return frame


# WIDTHS PER COMPONENT

def make_al_split():
    sampling = [(1, 1)] * 3
    script = [([0, 1, 2], 0, 0, 0, 0), ([0], 1, 63, 0, 0), ([1], 1, 63, 0, 1), ([2], 1, 63, 0, 0)]
    data = script_stream(8, 8, sampling, flat_frame(8, 8, sampling, 16, 300), {0: FLAT_TABLE}, [0, 0, 0], script)
    return data, "4:4:4 8 x 8, quantizer 1, DC 16 and every AC coefficient 300; AC scans at Al 0, 1 and 0"


def make_al_high():
    sampling = [(1, 1)] * 3
    script = [([0, 1, 2], 0, 0, 0, 0), ([0], 1, 63, 0, 2), ([1], 1, 63, 0, 0), ([2], 1, 63, 0, 0)]
    data = script_stream(8, 8, sampling, flat_frame(8, 8, sampling, 16, 300), {0: FLAT_TABLE}, [0, 0, 0], script)
    return data, "4:4:4 8 x 8, quantizer 1, DC 16 and every AC coefficient 300; AC scans at Al 2, 0 and 0"


def make_al_mixed_444():
    rng = np.random.default_rng(1444)
    sampling = [(1, 1)] * 3
    frame = random_frame(rng, 24, 16, sampling, 0.5, 1000)
    script = [
        ([0, 1, 2], 0, 0, 0, 1),
        ([0], 1, 63, 0, 2),
        ([1], 1, 63, 0, 0),
        ([2], 1, 9, 0, 1),
        ([2], 10, 63, 0, 3),
        ([0], 1, 63, 2, 1),
        ([0, 1, 2], 0, 0, 1, 0),
    ]
    data = script_stream(24, 16, sampling, frame, {0: [2] * 64, 1: [1] * 64}, [0, 1, 1], script)
    return data, "4:4:4 24 x 16, random coefficients; luma ends at Al 1, Cb at Al 0, Cr at Al 1 and 3 by band"


def make_al_mixed_420():
    rng = np.random.default_rng(2420)
    sampling = [(2, 2), (1, 1), (1, 1)]
    frame = random_frame(rng, 32, 16, sampling, 0.4, 1000)
    script = [
        ([0, 1, 2], 0, 0, 0, 0),
        ([1], 1, 63, 0, 2),
        ([0], 1, 5, 0, 1),
        ([2], 1, 63, 0, 0),
        ([0], 6, 63, 0, 0),
        ([1], 1, 63, 2, 1),
    ]
    data = script_stream(32, 16, sampling, frame, {0: FLAT_TABLE}, [0, 0, 0], script)
    return data, "4:2:0 32 x 16, random coefficients; luma at Al 1 and 0 by band, Cb refined to Al 1, Cr at Al 0"


# SLOW PAGE-IN

def make_late_page_in():
    sampling = [(1, 1)] * 3
    script = [([0, 1, 2], 0, 0, 0, 0), ([0], 1, 63, 0, 0)]
    data = script_stream(8, 8, sampling, flat_frame(8, 8, sampling, 16, 300), {0: FLAT_TABLE}, [0, 0, 0], script)
    return data, "4:4:4 8 x 8, every AC coefficient 300, one AC scan of luma (a 12-word record), none for chroma"


def make_late_page_in_wide():
    rng = np.random.default_rng(3013)
    sampling = [(1, 1)] * 3
    frame = random_frame(rng, 30, 13, sampling, 0.8, 1000)
    script = [([0, 1, 2], 0, 0, 0, 0), ([0], 1, 63, 0, 1), ([0], 1, 63, 1, 0)]
    data = script_stream(30, 13, sampling, frame, {0: FLAT_TABLE}, [0, 0, 0], script)
    return data, "4:4:4 30 x 13, dense luma records of 9 to 12 words, AC scans for luma only"


# COMPONENTS WITHOUT AC SCANS

def make_chroma_gap_444():
    rng = np.random.default_rng(4256)
    sampling = [(1, 1)] * 3
    frame = random_frame(rng, 128, 56, sampling, 0.05, 60)
    script = [([0, 1, 2], 0, 0, 0, 0), ([0], 1, 63, 0, 0), ([2], 1, 63, 0, 0)]
    data = script_stream(128, 56, sampling, frame, {0: [4] * 64}, [0, 0, 0], script)
    return data, "4:4:4 128 x 56 (four groups a component), AC scans for Y and Cr, none for Cb"


def make_chroma_gap_420():
    rng = np.random.default_rng(4136)
    sampling = [(2, 2), (1, 1), (1, 1)]
    frame = random_frame(rng, 162, 142, sampling, 0.05, 60)
    script = [([0, 1, 2], 0, 0, 0, 0), ([0], 1, 63, 0, 0), ([2], 1, 63, 0, 0)]
    data = script_stream(162, 142, sampling, frame, {0: [4] * 64}, [0, 0, 0], script)
    return data, "4:2:0 162 x 142 (99 chroma blocks, four groups), AC scans for Y and Cr, none for Cb"


# STREAM BOUNDARIES

def padded_to(data, remainder):
    """Stream with a COM segment after SOI, so that its length leaves this remainder modulo 4."""
    text = b"x" * ((remainder - len(data) - 4) % 4 + 4)
    return data[:2] + b"\xff\xfe" + (len(text) + 2).to_bytes(2, "big") + text + data[2:]


def make_stream_first():
    rng = np.random.default_rng(3423)
    frame = random_frame(rng, 34, 23, [(1, 1)], 0.0, 1)
    data = script_stream(34, 23, [(1, 1)], frame, {0: [4] * 64}, [0], [([0], 0, 0, 0, 0)])
    return padded_to(data, 2), "grey 34 x 23, one DC scan; EOI in bytes 0 and 1 of the last word"


def make_stream_second():
    rng = np.random.default_rng(1616)
    frame = random_frame(rng, 16, 16, [(1, 1)], 0.3, 200)
    script = [([0], 0, 0, 0, 0), ([0], 1, 63, 0, 0)]
    data = script_stream(16, 16, [(1, 1)], frame, {0: [2] * 64}, [0], script)
    return padded_to(data, 0), "grey 16 x 16, DC and AC scans; EOI in bytes 2 and 3 of the last word"


def make_soi_eoi():
    return b"\xff\xd8\xff\xd9", "SOI and EOI alone, so EOI comes before SOF"


# LARGE FRAMES

def make_dc_only(width, height, seed):
    rng = np.random.default_rng(seed)
    frame = random_frame(rng, width, height, [(1, 1)], 0.0, 1)
    frame[0][..., 0] = np.clip(frame[0][..., 0], -1000, 1000)
    return script_stream(width, height, [(1, 1)], frame, {0: [1] * 64}, [0], [([0], 0, 0, 0, 0)])


def make_wide_row():
    return make_dc_only(65535, 1, 65535), "grey 65535 x 1 (8192 blocks), one DC scan"


def make_tall_column():
    return make_dc_only(1, 65529, 65529), "grey 1 x 65529 (8192 blocks), one DC scan"


# POOL AT THE TOP OF THE PAGE RANGE

def make_pool_edge():
    rng = np.random.default_rng(6555)
    sampling = [(1, 1)] * 3
    frame = random_frame(rng, 8, 8, sampling, 0.3, 100)
    script = [([0, 1, 2], 0, 0, 0, 0), ([0], 1, 63, 0, 0), ([1], 1, 63, 0, 0), ([2], 1, 63, 0, 0)]
    data = script_stream(8, 8, sampling, frame, {0: [2] * 64}, [0, 0, 0], script)
    for first, count, error in ((0xFFFB, 479, model.POOL_EXHAUSTED), (0xFFFA, 6, 0)):
        result = model.decode(data, pool_first=first, pool_count=count, keep_dram=False)
        if result.error != error:
            raise SystemExit(f"pool_edge: pool {first:#x} + {count} gives error {result.error}, expected {error}")
    return data, ("4:4:4 8 x 8 with AC scans for every component, a layout of 6 pages; a pool from 0xFFFB "
                  "ends with POOL_EXHAUSTED and one from 0xFFFA holds it")


# ERROR STREAMS

def make_restart_early():
    rng = np.random.default_rng(2424)
    frame = random_frame(rng, 24, 24, [(1, 1)], 0.2, 50)
    frame[0][0, 0, 0] = 900
    data = script_stream(24, 24, [(1, 1)], frame, {0: [2] * 64}, [0], [([0], 0, 0, 0, 0), ([0], 1, 63, 0, 0)])
    sos = data.index(b"\xff\xda")
    first = sos + 2 + (data[sos + 2] << 8 | data[sos + 3])
    return data[:first + 1] + b"\xff\xd0" + data[first + 1:], "grey 24 x 24, RST0 one byte into the first DC scan, whose first DC difference needs 10 extra bits"


def make_small_gray():
    rng = np.random.default_rng(3216)
    frame = random_frame(rng, 32, 16, [(1, 1)], 0.3, 200)
    script = [([0], 0, 0, 0, 1), ([0], 1, 63, 0, 0), ([0], 0, 0, 1, 0)]
    data = script_stream(32, 16, [(1, 1)], frame, {0: [3] * 64}, [0], script)
    return data, "grey 32 x 16 (8 blocks), DC first and refinement scans and one AC scan"


def make_four_blocks():
    rng = np.random.default_rng(3208)
    frame = random_frame(rng, 32, 8, [(1, 1)], 0.0, 1)
    data = script_stream(32, 8, [(1, 1)], frame, {0: [5] * 64}, [0], [([0], 0, 0, 0, 0)])
    return data, "grey 32 x 8 (4 blocks), one DC scan"


def make_truncated_ac():
    rng = np.random.default_rng(6416)
    frame = random_frame(rng, 64, 16, [(1, 1)], 0.5, 300)
    script = [([0], 0, 0, 0, 0), ([0], 1, 63, 0, 1), ([0], 1, 63, 1, 0)]
    data = script_stream(64, 16, [(1, 1)], frame, {0: [2] * 64}, [0], script)
    last = data.rindex(b"\xff\xda")
    cut = (last + len(data)) // 2
    while data[cut - 1] == 0xFF:
        cut += 1
    return data[:cut] + b"\xff\xd9", "grey 64 x 16, cut by EOI in the middle of its AC refinement scan"


def error_frame():
    rng = np.random.default_rng(1608)
    frame = random_frame(rng, 16, 8, [(1, 1)], 0.0, 1)
    stream = writer.ProgressiveWriter(16, 8, [(1, 1)], frame)
    stream.soi()
    stream.dqt({0: FLAT_TABLE})
    stream.sof2([0])
    stream.scan([0], 0, 0, 0, 0)
    return stream


def make_ac_size(al):
    size = 11 - al
    stream = error_frame()
    items = [("symbol", size), ("bits", 1 << (size - 1), size)]
    eob_run(items, 2)
    coded_scan(stream, 0, 1, 63, 0, al, items)
    stream.eoi()
    return stream.data(), f"grey 16 x 8, AC first scan at Al {al} whose first symbol has size {size}"


def make_zrl_past_band():
    stream = error_frame()
    items = [("symbol", 0xF0), ("symbol", 0x01), ("bits", 1, 1)]
    eob_run(items, 2)
    coded_scan(stream, 0, 1, 5, 0, 0, items)
    stream.eoi()
    return stream.data(), "grey 16 x 8, AC first scan of band 1 to 5 that opens with ZRL"


def make_zrl_band_end():
    stream = error_frame()
    items = [("symbol", 0xF0), ("symbol", 0x21), ("bits", 0, 1), ("symbol", 0x00)]
    coded_scan(stream, 0, 1, 16, 0, 0, items)
    stream.eoi()
    return stream.data(), "grey 16 x 8, AC first scan of band 1 to 16 whose ZRL ends block 0 exactly at Se"


# History at positions 1 and 2 of block 0 leaves three zero positions (3 to 5) in the band.
def refinement_frame():
    stream = error_frame()
    items = [("symbol", 0x01), ("bits", 1, 1), ("symbol", 0x01), ("bits", 0, 1)]
    eob_run(items, 2)
    coded_scan(stream, 0, 1, 5, 0, 1, items)
    return stream


def make_refine_run_past_band():
    stream = refinement_frame()
    items = [("symbol", 0x31), ("bits", 1, 1), ("bits", 1, 1), ("bits", 0, 1)]
    eob_run(items, 2)
    coded_scan(stream, 0, 1, 5, 1, 0, items)
    stream.eoi()
    return stream.data(), "grey 16 x 8, AC refinement of band 1 to 5 whose first symbol runs past three zeros"


def make_refine_zrl_past_band():
    stream = refinement_frame()
    items = [("symbol", 0xF0), ("bits", 1, 1), ("bits", 0, 1)]
    eob_run(items, 2)
    coded_scan(stream, 0, 1, 5, 1, 0, items)
    stream.eoi()
    return stream.data(), "grey 16 x 8, AC refinement of band 1 to 5 that opens with ZRL"


# OUTPUT

def write_case(directory, name, data, description, error=0, beats_listed=None, dc_words=False):
    decoder = model.Decoder(data, keep_dram=False)
    result = decoder.run()
    if result.error != error or result.stream_ended:
        raise SystemExit(f"{name}: model gives error {result.error} ({result.error_text or result.stream_ended}), "
                         f"expected {error}")
    words = model.stream_words(data)
    beats = result.beats if beats_listed is None else result.beats[:beats_listed]
    meta = [len(words), len(result.beats), error, result.pages_needed] + [NOT_APPLICABLE] * 6
    meta += [result.blocks_output, len(result.scans), len(result.spills), len(beats)]

    base = os.path.join(directory, name)
    with open(base + ".jpg", "wb") as handle:
        handle.write(data)
    with open(base + ".in.hex", "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in words)
    with open(base + ".px.hex", "w") as handle:
        handle.writelines(model.beat_line(beat) + "\n" for beat in beats)
    with open(base + ".meta.hex", "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in meta)
    with open(base + ".txt", "w") as handle:
        handle.write(description + "\nWritten by model/gen_port_cases.py from the reference model.\n")

    # Luma's DC pages as the DC scans leave them, one 64-bit word a line from the pool's first page.
    if dc_words:
        store = decoder.store
        pages = -(-result.frame.components[0].dc_slots // model.DC_SLOTS_PER_PAGE)
        with open(base + ".dc.hex", "w") as handle:
            for page in range(store.dc_base[0], store.dc_base[0] + pages):
                handle.writelines(f"{store.read_word(page, word):016x}\n" for word in range(model.PAGE_WORDS))
    return [name, len(words), len(result.beats), result.pages_needed, error]


def main():
    parser = argparse.ArgumentParser(description="Write the port test cases into tests/cases/.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                      "cases"))
    parser.add_argument("--only", action="append", help="case name (repeatable)")
    arguments = parser.parse_args()
    directory = os.path.normpath(arguments.out)
    os.makedirs(directory, exist_ok=True)

    cases = [
        ("al_split", make_al_split, {}),
        ("al_high", make_al_high, {}),
        ("al_mixed_444", make_al_mixed_444, {}),
        ("al_mixed_420", make_al_mixed_420, {}),
        ("late_page_in", make_late_page_in, {}),
        ("late_page_in_wide", make_late_page_in_wide, {}),
        ("chroma_gap_444", make_chroma_gap_444, {}),
        ("chroma_gap_420", make_chroma_gap_420, {}),
        ("stream_first", make_stream_first, {}),
        ("stream_second", make_stream_second, {}),
        ("soi_eoi", make_soi_eoi, {"error": model.BAD_MARKER}),
        ("wide_row", make_wide_row, {"beats_listed": 256, "dc_words": True}),
        ("tall_column", make_tall_column, {"beats_listed": 256, "dc_words": True}),
        ("pool_edge", make_pool_edge, {}),
        ("restart_early", make_restart_early, {"error": model.TRUNCATED}),
        ("small_gray", make_small_gray, {}),
        ("four_blocks", make_four_blocks, {}),
        ("truncated_ac", make_truncated_ac, {"error": model.TRUNCATED}),
        ("zrl_band_end", make_zrl_band_end, {}),
        ("zrl_past_band", make_zrl_past_band, {"error": model.BAD_HUFFMAN}),
        ("refine_run_past_band", make_refine_run_past_band, {"error": model.BAD_HUFFMAN}),
        ("refine_zrl_past_band", make_refine_zrl_past_band, {"error": model.BAD_HUFFMAN}),
    ]
    for al in range(10):
        cases.append((f"ac_size_al{al}", lambda al=al: make_ac_size(al), {"error": model.BAD_HUFFMAN}))

    print(f"{'case':22} {'words':>6} {'beats':>6} {'pages':>5} {'error':>5}")
    for name, make, options in cases:
        if arguments.only and name not in arguments.only:
            continue
        row = write_case(directory, name, *make(), **options)
        print(f"{row[0]:22} {row[1]:6d} {row[2]:6d} {row[3]:5d} {row[4]:5d}")


if __name__ == "__main__":
    main()
