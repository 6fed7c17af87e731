# =============================================================================
# gsq_model.py
# Bit-exact reference model of the geometry sequencer
# =============================================================================

from dataclasses import dataclass, field
from typing import NamedTuple

# -----------------------------------------------------------------------------
# Opcodes and limits
# -----------------------------------------------------------------------------

OPCODE_NOP        = 0x00
OPCODE_LOAD_MVP   = 0x10
OPCODE_LOAD_NM    = 0x11
OPCODE_LOAD_LIGHT = 0x12
OPCODE_PUSH       = 0x20
OPCODE_POP        = 0x21
OPCODE_VLOAD_POS  = 0x30
OPCODE_VLOAD_COL  = 0x31
OPCODE_DRAW       = 0x40
OPCODE_END_LIST   = 0xF0

LOAD_INDEX_LAST = {
    OPCODE_LOAD_MVP:   7,
    OPCODE_LOAD_NM:    4,
    OPCODE_LOAD_LIGHT: 2,
}

ARRAY_ENTRIES   = 256
STACK_LEVELS    = 8
STACK_WORDS     = 8
STACK_WORD_BITS = 60

STATUS_LIST_DONE     = 1 << 0
STATUS_OVERRUN       = 1 << 1
STATUS_ERR_OPCODE    = 1 << 2
STATUS_ERR_INDEX     = 1 << 3
STATUS_ERR_OVERFLOW  = 1 << 4
STATUS_ERR_UNDERFLOW = 1 << 5

MASK8  = (1 << 8) - 1
MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK64 = (1 << 64) - 1


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def mvp_element_width(element):
    return 24 if element % 4 == 3 else 20


# -----------------------------------------------------------------------------
# Transform
# -----------------------------------------------------------------------------

def transform_sum(mvp, row, position):
    x, y, z = position
    return (mvp[4 * row] * x
            + mvp[4 * row + 1] * y
            + mvp[4 * row + 2] * z
            + mvp[4 * row + 3] * 4096)


def transform(mvp, position):
    clip = []
    for row in range(4):
        total = transform_sum(mvp, row, position)
        clip.append(saturate((total + 2048) >> 12, 24))
    return clip


# -----------------------------------------------------------------------------
# Lighting
# -----------------------------------------------------------------------------

class LightingTerms(NamedTuple):
    normal: list
    dot: int
    diffuse: int
    term: list
    intensity: list
    color: list


def lighting(normal_matrix, direction, light_color, ambient, normal, color):
    transformed = []
    for row in range(3):
        total = (normal_matrix[3 * row] * normal[0]
                 + normal_matrix[3 * row + 1] * normal[1]
                 + normal_matrix[3 * row + 2] * normal[2])
        transformed.append(saturate((total + 8192) >> 14, 16))

    dot = sum(transformed[row] * direction[row] for row in range(3))
    diffuse = min(max((dot + 8192) >> 14, 0), 32767)

    term = []
    intensity = []
    lit = []
    for channel in range(3):
        term.append((diffuse * light_color[channel] + 8192) >> 14)
        intensity.append(min(256, ambient[channel] + term[channel]))
        lit.append((color[channel] * intensity[channel] + 128) >> 8)
    lit.append(color[3])

    return LightingTerms(transformed, dot, diffuse, term, intensity, lit)


# -----------------------------------------------------------------------------
# Vertex fields and output word
# -----------------------------------------------------------------------------

def position_words(x, y, z, nx, ny, nz, unused=0):
    entry = ((x & MASK24)
             | (y & MASK24) << 24
             | (z & MASK24) << 48
             | (nx & MASK16) << 72
             | (ny & MASK16) << 88
             | (nz & MASK16) << 104
             | (unused & MASK8) << 120)
    return entry & MASK64, entry >> 64


def position_fields(word0, word1):
    entry = word0 | word1 << 64
    position = [to_signed(bits(entry, 24 * axis, 24), 24) for axis in range(3)]
    normal = [to_signed(bits(entry, 72 + 16 * axis, 16), 16) for axis in range(3)]
    return position, normal


def color_word(red, green, blue, alpha):
    return red | green << 8 | blue << 16 | alpha << 24


def color_fields(word):
    return [bits(word, 8 * channel, 8) for channel in range(4)]


def pack_vertex(clip, color):
    value = 0
    for axis in range(4):
        value |= (clip[axis] & MASK24) << (24 * axis)
    for channel in range(4):
        value |= (color[channel] & MASK8) << (96 + 8 * channel)
    return value


def unpack_vertex(value):
    clip = [to_signed(bits(value, 24 * axis, 24), 24) for axis in range(4)]
    color = [bits(value, 96 + 8 * channel, 8) for channel in range(4)]
    return clip, color


# -----------------------------------------------------------------------------
# Command words
# -----------------------------------------------------------------------------

def command(opcode, index=0, payload=0):
    return (opcode & MASK8) << 56 | (index & MASK8) << 48 | (payload & ((1 << 48) - 1))


def range_payload(first, count):
    if not 1 <= count <= ARRAY_ENTRIES:
        raise ValueError(f"count {count} outside 1 to 256")
    return (first & MASK8) | (count - 1) << 8


# -----------------------------------------------------------------------------
# State and stack packing
# -----------------------------------------------------------------------------

@dataclass
class State:
    mvp: list = field(default_factory=lambda: [0] * 16)
    normal_matrix: list = field(default_factory=lambda: [0] * 9)
    light_direction: list = field(default_factory=lambda: [0] * 3)
    light_color: list = field(default_factory=lambda: [0] * 3)
    ambient: list = field(default_factory=lambda: [0] * 3)

    def copy(self):
        return State(list(self.mvp), list(self.normal_matrix), list(self.light_direction),
                     list(self.light_color), list(self.ambient))


def stack_vector(state):
    vector = 0
    offset = 0
    for element in range(16):
        width = mvp_element_width(element)
        vector |= (state.mvp[element] & ((1 << width) - 1)) << offset
        offset += width
    for element in range(9):
        vector |= (state.normal_matrix[element] & MASK16) << offset
        offset += 16
    return vector


def stack_level_words(state):
    vector = stack_vector(state)
    return [bits(vector, STACK_WORD_BITS * word, STACK_WORD_BITS) for word in range(STACK_WORDS)]


def unpack_stack_words(words):
    vector = 0
    for index, word in enumerate(words):
        vector |= bits(word, 0, STACK_WORD_BITS) << (STACK_WORD_BITS * index)
    mvp = []
    offset = 0
    for element in range(16):
        width = mvp_element_width(element)
        mvp.append(to_signed(bits(vector, offset, width), width))
        offset += width
    normal_matrix = []
    for element in range(9):
        normal_matrix.append(to_signed(bits(vector, offset, 16), 16))
        offset += 16
    return mvp, normal_matrix


# -----------------------------------------------------------------------------
# Executed steps, one per word
# -----------------------------------------------------------------------------

class Step(NamedTuple):
    kind: str
    count: int = 0
    first: int = 0
    executed: bool = True


@dataclass
class Events:
    list_done: int = 0
    opcode_errors: int = 0
    index_errors: int = 0
    overflow_errors: int = 0
    underflow_errors: int = 0

    def status(self):
        value = 0
        if self.list_done:
            value |= STATUS_LIST_DONE
        if self.opcode_errors:
            value |= STATUS_ERR_OPCODE
        if self.index_errors:
            value |= STATUS_ERR_INDEX
        if self.overflow_errors:
            value |= STATUS_ERR_OVERFLOW
        if self.underflow_errors:
            value |= STATUS_ERR_UNDERFLOW
        return value


class DmaWord(NamedTuple):
    data: int
    last: bool = False


# -----------------------------------------------------------------------------
# Functional model
# -----------------------------------------------------------------------------

class GsqModel:

    def __init__(self):
        self.position_low = [None] * ARRAY_ENTRIES
        self.position_high = [None] * ARRAY_ENTRIES
        self.colors = [None] * ARRAY_ENTRIES
        self.stack_memory = [None] * (STACK_LEVELS * STACK_WORDS)
        self.events = Events()
        self.vertices = []
        self.steps = []
        self.reset()

    def reset(self):
        # Core reset: the SRAM contents and the hclk-side STATUS bits survive
        self.state = State()
        self.depth = 0
        self.block_opcode = None
        self.block_first = 0
        self.block_entries = 0
        self.block_word = 0

    def clear_events(self):
        self.events = Events()

    # Stream entry

    def run(self, words):
        produced = []
        for word in words:
            data = word.data if isinstance(word, DmaWord) else word
            step, vertices = self.execute(data & MASK64)
            self.steps.append(step)
            self.vertices.extend(vertices)
            produced.extend(vertices)
        return produced

    def execute(self, word):
        if self.block_opcode is not None:
            return self.block_word_write(word), []

        opcode = bits(word, 56, 8)
        index = bits(word, 48, 8)
        payload = bits(word, 0, 48)

        if opcode == OPCODE_NOP:
            return Step("nop"), []

        if opcode in LOAD_INDEX_LAST:
            if index > LOAD_INDEX_LAST[opcode]:
                self.events.index_errors += 1
                return Step("load", executed=False), []
            self.load(opcode, index, payload)
            return Step("load"), []

        if opcode == OPCODE_PUSH:
            return self.push(), []

        if opcode == OPCODE_POP:
            return self.pop(), []

        if opcode in (OPCODE_VLOAD_POS, OPCODE_VLOAD_COL):
            self.block_opcode = opcode
            self.block_first = bits(payload, 0, 8)
            self.block_entries = bits(payload, 8, 8) + 1
            self.block_word = 0
            return Step("vload", count=self.block_entries, first=self.block_first), []

        if opcode == OPCODE_DRAW:
            first = bits(payload, 0, 8)
            count = bits(payload, 8, 8) + 1
            vertices = [self.vertex((first + offset) % ARRAY_ENTRIES) for offset in range(count)]
            return Step("draw", count=count, first=first), vertices

        if opcode == OPCODE_END_LIST:
            self.events.list_done += 1
            return Step("end"), []

        self.events.opcode_errors += 1
        return Step("unknown", executed=False), []

    # State loads

    def load(self, opcode, index, payload):
        low = bits(payload, 0, 24)
        high = bits(payload, 24, 24)
        state = self.state

        if opcode == OPCODE_LOAD_MVP:
            for element, value in ((2 * index, low), (2 * index + 1, high)):
                width = mvp_element_width(element)
                state.mvp[element] = to_signed(value, width)
            return

        if opcode == OPCODE_LOAD_NM:
            state.normal_matrix[2 * index] = to_signed(low, 16)
            if index < 4:
                state.normal_matrix[2 * index + 1] = to_signed(high, 16)
            return

        if index == 0:
            state.light_direction[0] = to_signed(low, 16)
            state.light_direction[1] = to_signed(high, 16)
        elif index == 1:
            state.light_direction[2] = to_signed(low, 16)
        else:
            state.light_color = [bits(low, 8 * channel, 8) for channel in range(3)]
            state.ambient = [bits(high, 8 * channel, 8) for channel in range(3)]

    # Matrix stack

    def push(self):
        if self.depth == STACK_LEVELS:
            self.events.overflow_errors += 1
            return Step("push", executed=False)
        words = stack_level_words(self.state)
        for offset, word in enumerate(words):
            self.stack_memory[STACK_WORDS * self.depth + offset] = word
        self.depth += 1
        return Step("push")

    def pop(self):
        if self.depth == 0:
            self.events.underflow_errors += 1
            return Step("pop", executed=False)
        self.depth -= 1
        base = STACK_WORDS * self.depth
        words = self.stack_memory[base:base + STACK_WORDS]
        if None in words:
            raise ValueError(f"POP reads stack level {self.depth}, never written")
        self.state.mvp, self.state.normal_matrix = unpack_stack_words(words)
        return Step("pop")

    # Block loads

    def block_word_write(self, word):
        if self.block_opcode == OPCODE_VLOAD_POS:
            entry = (self.block_first + self.block_word // 2) % ARRAY_ENTRIES
            if self.block_word % 2 == 0:
                self.position_low[entry] = word
            else:
                self.position_high[entry] = word
            self.block_word += 1
            if self.block_word == 2 * self.block_entries:
                self.block_opcode = None
            return Step("position")

        halves = min(2, self.block_entries - 2 * self.block_word)
        for half in range(halves):
            entry = (self.block_first + 2 * self.block_word + half) % ARRAY_ENTRIES
            self.colors[entry] = bits(word, 32 * half, 32)
        self.block_word += 1
        if 2 * self.block_word >= self.block_entries:
            self.block_opcode = None
        return Step("color", count=halves)

    # Vertex

    def vertex(self, entry):
        low = self.position_low[entry]
        high = self.position_high[entry]
        color = self.colors[entry]
        if low is None or high is None or color is None:
            raise ValueError(f"DRAW reads array entry {entry}, never written")
        position, normal = position_fields(low, high)
        state = self.state
        clip = transform(state.mvp, position)
        lit = lighting(state.normal_matrix, state.light_direction, state.light_color,
                       state.ambient, normal, color_fields(color))
        return pack_vertex(clip, lit.color)


def run_stream(words):
    model = GsqModel()
    vertices = model.run(words)
    return vertices, model.events, model.depth


# -----------------------------------------------------------------------------
# Timing reference: one stream into an idle core at four lanes, no backpressure
# -----------------------------------------------------------------------------
#
# Edges are counted from the edge at which the DMA's first word is accepted
# (edge 0), with dma_valid high at every edge after it and rast_ready always
# high. slot_phase is the value of the slot phase in the cycle after edge 0,
# so an edge e is a slot boundary when (slot_phase + e) % 4 == 0.

SLOT_CYCLES        = 4
LOAD_WAIT          = 16
PUSH_CYCLES        = 8
POP_CYCLES         = 10
OUTPUT_BUFFER_EDGE = 19


class DrawTiming(NamedTuple):
    word: int
    decode: int
    first_issue: int
    latency: int
    count: int


class ListTiming(NamedTuple):
    first_word: int
    start: int
    end_decode: int
    cycles: int


@dataclass
class StreamTiming:
    slot_phase: int
    accept: list
    handover: list
    decode: list
    complete: list
    issue: list
    draws: list
    lists: list
    end_edge: int

    def output_edges(self):
        return [edge + OUTPUT_BUFFER_EDGE for edge in self.issue]

    def latency_max(self):
        return max((draw.latency for draw in self.draws), default=0)


def buffer_fills(words):
    fills = []
    start = 0
    for index, word in enumerate(words):
        last = word.last if isinstance(word, DmaWord) else False
        if last or index - start + 1 == 256:
            fills.append((start, index))
            start = index + 1
    if start < len(words):
        fills.append((start, len(words) - 1))
    return fills


def next_slot_boundary(edge, slot_phase):
    return edge + 1 + (-(slot_phase + edge + 1)) % SLOT_CYCLES


def stream_timing(words, slot_phase=0, model=None):
    model = model if model is not None else GsqModel()
    first_step = len(model.steps)
    model.run(words)
    steps = model.steps[first_step:]

    count = len(words)
    accept = [None] * count
    decode = [None] * count
    complete = [None] * count
    handover = []
    release = []
    issue = []
    draws = []
    lists = []

    last_accept = -1
    previous_complete = None
    last_issue = None
    list_first_word = None
    list_start = None

    for fill, (low, high) in enumerate(buffer_fills(words)):
        start = last_accept + 1
        if fill >= 2:
            start = max(start, release[fill - 2] + 1)
        for index in range(low, high + 1):
            accept[index] = start + index - low
        last_accept = accept[high]
        handover.append(last_accept + 1)

        for index in range(low, high + 1):
            step = steps[index]
            earliest = handover[fill] + 3
            if previous_complete is not None:
                earliest = max(earliest, previous_complete + 1)

            edge = earliest
            finish_cycles = 1
            if step.kind in ("draw", "vload") and last_issue is not None:
                edge = max(edge, last_issue + 1)
            elif step.kind in ("load", "push", "pop") and last_issue is not None:
                edge = max(edge, last_issue + LOAD_WAIT)
            elif step.kind == "end" and last_issue is not None:
                edge = max(edge, last_issue + OUTPUT_BUFFER_EDGE + 2)

            if step.kind == "push" and step.executed:
                finish_cycles = PUSH_CYCLES
            elif step.kind == "pop" and step.executed:
                finish_cycles = POP_CYCLES
            elif step.kind == "color":
                finish_cycles = step.count

            decode[index] = edge
            complete[index] = edge + finish_cycles - 1
            previous_complete = complete[index]

            if list_start is None:
                list_first_word = index
                list_start = edge - 2

            if step.kind == "draw":
                first_issue = next_slot_boundary(edge, slot_phase)
                for vertex in range(step.count):
                    issue.append(first_issue + SLOT_CYCLES * vertex)
                last_issue = issue[-1]
                latency = first_issue + OUTPUT_BUFFER_EDGE - (edge - 2)
                draws.append(DrawTiming(index, edge, first_issue, latency, step.count))

            if step.kind == "end":
                lists.append(ListTiming(list_first_word, list_start, edge, edge - list_start))
                list_start = None

        release.append(complete[high])

    end_edge = max(complete[-1] if count else 0,
                   (issue[-1] + OUTPUT_BUFFER_EDGE + 1) if issue else 0)
    return StreamTiming(slot_phase, accept, handover, decode, complete, issue, draws, lists,
                        end_edge)


def overrun_decision(list_cycles, budget, margin=64):
    """True or False when every list is clearly over or under BUDGET, else None."""
    if budget == 0:
        return False
    over = False
    for cycles in list_cycles:
        if abs(cycles - budget) <= margin + cycles // 20:
            return None
        over = over or cycles > budget
    return over


# -----------------------------------------------------------------------------
# AHB-Lite register slave
# -----------------------------------------------------------------------------

HTRANS_IDLE   = 0b00
HTRANS_BUSY   = 0b01
HTRANS_NONSEQ = 0b10
HTRANS_SEQ    = 0b11

HSIZE_BYTE     = 0b000
HSIZE_HALFWORD = 0b001
HSIZE_WORD     = 0b010

OFFSET_ID          = 0x000
OFFSET_CTRL        = 0x004
OFFSET_BUDGET      = 0x008
OFFSET_STATUS      = 0x00C
OFFSET_IRQ_ENABLE  = 0x010
OFFSET_LIST_CYCLES = 0x014
OFFSET_LAT_MAX     = 0x018
OFFSET_MAP_END     = 0x01C

BLOCK_ID = {
    "1.0": 0x47535101,
    "1.1": 0x47535102,
}

STATUS_EVENT_MASK = 0x3F
STATUS_BUSY       = 1 << 8
STATUS_READY      = 1 << 9

# One data-phase cycle as (hreadyout, hresp)
CYCLE_OKAY         = (1, 0)
CYCLE_ERROR_FIRST  = (0, 1)
CYCLE_ERROR_SECOND = (1, 1)

MASK32 = (1 << 32) - 1


class Response(NamedTuple):
    cycles: tuple
    read_data: int = 0

    @property
    def error(self):
        return self.cycles[-1][1] == 1


class RegisterSlave:
    """Register slave, one call per address phase."""

    def __init__(self, revision="1.1"):
        if revision not in BLOCK_ID:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.reset()

    def reset(self):
        # AHB reset: the hclk registers and the hclk copies of the core's values
        self.ctrl_enable = 0
        self.budget = 0
        self.status_events = 0
        self.irq_enable = 0
        self.busy = 0
        self.ready = 0
        self.list_cycles = 0
        self.latency_max = 0

    @property
    def block_id(self):
        return BLOCK_ID[self.revision]

    @staticmethod
    def mapped(address):
        return (address & 0xFFC) < OFFSET_MAP_END

    def status_transfer(self, events=0, busy=0, ready=0, list_cycles=0, latency_max=0):
        self.status_events |= events & STATUS_EVENT_MASK
        self.busy = busy
        self.ready = ready
        self.list_cycles = list_cycles & MASK32
        self.latency_max = latency_max & MASK16

    @property
    def irq(self):
        return int(self.status_events & self.irq_enable != 0)

    def read_register(self, offset):
        if offset == OFFSET_ID:
            return self.block_id
        if offset == OFFSET_CTRL:
            return self.ctrl_enable
        if offset == OFFSET_BUDGET:
            return self.budget
        if offset == OFFSET_STATUS:
            levels = (STATUS_READY if self.ready else 0) | (STATUS_BUSY if self.busy else 0)
            return levels | self.status_events
        if offset == OFFSET_IRQ_ENABLE:
            return self.irq_enable
        if offset == OFFSET_LIST_CYCLES:
            return self.list_cycles
        if offset == OFFSET_LAT_MAX:
            return self.latency_max
        return 0

    def write_register(self, offset, data):
        if offset == OFFSET_CTRL:
            self.ctrl_enable = data & 1
        elif offset == OFFSET_BUDGET:
            self.budget = data & MASK32
        elif offset == OFFSET_STATUS:
            self.status_events &= ~data & STATUS_EVENT_MASK
        elif offset == OFFSET_IRQ_ENABLE:
            self.irq_enable = data & STATUS_EVENT_MASK

    def response_cycles(self, address, taken):
        if taken and self.revision != "1.0" and not self.mapped(address):
            return (CYCLE_ERROR_FIRST, CYCLE_ERROR_SECOND)
        return (CYCLE_OKAY,)

    def transfer(self, address, write=False, write_data=0, size=HSIZE_WORD,
                 kind=HTRANS_NONSEQ, selected=True):
        """Address phase in, data-phase cycles and read data out."""
        offset = address & 0xFFC
        taken = selected and kind in (HTRANS_NONSEQ, HTRANS_SEQ)
        cycles = self.response_cycles(address, taken)
        if not taken:
            return Response(cycles)
        if write:
            if size == HSIZE_WORD:
                self.write_register(offset, write_data)
            return Response(cycles)
        return Response(cycles, self.read_register(offset))
