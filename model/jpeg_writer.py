import math

import numpy as np

from jpegdec_model import ZIGZAG


def round_half_away(values):
    values = np.asarray(values, dtype=np.float64)
    return (np.sign(values) * np.floor(np.abs(values) + 0.5)).astype(np.int64)


# FORWARD DCT

DCT_BASIS = np.array(
    [[(1 / math.sqrt(2) if u == 0 else 1.0) / 2 * math.cos((2 * x + 1) * u * math.pi / 16) for x in range(8)]
     for u in range(8)]
)


def forward_dct(plane, rows, columns):
    """Float DCT of a sample plane padded by edge replication to rows x columns blocks; (rows, columns, 64) natural."""
    plane = np.asarray(plane, dtype=np.float64)
    height, width = plane.shape
    padded = np.pad(plane, ((0, rows * 8 - height), (0, columns * 8 - width)), mode="edge") - 128.0
    blocks = padded.reshape(rows, 8, columns, 8).transpose(0, 2, 1, 3)
    transformed = DCT_BASIS @ blocks @ DCT_BASIS.T
    return transformed.reshape(rows, columns, 64)


def quantize(transformed, table):
    """Zigzag coefficients from natural-order transform blocks and a zigzag table."""
    natural_table = np.zeros(64)
    for k in range(64):
        natural_table[ZIGZAG[k]] = table[k]
    quantized = round_half_away(transformed / natural_table)
    return quantized[..., ZIGZAG]


# HUFFMAN TABLES

def optimal_table(frequencies):
    """Code-length counts and symbols from symbol frequencies, limited to 16 bits with the all-ones code unused."""
    frequency = [0] * 257
    for symbol, count in frequencies.items():
        frequency[symbol] = count
    frequency[256] = 1
    code_size = [0] * 257
    others = [-1] * 257
    while True:
        first = -1
        lowest = None
        for i in range(257):
            if frequency[i] and (lowest is None or frequency[i] <= lowest):
                lowest = frequency[i]
                first = i
        second = -1
        lowest = None
        for i in range(257):
            if frequency[i] and i != first and (lowest is None or frequency[i] <= lowest):
                lowest = frequency[i]
                second = i
        if second < 0:
            break

        frequency[first] += frequency[second]
        frequency[second] = 0
        code_size[first] += 1
        while others[first] >= 0:
            first = others[first]
            code_size[first] += 1
        others[first] = second
        code_size[second] += 1
        while others[second] >= 0:
            second = others[second]
            code_size[second] += 1

    bits = [0] * 33
    for i in range(257):
        if code_size[i]:
            bits[code_size[i]] += 1

    # length limit
    for i in range(32, 16, -1):
        while bits[i] > 0:
            j = i - 2
            while bits[j] == 0:
                j -= 1
            bits[i] -= 2
            bits[i - 1] += 1
            bits[j + 1] += 2
            bits[j] -= 1
    i = 16
    while bits[i] == 0:
        i -= 1
    bits[i] -= 1

    symbols = []
    for size in range(1, 33):
        for symbol in range(256):
            if code_size[symbol] == size:
                symbols.append(symbol)
    return bits[1:17], symbols


def code_table(counts, symbols):
    codes = {}
    code = 0
    index = 0
    for length in range(1, 17):
        for _ in range(counts[length - 1]):
            codes[symbols[index]] = (code, length)
            index += 1
            code += 1
        code <<= 1
    return codes


# BIT OUTPUT

class BitWriter:
    def __init__(self):
        self.output = bytearray()
        self.accumulator = 0
        self.count = 0

    def put(self, value, length):
        for i in range(length - 1, -1, -1):
            self.accumulator = self.accumulator << 1 | (value >> i & 1)
            self.count += 1
            if self.count == 8:
                self.output.append(self.accumulator)
                if self.accumulator == 0xFF:
                    self.output.append(0x00)
                self.accumulator = 0
                self.count = 0

    def flush(self):
        if self.count:
            self.put((1 << (8 - self.count)) - 1, 8 - self.count)


def bit_length(value):
    return int(value).bit_length()


# SCAN ENCODING

class ScanCoder:
    """Symbol and bit items of one scan, following the progressive encoding procedures of the standard."""

    def __init__(self, ss, se, ah, al):
        self.ss = ss
        self.se = se
        self.ah = ah
        self.al = al
        self.items = []
        self.eobrun = 0
        self.pending_corrections = []
        self.ac_table = None

    def symbol(self, table, value):
        self.items.append(("symbol", table, value))

    def bits(self, value, length):
        if length:
            self.items.append(("bits", value & ((1 << length) - 1), length))

    def emit_eobrun(self):
        if self.eobrun > 0:
            size = bit_length(self.eobrun) - 1
            if size > 14:
                raise ValueError("EOB run too long")
            self.symbol(self.ac_table, size << 4)
            self.bits(self.eobrun, size)
            self.eobrun = 0
            for bit in self.pending_corrections:
                self.bits(bit, 1)
            self.pending_corrections = []

    def restart(self, number):
        self.emit_eobrun()
        self.items.append(("restart", number, 0))

    def dc_first(self, table, value, predictor):
        temp = int(value) >> self.al
        difference = temp - predictor
        size = bit_length(abs(difference))
        if size > 11:
            raise ValueError("DC difference too large")
        self.symbol(table, size)
        self.bits(difference if difference >= 0 else difference - 1, size)
        return temp

    def dc_refine(self, value):
        self.bits(int(value) >> self.al & 1, 1)

    def ac_first(self, block):
        run = 0
        for k in range(self.ss, self.se + 1):
            value = int(block[k])
            magnitude = abs(value) >> self.al
            if magnitude == 0:
                run += 1
                continue
            self.emit_eobrun()
            while run > 15:
                self.symbol(self.ac_table, 0xF0)
                run -= 16
            size = bit_length(magnitude)
            self.symbol(self.ac_table, run << 4 | size)
            self.bits(magnitude if value > 0 else ~magnitude, size)
            run = 0
        if run > 0:
            self.eobrun += 1
            if self.eobrun == 0x7FFF:
                self.emit_eobrun()

    def ac_refine(self, block):
        magnitudes = {k: abs(int(block[k])) >> self.al for k in range(self.ss, self.se + 1)}
        last_new = 0
        for k in range(self.ss, self.se + 1):
            if magnitudes[k] == 1:
                last_new = k
        run = 0
        corrections = []
        for k in range(self.ss, self.se + 1):
            magnitude = magnitudes[k]
            if magnitude == 0:
                run += 1
                continue
            while run > 15 and k <= last_new:
                self.emit_eobrun()
                self.symbol(self.ac_table, 0xF0)
                run -= 16
                for bit in corrections:
                    self.bits(bit, 1)
                corrections = []
            if magnitude > 1:
                corrections.append(magnitude & 1)
                continue
            self.emit_eobrun()
            self.symbol(self.ac_table, run << 4 | 1)
            self.bits(0 if int(block[k]) < 0 else 1, 1)
            for bit in corrections:
                self.bits(bit, 1)
            corrections = []
            run = 0
        if run > 0 or corrections:
            self.eobrun += 1
            self.pending_corrections.extend(corrections)
            if self.eobrun == 0x7FFF or len(self.pending_corrections) > 1000 - 64 + 1:
                self.emit_eobrun()

    def finish(self):
        self.emit_eobrun()


# STREAM WRITER

class ProgressiveWriter:
    """Progressive JPEG stream built segment by segment from quantized zigzag coefficients.

    coefficients[c] has shape (rows, columns, 64) over the MCU-padded block grid of component c
    (the plain block grid for a one-component frame).
    """

    def __init__(self, width, height, sampling, coefficients):
        self.width = width
        self.height = height
        self.sampling = list(sampling)
        self.coefficients = [np.asarray(c, dtype=np.int64) for c in coefficients]
        self.output = bytearray()
        self.restart_interval = 0
        self.scan_offsets = []
        hmax = max(h for h, _ in self.sampling)
        vmax = max(v for _, v in self.sampling)
        self.mcux = -(-width // (8 * hmax))
        self.mcuy = -(-height // (8 * vmax))
        self.grid = []
        for h, v in self.sampling:
            component_width = -(-width * h // hmax)
            component_height = -(-height * v // vmax)
            self.grid.append((-(-component_height // 8), -(-component_width // 8)))

    def marker(self, code, body=None):
        self.output += bytes([0xFF, code])
        if body is not None:
            self.output += (len(body) + 2).to_bytes(2, "big") + bytes(body)

    def soi(self):
        self.marker(0xD8)

    def eoi(self):
        self.marker(0xD9)

    def comment(self, text):
        self.marker(0xFE, text.encode())

    def dqt(self, tables):
        body = bytearray()
        for table_id, table in sorted(tables.items()):
            body.append(table_id)
            body += bytes(int(v) for v in table)
        self.marker(0xDB, body)

    def dri(self, interval):
        self.restart_interval = interval
        self.marker(0xDD, interval.to_bytes(2, "big"))

    def sof2(self, table_numbers):
        body = bytearray([8])
        body += self.height.to_bytes(2, "big") + self.width.to_bytes(2, "big")
        body.append(len(self.sampling))
        for index, ((h, v), table) in enumerate(zip(self.sampling, table_numbers)):
            body += bytes([index + 1, h << 4 | v, table])
        self.marker(0xC2, body)

    def dht(self, tables):
        body = bytearray()
        for (table_class, table_id), (counts, symbols) in sorted(tables.items()):
            body.append(table_class << 4 | table_id)
            body += bytes(counts) + bytes(symbols)
        self.marker(0xC4, body)

    def _units(self, components):
        if len(components) == 1:
            c = components[0]
            rows, columns = self.grid[c]
            return [[(c, by, bx)] for by in range(rows) for bx in range(columns)]
        units = []
        for my in range(self.mcuy):
            for mx in range(self.mcux):
                unit = []
                for c in components:
                    h, v = self.sampling[c]
                    for y in range(v):
                        for x in range(h):
                            unit.append((c, my * v + y, mx * h + x))
                units.append(unit)
        return units

    def scan(self, components, ss, se, ah, al, tables=None, huffman=None, define_tables=True):
        """Write DHT (built from this scan's symbols unless given), SOS and the entropy-coded data."""
        if tables is None:
            tables = {c: (0 if c == 0 else 1, 0 if c == 0 else 1) for c in components}
        coder = ScanCoder(ss, se, ah, al)
        if ss > 0:
            coder.ac_table = (1, tables[components[0]][1])
        units = self._units(components)
        interval = self.restart_interval or len(units)
        for start in range(0, len(units), interval):
            if start:
                coder.restart((start // interval - 1) % 8)
            predictors = {c: 0 for c in components}
            for unit in units[start:start + interval]:
                for c, by, bx in unit:
                    block = self.coefficients[c][by, bx]
                    if ss == 0 and ah == 0:
                        predictors[c] = coder.dc_first((0, tables[c][0]), block[0], predictors[c])
                    elif ss == 0:
                        coder.dc_refine(block[0])
                    elif ah == 0:
                        coder.ac_first(block)
                    else:
                        coder.ac_refine(block)
        coder.finish()

        # tables
        frequencies = {}
        for kind, table, value in coder.items:
            if kind == "symbol":
                frequencies.setdefault(table, {}).setdefault(value, 0)
                frequencies[table][value] += 1
        built = dict(huffman or {})
        for table, counts in frequencies.items():
            if table not in built:
                built[table] = optimal_table(counts)
        if frequencies and define_tables:
            self.dht({t: built[t] for t in frequencies})

        # header
        body = bytearray([len(components)])
        for c in components:
            body += bytes([c + 1, tables[c][0] << 4 | tables[c][1]])
        body += bytes([ss, se, ah << 4 | al])
        self.marker(0xDA, body)

        # entropy-coded data
        codes = {t: code_table(*built[t]) for t in frequencies}
        writer = BitWriter()
        first = len(self.output)
        for kind, first_value, second_value in coder.items:
            if kind == "symbol":
                code, length = codes[first_value][second_value]
                writer.put(code, length)
            elif kind == "bits":
                writer.put(first_value, second_value)
            else:
                writer.flush()
                writer.output += bytes([0xFF, 0xD0 + first_value])
        writer.flush()
        self.output += writer.output
        self.scan_offsets.append((first, len(self.output) - 1))
        return built

    def data(self):
        return bytes(self.output)


def component_grids(width, height, sampling):
    """MCU-padded (rows, columns) block grid of every component."""
    hmax = max(h for h, _ in sampling)
    vmax = max(v for _, v in sampling)
    if len(sampling) == 1:
        return [(-(-height // 8), -(-width // 8))]
    mcux = -(-width // (8 * hmax))
    mcuy = -(-height // (8 * vmax))
    return [(mcuy * v, mcux * h) for h, v in sampling]


def coefficients_from_planes(planes, width, height, sampling, tables):
    """Quantized zigzag coefficients of sample planes (component sizes) over the padded block grids."""
    grids = component_grids(width, height, sampling)
    return [quantize(forward_dct(plane, rows, columns), table)
            for plane, (rows, columns), table in zip(planes, grids, tables)]


def rgb_to_ycbcr(rgb):
    rgb = np.asarray(rgb, dtype=np.float64)
    red, green, blue = rgb[..., 0], rgb[..., 1], rgb[..., 2]
    luma = 0.299 * red + 0.587 * green + 0.114 * blue
    blue_difference = -0.168736 * red - 0.331264 * green + 0.5 * blue + 128
    red_difference = 0.5 * red - 0.418688 * green - 0.081312 * blue + 128
    return [np.clip(p, 0, 255) for p in (luma, blue_difference, red_difference)]


def downsample(plane):
    plane = np.asarray(plane, dtype=np.float64)
    height, width = plane.shape
    padded = np.pad(plane, ((0, height % 2), (0, width % 2)), mode="edge")
    return padded.reshape(padded.shape[0] // 2, 2, padded.shape[1] // 2, 2).mean(axis=(1, 3))


STANDARD_SCRIPT_COLOUR = [
    ([0, 1, 2], 0, 0, 0, 1),
    ([0], 1, 5, 0, 2),
    ([2], 1, 63, 0, 1),
    ([1], 1, 63, 0, 1),
    ([0], 6, 63, 0, 2),
    ([0], 1, 63, 2, 1),
    ([0, 1, 2], 0, 0, 1, 0),
    ([2], 1, 63, 1, 0),
    ([1], 1, 63, 1, 0),
    ([0], 1, 63, 1, 0),
]

STANDARD_SCRIPT_GRAY = [
    ([0], 0, 0, 0, 1),
    ([0], 1, 5, 0, 2),
    ([0], 6, 63, 0, 2),
    ([0], 1, 63, 2, 1),
    ([0], 0, 0, 1, 0),
    ([0], 1, 63, 1, 0),
]
