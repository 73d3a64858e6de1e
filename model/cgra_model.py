# ==========================================================================
# cgra_model.py : cycle-level packet model of the array
# ==========================================================================

from collections import deque

# ------------------------------------------------------------------------
# Sizes and codes
# ------------------------------------------------------------------------

ROWS = 2
CLUSTERS = 4
PES_PER_CLUSTER = 4
CLUSTER_COLUMNS = PES_PER_CLUSTER // ROWS
COLUMNS = CLUSTERS * CLUSTER_COLUMNS
PE_WORDS = CLUSTERS * PES_PER_CLUSTER
PE_ENABLE_MASK = (1 << PES_PER_CLUSTER) - 1

NOP, PASS, ADD, SUB, AND, OR, XOR, NOT, SHL, SHR, SRA = range(11)
EQ, NE, LT, LE, GT, GE, MUL, MADD, MAC, LOAD, STORE = range(11, 22)
LAST_OPCODE = STORE

SELECT_N, SELECT_S, SELECT_A, SELECT_B, SELECT_C, SELECT_ZERO = range(6)

NORTH, SOUTH, WEST, EAST = range(4)
OPPOSITE = {NORTH: SOUTH, SOUTH: NORTH, WEST: EAST, EAST: WEST}

BUFFER_A_DEPTH = 6
BUFFER_B_DEPTH = 2
EVENT_DEPTH = 2
SEGMENT_DEPTH = 2
RESPONSE_DEPTH = 2
PIN_DEPTH = 2

CLUSTER_CREDITS = 4
QUEUE_DEPTH = 4

# Edges from the manager's register to the cluster input register and to
# the PE, from a raise pulse to the manager's event count, and from a
# bank grant to the SRAM and to the PE response buffer.
CLUSTER_EDGES = 2
CONFIG_EDGES = 3
EVENT_EDGES = 2
GRANT_TO_SRAM_EDGES = 1
GRANT_TO_PE_EDGES = 5
CREDIT_EDGES = 1

# Resets. A pin takes effect, and ends, at the third rising edge of its own
# clock. Each domain's copy of the other's reset changes only at a rising
# edge of the clock that reads it: asserted at the second after the reset
# takes effect and released at the fourth after it ends, one edge later
# where the change meets that edge's setup window.
RESET_PIN_EDGES = 3
RESET_COPY_ASSERT_EDGES = 2
RESET_COPY_RELEASE_EDGES = 4
RESET_COPY_SLIP_EDGES = 1

MASK16 = 0xFFFF
MASK40 = (1 << 40) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class ModelError(Exception):
    pass


# ------------------------------------------------------------------------
# Context and settings words
# ------------------------------------------------------------------------

def uses_b(op):
    return op in (ADD, SUB, AND, OR, XOR, SHL, SHR, SRA, EQ, NE, LT, LE,
                  GT, GE, MUL, MADD, MAC, STORE)


def is_bank(op):
    return op in (LOAD, STORE)


class Context:
    def __init__(self, word):
        self.word = word & 0xFFFFFFFF
        self.op = word & 0x1F
        self.asel = (word >> 5) & 0x7
        self.bsel = (word >> 8) & 0x7
        self.outset = (word >> 11) & 0xF
        self.write_c = (word >> 15) & 0x1
        self.fwdset = (word >> 16) & 0xF
        self.fwdfire = (word >> 20) & 0x1
        self.evsel = (word >> 21) & 0x7
        self.evemit = (word >> 24) & 0x1
        self.preload = (word >> 25) & 0x1
        self.raise_event = (word >> 26) & 0x1
        self.keep = (word >> 27) & 0x1
        self.shift = (word >> 28) & 0xF
        if (self.op > LAST_OPCODE or self.asel > SELECT_ZERO
                or self.bsel > SELECT_ZERO or self.evsel > 4):
            self.op = NOP
            if self.asel > SELECT_ZERO:
                self.asel = SELECT_ZERO
            if self.evsel > 4:
                self.evsel = 0


def context_word(op, asel=SELECT_ZERO, bsel=SELECT_ZERO, outset=(), fwdset=(),
                 fwdfire=0, evsel=0, evemit=0, preload=0, raise_event=0, shift=0,
                 write_c=0, keep=0):
    """Encode a context. outset and fwdset list local selects (0 N, 1 S, 2 A, 3 B)."""
    word = op & 0x1F
    word |= (asel & 7) << 5
    word |= (bsel & 7) << 8
    for direction in outset:
        word |= 1 << (11 + direction)
    word |= (write_c & 1) << 15
    for direction in fwdset:
        word |= 1 << (16 + direction)
    word |= (fwdfire & 1) << 20
    word |= (evsel & 7) << 21
    word |= (evemit & 1) << 24
    word |= (preload & 1) << 25
    word |= (raise_event & 1) << 26
    word |= (keep & 1) << 27
    word |= (shift & 0xF) << 28
    return word


def settings_word(kind, last, next_config, in_row=0, out_row=0, event_cluster=0,
                  event_count=0):
    return ((kind & 1) | ((last & 1) << 1) | ((next_config & 0x1F) << 2)
            | ((in_row & 1) << 7) | ((out_row & 1) << 8)
            | ((event_cluster & 3) << 9) | ((event_count & 0xFFFF) << 16))


# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------

def cluster_of(column):
    return column // CLUSTER_COLUMNS


def local_column(column):
    """Column inside the cluster, counted from side A; clusters 2 and 3 are mirrored."""
    cluster = cluster_of(column)
    offset = column % CLUSTER_COLUMNS
    return offset if cluster < 2 else CLUSTER_COLUMNS - 1 - offset


def array_column(cluster, local):
    offset = local if cluster < 2 else CLUSTER_COLUMNS - 1 - local
    return CLUSTER_COLUMNS * cluster + offset


def pe_index(row, local):
    """PE number inside its cluster."""
    return CLUSTER_COLUMNS * row + local


def pe_word_index(row, column):
    """Position of a PE's word in a configuration (0 to 15)."""
    return PES_PER_CLUSTER * cluster_of(column) + pe_index(row, local_column(column))


def to_global(cluster, select):
    """Array direction of a local select (N, S, A-ward, B-ward); None for C and zero."""
    if select == SELECT_N:
        return NORTH
    if select == SELECT_S:
        return SOUTH
    if select == SELECT_A:
        return WEST if cluster < 2 else EAST
    if select == SELECT_B:
        return EAST if cluster < 2 else WEST
    return None


def to_local(cluster, direction):
    for select in (SELECT_N, SELECT_S, SELECT_A, SELECT_B):
        if to_global(cluster, select) == direction:
            return select
    raise ValueError(direction)


# ------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------

def alu(op, a, b, c, shift, accumulator):
    """(result, new accumulator, compare bit or None) of one operation."""
    sa, sb, sc = signed(a, 16), signed(b, 16), signed(c, 16)
    bit = None
    if op == PASS:
        result = a
    elif op == ADD:
        result = a + b
    elif op == SUB:
        result = a - b
    elif op == AND:
        result = a & b
    elif op == OR:
        result = a | b
    elif op == XOR:
        result = a ^ b
    elif op == NOT:
        result = ~a
    elif op == SHL:
        result = a << (b & 0xF)
    elif op == SHR:
        result = (a & MASK16) >> (b & 0xF)
    elif op == SRA:
        result = sa >> (b & 0xF)
    elif EQ <= op <= GE:
        bit = int({EQ: sa == sb, NE: sa != sb, LT: sa < sb, LE: sa <= sb,
                   GT: sa > sb, GE: sa >= sb}[op])
        result = bit
    elif op == MUL:
        result = (sa * sb) >> shift
    elif op == MADD:
        result = b + (((sa * sc) >> shift) & MASK16)
    elif op == MAC:
        accumulator = (accumulator + sa * sb) & MASK40
        result = signed(accumulator, 40) >> shift
    else:
        raise ValueError(op)
    return result & MASK16, accumulator, bit


# ------------------------------------------------------------------------
# Processing element
# ------------------------------------------------------------------------

class Request:
    def __init__(self, pe, write, address, data, outset, write_c=False):
        self.pe = pe
        self.write = write
        self.address = address & 0x1FFF
        self.data = data & MASK16
        self.outset = outset
        self.write_c = write_c
        self.bank = (self.address >> 10) & 7
        self.word = (self.address >> 1) & 0x1FF
        self.half = self.address & 1
        self.queued_cycle = None
        self.grant_cycle = None
        self.value = None


class PE:
    def __init__(self, row, column):
        self.row = row
        self.column = column
        self.cluster = cluster_of(column)
        self.index = pe_index(row, local_column(column))
        self.contexts = [0] * 8
        self.core_reset()

    def core_reset(self):
        self.active = None
        self.active_word = 0
        self.slots_before = (None, None)
        self.bypass = None
        self.buffer_a = deque()
        self.buffer_b = deque()
        self.buffer_event = deque()
        self.segment = {d: deque() for d in range(4)}
        self.event_segment = {d: deque() for d in range(4)}
        self.stage1 = None
        self.request = None
        self.in_flight = 0
        self.responses = deque()
        self.accumulator = 0
        self.own = None
        self.shadow = None
        self.pending = False
        self.fired = 0
        self.own_writes = 0              # bank requests in flight that write C

    def name(self):
        return f"PE row {self.row} column {self.column}"

    def context(self):
        if self.active is None:
            return None
        return Context(self.active_word)

    def directions(self, bits):
        return [to_global(self.cluster, s) for s in range(4) if bits >> s & 1]


# ------------------------------------------------------------------------
# Array
# ------------------------------------------------------------------------

class Array:
    def __init__(self):
        self.banks = [[[None, None] for _ in range(512)] for _ in range(8)]
        self.context_sram = [None] * 1024
        self.pes = [[PE(r, j) for j in range(COLUMNS)] for r in range(ROWS)]
        self.cycle = 0
        self.in_queue = deque()          # (value, gap) waiting at the host
        self.in_gap = 0
        self.ready_pattern = [1]
        self.ready_phase = 0
        self.inputs = []                 # (value, cycle of the transfer)
        self.outputs = []                # (value, cycle of the transfer)
        self.test_mode = False
        self.held_word = None            # configuration input registers
        self.core_reset()

    def core_reset(self):
        for row in self.pes:
            for pe in row:
                pe.core_reset()
        self.pe_enable = [PE_ENABLE_MASK] * CLUSTERS
        self.pin_in = deque()
        self.pin_out = deque()
        self.in_row = 0
        self.out_row = 0
        self.credits = [CLUSTER_CREDITS] * CLUSTERS
        self.last_pe = [PES_PER_CLUSTER - 1] * CLUSTERS
        self.port_register = [None] * CLUSTERS
        self.queues = [deque() for _ in range(CLUSTERS)]
        self.last_port = [4] * 8
        self.bank_pipe = []
        self.bank_waits = 0
        self.cluster_parity = [0] * CLUSTERS
        self.cluster_releases = [0] * CLUSTERS
        self.cluster_stamp = [0] * CLUSTERS
        self.timed = []                  # (cycle due, action) applied after the edge
        self.host = []                   # (cycle due, action) applied in the cycle
        self.manager = Manager(self)
        self.stream_in_count = 0
        self.stream_out_count = 0
        self.in_gap = 0

    # --------------------------------------------------------------------
    # Host side
    # --------------------------------------------------------------------

    def dma_write(self, address, data):
        address &= 0x1FFF
        data &= 0xFFFFFFFF
        if address < 0x1000:
            self.banks[address >> 9 & 7][address & 0x1FF] = [data & MASK16, data >> 16]
        elif address < 0x1400:
            self.context_sram[address - 0x1000] = data

    def dma_read(self, address):
        address &= 0x1FFF
        if address < 0x1000:
            low, high = self.banks[address >> 9 & 7][address & 0x1FF]
            if low is None or high is None:
                raise ModelError(f"DMA read of unwritten word 0x{address:04x}")
            return low | high << 16
        if address < 0x1400:
            value = self.context_sram[address - 0x1000]
            if value is None:
                raise ModelError(f"DMA read of unwritten word 0x{address:04x}")
            return value
        return 0

    def start(self, configuration, delay):
        self.host.append((self.cycle + delay, lambda: self.manager.start(configuration)))

    def write_enable(self, cluster, value, delay):
        def apply():
            self.pe_enable[cluster] = value & PE_ENABLE_MASK
        self.host.append((self.cycle + delay, apply))

    def send(self, values, gap=0):
        for value in values:
            self.in_queue.append((value & MASK16, gap))

    def set_ready(self, pattern):
        self.ready_pattern = list(pattern) or [1]
        self.ready_phase = 0

    def drop_stream(self):
        self.in_queue.clear()

    # --------------------------------------------------------------------
    # Running
    # --------------------------------------------------------------------

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_until_quiet(self, settle=60, limit=100000):
        quiet = 0
        for _ in range(limit):
            moved = self.step()
            quiet = 0 if moved else quiet + 1
            # a manager that waits for a release is at rest; its writes count as moves
            if quiet >= settle and not self.host and not self.timed:
                return
        raise ModelError("the array did not come to rest")

    def enabled(self, pe):
        return bool(self.pe_enable[pe.cluster] >> pe.index & 1)

    def feeds(self, pe, direction):
        """What the output segment of pe in direction feeds: a PE, 'out' or None."""
        row, column = pe.row, pe.column
        if direction == NORTH:
            return self.pes[row - 1][column] if row > 0 else None
        if direction == SOUTH:
            return self.pes[row + 1][column] if row < ROWS - 1 else None
        if direction == WEST:
            return self.pes[row][column - 1] if column > 0 else None
        if column < COLUMNS - 1:
            return self.pes[row][column + 1]
        return "out" if row == self.out_row else None

    def offer(self, pe, direction):
        """(data deque, event deque) at the input link of pe from direction."""
        row, column = pe.row, pe.column
        source = None
        if direction == NORTH and row > 0:
            source = self.pes[row - 1][column]
        elif direction == SOUTH and row < ROWS - 1:
            source = self.pes[row + 1][column]
        elif direction == EAST and column < COLUMNS - 1:
            source = self.pes[row][column + 1]
        elif direction == WEST:
            if column == 0:
                return (self.pin_in if row == self.in_row else None), None
            source = self.pes[row][column - 1]
        if source is None:
            return None, None
        back = OPPOSITE[direction]
        if not self.enabled(source):
            return None, None
        return source.segment[back], source.event_segment[back]

    def step(self):
        """One clock cycle: decide from the registers, then apply at the edge."""
        cycle = self.cycle
        edge = Edge(cycle)

        for item in [entry for entry in self.host if entry[0] <= cycle]:
            self.host.remove(item)
            item[1]()

        # stream_in pin
        if self.in_queue and self.in_gap >= self.in_queue[0][1] and len(self.pin_in) < PIN_DEPTH:
            value = self.in_queue[0][0]
            edge.later(lambda v=value: self._accept_input(v))
        else:
            edge.quiet(self._count_gap)

        # stream_out pin
        ready = self.ready_pattern[self.ready_phase % len(self.ready_pattern)]
        self.ready_phase += 1
        if ready and self.pin_out:
            edge.pop(self.pin_out)
            edge.later(lambda v=self.pin_out[0]: self._deliver(v))
        last = self.pes[self.out_row][COLUMNS - 1]
        if (self.enabled(last) and last.segment[EAST] and len(self.pin_out) < PIN_DEPTH):
            edge.pop(last.segment[EAST])
            edge.push(self.pin_out, last.segment[EAST][0], PIN_DEPTH, "stream_out pin")

        raises = [0] * CLUSTERS
        for row in self.pes:
            for pe in row:
                if self.enabled(pe) and self._pe_cycle(pe, edge):
                    raises[pe.cluster] = 1

        self._bank_cycle(edge)

        for cluster in range(CLUSTERS):
            if raises[cluster]:
                parity = self.cluster_parity[cluster]
                edge.later(lambda c=cluster, p=parity:
                           self.timed.append((cycle + EVENT_EDGES, lambda: self.manager.event(c, p))))

        self.manager.cycle(edge)

        moved = edge.apply()
        due = [entry for entry in self.timed if entry[0] <= cycle]
        for item in sorted(due, key=lambda e: (e[0], self._edge_order(e[1]))):
            self.timed.remove(item)
            item[1]()
            moved = True
        self.cycle += 1
        return moved

    @staticmethod
    def _edge_order(action):
        """Context writes, then releases, then the rest, within one edge.

        A release reads a word addressed to its slot at the same edge (the
        write bypass), while a shadow write at that edge stays pending for
        the next release.
        """
        if getattr(action, "context_write", False):
            return 0
        if getattr(action, "release", False):
            return 1
        return 2

    def _accept_input(self, value):
        self.in_queue.popleft()
        self.in_gap = 0
        self.pin_in.append(value)
        self.inputs.append((value, self.cycle))
        self.stream_in_count += 1

    def _count_gap(self):
        self.in_gap += 1

    def _deliver(self, value):
        self.outputs.append((value, self.cycle))
        self.stream_out_count += 1

    # --------------------------------------------------------------------
    # PE
    # --------------------------------------------------------------------

    def _pe_cycle(self, pe, edge):
        """Decide what pe does in this cycle; return whether it raises its cluster event."""
        context = pe.context()
        if context is None:
            return False
        outset = pe.directions(context.outset)
        fwdset = pe.directions(context.fwdset)
        claimed = {}

        def room(direction, events=False):
            table = pe.event_segment if events else pe.segment
            return len(table[direction]) < SEGMENT_DEPTH

        def claim(direction, what):
            if direction in claimed:
                raise ModelError(f"cycle {self.cycle}: {pe.name()} writes segment {direction} "
                                 f"for {claimed[direction]} and {what}")
            claimed[direction] = what

        # stage 1 to the outputs (stage 2)
        stage1_moves = False
        if pe.stage1 is not None:
            entry = pe.stage1
            stage1_moves = all(room(d) for d in entry["outset"])
            if entry["emit"]:
                stage1_moves = stage1_moves and all(room(d, True) for d in entry["outset"])
            if stage1_moves:
                self._stage2(pe, entry, edge, claim)

        # response buffer head to the outputs
        if pe.responses:
            head = pe.responses[0]
            emit = getattr(head, "emit", False)
            if all(room(d) and d not in claimed and (not emit or room(d, True)) for d in head.outset):
                for d in head.outset:
                    claim(d, "response")
                    edge.push(pe.segment[d], head.value, SEGMENT_DEPTH, pe.name())
                    if emit:
                        edge.push(pe.event_segment[d], 1, SEGMENT_DEPTH, pe.name())
                if head.write_c:
                    edge.later(lambda value=head.value: self._land_own(pe, value))
                edge.pop(pe.responses)

        # firing
        raised = False
        op = context.op
        if op != NOP:
            a_link = to_global(pe.cluster, context.asel)
            b_link = to_global(pe.cluster, context.bsel) if uses_b(op) else None
            takes_event = context.evsel != 0 and not is_bank(op)
            fires = True
            if b_link is not None and b_link == a_link:
                fires = False
            if a_link is not None and not pe.buffer_a:
                fires = False
            if b_link is not None and not pe.buffer_b:
                fires = False
            if takes_event and not pe.buffer_event:
                fires = False
            if pe.stage1 is not None and not stage1_moves:
                fires = False
            if context.fwdfire and fwdset and not all(room(d) and d not in claimed for d in fwdset):
                fires = False
            reads_c = context.asel == SELECT_C or (uses_b(op) and context.bsel == SELECT_C) or op == MADD
            if reads_c and pe.stage1 is not None and pe.stage1["write_c"]:
                fires = False
            # a LOAD or STORE that writes C holds off readers of C like stage 1
            if reads_c and pe.own_writes:
                fires = False
            if is_bank(op):
                if pe.request is not None and self._arbiter_choice(pe.cluster) is not pe:
                    fires = False
                if pe.in_flight + len(pe.responses) + (pe.request is not None) >= 2:
                    fires = False
            if fires:
                raised = self._fire(pe, context, a_link, b_link, takes_event, outset, fwdset,
                                    edge, claim)

        # input links
        for direction in range(4):
            data, events = self.offer(pe, direction)
            if data:
                self._take_data(pe, context, direction, data, fwdset, edge, claim, claimed, room)
            if events:
                self._take_event(pe, context, direction, events, fwdset, edge, room)
        return raised

    def _fire(self, pe, context, a_link, b_link, takes_event, outset, fwdset, edge, claim):
        op = context.op
        a = pe.buffer_a[0] if a_link is not None else self._constant(pe, context.asel)
        if a_link is not None:
            edge.pop(pe.buffer_a)
        b = 0
        if uses_b(op):
            b = pe.buffer_b[0] if b_link is not None else self._constant(pe, context.bsel)
            if b_link is not None:
                edge.pop(pe.buffer_b)
        event = None
        if takes_event:
            event = pe.buffer_event[0]
            edge.pop(pe.buffer_event)
        cancelled = event == 0
        pe.fired += 1

        if is_bank(op):
            request = Request(pe, op == STORE, a, b, outset, bool(context.write_c))
            request.emit = bool(context.evemit)
            if context.write_c:
                edge.later(lambda: setattr(pe, "own_writes", pe.own_writes + 1))
            edge.later(lambda: setattr(pe, "request", request))
            if context.fwdfire and fwdset:
                for d in fwdset:
                    claim(d, "forward on fire")
                    edge.push(pe.segment[d], a, SEGMENT_DEPTH, pe.name())
            return bool(context.raise_event)

        if context.fwdfire and fwdset and not cancelled:
            for d in fwdset:
                claim(d, "forward on fire")
                edge.push(pe.segment[d], a, SEGMENT_DEPTH, pe.name())

        c_value = 0
        if op == MADD:
            c_value = self._constant(pe, SELECT_C)
        entry = {
            "op": op, "a": a, "b": b, "c": c_value, "shift": context.shift,
            "outset": outset if (not cancelled or context.evemit) else [],
            "write_c": bool(context.write_c) and not cancelled,
            "cancelled": cancelled, "event": event, "emit": bool(context.evemit),
        }
        edge.later(lambda: setattr(pe, "stage1", entry))
        return bool(context.raise_event) and not cancelled

    def _land_own(self, pe, value):
        pe.own = value
        pe.own_writes -= 1

    def _constant(self, pe, select):
        if select == SELECT_C:
            if pe.own is None:
                raise ModelError(f"{pe.name()} reads its own register before it holds a value")
            return pe.own
        return 0

    def _stage2(self, pe, entry, edge, claim):
        def clear():
            if pe.stage1 is entry:
                pe.stage1 = None
        edge.first(clear)
        if entry["cancelled"]:
            for d in entry["outset"]:
                claim(d, "cancelled event")
                edge.push(pe.event_segment[d], 0, SEGMENT_DEPTH, pe.name())
            return
        result, accumulator, bit = alu(entry["op"], entry["a"], entry["b"], entry["c"],
                                       entry["shift"], pe.accumulator)
        if entry["op"] == MAC:
            edge.later(lambda: setattr(pe, "accumulator", accumulator))
        for d in entry["outset"]:
            claim(d, "result")
            edge.push(pe.segment[d], result, SEGMENT_DEPTH, pe.name())
            if entry["emit"]:
                value = bit if bit is not None else (entry["event"] if entry["event"] is not None else 1)
                edge.push(pe.event_segment[d], value, SEGMENT_DEPTH, pe.name())
        if entry["write_c"]:
            edge.later(lambda: setattr(pe, "own", result))

    def _take_data(self, pe, context, direction, data, fwdset, edge, claim, claimed, room):
        op = context.op
        a_link = to_global(pe.cluster, context.asel)
        b_link = to_global(pe.cluster, context.bsel) if uses_b(op) else None
        value = data[0]
        if op == NOP:
            if a_link != direction or not fwdset:
                return
            if not all(room(d) and d not in claimed for d in fwdset):
                return
            edge.pop(data)
            for d in fwdset:
                claim(d, "route")
                edge.push(pe.segment[d], value, SEGMENT_DEPTH, pe.name())
            return
        if a_link == direction:
            if len(pe.buffer_a) >= BUFFER_A_DEPTH:
                return
            arrival = not context.fwdfire and fwdset
            if arrival and not all(room(d) and d not in claimed for d in fwdset):
                return
            edge.pop(data)
            edge.push(pe.buffer_a, value, BUFFER_A_DEPTH, pe.name() + " buffer A")
            if arrival:
                for d in fwdset:
                    claim(d, "forward on arrival")
                    edge.push(pe.segment[d], value, SEGMENT_DEPTH, pe.name())
            return
        if b_link == direction:
            if len(pe.buffer_b) >= BUFFER_B_DEPTH:
                return
            edge.pop(data)
            edge.push(pe.buffer_b, value, BUFFER_B_DEPTH, pe.name() + " buffer B")

    def _take_event(self, pe, context, direction, events, fwdset, edge, room):
        if context.evsel == 0 or to_global(pe.cluster, context.evsel - 1) != direction:
            return
        value = events[0]
        if context.op == NOP:
            if not fwdset or not all(room(d, True) for d in fwdset):
                return
            edge.pop(events)
            for d in fwdset:
                edge.push(pe.event_segment[d], value, SEGMENT_DEPTH, pe.name())
            return
        if is_bank(context.op) or len(pe.buffer_event) >= EVENT_DEPTH:
            return
        edge.pop(events)
        edge.push(pe.buffer_event, value, EVENT_DEPTH, pe.name() + " event buffer")

    # --------------------------------------------------------------------
    # Bank ports, crossbar and banks
    # --------------------------------------------------------------------

    def _arbiter_choice(self, cluster):
        """The PE whose request register the cluster's arbiter takes in this cycle."""
        if self.credits[cluster] <= 0:
            return None
        for offset in range(1, PES_PER_CLUSTER + 1):
            index = (self.last_pe[cluster] + offset) % PES_PER_CLUSTER
            row, local = divmod(index, CLUSTER_COLUMNS)
            pe = self.pes[row][array_column(cluster, local)]
            if pe.request is not None:
                return pe
        return None

    def _bank_cycle(self, edge):
        cycle = self.cycle
        for cluster in range(CLUSTERS):
            request = self.port_register[cluster]
            if request is not None:
                edge.first(lambda c=cluster, r=request: self._enqueue(c, r))
            choice = self._arbiter_choice(cluster)
            if choice is not None:
                edge.first(lambda c=cluster, p=choice, r=choice.request: self._take(c, p, r))

        heads = {}
        for port in range(CLUSTERS):
            if self.queues[port] and self.queues[port][0].queued_cycle < cycle:
                heads.setdefault(self.queues[port][0].bank, []).append(port)
        waited = False
        for bank, ports in heads.items():
            chosen = next(port for port in ((self.last_port[bank] + k) % 5 for k in range(1, 6))
                          if port in ports)
            waited = waited or len(ports) > 1
            edge.later(lambda b=bank, p=chosen: self._grant(b, p))
        if waited:
            self.bank_waits += 1

        for request in list(self.bank_pipe):
            if request.grant_cycle + GRANT_TO_SRAM_EDGES == cycle:
                edge.later(lambda r=request: self._sram(r))
            if request.grant_cycle + GRANT_TO_PE_EDGES == cycle:
                edge.later(lambda r=request: self._respond(r))

    def _take(self, cluster, pe, request):
        if pe.request is request:
            pe.request = None
        pe.in_flight += 1
        self.credits[cluster] -= 1
        self.last_pe[cluster] = pe.index
        self.port_register[cluster] = request

    def _enqueue(self, cluster, request):
        if self.port_register[cluster] is request:
            self.port_register[cluster] = None
        if len(self.queues[cluster]) >= QUEUE_DEPTH:
            raise ModelError("crossbar queue overflow")
        request.queued_cycle = self.cycle
        self.queues[cluster].append(request)

    def _grant(self, bank, port):
        request = self.queues[port].popleft()
        request.grant_cycle = self.cycle
        self.last_port[bank] = port
        self.bank_pipe.append(request)
        self.timed.append((self.cycle + CREDIT_EDGES, lambda: self._credit(port)))

    def _credit(self, cluster):
        self.credits[cluster] += 1

    def _sram(self, request):
        halves = self.banks[request.bank][request.word]
        if request.write:
            halves[request.half] = request.data
            request.value = request.data
        else:
            if halves[request.half] is None:
                raise ModelError(f"PE load of an unwritten half-word 0x{request.address:04x}")
            request.value = halves[request.half]

    def _respond(self, request):
        self.bank_pipe.remove(request)
        pe = request.pe
        pe.in_flight -= 1
        if len(pe.responses) >= RESPONSE_DEPTH:
            raise ModelError(f"{pe.name()} response buffer overflow")
        pe.responses.append(request)

    # --------------------------------------------------------------------
    # Configuration bus and releases
    # --------------------------------------------------------------------

    def send_word(self, word_index, kind, slot, data):
        """A configuration word leaves the manager's register at this edge."""
        cluster, index = divmod(word_index, PES_PER_CLUSTER)
        row, local = divmod(index, CLUSTER_COLUMNS)
        pe = self.pes[row][array_column(cluster, local)]

        def write():
            if kind and self.test_mode:
                raise ModelError(f"{pe.name()}: own-register value written under test_mode, "
                                 "where every slot gate is open")
            if kind:
                pe.shadow = data & MASK16
                pe.pending = True
            elif self.test_mode:
                # test_mode holds every slot gate open, so every slot of every
                # PE takes the word. A release at this edge reads its slot as
                # it was before the edge, unless the word is addressed to that
                # slot (the write bypass of the active context register).
                word = data & 0xFFFFFFFF
                for each_row in self.pes:
                    for each in each_row:
                        each.slots_before = (self.cycle, list(each.contexts))
                        each.contexts = [word] * 8
                pe.bypass = (self.cycle, slot)
                if slot == pe.active:
                    pe.active_word = word
            else:
                pe.contexts[slot] = data & 0xFFFFFFFF
                if slot == pe.active:
                    pe.active_word = data & 0xFFFFFFFF

        def hold():
            self.held_word = data & 0xFFFFFFFF

        write.context_write = not kind
        write.configuration = True
        hold.configuration = True
        self.timed.append((self.cycle + CLUSTER_EDGES, hold))
        self.timed.append((self.cycle + CONFIG_EDGES, write))

    def test_mode_pulse(self):
        """test_mode high across one edge: every slot takes the held word, nothing else changes."""
        if self.held_word is None:
            raise ModelError("test_mode pulse before any word on the configuration bus")
        if any(getattr(action, "configuration", False) or getattr(action, "release", False)
               for _, action in self.timed):
            raise ModelError("test_mode pulse with a configuration word or release in flight")
        for row in self.pes:
            for pe in row:
                pe.contexts = [self.held_word] * 8

    def send_release(self, in_row, out_row):
        def at_clusters():
            for cluster in range(CLUSTERS):
                self.cluster_parity[cluster] ^= 1
                self.cluster_releases[cluster] += 1
                self.cluster_stamp[cluster] = self.cycle & MASK16

        def at_pes():
            for row in self.pes:
                for pe in row:
                    self._release(pe)
            self.in_row = in_row
            self.out_row = out_row

        at_pes.release = True
        self.timed.append((self.cycle + CLUSTER_EDGES, at_clusters))
        self.timed.append((self.cycle + CONFIG_EDGES, at_pes))

    def _release(self, pe):
        first = pe.active is None
        pe.active = 0 if first else (pe.active + 1) % 8
        pe.active_word = pe.contexts[pe.active]
        if pe.slots_before[0] == self.cycle and pe.bypass != (self.cycle, pe.active):
            pe.active_word = pe.slots_before[1][pe.active]
        context = Context(pe.active_word)
        if pe.pending:
            pe.own = pe.shadow
            pe.pending = False
        # the accumulator has no reset, so the first release clears it whatever keep says
        if first or not context.keep:
            pe.accumulator = 0
        if context.preload:
            if len(pe.buffer_b) >= BUFFER_B_DEPTH:
                raise ModelError(f"{pe.name()} preload finds buffer B full")
            pe.buffer_b.append(0)

    def cluster_state(self, cluster):
        """CLUSTER_STATE: release parity, active slot, a slot active, PE_ENABLE."""
        pe = self.pes[0][array_column(cluster, 0)]
        active = pe.active
        return (self.cluster_parity[cluster] | ((active or 0) & 7) << 1
                | (0 if active is None else 1) << 4 | self.pe_enable[cluster] << 8)


class Edge:
    """What changes at the end of one cycle, collected while deciding."""

    def __init__(self, cycle):
        self.cycle = cycle
        self.pops = []
        self.pushes = []
        self.firsts = []
        self.laters = []
        self.quiets = []

    def pop(self, queue):
        self.pops.append(queue)

    def push(self, queue, value, capacity, where):
        self.pushes.append((queue, value, capacity, where))

    def first(self, action):
        self.firsts.append(action)

    def later(self, action):
        self.laters.append(action)

    def quiet(self, action):
        self.quiets.append(action)

    def apply(self):
        for action in self.firsts:
            action()
        for queue in self.pops:
            queue.popleft()
        for queue, value, capacity, where in self.pushes:
            if len(queue) >= capacity:
                raise ModelError(f"cycle {self.cycle}: {where} overflows")
            queue.append(value)
        for action in self.laters + self.quiets:
            action()
        return bool(self.pops or self.pushes or self.laters)


# ------------------------------------------------------------------------
# Configuration manager
# ------------------------------------------------------------------------

class Manager:
    """Loads configurations from the context SRAMs and releases slots on events."""

    SETTINGS_CYCLES = 2

    def __init__(self, array):
        self.array = array
        self.loading = False
        self.ended = False
        self.configuration = 0
        self.next_configuration = 0
        self.write_slot = 0
        self.loaded = deque()            # settings of the slots loaded and not released
        self.own_pending = False
        self.active = None               # settings of the active configuration
        self.events = 0
        self.parity = 0
        self.releases = 0
        self.stamp = 0
        self.settings = None
        self.words = deque()
        self.writing = False
        self.wait = 0

    def start(self, configuration):
        if self.loading:
            return
        self.loading = True
        self.ended = False
        self.configuration = configuration & 0x1F
        self.settings = None
        self.writing = False
        self.wait = self.SETTINGS_CYCLES

    def event(self, cluster, parity):
        if self.active is not None and cluster == (self.active >> 9 & 3) and parity == self.parity:
            self.events += 1

    def cycle(self, edge):
        array = self.array
        # No release while own-register values are being written, so that
        # every PE takes them at one release.
        own_loading = self.writing and self.settings & 1
        if self.loaded and not own_loading and (self.active is None or self.events >= self.active >> 16):
            settings = self.loaded[0]
            edge.later(lambda released=settings: self._release(released))

        if not self.loading:
            return
        if self.wait > 0:
            self.wait -= 1
            return
        if self.settings is None:
            base = 32 * self.configuration
            words = array.context_sram[base:base + 1 + PE_WORDS]
            if any(word is None for word in words):
                raise ModelError(f"configuration {self.configuration} is not in the context SRAM")
            self.settings = words[0]
            self.words = deque(enumerate(words[1:]))
        kind = self.settings & 1
        if not self.writing:
            if not self.room(kind):
                return
            self.writing = True
            self.slot = self.write_slot
            if kind == 1:
                self.own_pending = True
        index, word = self.words.popleft()
        edge.later(lambda i=index, k=kind, s=self.slot, w=word: array.send_word(i, k, s, w))
        if self.words:
            return
        settings = self.settings
        self.writing = False
        self.settings = None
        self.wait = self.SETTINGS_CYCLES
        if kind == 0:
            self.write_slot = (self.write_slot + 1) % 8
            edge.later(lambda: self.loaded.append(settings))
        self.next_configuration = settings >> 2 & 0x1F
        if settings >> 1 & 1:
            self.loading = False
            self.ended = True
        else:
            self.configuration = self.next_configuration

    def room(self, kind):
        """Whether the configuration of this kind may start its words."""
        if kind == 0:
            return len(self.loaded) < 7
        # Pending values with no loaded slot waiting wait for no release,
        # since none can come before the next configuration of contexts,
        # so the later values are written over them.
        return not (self.own_pending and self.loaded)

    def _release(self, settings):
        self.loaded.popleft()
        self.active = settings
        self.events = 0
        self.parity ^= 1
        self.releases += 1
        self.stamp = self.array.cycle & MASK16
        self.own_pending = False
        self.array.send_release(settings >> 7 & 1, settings >> 8 & 1)

    def state(self):
        """MGR_STATE: loading, program ended, slots waiting, own values pending, next."""
        return ((1 if self.loading else 0) | (1 if self.ended else 0) << 1
                | (len(self.loaded) & 7) << 2 | (1 if self.own_pending else 0) << 5
                | (self.next_configuration & 0x1F) << 6)
