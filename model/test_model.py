# Reference model self-checks
import sys
import traceback

import numpy

from model import encoder, huffman, images, lane, top, transform

CHECK_TILES = 30
IDCT_TOLERANCE = 1


def encoded_tiles(table_set, seed, count):
    """Return (pixels, quantized values, record words) of corpus tiles at rotation 0."""
    tiles = []
    for pixels in images.corpus(seed, count):
        values, tokens = encoder.image_tokens(pixels, table_set)
        payload = encoder.payload_words(encoder.token_bits(tokens, table_set))
        words = encoder.record(lane.Header(0, True, True, 0, 0, 0), payload)
        tiles.append((pixels, values, words))
    return tiles


def float_decode(values, quant, rotation=0):
    """Decode quantized values in double precision, independently of the lane model."""
    image = numpy.zeros((32, 32), dtype=numpy.int64)
    for block in range(lane.BLOCKS):
        coefficients = numpy.zeros((8, 8))
        for k, (row, column) in enumerate(transform.ZIGZAG):
            coefficients[row, column] = max(-32767, min(32767, int(values[block, k]) * quant[k]))
        pixels = transform.pixels_from_float(transform.idct_float(coefficients))
        image[8 * (block // 4):8 * (block // 4) + 8, 8 * (block % 4):8 * (block % 4) + 8] = pixels
    return numpy.rot90(image, -rotation)


def round_trip_mismatches(table_set, registers, tiles):
    """Return the count of values and pixels where the lane model differs from the encoder."""
    mismatches = 0
    for _, values, words in tiles:
        result = lane.run_lane(words, registers)
        decoded = result.tiles[0]
        mismatches += int(numpy.count_nonzero(decoded.values != values))
        difference = numpy.abs(decoded.pixels - float_decode(values, table_set.quant))
        mismatches += int(numpy.count_nonzero(difference > IDCT_TOLERANCE))
    return mismatches


def standard_tables():
    quant = encoder.quant_table(1.0)
    corpus = images.corpus(20, 60)
    return encoder.design_tables(quant, [encoder.quantize_tile(pixels, quant) for pixels in corpus])


# Checks
def check_constants():
    assert (transform.IDCT_CONSTANTS == numpy.array(transform.SPECIFIED_CONSTANTS)).all()
    assert transform.ZIGZAG[:6] == [(0, 0), (0, 1), (1, 0), (2, 0), (1, 1), (0, 2)]
    assert transform.ZIGZAG[63] == (7, 7)


def check_known_block():
    # Tables: DC size 0 "0", size 4 "10"; AC EOB "0", run 0 size 2 "10"
    registers = lane.LaneRegisters()
    writes = [(lane.DC_CODE_ADDRESS + 0, lane.table_entry(0, 0, 1)),
              (lane.DC_CODE_ADDRESS + 1, lane.table_entry(2, 1, 1)),
              (lane.AC_CODE_ADDRESS + 0, lane.table_entry(0, 2, 1)),
              (lane.AC_CODE_ADDRESS + 1, lane.table_entry(2, 3, 1)),
              (lane.SYMBOL_ADDRESS + 0, 0x00), (lane.SYMBOL_ADDRESS + 1, 0x04),
              (lane.SYMBOL_ADDRESS + 2, 0x00), (lane.SYMBOL_ADDRESS + 3, 0x02)]
    writes += [(lane.QUANT_ADDRESS + k, 16) for k in range(64)]
    for address, data in writes:
        assert registers.write(address, data)

    # Block 0 holds DC +10 and -3 at zigzag 1, the other blocks repeat the DC
    bits = "10" "1010" "10" "00" "0" + "00" * 15
    payload = int(bits + "1" * (64 - len(bits)), 2)
    ramp = [140, 141, 143, 146, 150, 153, 155, 156]
    flat = [148] * 8

    # Rotation 0: the ramp runs left to right in block (0, 0)
    header = lane.Header(0, True, False, 5, 3, 1)
    beats = lane.run_lane([header.word(), payload], registers).beats()
    assert len(beats) == 128
    assert beats[0][:3] == (1, 0, 0x3405)
    assert beats[127][:3] == (0, 1, 0x3405)
    for row in range(8):
        assert list(beats[row][3].to_bytes(8, "little")) == ramp
        assert list(beats[8 + row][3].to_bytes(8, "little")) == flat

    # Rotation 90: the ramp runs top to bottom in block (0, 3)
    header = lane.Header(1, False, True, 6, 3, 1)
    beats = lane.run_lane([header.word(), payload], registers).beats()
    assert beats[0][:3] == (1, 0, 0x3806)
    for row in range(8):
        assert list(beats[24 + row][3].to_bytes(8, "little")) == [ramp[row]] * 8
        assert list(beats[row][3].to_bytes(8, "little")) == flat


def range_rule(entries, window):
    """Return (length, index) of the shortest length whose codes hold the window's top bits, or None."""
    for length in range(1, 17):
        code = window >> (16 - length)
        first_code = entries[length - 1] & 0xFFFF
        first_index = (entries[length - 1] >> 16) & 0xFF
        if 0 <= code - first_code < entries[length - 1] >> 24:
            return length, (first_index + code - first_code) & 0x1FF
    return None


def model_rule(entries, window):
    """Return (length, index) by the lane model for a 16-bit window, or None when it raises."""
    reader = lane.BitReader([window << 48])
    try:
        index = lane.decode_symbol(reader, entries, list(range(256)), 256)
    except lane.DecodeError:
        return None
    return reader.pointer, index


def check_match_rule():
    # Canonical tables: the limit alone gives the range rule's outcome for every window
    table_set = standard_tables()
    registers = table_set.registers()
    for entries in (registers.dc_code, registers.ac_code):
        for window in range(1 << 16):
            assert model_rule(entries, window) == range_rule(entries, window), hex(window)

    # Not canonical: a code below FIRST_CODE matches, and its index counts back and wraps to 9 bits
    entries = [0] * 16
    entries[0] = lane.table_entry(1, 2, 0)
    entries[2] = lane.table_entry(6, 0, 1)
    assert model_rule(entries, 0x0000) == (1, 1)
    assert range_rule(entries, 0x0000) is None
    assert model_rule(entries, 0xA000) is None
    assert model_rule(entries, 0xC000) == (3, 0)
    assert model_rule(entries, 0xE000) is None
    entries = [0] * 16
    entries[15] = lane.table_entry(0x1000, 0, 0)
    assert model_rule(entries, 0x0E01) == (16, 1)
    assert model_rule(entries, 0x0F00) is None
    assert model_rule(entries, 0x1000) is None


def check_round_trip():
    table_set = standard_tables()
    tiles = encoded_tiles(table_set, 41, CHECK_TILES)
    assert round_trip_mismatches(table_set, table_set.registers(), tiles) == 0


def check_rotations():
    table_set = standard_tables()
    registers = table_set.registers()
    for rotation in range(4):
        worst = 0
        for _, values, words in encoded_tiles(table_set, 42, 10):
            words = list(words)
            words[0] |= rotation << 46
            decoded = lane.run_lane(words, registers).tiles[0]
            reference = float_decode(values, table_set.quant, rotation)
            worst = max(worst, int(numpy.abs(decoded.pixels - reference).max()))
        print("    rotation %3d: worst pixel error %d" % (90 * rotation, worst))
        assert worst <= IDCT_TOLERANCE


def check_corrupted_table_fails():
    table_set = standard_tables()
    tiles = encoded_tiles(table_set, 41, CHECK_TILES)

    # Swap the first two AC symbols of the array
    registers = table_set.registers()
    first = len(table_set.dc.order)
    registers.symbols[first], registers.symbols[first + 1] = registers.symbols[first + 1], registers.symbols[first]
    mismatches = round_trip_mismatches(table_set, registers, tiles)
    print("    corrupted table: the round-trip check finds %d mismatches" % mismatches)
    assert mismatches > 0


def check_band_placement():
    table_set = standard_tables()
    generator = numpy.random.default_rng(7)
    offset = 13
    background = 0x6B
    pitch = 512
    words = []
    tiles = []
    for position in range(5):
        pixels = images.tile(images.KINDS[position], generator)
        values, tokens = encoder.image_tokens(pixels, table_set)
        header = lane.Header(position % 4, position == 0, position == 4, 2 + position, 9, 0)
        words += encoder.record(header, encoder.payload_words(encoder.token_bits(tokens, table_set)))
        tiles.append(float_decode(values, table_set.quant, position % 4))
    separation = top.Separation(index=1, tables=table_set, words=words, offset=offset,
                                background=background, base=0x4000, pitch=pitch, band=9)
    bursts = top.run_top([separation]).bursts

    # Build the band image independently and cut it into segment lines
    x_first = 32 * 2 + offset
    x_last = 32 * 6 + 31 + offset
    width = 64 * (x_last // 64 + 1)
    band = numpy.full((32, width), background, dtype=numpy.int64)
    for position, pixels in enumerate(tiles):
        band[:, x_first + 32 * position:x_first + 32 * position + 32] = pixels
    expected = {}
    for segment in range(x_first // 64, x_last // 64 + 1):
        for line in range(32):
            expected[0x4000 + line * pitch + 64 * segment] = band[line, 64 * segment:64 * segment + 64]
    assert sorted(bursts) == sorted(expected)
    worst = max(int(numpy.abs(numpy.frombuffer(bursts[address], dtype=numpy.uint8) - expected[address]).max())
                for address in expected)
    assert worst <= IDCT_TOLERANCE

    # Break the fourth header: only segments covered before it remain
    broken = list(words)
    fourth = [index for index, word in enumerate(words) if lane.parse_header(word) and (word >> 32) & 0x3FF == 5][0]
    broken[fourth] ^= 1 << 63
    separation.words = broken
    result = top.run_top([separation])
    covered = (32 * 4 + 31 + offset + 1) // 64
    assert {(address - 0x4000) % pitch // 64 for address in result.bursts} == set(range(x_first // 64, covered))
    assert result.status[1] == top.HEADER_ERROR | top.ABANDONED
    assert result.abandoned[1] == 1


def check_errors():
    table_set = standard_tables()
    registers = table_set.registers()
    pixels = images.tile("text", numpy.random.default_rng(3))
    _, tokens = encoder.image_tokens(pixels, table_set)
    payload = encoder.payload_words(encoder.token_bits(tokens, table_set))
    header = lane.Header(0, True, True, 0, 0, 0)
    clean = lane.run_lane(encoder.record(header, payload), registers)

    # Cut the last word: blocks decoded before the end stay
    short = lane.run_lane(encoder.record(header, payload[:-1]), registers)
    assert short.decode_errors == 1 and len(short.beats()) == 128
    block = short.tiles[0].error_block
    assert (short.tiles[0].values[:block] == clean.tiles[0].values[:block]).all()
    assert not short.tiles[0].values[block + 1:].any()

    # Add an unread word: pixels unchanged
    long = lane.run_lane(encoder.record(header, payload + [0]), registers)
    assert long.decode_errors == 1
    assert (long.tiles[0].pixels == clean.tiles[0].pixels).all()

    # Bad marker: one abandon beat, then drop until a band start
    words = encoder.record(lane.Header(0, False, False, 1, 0, 0), payload)
    words[0] ^= 1 << 50
    words += encoder.record(lane.Header(0, False, False, 2, 0, 0), payload)
    words += encoder.record(header, payload)
    result = lane.run_lane(words, registers)
    assert result.header_errors == 1 and result.decode_errors == 0
    assert result.beats()[0] == (1, 1, 0, 0)
    assert len(result.beats()) == 129


def check_abandon_outcomes():
    table_set = standard_tables()
    generator = numpy.random.default_rng(11)
    pitch = 512

    def record(kind, rotation, band_first, band_last, column, band):
        pixels = images.tile(kind, generator)
        tokens = encoder.image_tokens(pixels, table_set)[1]
        header = lane.Header(rotation, band_first, band_last, column, band, 0)
        return encoder.record(header, encoder.payload_words(encoder.token_bits(tokens, table_set)))

    def run(words):
        separation = top.Separation(index=2, tables=table_set, words=words, offset=0, background=0x21,
                                    base=0x8000, pitch=pitch, band=6)
        return top.run_top([separation])

    # Abandon beat with no band open: counted and reported, and the next band is whole
    alone = record("gradient", 1, True, True, 3, 6)
    bad = record("flat", 0, True, False, 2, 6)
    bad[0] ^= 1 << 52
    clean = run(alone)
    result = run(bad + alone)
    assert result.bursts == clean.bursts
    assert result.status[2] == top.HEADER_ERROR | top.ABANDONED
    assert result.abandoned[2] == 1
    print("    abandon with no band open: SEP_STATUS %02X, SEP_ABANDONED %d" % (result.status[2], result.abandoned[2]))

    # Band start inside an open band: the open band's finished segment 0 stays, its segment 1 is dropped
    first = record("text", 0, True, False, 1, 6) + record("edge", 1, False, False, 2, 6)
    result = run(first + alone)
    segments = {(address - 0x8000) % pitch // 64 for address in result.bursts}
    assert segments == {0, 1}
    assert len(result.bursts) == 64
    assert {address: data for address, data in result.bursts.items() if (address - 0x8000) % pitch // 64 == 1} == clean.bursts
    assert result.status[2] == top.ABANDONED
    assert result.abandoned[2] == 1
    print("    band start inside an open band: SEP_STATUS %02X, SEP_ABANDONED %d" % (result.status[2], result.abandoned[2]))


CHECKS = (
    ("transform constants and zigzag", check_constants),
    ("known-answer block at 0 and 90 degrees", check_known_block),
    ("code match by the limit alone", check_match_rule),
    ("encoder to lane model round trip", check_round_trip),
    ("rotations against the rotated float image", check_rotations),
    ("round trip with a corrupted table fails", check_corrupted_table_fails),
    ("band placement against a band image", check_band_placement),
    ("decode and header errors", check_errors),
    ("abandons with no band open and inside an open band", check_abandon_outcomes),
)


def main():
    passed = 0
    failed = 0
    for name, check in CHECKS:
        print("check: %s" % name)
        try:
            check()
        except Exception:
            failed += 1
            print("    FAILED")
            traceback.print_exc(file=sys.stdout)
            continue
        passed += 1
        print("    ok")
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
