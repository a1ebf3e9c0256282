# Synthetic contone tiles
import numpy

SIZE = 32
KINDS = ("gradient", "edge", "text", "noise", "flat")


def _grid():
    return numpy.mgrid[0:SIZE, 0:SIZE].astype(numpy.float64)


def gradient(generator):
    """Return a smooth ramp in a random direction with a little curvature."""
    rows, columns = _grid()
    angle = generator.uniform(0, 2 * numpy.pi)
    start = generator.uniform(20, 235)
    slope = generator.uniform(-4, 4)
    bend = generator.uniform(-0.05, 0.05)
    along = numpy.cos(angle) * columns + numpy.sin(angle) * rows
    return start + slope * (along - SIZE / 2) + bend * (along - SIZE / 2) ** 2


def edge(generator):
    """Return two tones split by a straight edge with a soft ramp."""
    rows, columns = _grid()
    angle = generator.uniform(0, numpy.pi)
    offset = generator.uniform(-10, 10)
    width = generator.uniform(0.5, 3)
    low, high = sorted(generator.uniform(0, 255, size=2))
    distance = (numpy.cos(angle) * (columns - SIZE / 2) + numpy.sin(angle) * (rows - SIZE / 2) - offset) / width
    return low + (high - low) / (1 + numpy.exp(-distance))


def text(generator):
    """Return dark strokes on a light ground, like glyph stems and bars."""
    rows, columns = _grid()
    paper = generator.uniform(200, 250)
    ink = generator.uniform(0, 60)
    coverage = numpy.zeros((SIZE, SIZE))
    for _ in range(generator.integers(2, 6)):
        kind = generator.integers(0, 3)
        width = generator.uniform(1.2, 4)
        if kind == 0:
            center = generator.uniform(2, SIZE - 2)
            distance = numpy.abs(columns - center)
        elif kind == 1:
            center = generator.uniform(2, SIZE - 2)
            distance = numpy.abs(rows - center)
        else:
            angle = generator.uniform(0.3, 1.3)
            center = generator.uniform(-8, 8)
            distance = numpy.abs(numpy.cos(angle) * (columns - SIZE / 2) - numpy.sin(angle) * (rows - SIZE / 2) - center)
        stroke = numpy.clip(width / 2 + 0.5 - distance, 0, 1)
        coverage = numpy.maximum(coverage, stroke)
    return paper + (ink - paper) * coverage


def noise(generator):
    """Return a mid tone with Gaussian grain."""
    level = generator.uniform(60, 200)
    sigma = generator.uniform(8, 40)
    return level + generator.normal(0, sigma, size=(SIZE, SIZE))


def flat(generator):
    """Return a flat tint."""
    return numpy.full((SIZE, SIZE), generator.uniform(0, 255))


def tile(kind, generator):
    """Return one 32x32 tile of the given kind as 8-bit integers."""
    maker = {"gradient": gradient, "edge": edge, "text": text, "noise": noise, "flat": flat}[kind]
    return numpy.clip(numpy.rint(maker(generator)), 0, 255).astype(numpy.int64)


def corpus(seed, count):
    """Return `count` tiles cycling through every kind."""
    generator = numpy.random.default_rng(seed)
    return [tile(KINDS[index % len(KINDS)], generator) for index in range(count)]
