# Top reference model
from dataclasses import dataclass, field

from model import lane

LINES = 32
SEGMENT_BYTES = 64
ADDRESS_MASK = 0xFFFFFFFF

# Register byte addresses
SEP_CTRL = 0x0100
SEP_OFFSET = 0x0104
SEP_BACKGROUND = 0x0108
SEP_BASE = 0x010C
SEP_PITCH = 0x0110
SEP_BAND = 0x0114
SEP_STRIDE = 0x40
LANE_WINDOW = 0x8000
LANE_WINDOW_STRIDE = 0x1000
IRQ_ENABLE = 0x0014

# Status bits
DECODE_ERROR = 1 << 0
HEADER_ERROR = 1 << 1
ABANDONED = 1 << 4

# Chunk shapes: the valid word slots of each beat
FULL = ((0, 1), (0, 1))
SINGLE = ((0, 1),)
ODD = ((0, 1), (0,))
WORD0 = ((0,),)
WORD1 = ((1,),)
NULL_FIRST = ((), (0, 1))
WORD1_FIRST = ((1,), (0, 1))

# Filler for word slots that carry no valid word
INVALID_WORD = 0xBAD0_0000_0000_0000


@dataclass
class Separation:
    """One separation's registers, lane tables and record words."""
    index: int
    tables: object
    words: list
    offset: int = 0
    background: int = 0
    base: int = 0
    pitch: int = 0
    band: int = 0
    chunks: tuple = (FULL,)


def apb_writes(separations, irq_enable=0):
    """Return the APB writes (byte address, data) that set up every separation."""
    writes = []
    if irq_enable:
        writes.append((IRQ_ENABLE, irq_enable))
    for separation in separations:
        window = LANE_WINDOW + LANE_WINDOW_STRIDE * separation.index
        for address, data in separation.tables.register_writes():
            writes.append((window + 4 * address, data))
        registers = SEP_STRIDE * separation.index
        writes.append((SEP_OFFSET + registers, separation.offset))
        writes.append((SEP_BACKGROUND + registers, separation.background))
        writes.append((SEP_BASE + registers, separation.base))
        writes.append((SEP_PITCH + registers, separation.pitch))
        writes.append((SEP_BAND + registers, separation.band))
    for separation in separations:
        writes.append((SEP_CTRL + SEP_STRIDE * separation.index, 1))
    return writes


def chunk_beats(separation):
    """Cut a separation's words into chunks; return a list of chunks of (tlast, tkeep, tdata)."""
    chunks = []
    position = 0
    shape_index = 0
    while position < len(separation.words):
        shape = separation.chunks[shape_index % len(separation.chunks)]
        shape_index += 1
        beats = []
        for slots in shape:
            if position >= len(separation.words) and slots:
                break
            keep = 0
            data = 0
            for slot in (0, 1):
                if slot in slots and position < len(separation.words):
                    keep |= 0xFF << (8 * slot)
                    data |= separation.words[position] << (64 * slot)
                    position += 1
                else:
                    data |= (INVALID_WORD | slot) << (64 * slot)
            beats.append([0, keep, data])
        beats[-1][0] = 1
        chunks.append([tuple(beat) for beat in beats])
    return chunks


def stream_beats(separations):
    """Interleave the separations' chunks; return beats (tdest, tlast, tkeep, tdata)."""
    queues = {separation.index: chunk_beats(separation) for separation in separations}
    beats = []
    while any(queues.values()):
        for index in sorted(queues):
            if queues[index]:
                beats.extend((index,) + beat for beat in queues[index].pop(0))
    return beats


class BandWriter:
    """Segment placement of one separation, line by line in beat order."""

    def __init__(self, separation):
        self.separation = separation
        self.address = separation.base
        self.band = separation.band & 0xF
        self.open = False
        self.abandoned = 0
        self.bursts = {}

    def take(self, event):
        if isinstance(event, lane.Abandon):
            self._abandon()
            return
        header = event.header
        if header.band_first:
            self._open(header)
        elif not self.open:
            return
        if header.column != self.next_column:
            raise ValueError("band tiles must have consecutive columns")
        self.next_column += 1
        self._place(header, event.pixels)
        if header.band_last:
            self.open = False

    def _abandon(self):
        # Count an abandon with no band open too, since its band was lost before its first tile
        self.open = False
        self.abandoned += 1

    def _open(self, header):
        # Abandon an open band first, keeping the lines that it has finished
        if self.open:
            self._abandon()
        band = header.band & 0xF
        if band != self.band:
            self.address += ((band - self.band) % 16) * LINES * self.separation.pitch
            self.address &= ADDRESS_MASK
            self.band = band
        self.open = True
        self.x_first = 32 * header.column + self.separation.offset
        self.x_last = None
        self.background = self.separation.background
        self.next_column = header.column
        self.lines = {}
        self.finished = set()

    def _place(self, header, pixels):
        start = 32 * header.column + self.separation.offset
        if header.band_last:
            self.x_last = start + 31
        for beat in range(128):
            block_row = beat >> 5
            block_column = (beat >> 3) & 3
            line = 8 * block_row + (beat & 7)

            # Write the beat's pixels
            for position in range(8):
                x = start + 8 * block_column + position
                buffer = self.lines.setdefault((x // SEGMENT_BYTES, line), {})
                buffer[x % SEGMENT_BYTES] = int(pixels[line, 8 * block_column + position])

            # Finish lines whose last byte this beat wrote
            beat_end = start + 8 * block_column + 7
            segment = beat_end // SEGMENT_BYTES
            if beat_end % SEGMENT_BYTES < 7:
                self._finish(segment - 1, line)
            if beat_end % SEGMENT_BYTES == SEGMENT_BYTES - 1:
                self._finish(segment, line)

            # Finish every line at the band's last beat of the line
            if header.band_last and block_column == 3:
                for last_segment in range(self.x_first // SEGMENT_BYTES, self.x_last // SEGMENT_BYTES + 1):
                    self._finish(last_segment, line)

    def _finish(self, segment, line):
        if (segment, line) in self.finished or segment < self.x_first // SEGMENT_BYTES:
            return
        self.finished.add((segment, line))
        buffer = self.lines.get((segment, line), {})
        data = bytearray(SEGMENT_BYTES)
        for byte in range(SEGMENT_BYTES):
            x = SEGMENT_BYTES * segment + byte
            outside = x < self.x_first or (self.x_last is not None and x > self.x_last)
            data[byte] = self.background if outside else buffer[byte]
        address = (self.address + line * self.separation.pitch + SEGMENT_BYTES * segment) & ADDRESS_MASK
        if address in self.bursts:
            raise ValueError("address 0x%08X written twice" % address)
        self.bursts[address] = bytes(data)


@dataclass
class TopResult:
    bursts: dict = field(default_factory=dict)
    status: list = field(default_factory=lambda: [0] * 4)
    abandoned: list = field(default_factory=lambda: [0] * 4)
    lanes: dict = field(default_factory=dict)


def run_top(separations, huff_symbols=lane.DEFAULT_HUFF_SYMBOLS):
    """Decode and place every separation; return the bursts and status."""
    result = TopResult()
    for separation in separations:
        lane_result = lane.run_lane(separation.words, separation.tables.registers(huff_symbols))
        result.lanes[separation.index] = lane_result
        writer = BandWriter(separation)
        for event in lane_result.events:
            writer.take(event)
        for address, data in writer.bursts.items():
            if address in result.bursts:
                raise ValueError("address 0x%08X written by two separations" % address)
            result.bursts[address] = data
        status = 0
        if lane_result.decode_errors:
            status |= DECODE_ERROR
        if lane_result.header_errors:
            status |= HEADER_ERROR
        if writer.abandoned:
            status |= ABANDONED
        result.status[separation.index] = status
        result.abandoned[separation.index] = min(writer.abandoned, 255)
    return result
