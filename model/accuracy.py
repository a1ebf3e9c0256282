# Transform accuracy figure
import math
import sys

import numpy

from model import encoder, images, transform

SEED = 31
TILES = 400
SCALES = (0.6, 1.0, 1.5, 2.2)


def dequantized_blocks(values, quant):
    """Return the natural-order blocks of a tile's quantized values."""
    return [transform.dequantize(block_values, quant) for block_values in values]


def rotated_blocks(blocks, rotation):
    """Return the 16 rotated blocks G in output raster order."""
    result = []
    for block_row in range(4):
        for block_column in range(4):
            source_row, source_column = transform.rotation_source(rotation, block_row, block_column)
            result.append(transform.rotate_block(blocks[4 * source_row + source_column], rotation))
    return result


def measure(tiles=TILES, seed=SEED, scales=SCALES):
    """Compare the fixed-point transform with double precision over synthetic tiles."""
    differences = []
    corpus = images.corpus(seed, tiles)
    for scale in scales:
        quant = encoder.quant_table(scale)
        for pixels in corpus:
            blocks = dequantized_blocks(encoder.quantize_tile(pixels, quant), quant)
            for rotation in range(4):
                coefficients = numpy.array(rotated_blocks(blocks, rotation))
                fixed = transform.idct_fixed(coefficients)
                reference = transform.pixels_from_float(transform.idct_float(coefficients))
                differences.append((fixed - reference).ravel())
    differences = numpy.concatenate(differences)
    mean_square = float(numpy.mean(differences.astype(numpy.float64) ** 2))
    return {
        "pixels": differences.size,
        "max_error": int(numpy.abs(differences).max()),
        "mean_error": float(numpy.abs(differences).mean()),
        "differing": float(numpy.count_nonzero(differences) / differences.size),
        "psnr_db": math.inf if mean_square == 0 else 10 * math.log10(255 ** 2 / mean_square),
    }


def main():
    print("comparing the fixed-point IDCT with double precision: %d tiles, scales %s, four rotations"
          % (TILES, ", ".join(str(scale) for scale in SCALES)))
    figures = measure()
    print("pixels compared      %d" % figures["pixels"])
    print("max absolute error   %d" % figures["max_error"])
    print("mean absolute error  %.5f" % figures["mean_error"])
    print("pixels differing     %.3f%%" % (100 * figures["differing"]))
    print("PSNR                 %.2f dB" % figures["psnr_db"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
