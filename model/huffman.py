# Canonical Huffman tables
from dataclasses import dataclass, field

from model import lane

MAX_LENGTH = 16
RESERVED = "reserved"


def limited_lengths(weights, limit=MAX_LENGTH):
    """Return optimal code lengths of at most `limit` bits by package-merge."""
    symbols = sorted(weights, key=lambda symbol: (weights[symbol], str(symbol)))
    leaves = [(weights[symbol], (symbol,)) for symbol in symbols]
    packages = list(leaves)
    for _ in range(limit - 1):
        merged = [(packages[i][0] + packages[i + 1][0], packages[i][1] + packages[i + 1][1])
                  for i in range(0, len(packages) - 1, 2)]
        packages = sorted(leaves + merged, key=lambda item: item[0])
    lengths = {symbol: 0 for symbol in symbols}
    for _, members in packages[:2 * len(symbols) - 2]:
        for symbol in members:
            lengths[symbol] += 1
    return lengths


def statistics_lengths(counts, alphabet, forced_longest=(), reserve_share=0.002):
    """Return code lengths from symbol counts, with a reserved code and forced 16-bit symbols.

    Every alphabet symbol gets a code. The reserved pseudo-symbol keeps a share of
    the code space free, so that all-ones bit strings match no code.
    """
    total = sum(counts.get(symbol, 0) for symbol in alphabet)
    weights = {symbol: max(counts.get(symbol, 0), 1) for symbol in alphabet if symbol not in forced_longest}
    weights[RESERVED] = max(1, int(total * reserve_share))
    lengths = limited_lengths(weights)
    del lengths[RESERVED]
    for symbol in forced_longest:
        lengths[symbol] = MAX_LENGTH
    return lengths


@dataclass
class CanonicalTable:
    """One canonical table as the lane registers hold it."""
    lengths: dict
    codes: dict
    entries: list
    order: list
    placed: dict = field(default_factory=dict)

    def kraft(self):
        return sum(2.0 ** -length for length in self.lengths.values())


def canonical(lengths, first_index, placed=None):
    """Assign canonical codes by length then symbol value, starting at array index first_index.

    A symbol in placed keeps the array index given there, outside the run of the
    others, and must be alone at its length.
    """
    placed = dict(placed or {})
    order = sorted(lengths, key=lambda symbol: (lengths[symbol], symbol))
    codes = {}
    entries = []
    code = 0
    index = first_index
    for length in range(1, MAX_LENGTH + 1):
        members = [symbol for symbol in order if lengths[symbol] == length]
        if any(symbol in placed for symbol in members):
            if len(members) != 1:
                raise ValueError("a placed symbol must be alone at its length")
            entries.append((code & ((1 << length) - 1), placed[members[0]], 1))
            codes[members[0]] = (code, length)
            code = (code + 1) << 1
            continue
        entries.append((code & ((1 << length) - 1), index, len(members)))
        for symbol in members:
            codes[symbol] = (code, length)
            code += 1
            index += 1
        code <<= 1
    order = [symbol for symbol in order if symbol not in placed]
    return CanonicalTable(dict(lengths), codes, entries, order, placed)


@dataclass
class TableSet:
    """Quantization, DC and AC tables of one lane and their symbol array."""
    quant: list
    dc: CanonicalTable
    ac: CanonicalTable
    symbols: list
    dc_entries: list
    ac_entries: list

    def register_writes(self):
        """Return the lane register writes (word address, data) that load the tables."""
        writes = []
        for k in range(64):
            writes.append((lane.QUANT_ADDRESS + k, self.quant[k]))
        for length in range(16):
            writes.append((lane.DC_CODE_ADDRESS + length, lane.table_entry(*self.dc_entries[length])))
        for length in range(16):
            writes.append((lane.AC_CODE_ADDRESS + length, lane.table_entry(*self.ac_entries[length])))
        for index, symbol in enumerate(self.symbols):
            writes.append((lane.SYMBOL_ADDRESS + index, symbol))
        return writes

    def registers(self, huff_symbols=lane.DEFAULT_HUFF_SYMBOLS):
        registers = lane.LaneRegisters(huff_symbols)
        for address, data in self.register_writes():
            if not registers.write(address, data):
                raise ValueError("write to 0x%03X refused" % address)
        return registers

    def free_code(self, which, index, symbol=None):
        """Add a code that no symbol uses at the longest empty length; return (code, length).

        The code takes its canonical place, so the longer codes move up by one step
        of its length and the table stays canonical. Its length's entry points at
        array index `index`. The all-ones 16-bit string stays free.
        """
        table = self.dc if which == "dc" else self.ac
        used = set(table.lengths.values())
        empty = [length for length in range(1, MAX_LENGTH + 1) if length not in used]
        if not empty:
            raise ValueError("no free code length")
        free = (RESERVED, which, index)
        lengths = dict(table.lengths)
        lengths[free] = max(empty)
        placed = dict(table.placed)
        placed[free] = index
        rebuilt = canonical(lengths, table.entries[0][1], placed)
        if sum(2 ** (MAX_LENGTH - length) for length in lengths.values()) > 2 ** MAX_LENGTH - 1:
            raise ValueError("no free code space")
        if which == "dc":
            self.dc = rebuilt
            self.dc_entries = list(rebuilt.entries)
        else:
            self.ac = rebuilt
            self.ac_entries = list(rebuilt.entries)
        if symbol is not None:
            while len(self.symbols) <= index:
                self.symbols.append(0)
            self.symbols[index] = symbol
        return rebuilt.codes[free]


def build_table_set(quant, dc_lengths, ac_lengths):
    """Lay out the DC symbols at array index 0 and the AC symbols after them."""
    dc = canonical(dc_lengths, 0)
    ac = canonical(ac_lengths, len(dc.order))
    symbols = list(dc.order) + list(ac.order)
    return TableSet(list(quant), dc, ac, symbols, list(dc.entries), list(ac.entries))
