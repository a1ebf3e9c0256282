# Lane reference model
from dataclasses import dataclass, field

import numpy

from model import transform

MARKER = 0xA5E1
BLOCKS = 16
DEFAULT_HUFF_SYMBOLS = 176

# Register word addresses
STATUS_ADDRESS = 0x000
PARAM_ADDRESS = 0x001
QUANT_ADDRESS = 0x040
DC_CODE_ADDRESS = 0x080
AC_CODE_ADDRESS = 0x090
SYMBOL_ADDRESS = 0x100


class LaneRegisters:
    """Table registers of one lane, holding what the hardware stores."""

    def __init__(self, huff_symbols=DEFAULT_HUFF_SYMBOLS):
        self.huff_symbols = huff_symbols
        self.quant = [0] * 64
        self.dc_code = [0] * 16
        self.ac_code = [0] * 16
        self.symbols = [0] * huff_symbols

    def write(self, address, data):
        """Apply one register write with the lane disabled; return False when refused."""
        if QUANT_ADDRESS <= address < QUANT_ADDRESS + 64:
            self.quant[address - QUANT_ADDRESS] = data & 0xFF
            return True
        if DC_CODE_ADDRESS <= address < DC_CODE_ADDRESS + 16:
            self.dc_code[address - DC_CODE_ADDRESS] = _stored_entry(address - DC_CODE_ADDRESS + 1, data)
            return True
        if AC_CODE_ADDRESS <= address < AC_CODE_ADDRESS + 16:
            self.ac_code[address - AC_CODE_ADDRESS] = _stored_entry(address - AC_CODE_ADDRESS + 1, data)
            return True
        if SYMBOL_ADDRESS <= address < SYMBOL_ADDRESS + self.huff_symbols:
            self.symbols[address - SYMBOL_ADDRESS] = data & 0xFF
            return True
        return False


def _stored_entry(length, data):
    # Keep only the low L bits of FIRST_CODE
    first_code = data & ((1 << length) - 1)
    return (data & 0xFFFF0000) | first_code


def table_entry(first_code, first_index, count):
    """Pack one DC_CODE or AC_CODE register value."""
    return (count & 0xFF) << 24 | (first_index & 0xFF) << 16 | (first_code & 0xFFFF)


@dataclass
class Header:
    rotation: int
    band_first: bool
    band_last: bool
    column: int
    band: int
    length: int

    @property
    def tag(self):
        return (self.column & 0x3FF) | self.band_first << 10 | self.band_last << 11 | (self.band & 0xF) << 12

    def word(self):
        return (MARKER << 48 | self.rotation << 46 | self.band_first << 45 | self.band_last << 44
                | self.column << 32 | self.band << 20 | self.length)


def parse_header(word):
    """Return the Header of a valid header word, or None."""
    if word >> 48 != MARKER:
        return None
    if (word >> 42) & 0x3 or (word >> 12) & 0xFF:
        return None
    return Header(rotation=(word >> 46) & 0x3,
                  band_first=bool((word >> 45) & 1),
                  band_last=bool((word >> 44) & 1),
                  column=(word >> 32) & 0x3FF,
                  band=(word >> 20) & 0xFFF,
                  length=word & 0xFFF)


class DecodeError(Exception):
    pass


class BitReader:
    """MSB-first reader over a record's payload words."""

    def __init__(self, words):
        self.bits = "".join(format(word, "064b") for word in words)
        self.pointer = 0

    def remaining(self):
        return len(self.bits) - self.pointer

    def peek(self, count):
        return int(self.bits[self.pointer:self.pointer + count], 2)

    def take(self, count):
        if count > self.remaining():
            raise DecodeError("past the end of the payload")
        value = int(self.bits[self.pointer:self.pointer + count] or "0", 2)
        self.pointer += count
        return value


def decode_symbol(reader, entries, symbols, huff_symbols):
    """Return the symbol at the pointer by the shortest length whose limit lies above its code.

    A code below its length's first code matches too, which only a table that is
    not canonical reaches, and its index counts back from the first index.
    """
    for length in range(1, 17):
        if length > reader.remaining():
            raise DecodeError("code past the end of the payload")
        window = reader.peek(length)
        entry = entries[length - 1]
        first_code = entry & 0xFFFF
        first_index = (entry >> 16) & 0xFF
        count = entry >> 24
        offset = window - first_code
        if offset < count:
            index = (first_index + offset) & 0x1FF
            if index >= huff_symbols:
                raise DecodeError("symbol index %d beyond the array" % index)
            reader.take(length)
            return symbols[index]
    raise DecodeError("no code matches")


def magnitude(bits, size):
    """Decode JPEG magnitude bits."""
    if size == 0:
        return 0
    if bits >> (size - 1):
        return bits
    return bits - ((1 << size) - 1)


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


@dataclass
class TileDecode:
    """Quantized zigzag values of 16 blocks and the decode error, if any."""
    values: numpy.ndarray
    error: str = None
    error_block: int = None
    bits_read: int = 0


def decode_payload(words, registers):
    """Decode one coded tile; the rest of a tile after an error stays zero."""
    values = numpy.zeros((BLOCKS, 64), dtype=numpy.int64)
    reader = BitReader(words)
    prediction = 0
    for block in range(BLOCKS):
        try:
            prediction = _decode_block(reader, registers, values[block], prediction)
        except DecodeError as error:
            return TileDecode(values, str(error), block, reader.pointer)

    # Check for a whole unread word
    words_used = (reader.pointer + 63) // 64
    if len(words) > words_used:
        return TileDecode(values, "unread payload word", BLOCKS, reader.pointer)
    return TileDecode(values, None, None, reader.pointer)


def _decode_block(reader, registers, block_values, prediction):
    huff_symbols = registers.huff_symbols

    # DC difference
    size = decode_symbol(reader, registers.dc_code, registers.symbols, huff_symbols)
    if size > 11:
        raise DecodeError("DC symbol 0x%02X" % size)
    difference = magnitude(reader.take(size), size)
    dc_value = to_signed16(prediction + difference)
    block_values[0] = dc_value

    # AC run and size symbols
    k = 1
    while k < 64:
        symbol = decode_symbol(reader, registers.ac_code, registers.symbols, huff_symbols)
        if symbol == 0x00:
            break
        if symbol == 0xF0:
            if k > 48:
                raise DecodeError("ZRL from index %d" % k)
            k += 16
            continue
        run = symbol >> 4
        size = symbol & 0xF
        if size == 0 or size > 11:
            raise DecodeError("AC symbol 0x%02X" % symbol)
        if k + run > 63:
            raise DecodeError("run to index %d" % (k + run))
        value = magnitude(reader.take(size), size)
        k += run
        block_values[k] = value
        k += 1
    return dc_value


def tile_pixels(values, quant, rotation):
    """Return the 32x32 rotated output tile of 16 blocks of quantized values."""
    blocks = [[transform.dequantize(values[4 * row + column], quant) for column in range(4)] for row in range(4)]
    return transform.rotate_tile(blocks, rotation)


@dataclass
class Tile:
    header: Header
    values: numpy.ndarray
    pixels: numpy.ndarray
    error: str = None
    error_block: int = None


@dataclass
class Abandon:
    pass


@dataclass
class LaneResult:
    events: list = field(default_factory=list)
    decode_errors: int = 0
    header_errors: int = 0

    @property
    def tiles(self):
        return [event for event in self.events if isinstance(event, Tile)]

    def beats(self):
        """Return the pixel beats (first, last, tag, data) in link order."""
        beats = []
        for event in self.events:
            if isinstance(event, Abandon):
                beats.append((1, 1, 0, 0))
                continue
            for beat in range(128):
                block_row = beat >> 5
                block_column = (beat >> 3) & 3
                line = 8 * block_row + (beat & 7)
                row = event.pixels[line, 8 * block_column:8 * block_column + 8]
                data = 0
                for position in range(8):
                    data |= int(row[position]) << (8 * position)
                beats.append((int(beat == 0), int(beat == 127), event.header.tag, data))
        return beats


def run_lane(words, registers):
    """Decode a lane's word stream into tiles and abandon beats."""
    result = LaneResult()
    position = 0
    resynchronizing = False
    while position < len(words):
        header = parse_header(words[position])
        position += 1

        # Drop words while resynchronizing
        if resynchronizing:
            if header is None or not header.band_first:
                continue
            resynchronizing = False

        # Abandon at a bad header
        if header is None:
            result.header_errors += 1
            result.events.append(Abandon())
            resynchronizing = True
            continue

        # Decode the record
        if position + header.length > len(words):
            raise ValueError("stream ends inside a record")
        payload = words[position:position + header.length]
        position += header.length
        decoded = decode_payload(payload, registers)
        if decoded.error:
            result.decode_errors += 1
        pixels = tile_pixels(decoded.values, registers.quant, header.rotation)
        result.events.append(Tile(header, decoded.values, pixels, decoded.error, decoded.error_block))
    return result
