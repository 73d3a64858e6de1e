# ==========================================================================
# mappings.py : configurations of the array used by the test cases
# ==========================================================================

from cgra_model import (
    COLUMNS, PE_WORDS, NORTH, SOUTH, WEST, EAST, OPPOSITE, SELECT_C, SELECT_ZERO,
    NOP, PASS, ADD, MADD, LOAD,
    cluster_of, context_word, pe_word_index, settings_word, to_local,
)


class Configuration:
    """One configuration of 16 PE words and its settings, in array coordinates."""

    def __init__(self, kind=0):
        self.kind = kind
        self.words = [0] * PE_WORDS
        self.in_row = 0
        self.out_row = 0
        self.event_cluster = 0
        self.event_count = 0

    def place(self, row, column, word):
        self.words[pe_word_index(row, column)] = word

    def own(self, row, column, value):
        self.words[pe_word_index(row, column)] = value & 0xFFFF

    def settings(self, last, next_config):
        return settings_word(self.kind, last, next_config, self.in_row, self.out_row,
                             self.event_cluster, self.event_count)

    def image(self, last, next_config):
        """The 32 words of the configuration as they lie in the context SRAM."""
        return [self.settings(last, next_config)] + self.words + [0] * (31 - PE_WORDS)


def select(column, direction):
    """Local select code of an array direction for a PE in column."""
    return to_local(cluster_of(column), direction)


def pe_context(column, op, a=None, b=None, out=(), forward=(), on_fire=0, event=None, **fields):
    """A context with its links given as array directions, or 'C' and 'zero'."""
    if event is not None:
        fields["evsel"] = 1 + select(column, event)
    def source(value):
        if value is None or value == "zero":
            return SELECT_ZERO
        if value == "C":
            return SELECT_C
        return select(column, value)

    return context_word(op, asel=source(a), bsel=source(b),
                        outset=[select(column, d) for d in out],
                        fwdset=[select(column, d) for d in forward],
                        fwdfire=on_fire, **fields)


def route(column, source, *targets):
    """A PE that only routes packets from source to targets."""
    return pe_context(column, NOP, a=source, forward=targets)


def vertical(from_row):
    return SOUTH if from_row == 0 else NORTH


# ------------------------------------------------------------------------
# FIR filters
# ------------------------------------------------------------------------

def fir_taps():
    """Chain position of each (row, column): the snake of the 16-tap FIR."""
    taps = {}
    for column in range(COLUMNS):
        first_row = 1 if column % 2 == 0 else 0
        taps[(first_row, column)] = 2 * column
        taps[(1 - first_row, column)] = 2 * column + 1
    return taps


def fir_contexts(shifts, preload=True, raise_last=False):
    """The 16-tap FIR: tap k at chain position k; the sample enters row 0 and leaves row 1."""
    config = Configuration(kind=0)
    config.in_row = 0
    config.out_row = 1
    for column in range(COLUMNS):
        first_row = 1 if column % 2 == 0 else 0
        second_row = 1 - first_row
        first_tap = 2 * column
        second_tap = first_tap + 1
        up = vertical(first_row)
        down = vertical(second_row)
        last_column = column == COLUMNS - 1

        # first tap of the column: sample from the second tap, sum from the west
        config.place(first_row, column, pe_context(
            column, MADD, a=up, b="zero" if column == 0 else WEST, out=[up],
            forward=[] if last_column else [EAST], on_fire=1,
            preload=1 if (preload and column > 0) else 0, shift=shifts[first_tap]))

        # second tap: sample from the west, sum from the first tap
        config.place(second_row, column, pe_context(
            column, MADD, a=WEST, b=down, out=[EAST], forward=[down], on_fire=0,
            preload=1 if preload else 0, shift=shifts[second_tap],
            raise_event=1 if (raise_last and last_column) else 0))
    return config


def fir_coefficients(coefficients):
    """Own-register values: coefficient of chain position k."""
    config = Configuration(kind=1)
    taps = fir_taps()
    for (row, column), position in taps.items():
        config.own(row, column, coefficients[position])
    return config


def fir_reference(samples, coefficients, shifts):
    """Direct convolution: y[n] = sum over taps of wrap16((h[m] x[n-m]) >> s)."""
    taps = len(coefficients)
    outputs = []
    for n in range(len(samples)):
        total = 0
        for position in range(taps):
            lag = taps - 1 - position
            if n - lag < 0:
                continue
            x = samples[n - lag]
            x = x - 0x10000 if x & 0x8000 else x
            h = coefficients[position]
            h = h - 0x10000 if h & 0x8000 else h
            total += ((x * h) >> shifts[position]) & 0xFFFF
        outputs.append(total & 0xFFFF)
    return outputs


def fir2_contexts(shifts):
    """Two taps in column 0 (tap 0 at row 1, tap 1 at row 0) and a route along row 0."""
    config = Configuration(kind=0)
    config.in_row = 0
    config.out_row = 0
    config.place(1, 0, pe_context(0, MADD, a=NORTH, b="zero", out=[NORTH], shift=shifts[0]))
    config.place(0, 0, pe_context(0, MADD, a=WEST, b=SOUTH, out=[EAST], forward=[SOUTH],
                                  preload=1, shift=shifts[1]))
    for column in range(1, COLUMNS):
        config.place(0, column, route(column, WEST, EAST))
    return config


def fir2_coefficients(coefficients):
    config = Configuration(kind=1)
    config.own(1, 0, coefficients[0])
    config.own(0, 0, coefficients[1])
    return config


# ------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------

def straight(row, head=None):
    """Row from stream_in to stream_out; head optionally replaces the first PE."""
    config = Configuration(kind=0)
    config.in_row = row
    config.out_row = row
    for column in range(COLUMNS):
        config.place(row, column, route(column, WEST, EAST))
    if head is not None:
        config.place(row, 0, head)
    return config


def detour_route(start_row, columns, start_down=False):
    """A route east with a detour at each listed column.

    At a detour column k the packet drops to the other row, goes one PE west
    and back, and the PE at k adds the two copies (A + A). start_down first
    moves the packet to the other row at column 0. Returns the configuration
    and the count of link hops beyond a straight route.
    """
    config = Configuration(kind=0)
    config.in_row = start_row
    row = start_row
    column = 0
    extra_hops = 0
    detours = 0
    source = WEST
    if start_down:
        config.place(row, 0, route(0, WEST, vertical(row)))
        config.place(1 - row, 0, route(0, OPPOSITE[vertical(row)], EAST))
        row = 1 - row
        extra_hops += 1
        column = 1
    while column < COLUMNS:
        if column in columns:
            other = 1 - row
            down = vertical(row)
            config.place(row, column, route(column, source, down))
            arrive = OPPOSITE[down]
            config.place(other, column, pe_context(column, ADD, a=arrive, b=WEST, out=[EAST],
                                                    forward=[WEST]))
            config.place(other, column - 1, route(column - 1, EAST, EAST))
            row = other
            extra_hops += 3
            detours += 1
        else:
            config.place(row, column, route(column, source, EAST))
        source = WEST
        column += 1
    config.out_row = row
    return config, extra_hops, detours


def zigzag_path(start_row=0):
    """Every PE once, from stream_in to stream_out on start_row: (row, column, from, to).

    Each column is crossed vertically, and the horizontal links alternate
    between the rows; the two start rows use every vertical link both ways.
    """
    path = []
    for column in range(COLUMNS):
        first = start_row if column % 2 == 0 else 1 - start_row
        down = SOUTH if first == 0 else NORTH
        path.append((first, column, WEST, down))
        path.append((1 - first, column, OPPOSITE[down], EAST))
    return path


def passing_path(start_row=0):
    """PASS stages on the zigzag path, so that stage 1 of every PE carries the traffic."""
    path = zigzag_path(start_row)
    config = Configuration(kind=0)
    config.in_row = start_row
    config.out_row = path[-1][0]
    for row, column, source, target in path:
        config.place(row, column, pe_context(column, PASS, a=source, out=[target]))
    return config


# ------------------------------------------------------------------------
# Bank access
# ------------------------------------------------------------------------

def bank_head(op):
    """PASS or LOAD at row 0, column 0, on the stream, with a route to stream_out."""
    head = pe_context(0, op, a=WEST, out=[EAST])
    return straight(0, head)
