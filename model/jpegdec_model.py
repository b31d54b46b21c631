#!/usr/bin/env python3
import argparse
import math
import sys

import numpy as np

# ERROR CODES

BAD_MARKER = 1
BAD_HUFFMAN = 2
UNSUPPORTED = 3
TRUNCATED = 4
POOL_EXHAUSTED = 5
BAD_TABLE = 6

ERROR_NAMES = {
    BAD_MARKER: "BAD_MARKER",
    BAD_HUFFMAN: "BAD_HUFFMAN",
    UNSUPPORTED: "UNSUPPORTED",
    TRUNCATED: "TRUNCATED",
    POOL_EXHAUSTED: "POOL_EXHAUSTED",
    BAD_TABLE: "BAD_TABLE",
}


class DecodeError(Exception):
    def __init__(self, code, text, bits_left=None):
        super().__init__(f"{ERROR_NAMES[code]}: {text}")
        self.code = code
        self.text = text
        self.bits_left = bits_left


class StreamEnded(Exception):
    pass


# CONSTANTS

ZIGZAG = [
    0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63,
]

PAGE_WORDS = 256
PAGE_LIMIT = 1 << 16
GROUP_BLOCKS = 32
DC_SLOTS_PER_PAGE = 1024
WORD_MASK = (1 << 64) - 1


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def sat16(value):
    return max(-32768, min(32767, value))


def wrap16(value):
    return value & 0xFFFF


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# IDCT

IDCT_MATRIX = np.array(
    [[round_half_away(16384 * (1 / math.sqrt(2) if u == 0 else 1.0) / 2 * math.cos((2 * x + 1) * u * math.pi / 16))
      for u in range(8)] for x in range(8)],
    dtype=np.int64,
)


def idct_raw(coefficients):
    """Row-pass results p before the level shift, for blocks of shape (..., 8, 8) in natural order."""
    block = np.asarray(coefficients, dtype=np.int64)
    column_sum = IDCT_MATRIX @ block
    columns = np.clip((column_sum + 512) >> 10, -32768, 32767)
    row_sum = columns @ IDCT_MATRIX.T
    return (row_sum + 131072) >> 18


def idct_block(coefficients):
    """Samples [y][x] (0..255) from 64 dequantized coefficients in natural order."""
    block = np.asarray(coefficients, dtype=np.int64).reshape(8, 8)
    return np.clip(idct_raw(block) + 128, 0, 255).astype(np.int64)


def dequantize(coefficients, table):
    """Natural-order F from zigzag coefficients and a zigzag quantization table."""
    natural = [0] * 64
    for k in range(64):
        natural[ZIGZAG[k]] = sat16(coefficients[k] * table[k])
    return natural


# RECORDS

def record_bits(record_map, widths):
    return sum(1 + widths[k] for k in range(1, 64) if record_map >> k & 1)


def record_length(record_map, widths):
    return 1 + (record_bits(record_map, widths) + 63) // 64


def pack_record(coefficients, widths):
    """Record words (map first) of 64 full-scale zigzag coefficients; widths[k] = 10 - al_k.

    Bits below al_k are dropped, as the packer does. A well-formed progression never has any there.
    """
    record_map = 0
    fields = 0
    position = 0
    for k in range(1, 64):
        value = coefficients[k]
        if value == 0:
            continue
        al = 10 - widths[k]
        record_map |= 1 << k
        fields |= (1 if value < 0 else 0) << position
        fields |= (abs(value) >> al & ((1 << widths[k]) - 1)) << (position + 1)
        position += 1 + widths[k]
    words = [record_map]
    for index in range((position + 63) // 64):
        words.append(fields >> (64 * index) & WORD_MASK)
    return words


def unpack_record(words, widths):
    """64 full-scale zigzag coefficients from record words (map first)."""
    record_map = words[0]
    fields = 0
    for index, word in enumerate(words[1:]):
        fields |= word << (64 * index)
    coefficients = [0] * 64
    position = 0
    for k in range(1, 64):
        if not record_map >> k & 1:
            continue
        width = widths[k]
        sign = fields >> position & 1
        magnitude = (fields >> (position + 1) & ((1 << width) - 1)) << (10 - width)
        coefficients[k] = -magnitude if sign else magnitude
        position += 1 + width
    return coefficients


# GEOMETRY

class Component:
    def __init__(self, index, ident, h, v, tq):
        self.index = index
        self.ident = ident
        self.h = h
        self.v = v
        self.tq = tq


class Frame:
    def __init__(self, width, height, components):
        self.width = width
        self.height = height
        self.components = components
        self.hmax = max(c.h for c in components)
        self.vmax = max(c.v for c in components)
        self.mcux = -(-width // (8 * self.hmax))
        self.mcuy = -(-height // (8 * self.vmax))
        self.is420 = len(components) == 3 and components[0].h == 2
        for c in components:
            c.width = -(-width * c.h // self.hmax)
            c.height = -(-height * c.v // self.vmax)
            c.bw = -(-c.width // 8)
            c.bh = -(-c.height // 8)
            c.nblocks = c.bw * c.bh
            if len(components) == 1:
                c.dc_slots = c.nblocks
            else:
                c.dc_slots = self.mcux * self.mcuy * c.h * c.v

    def dc_slot(self, component, bx, by):
        c = component
        if len(self.components) == 1:
            return by * c.bw + bx
        return ((by // c.v) * self.mcux + bx // c.h) * (c.h * c.v) + (by % c.v) * c.h + (bx % c.h)


# COEFFICIENT STORE

class CoefficientStore:
    def __init__(self, frame, pool_first, pool_count):
        self.frame = frame
        self.pool_first = pool_first
        self.pool_count = pool_count
        self.dram = {}
        self.written = {}
        self.dc_base = []
        self.home_base = []
        page = pool_first
        for c in frame.components:
            self.dc_base.append(page)
            page += -(-c.dc_slots // DC_SLOTS_PER_PAGE)
        for c in frame.components:
            self.home_base.append(page)
            page += -(-c.nblocks // GROUP_BLOCKS)
        self.layout_pages = page - pool_first
        self.next_page = page
        # page numbers are 16 bits, so no pool reaches past page 0xFFFF
        self.pool_end = PAGE_LIMIT if pool_count is None else min(pool_first + pool_count, PAGE_LIMIT)
        if page > self.pool_end:
            raise DecodeError(POOL_EXHAUSTED, f"layout needs {self.layout_pages} pages, pool has "
                                              f"{self.pool_end - pool_first}")
        ncomp = len(frame.components)
        self.widths = [[0] * 64 for _ in range(ncomp)]
        self.has_records = [False] * ncomp
        self.groups = [-(-c.nblocks // GROUP_BLOCKS) for c in frame.components]
        self.overflow = [[None] * n for n in self.groups]
        self.used = [[0] * n for n in self.groups]
        self.spills = []

    @property
    def pages_used(self):
        return self.next_page - self.pool_first

    def _page(self, page):
        if page not in self.dram:
            self.dram[page] = [0] * PAGE_WORDS
            self.written[page] = [False] * PAGE_WORDS
        return self.dram[page]

    def write_word(self, page, word, value):
        self._page(page)[word] = value & WORD_MASK
        self.written[page][word] = True

    def read_word(self, page, word):
        return self._page(page)[word]

    def snapshot(self):
        return {page: list(words) for page, words in sorted(self.dram.items())}

    # DC pages

    def _dc_location(self, component, slot):
        return self.dc_base[component] + slot // DC_SLOTS_PER_PAGE, (slot % DC_SLOTS_PER_PAGE) // 4, 16 * (slot % 4)

    def dc_read(self, component, slot):
        page, word, shift = self._dc_location(component, slot)
        return signed16(self.read_word(page, word) >> shift)

    def dc_write(self, component, slot, value, refine):
        page, word, shift = self._dc_location(component, slot)
        current = self.read_word(page, word)
        field = current >> shift & 0xFFFF
        field = field | wrap16(value) if refine else wrap16(value)
        self.write_word(page, word, current & ~(0xFFFF << shift) | field << shift)

    # Record groups

    def _logical(self, component, group, word):
        if word < PAGE_WORDS:
            return self.home_base[component] + group, word
        return self.overflow[component][group], word - PAGE_WORDS

    def group_blocks(self, component, group):
        first = group * GROUP_BLOCKS
        return range(first, min(first + GROUP_BLOCKS, self.frame.components[component].nblocks))

    def read_group(self, component, group, widths):
        """Record words of every block of a group, as the page manager reads them with width_old."""
        blocks = self.group_blocks(component, group)
        if not self.has_records[component]:
            return [[0] for _ in blocks]
        header = self.read_word(self.home_base[component] + group, 0)
        used = header & 0x3FF
        if used != self.used[component][group]:
            raise AssertionError("group header does not match the store")
        records = []
        word = 1
        for _ in blocks:
            page, offset = self._logical(component, group, word)
            record_map = self.read_word(page, offset)
            length = record_length(record_map, widths)
            record = []
            for index in range(length):
                page, offset = self._logical(component, group, word + index)
                record.append(self.read_word(page, offset))
            records.append(record)
            word += length
        if word != used:
            raise AssertionError("group records do not fill the used words")
        return records

    def write_group(self, component, group, records, scan_index):
        used = 1 + sum(len(r) for r in records)
        if used > PAGE_WORDS and self.overflow[component][group] is None:
            if self.next_page >= self.pool_end:
                raise DecodeError(POOL_EXHAUSTED, f"no overflow page for component {component} group {group}")
            self.overflow[component][group] = self.next_page
            self.spills.append((scan_index, component, group, self.next_page))
            self.next_page += 1
        self.used[component][group] = used
        header = used
        if self.overflow[component][group] is not None:
            header |= 1 << 10 | self.overflow[component][group] << 16
        self.write_word(self.home_base[component] + group, 0, header)
        word = 1
        for record in records:
            for value in record:
                page, offset = self._logical(component, group, word)
                self.write_word(page, offset, value)
                word += 1


# HUFFMAN TABLES

class HuffmanTable:
    def __init__(self, counts, symbols):
        self.counts = list(counts)
        self.symbols = list(symbols)
        self.codes = {}
        code = 0
        index = 0
        for length in range(1, 17):
            for _ in range(counts[length - 1]):
                self.codes[(length, code)] = symbols[index]
                index += 1
                code += 1
            code <<= 1


def table_overfull(counts):
    code = 0
    for length in range(1, 17):
        code += counts[length - 1]
        if code > 1 << length:
            return True
        code <<= 1
    return False


# ENTROPY-CODED DATA

def read_segment(data, position):
    """Bits of the entropy-coded bytes from position up to the next marker; returns (bits, marker position, marker).

    A stream that ends first gives marker None.
    """
    payload = bytearray()
    while True:
        if position + 1 >= len(data):
            return "".join(f"{b:08b}" for b in payload + data[position:]), None, None
        byte = data[position]
        if byte != 0xFF:
            payload.append(byte)
            position += 1
            continue
        following = data[position + 1]
        if following == 0x00:
            payload.append(0xFF)
            position += 2
            continue
        if following == 0xFF:
            position += 1
            continue
        bits = "".join(f"{b:08b}" for b in payload)
        return bits, position, following


class BitReader:
    def __init__(self, bits, open_end):
        self.bits = bits
        self.position = 0
        self.open_end = open_end

    def starve(self):
        if self.open_end:
            raise StreamEnded("stream ends inside entropy-coded data")
        raise DecodeError(TRUNCATED, "entropy-coded data ends before the scan is complete",
                          len(self.bits) - self.position)

    def get(self, count):
        if count == 0:
            return 0
        if self.position + count > len(self.bits):
            self.starve()
        value = int(self.bits[self.position:self.position + count], 2)
        self.position += count
        return value

    def decode(self, table):
        code = 0
        for length in range(1, 17):
            if self.position + length > len(self.bits):
                self.starve()
            code = code << 1 | (self.bits[self.position + length - 1] == "1")
            symbol = table.codes.get((length, code))
            if symbol is not None:
                self.position += length
                return symbol
        raise DecodeError(BAD_HUFFMAN, f"no code matches {self.bits[self.position:self.position + 16]}")


def extend(value, size):
    if size and value < 1 << (size - 1):
        return value - (1 << size) + 1
    return value


# RESULTS

class DcEvent:
    def __init__(self, component, block, slot, value, refine):
        self.component = component
        self.block = block
        self.slot = slot
        self.value = value
        self.refine = refine


class AcBlock:
    def __init__(self, block, record_map):
        self.block = block
        self.map = record_map
        self.sets = []
        self.correction = 0


class Scan:
    def __init__(self, index, components, ss, se, ah, al, restart_interval):
        self.index = index
        self.components = components
        self.ss = ss
        self.se = se
        self.ah = ah
        self.al = al
        self.restart_interval = restart_interval
        self.blocks = 0
        self.symbols = 0
        self.entropy_first = None
        self.entropy_last = None
        self.dc_events = []
        self.ac_blocks = []
        self.width_old = None
        self.width_new = None
        self.huffman_table = None
        self.spills = []
        self.dram = None

    @property
    def is_dc(self):
        return self.ss == 0


class Result:
    def __init__(self):
        self.error = 0
        self.error_text = ""
        self.error_bits_left = None
        self.stream_ended = None
        self.frame = None
        self.scans = []
        self.beats = []
        self.blocks_output = 0
        self.layout_pages = 0
        self.pages_needed = 0
        self.spills = []
        self.dc_base = []
        self.home_base = []
        self.quantization = {}
        self.coefficients = None


# DECODER

class Decoder:
    def __init__(self, data, pool_first=0, pool_count=None, keep_dram=True):
        self.data = bytes(data)
        self.pool_first = pool_first
        self.pool_count = pool_count
        self.keep_dram = keep_dram
        self.result = Result()
        self.frame = None
        self.store = None
        self.huffman = {}
        self.quantization = {}
        self.copied = {}
        self.restart_interval = 0
        self.position = 0

    def run(self):
        try:
            self._parse()
        except StreamEnded as ended:
            self.result.stream_ended = str(ended)
        except DecodeError as error:
            self.result.error = error.code
            self.result.error_text = error.text
            self.result.error_bits_left = error.bits_left
        if self.store is not None:
            self.result.pages_needed = self.store.pages_used
            self.result.spills = list(self.store.spills)
        return self.result

    # Markers

    def _byte(self):
        if self.position >= len(self.data):
            raise StreamEnded("stream ends before EOI")
        value = self.data[self.position]
        self.position += 1
        return value

    def _word(self):
        return self._byte() << 8 | self._byte()

    def _marker(self):
        if self._byte() != 0xFF:
            raise DecodeError(BAD_MARKER, f"no marker at byte {self.position - 1}")
        code = self._byte()
        while code == 0xFF:
            code = self._byte()
        if code == 0x00:
            raise DecodeError(BAD_MARKER, f"stuffed byte where a marker is expected at {self.position - 2}")
        return code

    def _segment(self, empty_allowed=False):
        length = self._word()
        if length < 2 or (length == 2 and not empty_allowed):
            raise DecodeError(BAD_MARKER, "segment length")
        if self.position + length - 2 > len(self.data):
            raise StreamEnded("stream ends inside a segment")
        body = self.data[self.position:self.position + length - 2]
        self.position += length - 2
        return body

    def _parse(self):
        if self._byte() != 0xFF or self._byte() != 0xD8:
            raise DecodeError(BAD_MARKER, "stream does not begin with SOI")
        while True:
            code = self._marker()
            if code == 0xC2:
                if self.frame is not None:
                    raise DecodeError(BAD_MARKER, "second SOF")
                self._frame(self._segment())
            elif code in (0xC0, 0xC1, 0xC3, 0xC5, 0xC6, 0xC7, 0xC8, 0xC9, 0xCA, 0xCB, 0xCC, 0xCD, 0xCE, 0xCF,
                          0xDC, 0xDE, 0xDF):
                raise DecodeError(UNSUPPORTED, f"marker FF{code:02X} of another coding process")
            elif code == 0xC4:
                self._huffman_tables(self._segment())
            elif code == 0xDB:
                self._quantization_tables(self._segment())
            elif code == 0xDD:
                body = self._segment()
                if len(body) != 2:
                    raise DecodeError(BAD_MARKER, "DRI length")
                self.restart_interval = body[0] << 8 | body[1]
            elif code == 0xDA:
                if self.frame is None:
                    raise DecodeError(BAD_MARKER, "SOS before SOF")
                self._scan(self._segment())
            elif code == 0xD9:
                if self.frame is None:
                    raise DecodeError(BAD_MARKER, "EOI before SOF")
                self._final_pass()
                return
            elif 0xE0 <= code <= 0xEF or code == 0xFE:
                self._segment(empty_allowed=True)
            else:
                raise DecodeError(BAD_MARKER, f"unexpected marker FF{code:02X}")

    # Tables

    def _huffman_tables(self, body):
        index = 0
        while index < len(body):
            table_class = body[index] >> 4
            table_id = body[index] & 15
            if table_class > 1 or table_id > 3 or index + 1 == len(body):
                raise DecodeError(BAD_TABLE, "DHT class or id")
            if index + 17 > len(body):
                raise DecodeError(BAD_TABLE, "DHT segment ends inside the counts")
            counts = list(body[index + 1:index + 17])
            total = sum(counts)
            if total > (12 if table_class == 0 else 162):
                raise DecodeError(BAD_TABLE, f"DHT with {total} codes")
            symbols = list(body[index + 17:index + 17 + total])
            if table_class == 0 and any(s > 11 for s in symbols):
                raise DecodeError(BAD_TABLE, "DC symbol above 11")
            if index + 17 + total > len(body):
                raise DecodeError(BAD_TABLE, "DHT segment ends inside the symbols")
            index += 17 + total
            self.huffman[(table_class, table_id)] = HuffmanTable(counts, symbols)

    def _quantization_tables(self, body):
        index = 0
        while index < len(body):
            precision = body[index] >> 4
            table_id = body[index] & 15
            if precision != 0 or table_id > 3:
                raise DecodeError(BAD_TABLE, "DQT precision or id")
            if index + 65 > len(body):
                raise DecodeError(BAD_TABLE, "DQT segment ends inside a table")
            self.quantization[table_id] = list(body[index + 1:index + 65])
            index += 65

    # Frame

    def _frame(self, body):
        if len(body) >= 6 and body[5] not in (1, 3):
            raise DecodeError(UNSUPPORTED, "frame component count")
        if len(body) < 6 or len(body) != 6 + 3 * body[5]:
            raise DecodeError(BAD_MARKER, "SOF length")
        precision = body[0]
        height = body[1] << 8 | body[2]
        width = body[3] << 8 | body[4]
        count = body[5]
        if precision != 8 or width == 0 or height == 0 or count not in (1, 3):
            raise DecodeError(UNSUPPORTED, "frame precision, size or component count")
        components = []
        for index in range(count):
            ident, sampling, tq = body[6 + 3 * index:9 + 3 * index]
            components.append(Component(index, ident, sampling >> 4, sampling & 15, tq))
        if any(c.tq > 3 for c in components):
            raise DecodeError(UNSUPPORTED, "quantization table number")
        factors = [(c.h, c.v) for c in components]
        if count == 1:
            if not (1 <= factors[0][0] <= 4 and 1 <= factors[0][1] <= 4):
                raise DecodeError(UNSUPPORTED, "sampling factors")
        elif factors not in ([(1, 1)] * 3, [(2, 2), (1, 1), (1, 1)]):
            raise DecodeError(UNSUPPORTED, "sampling is neither 4:4:4 nor 4:2:0")
        self.frame = Frame(width, height, components)
        self.result.frame = self.frame
        self.store = CoefficientStore(self.frame, self.pool_first, self.pool_count)
        self.result.layout_pages = self.store.layout_pages
        self.result.dc_base = list(self.store.dc_base)
        self.result.home_base = list(self.store.home_base)

    # Scans

    def _scan(self, body):
        frame = self.frame
        count = body[0]
        if count < 1 or count > len(frame.components):
            raise DecodeError(UNSUPPORTED, "scan component count")
        if len(body) != 4 + 2 * count:
            raise DecodeError(BAD_MARKER, "SOS length")
        by_ident = {}
        for c in reversed(frame.components):
            by_ident[c.ident] = c.index
        members = []
        tables = []
        for index in range(count):
            ident, selector = body[1 + 2 * index:3 + 2 * index]
            if ident not in by_ident:
                raise DecodeError(UNSUPPORTED, "scan names a component not in the frame")
            members.append(by_ident[ident])
            tables.append((selector >> 4, selector & 15))
        if any(b <= a for a, b in zip(members, members[1:])):
            raise DecodeError(UNSUPPORTED, "scan components not in frame order")
        ss, se = body[1 + 2 * count], body[2 + 2 * count]
        ah, al = body[3 + 2 * count] >> 4, body[3 + 2 * count] & 15
        if ss == 0 and se != 0:
            raise DecodeError(UNSUPPORTED, "DC scan with Se above 0")
        if ss > 0 and (se < ss or se > 63 or count != 1):
            raise DecodeError(UNSUPPORTED, "AC scan band or component count")
        if al > 9 or (ah != 0 and al != ah - 1):
            raise DecodeError(UNSUPPORTED, "successive approximation bit positions")

        # table checks
        for member, (dc_id, ac_id) in zip(members, tables):
            if ss == 0 and ah == 0 and (0, dc_id) not in self.huffman:
                raise DecodeError(BAD_TABLE, f"DC table {dc_id} undefined")
            if ss > 0 and (1, ac_id) not in self.huffman:
                raise DecodeError(BAD_TABLE, f"AC table {ac_id} undefined")
        for member in members:
            if member not in self.copied and frame.components[member].tq not in self.quantization:
                raise DecodeError(BAD_TABLE, f"quantization table {frame.components[member].tq} undefined")

        # code space of the scan's tables, checked as the limits are built
        for member, (dc_id, ac_id) in zip(members, tables):
            if ss == 0 and ah == 0 and table_overfull(self.huffman[(0, dc_id)].counts):
                raise DecodeError(BAD_TABLE, f"DC table {dc_id} overfills the code space")
        if ss > 0 and table_overfull(self.huffman[(1, tables[0][1])].counts):
            raise DecodeError(BAD_TABLE, f"AC table {tables[0][1]} overfills the code space")

        # quantization copy at a component's first scan
        for member in members:
            if member not in self.copied:
                self.copied[member] = list(self.quantization[frame.components[member].tq])

        scan = Scan(len(self.result.scans) + 1, members, ss, se, ah, al, self.restart_interval)
        scan.entropy_first = self.position
        if ss == 0:
            units = self._dc_units(members)
            decode = self._dc_unit_decoder(scan, [self.huffman.get((0, t[0])) for t in tables])
        else:
            units = [[(members[0], b)] for b in range(frame.components[members[0]].nblocks)]
            scan.huffman_table = self.huffman[(1, tables[0][1])]
            decode = self._ac_unit_decoder(scan)
        self._entropy(scan, units, decode)
        self.result.scans.append(scan)
        if ss > 0:
            self._ac_store(scan)
        if self.keep_dram:
            scan.dram = self.store.snapshot()

    def _dc_units(self, members):
        frame = self.frame
        if len(members) == 1:
            c = frame.components[members[0]]
            return [[(c.index, (bx, by))] for by in range(c.bh) for bx in range(c.bw)]
        units = []
        for my in range(frame.mcuy):
            for mx in range(frame.mcux):
                unit = []
                for member in members:
                    c = frame.components[member]
                    for v in range(c.v):
                        for h in range(c.h):
                            unit.append((member, (mx * c.h + h, my * c.v + v)))
                units.append(unit)
        return units

    def _entropy(self, scan, units, decode):
        interval = scan.restart_interval if scan.restart_interval else len(units)
        expected_restart = 0
        state = {"predictors": {}, "eobrun": 0}
        for first in range(0, len(units), interval):
            bits, marker_position, marker = read_segment(self.data, self.position)
            reader = BitReader(bits, marker is None)
            state["predictors"] = {m: 0 for m in scan.components}
            state["eobrun"] = 0
            for unit in units[first:first + interval]:
                for member, block in unit:
                    decode(reader, state, member, block)
            if marker is None:
                raise StreamEnded("stream ends inside entropy-coded data")
            self.position = marker_position
            if first + interval >= len(units):
                scan.entropy_last = marker_position - 1
                return
            if marker != 0xD0 + expected_restart:
                raise DecodeError(TRUNCATED, f"FF{marker:02X} where RST{expected_restart} is expected")
            expected_restart = (expected_restart + 1) % 8
            self.position = marker_position + 2

    def _dc_unit_decoder(self, scan, tables):
        frame = self.frame
        store = self.store
        table_of = dict(zip(scan.components, tables))

        def decode(reader, state, member, block):
            c = frame.components[member]
            bx, by = block
            slot = frame.dc_slot(c, bx, by)
            raster = by * c.bw + bx if bx < c.bw and by < c.bh else None
            if scan.ah == 0:
                size = reader.decode(table_of[member])
                scan.symbols += 1
                difference = extend(reader.get(size), size)
                state["predictors"][member] += difference
                value = wrap16(state["predictors"][member] << scan.al)
                store.dc_write(member, slot, value, refine=False)
                scan.dc_events.append(DcEvent(member, raster, slot, value, False))
            else:
                value = reader.get(1) << scan.al
                store.dc_write(member, slot, value, refine=True)
                scan.dc_events.append(DcEvent(member, raster, slot, value, True))
            scan.blocks += 1

        return decode

    def _ac_unit_decoder(self, scan):
        component = scan.components[0]
        store = self.store
        widths_old = list(store.widths[component])
        scan.width_old = widths_old
        maps = {}
        if scan.ah > 0 and store.has_records[component]:
            for group in range(store.groups[component]):
                records = store.read_group(component, group, widths_old)
                for block, record in zip(store.group_blocks(component, group), records):
                    maps[block] = record[0]

        def decode(reader, state, member, block):
            event = AcBlock(block, maps.get(block, 0) if scan.ah > 0 else 0)
            if scan.ah == 0:
                self._ac_first(reader, state, scan, event)
            else:
                self._ac_refine(reader, state, scan, event)
            scan.ac_blocks.append(event)
            scan.blocks += 1

        return decode

    def _ac_first(self, reader, state, scan, event):
        if state["eobrun"] > 0:
            state["eobrun"] -= 1
            return
        table = scan.huffman_table
        k = scan.ss
        while k <= scan.se:
            symbol = reader.decode(table)
            scan.symbols += 1
            run, size = symbol >> 4, symbol & 15
            if size:
                if size > 10 - scan.al:
                    raise DecodeError(BAD_HUFFMAN, f"AC size {size} above {10 - scan.al}")
                k += run
                if k > scan.se:
                    raise DecodeError(BAD_HUFFMAN, "run past the end of the band")
                value = extend(reader.get(size), size)
                event.sets.append((k, 1 if value < 0 else 0, abs(value)))
                k += 1
            elif run == 15:
                if k + 15 > scan.se:
                    raise DecodeError(BAD_HUFFMAN, "zero run past the end of the band")
                k += 16
            else:
                state["eobrun"] = (1 << run) + reader.get(run) - 1
                break

    def _ac_refine(self, reader, state, scan, event):
        history = event.map
        table = scan.huffman_table
        k = scan.ss
        if state["eobrun"] == 0:
            while k <= scan.se:
                symbol = reader.decode(table)
                scan.symbols += 1
                run, size = symbol >> 4, symbol & 15
                sign = 0
                if size:
                    if size != 1:
                        raise DecodeError(BAD_HUFFMAN, f"refinement size {size}")
                    sign = 0 if reader.get(1) else 1
                elif run != 15:
                    state["eobrun"] = (1 << run) + reader.get(run)
                    break
                found = False
                while k <= scan.se:
                    if history >> k & 1:
                        if reader.get(1):
                            event.correction |= 1 << k
                    elif run == 0:
                        found = True
                        break
                    else:
                        run -= 1
                    k += 1
                if not found:
                    raise DecodeError(BAD_HUFFMAN, "run past the end of the band")
                if size:
                    event.sets.append((k, sign, 1))
                k += 1
        if state["eobrun"] > 0:
            while k <= scan.se:
                if history >> k & 1 and reader.get(1):
                    event.correction |= 1 << k
                k += 1
            state["eobrun"] -= 1

    # Merge, pack and store

    def _ac_store(self, scan):
        store = self.store
        component = scan.components[0]
        widths_old = scan.width_old
        widths_new = list(widths_old)
        for k in range(scan.ss, scan.se + 1):
            widths_new[k] = 10 - scan.al
        scan.width_new = widths_new
        events = {e.block: e for e in scan.ac_blocks}
        spills_before = len(store.spills)
        for group in range(store.groups[component]):
            records = store.read_group(component, group, widths_old)
            new_records = []
            for block, record in zip(store.group_blocks(component, group), records):
                old = unpack_record(record, widths_old)
                merged = merge_block(old, events[block], scan.ss, scan.se, scan.ah, scan.al)
                new_records.append(pack_record(merged, widths_new))
            store.write_group(component, group, new_records, scan.index)
        store.has_records[component] = True
        store.widths[component] = widths_new
        scan.spills = store.spills[spills_before:]

    # Final pass

    def _final_pass(self):
        frame = self.frame
        store = self.store
        beats = self.result.beats
        coefficients = []
        for c in frame.components:
            table = self.copied.get(c.index, [0] * 64)
            planes = []
            records = []
            for group in range(store.groups[c.index]):
                records.extend(store.read_group(c.index, group, store.widths[c.index]))
            for block, record in enumerate(records):
                values = unpack_record(record, store.widths[c.index])
                bx, by = block % c.bw, block // c.bw
                values[0] = store.dc_read(c.index, frame.dc_slot(c, bx, by))
                planes.append(values)
                samples = idct_block(dequantize(values, table))
                for row in range(8):
                    data = 0
                    for x in range(8):
                        data |= int(samples[row][x]) << (8 * x)
                    beats.append([0, 1 if row == 0 else 0, c.index, data])
                self.result.blocks_output += 1
            coefficients.append(planes)
        if beats:
            beats[-1][0] = 1
        self.result.coefficients = coefficients
        self.result.quantization = dict(self.copied)


def merge_block(old, event, ss, se, ah, al):
    """Coefficients after a scan's band and bit plane, as the merge applies them."""
    merged = list(old)
    sets = {position: (sign, magnitude) for position, sign, magnitude in event.sets}
    for k in range(ss, se + 1):
        if ah == 0:
            if k in sets:
                sign, magnitude = sets[k]
                merged[k] = -(magnitude << al) if sign else magnitude << al
            else:
                merged[k] = 0
        elif old[k] != 0:
            magnitude = abs(old[k]) | (event.correction >> k & 1) << al
            merged[k] = -magnitude if old[k] < 0 else magnitude
        elif k in sets:
            merged[k] = -(1 << al) if sets[k][0] else 1 << al
    return merged


def decode(data, pool_first=0, pool_count=None, keep_dram=True):
    """Decode a stream as the block does; returns a Result with per-scan events, beats and store figures."""
    return Decoder(data, pool_first, pool_count, keep_dram).run()


# OUTPUT FILES

def beat_line(beat):
    last, first, component, data = beat
    return f"{last << 3 | first << 2 | component:x}{data:016x}"


def write_px_hex(result, path):
    with open(path, "w") as handle:
        for beat in result.beats:
            handle.write(beat_line(beat) + "\n")


def stream_words(data):
    padded = bytes(data) + bytes(-len(data) % 4)
    return [int.from_bytes(padded[i:i + 4], "little") for i in range(0, len(padded), 4)]


def write_trace(result, path):
    with open(path, "w") as handle:
        frame = result.frame
        if frame is not None:
            sampling = " ".join(f"{c.h}x{c.v}" for c in frame.components)
            handle.write(f"FRAME width {frame.width} height {frame.height} components {len(frame.components)} "
                         f"sampling {sampling} mcux {frame.mcux} mcuy {frame.mcuy}\n")
            blocks = " ".join(f"{c.bw}x{c.bh}" for c in frame.components)
            handle.write(f"LAYOUT blocks {blocks} dc_base {' '.join(map(str, result.dc_base))} "
                         f"home_base {' '.join(map(str, result.home_base))} pages {result.layout_pages}\n")
        for scan in result.scans:
            handle.write(f"SCAN {scan.index} components {' '.join(map(str, scan.components))} ss {scan.ss} "
                         f"se {scan.se} ah {scan.ah} al {scan.al} restart {scan.restart_interval} "
                         f"blocks {scan.blocks} symbols {scan.symbols} "
                         f"bytes {scan.entropy_first} {scan.entropy_last}\n")
            for event in scan.dc_events:
                kind = "DCREF" if event.refine else "DC"
                handle.write(f"{kind} {event.component} slot {event.slot} value {event.value:04x}\n")
            for block in scan.ac_blocks:
                sets = " ".join(f"{k}:{'-' if sign else '+'}{magnitude}" for k, sign, magnitude in block.sets)
                line = f"BLOCK {block.block}"
                if scan.ah > 0:
                    line += f" map {block.map:016x} corr {block.correction:016x}"
                handle.write(line + (f" set {sets}" if sets else "") + "\n")
            for scan_index, component, group, page in scan.spills:
                handle.write(f"SPILL component {component} group {group} page {page}\n")
        if result.error:
            handle.write(f"ERROR {result.error} {ERROR_NAMES[result.error]} {result.error_text}\n")
        elif result.stream_ended:
            handle.write(f"WAIT {result.stream_ended}\n")
        else:
            handle.write(f"EOI blocks {result.blocks_output} beats {len(result.beats)} "
                         f"pages {result.pages_needed} spills {len(result.spills)}\n")


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="Bit-exact decode of a progressive JPEG stream.")
    parser.add_argument("stream")
    parser.add_argument("--px", help="pixel beats, one per line")
    parser.add_argument("--trace", help="per-scan event trace")
    parser.add_argument("--dram", help="prefix of per-scan page images (PREFIX.sSCAN.pPAGE.hex)")
    parser.add_argument("--pool-first", type=int, default=0)
    parser.add_argument("--pool-count", type=int)
    arguments = parser.parse_args()

    with open(arguments.stream, "rb") as handle:
        data = handle.read()
    result = decode(data, arguments.pool_first, arguments.pool_count, keep_dram=bool(arguments.dram))
    if arguments.dram:
        for scan in result.scans:
            for page, words in scan.dram.items():
                with open(f"{arguments.dram}.s{scan.index}.p{page}.hex", "w") as handle:
                    handle.writelines(f"{word:016x}\n" for word in words)
    if arguments.px:
        write_px_hex(result, arguments.px)
    if arguments.trace:
        write_trace(result, arguments.trace)

    if result.error:
        status = f"error {result.error} {ERROR_NAMES[result.error]} ({result.error_text})"
    elif result.stream_ended:
        status = f"no EOI, the block would wait ({result.stream_ended})"
    else:
        status = "ok"
    print(f"{status}: scans {len(result.scans)} blocks {result.blocks_output} beats {len(result.beats)} "
          f"pages {result.pages_needed} spills {len(result.spills)}")
    return 1 if result.error or result.stream_ended else 0


if __name__ == "__main__":
    sys.exit(main())
