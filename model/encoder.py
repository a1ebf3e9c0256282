# Tile encoder
import math

import numpy

from model import huffman, lane, transform

DC_SYMBOLS = tuple(range(12))
EOB = 0x00
ZRL = 0xF0
DENSE_AC = 0x0B
AC_LIMIT = 82

# Symbols every AC table carries
REQUIRED_AC = ((EOB, ZRL)
               + tuple(run << 4 | 1 for run in range(16))
               + tuple(run << 4 | 2 for run in range(8, 16))
               + tuple(range(2, 12)))

# Quantizer in natural order
BASE_QUANT = tuple(tuple(min(255, 6 + 3 * (u + v) + (u * v) // 2 + 2 * max(u, v)) for u in range(8)) for v in range(8))


def quant_table(scale=1.0):
    """Return the 64 quantizers in zigzag order, scaled and kept to 2..255."""
    return [max(2, min(255, round(BASE_QUANT[row][column] * scale))) for row, column in transform.ZIGZAG]


def forward_dct(block):
    """Return the double-precision DCT of a level-shifted 8x8 block."""
    return transform.DCT_BASIS @ (block.astype(numpy.float64) - 128) @ transform.DCT_BASIS.T


def quantize_tile(pixels, quant):
    """Return the 16x64 quantized zigzag values of a 32x32 tile in block raster order."""
    rows = [row for row, _ in transform.ZIGZAG]
    columns = [column for _, column in transform.ZIGZAG]
    values = numpy.zeros((lane.BLOCKS, 64), dtype=numpy.int64)
    for block in range(lane.BLOCKS):
        row = 8 * (block // 4)
        column = 8 * (block % 4)
        coefficients = forward_dct(pixels[row:row + 8, column:column + 8])
        scaled = coefficients[rows, columns] / numpy.array(quant, dtype=numpy.float64)

        # Round halves away from zero
        values[block] = (numpy.sign(scaled) * numpy.floor(numpy.abs(scaled) + 0.5)).astype(numpy.int64)
    return values


def size_of(value):
    return abs(int(value)).bit_length()


def magnitude_bits(value, size):
    """Return the JPEG magnitude bits of a value as a bit string."""
    if size == 0:
        return ""
    if value < 0:
        value += (1 << size) - 1
    return format(value, "0%db" % size)


def block_tokens(values, prediction):
    """Return the tokens of one block: DC difference, AC runs, ZRL and EOB."""
    tokens = [("dc", int(values[0]) - prediction)]
    last = max((k for k in range(1, 64) if values[k]), default=0)
    run = 0
    for k in range(1, last + 1):
        if values[k] == 0:
            run += 1
            continue
        while run > 15:
            tokens.append(("zrl",))
            run -= 16
        tokens.append(("ac", run, int(values[k])))
        run = 0
    if last < 63:
        tokens.append(("eob",))
    return tokens


def tile_tokens(values):
    """Return the token list of a tile with DC prediction restarting at 0."""
    tokens = []
    prediction = 0
    for block in range(lane.BLOCKS):
        tokens.extend(block_tokens(values[block], prediction))
        prediction = int(values[block][0])
    return tokens


def symbol_counts(tiles_values):
    """Count DC sizes and AC run/size symbols over quantized tiles."""
    dc_counts = {}
    ac_counts = {}
    for values in tiles_values:
        for token in tile_tokens(values):
            if token[0] == "dc":
                symbol = size_of(token[1])
                dc_counts[symbol] = dc_counts.get(symbol, 0) + 1
                continue
            symbol = _ac_symbol(token)
            ac_counts[symbol] = ac_counts.get(symbol, 0) + 1
    return dc_counts, ac_counts


def _ac_symbol(token):
    if token[0] == "eob":
        return EOB
    if token[0] == "zrl":
        return ZRL
    return token[1] << 4 | size_of(token[2])


def design_tables(quant, tiles_values):
    """Build the table set from the statistics of quantized tiles."""
    dc_counts, ac_counts = symbol_counts(tiles_values)

    # Choose the AC alphabet
    alphabet = list(REQUIRED_AC)
    ranked = sorted(ac_counts, key=lambda symbol: (-ac_counts[symbol], symbol))
    for symbol in ranked:
        if len(alphabet) >= AC_LIMIT:
            break
        if symbol not in alphabet and (symbol & 0xF) <= 11:
            alphabet.append(symbol)

    # Lengths with the dense symbols at 16 bits
    dc_lengths = huffman.statistics_lengths(dc_counts, DC_SYMBOLS, forced_longest=(11,))
    ac_lengths = huffman.statistics_lengths(ac_counts, alphabet, forced_longest=(DENSE_AC,))
    return huffman.build_table_set(quant, dc_lengths, ac_lengths)


def fit_to_alphabet(values, tables):
    """Clip magnitudes whose run/size symbol the AC table lacks; return the count clipped."""
    clipped = 0
    for block in range(lane.BLOCKS):
        run = 0
        for k in range(1, 64):
            value = int(values[block, k])
            if value == 0:
                run += 1
                continue
            run %= 16
            size = size_of(value)
            while (run << 4 | size) not in tables.ac.codes:
                size -= 1
            if size < size_of(value):
                values[block, k] = int(math.copysign((1 << size) - 1, value))
                clipped += 1
            run = 0
    return clipped


def token_bits(tokens, tables):
    """Return the bit string of a token list."""
    pieces = []
    for token in tokens:
        kind = token[0]
        if kind == "bits":
            pieces.append(token[1])
            continue
        if kind == "dc":
            size = size_of(token[1])
            code, length = tables.dc.codes[size]
            pieces.append(format(code, "0%db" % length) + magnitude_bits(token[1], size))
            continue
        symbol = _ac_symbol(token)
        code, length = tables.ac.codes[symbol]
        pieces.append(format(code, "0%db" % length))
        if kind == "ac":
            pieces.append(magnitude_bits(token[2], symbol & 0xF))
    return "".join(pieces)


def payload_words(bits):
    """Pack a bit string MSB first into 64-bit words, padding with ones."""
    padded = bits + "1" * (-len(bits) % 64)
    return [int(padded[start:start + 64], 2) for start in range(0, len(padded), 64)]


def record(header, payload):
    """Return the header word, with LENGTH set from the payload, and the payload."""
    header.length = len(payload)
    return [header.word()] + list(payload)


def image_tokens(pixels, tables):
    """Quantize and fit a tile to the tables; return its values and tokens."""
    values = quantize_tile(pixels, tables.quant)
    fit_to_alphabet(values, tables)
    return values, tile_tokens(values)


# Worst-case blocks
def dense_magnitude(generator):
    value = int(generator.integers(1024, 2048))
    return value if generator.integers(0, 2) else -value


def dense_dc(generator, prediction):
    """Return a size-11 DC difference that keeps the prediction near zero."""
    difference = int(generator.integers(1024, 2048))
    return -difference if prediction > 0 else difference


def dense_block(generator, prediction, last=63):
    """Return tokens of a block with every coefficient up to `last` nonzero at size 11."""
    difference = dense_dc(generator, prediction)
    tokens = [("dc", difference)]
    tokens += [("ac", 0, dense_magnitude(generator)) for _ in range(last)]
    return tokens, prediction + difference


def dense_tile(generator, variants=None):
    """Return tokens of a tile of dense blocks; variants name special endings per block."""
    tokens = []
    prediction = 0
    for block in range(lane.BLOCKS):
        variant = variants[block % len(variants)] if variants else "full"
        if variant == "full":
            block_tokens_list, prediction = dense_block(generator, prediction)
        elif variant == "zrl_eob":
            block_tokens_list, prediction = dense_block(generator, prediction, last=30)
            block_tokens_list += [("zrl",), ("eob",)]
        elif variant == "zrl_end":
            block_tokens_list, prediction = dense_block(generator, prediction, last=47)
            block_tokens_list += [("zrl",)]
        elif variant == "run_to_63":
            block_tokens_list, prediction = dense_block(generator, prediction, last=49)
            block_tokens_list += [("ac", 13, _small_value(generator, 1))]
        elif variant == "zrl_zrl_eob":
            block_tokens_list, prediction = dense_block(generator, prediction, last=0)
            block_tokens_list += [("zrl",), ("zrl",), ("eob",)]
        else:
            raise ValueError(variant)
        tokens += block_tokens_list
    return tokens


def mixed_dense_tile(generator, symbols, dense_count=40):
    """Return tokens of a tile of dense blocks whose tails cycle through the given AC symbols.

    The dense heads drain the lane's bit window, so the tail codes meet it part full.
    """
    tokens = []
    prediction = 0
    turn = 0
    for _ in range(lane.BLOCKS):
        block_tokens_list, prediction = dense_block(generator, prediction, last=dense_count)
        index = dense_count + 1
        while True:
            symbol = symbols[turn % len(symbols)]
            run = symbol >> 4
            if index + run > 63:
                break
            block_tokens_list.append(("ac", run, _small_value(generator, symbol & 0xF)))
            index += run + 1
            turn += 1
            if index == 64:
                break
        if index < 64:
            block_tokens_list.append(("eob",))
        tokens += block_tokens_list
    return tokens


def dc_size_tile(generator):
    """Return tokens of a tile whose DC differences take every size from 0 to 11 in turn."""
    tokens = []
    prediction = 0
    for block in range(lane.BLOCKS):
        size = block % 12
        difference = _small_value(generator, size) if size else 0
        if (difference > 0) == (prediction > 0):
            difference = -difference
        tokens += [("dc", difference), ("eob",)]
        prediction += difference
    return tokens


def dc_only_tile(generator):
    """Return tokens of a tile whose blocks hold only a DC value."""
    tokens = []
    prediction = 0
    for _ in range(lane.BLOCKS):
        value = int(generator.integers(-120, 121))
        tokens += [("dc", value - prediction), ("eob",)]
        prediction = value
    return tokens


def zero_run_tile(generator, pattern):
    """Return tokens of a tile whose every block has a run of 8 to 15 zeros after the DC."""
    tokens = []
    prediction = 0
    for block in range(lane.BLOCKS):
        value = int(generator.integers(-60, 61))
        tokens.append(("dc", value - prediction))
        prediction = value
        run = 8 + (block + pattern) % 8
        tokens.append(("ac", run, _small_value(generator, 1 + block % 2)))
        if pattern == 1:
            tokens.append(("ac", 15 - run % 8, _small_value(generator, 2)))
            tokens += [("ac", 0, _small_value(generator, 1 + k % 5)) for k in range(block)]
        tokens.append(("eob",))
    return tokens


def stalled_error_tile(generator, position, bad):
    """Return tokens of a tile whose second block breaks `position` tokens after its DC.

    The first block is a DC and an EOB, so a lane that decodes a tile ahead of its
    reader holds the second block's DC while the bad token is decoded.
    """
    first = int(generator.integers(-120, 121))
    second = int(generator.integers(-120, 121))
    tokens = [("dc", first), ("eob",), ("dc", second - first)]
    tokens += [("ac", 0, _small_value(generator, 1 + k % 3)) for k in range(position - 1)]
    tokens.append(bad)
    return tokens + dc_only_tile(generator)[:8]


def _small_value(generator, size):
    value = int(generator.integers(1 << (size - 1), 1 << size))
    return value if generator.integers(0, 2) else -value
