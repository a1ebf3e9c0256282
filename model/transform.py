# Coefficient arithmetic
import math

import numpy


# Zigzag order
def _zigzag_positions():
    positions = []
    for diagonal in range(15):
        cells = [(row, diagonal - row) for row in range(8) if 0 <= diagonal - row < 8]
        if diagonal % 2 == 0:
            cells.reverse()
        positions.extend(cells)
    return positions


ZIGZAG = _zigzag_positions()

# Transform constants
IDCT_CONSTANTS = numpy.array(
    [[round(4096 * (1 / math.sqrt(8) if k == 0 else 0.5) * math.cos((2 * n + 1) * k * math.pi / 16))
      for n in range(8)]
     for k in range(8)],
    dtype=numpy.int64)

SPECIFIED_CONSTANTS = (
    (1448, 1448, 1448, 1448, 1448, 1448, 1448, 1448),
    (2009, 1703, 1138, 400, -400, -1138, -1703, -2009),
    (1892, 784, -784, -1892, -1892, -784, 784, 1892),
    (1703, -400, -2009, -1138, 1138, 2009, 400, -1703),
    (1448, -1448, -1448, 1448, 1448, -1448, -1448, 1448),
    (1138, -2009, 400, 1703, -1703, -400, 2009, -1138),
    (784, -1892, 1892, -784, -784, 1892, -1892, 784),
    (400, -1138, 1703, -2009, 2009, -1703, 1138, -400),
)

# Orthonormal DCT basis
DCT_BASIS = numpy.array(
    [[(1 / math.sqrt(8) if k == 0 else 0.5) * math.cos((2 * n + 1) * k * math.pi / 16)
      for n in range(8)]
     for k in range(8)])

COEFFICIENT_LIMIT = 32767


def dequantize(zigzag_values, quant):
    """Return the 8x8 natural-order block of one block's 64 quantized values."""
    block = numpy.zeros((8, 8), dtype=numpy.int64)
    for k, value in enumerate(zigzag_values):
        product = int(value) * int(quant[k])
        product = max(-COEFFICIENT_LIMIT, min(COEFFICIENT_LIMIT, product))
        row, column = ZIGZAG[k]
        block[row, column] = product
    return block


def rotation_source(rotation, block_row, block_column):
    """Return the input block (row, column) that output block (row, column) comes from."""
    if rotation == 0:
        return block_row, block_column
    if rotation == 1:
        return 3 - block_column, block_row
    if rotation == 2:
        return 3 - block_row, 3 - block_column
    return block_column, 3 - block_row


def rotate_block(block, rotation):
    """Turn F[v][u] into G[v][u] for the rotation."""
    signs = numpy.array([1, -1, 1, -1, 1, -1, 1, -1], dtype=numpy.int64)
    if rotation == 0:
        return block.copy()
    if rotation == 1:
        return block.T * signs[numpy.newaxis, :]
    if rotation == 2:
        return block * signs[:, numpy.newaxis] * signs[numpy.newaxis, :]
    return block.T * signs[:, numpy.newaxis]


def idct_fixed(coefficients):
    """Return the 8x8 pixels of the specified fixed-point inverse transform."""
    # Row pass
    rows = (coefficients.astype(numpy.int64) @ IDCT_CONSTANTS + 256) >> 9
    rows = numpy.clip(rows, -32768, 32767)

    # Column pass
    columns = (IDCT_CONSTANTS.T @ rows + 16384) >> 15

    # Level shift and clamp
    return numpy.clip(columns + 128, 0, 255)


def idct_float(coefficients):
    """Return the unrounded double-precision inverse transform, level-shifted."""
    return DCT_BASIS.T @ coefficients.astype(numpy.float64) @ DCT_BASIS + 128


def pixels_from_float(values):
    """Round and clamp a float level-shifted block to 8-bit pixels."""
    return numpy.clip(numpy.floor(values + 0.5), 0, 255).astype(numpy.int64)


def rotate_tile(blocks, rotation, transform=idct_fixed):
    """Return the 32x32 output tile of 16 natural-order blocks indexed [row][column]."""
    tile = numpy.zeros((32, 32), dtype=numpy.int64)
    for block_row in range(4):
        for block_column in range(4):
            source_row, source_column = rotation_source(rotation, block_row, block_column)
            turned = rotate_block(blocks[source_row][source_column], rotation)
            tile[8 * block_row:8 * block_row + 8, 8 * block_column:8 * block_column + 8] = transform(turned)
    return tile
