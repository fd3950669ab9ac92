from dataclasses import dataclass, field
from typing import List, Optional

CELL_BYTES = 32
ROWS = 256
SLOTS = 4
READ_LATENCY = 5          # handshake edge to egress register edge
MACRO_READ_EDGE = 2       # handshake edge to macro read edge
MACRO_WRITE_EDGE = 3      # stripe edge to macro write edge
RESET_TAKES_EFFECT = 4    # first core reset edge after E0
READY_GATE_AFTER = 1      # readies are low in every cycle after edge E0+1

REGISTER_ID = 0x45524501
ADDR_ID = 0x000
ADDR_PARAMS = 0x004
ADDR_BIST_CTRL = 0x010
ADDR_BIST_STATUS = 0x014
ADDR_BIST_FAIL_MAP = 0x018
ADDR_BIST_FAIL_ADDR = 0x100
RESP_OKAY = 0
RESP_SLVERR = 2


def bank_bits(banks: int) -> int:
    return max(1, (banks - 1).bit_length())


def split_address(address: int, banks: int):
    bits = bank_bits(banks)
    return address >> bits, address & ((1 << bits) - 1)


def join_address(row: int, bank: int, banks: int) -> int:
    return (row << bank_bits(banks)) | bank


def xor_cells(cells) -> bytes:
    total = bytearray(CELL_BYTES)
    for cell in cells:
        for index, value in enumerate(cell):
            total[index] ^= value
    return bytes(total)


def cell_length(field_value: int) -> int:
    return CELL_BYTES if field_value == 0 or field_value > CELL_BYTES else field_value


# PORT VALUES

@dataclass
class Request:
    valid: int = 0
    addr: int = 0
    sop: int = 0
    eop: int = 0
    length: int = CELL_BYTES
    tag: object = None           # caller's own label, returned with the cell


@dataclass
class Inputs:
    rst_n: int = 1
    bist_mode: int = 0
    wr_valid: int = 0
    wr_row: int = 0
    wr_cells: Optional[List[bytes]] = None
    rd: List[Request] = field(default_factory=lambda: [Request(), Request()])


@dataclass
class Egress:
    valid: int = 0
    data: bytes = bytes(CELL_BYTES)
    sop: int = 0
    sop_pos: int = 0
    eop: int = 0
    eop_pos: int = 0
    length: int = 0              # valid bytes of the beat, seen by no port

    def word(self) -> int:
        return int.from_bytes(self.data, "little")


@dataclass
class Beat:
    data: bytes
    sop: int
    sop_pos: int
    eop: int
    eop_pos: int
    length: int


@dataclass
class Cell:
    data: bytes
    length: int
    sop: int
    eop: int
    tag: object = None
    raised: int = 0


# PACKER

class Packer:
    """The packing rule of one egress port."""

    def __init__(self):
        self.residue = b""
        self.tail = False
        self.waiting = []        # cells whose first byte is still in the residue

    def clear(self):
        self.residue = b""
        self.tail = False
        self.waiting = []

    def step(self, cell: Optional[Cell]):
        """Takes one cell or none, and returns the beat that leaves (or None) and the cells that start in it."""
        started = []
        if cell is None:
            if not self.tail:
                return None, started
            size = len(self.residue)
            beat = Beat(self.residue + bytes(CELL_BYTES - size), 0, 0, 1, size - 1, size)
            started = self.waiting
            self.clear()
            return beat, started

        head = len(self.residue)
        stream = self.residue + cell.data[:cell.length]
        total = len(stream)
        if total >= CELL_BYTES:
            eop = 1 if self.tail or (cell.eop and total == CELL_BYTES) else 0
            eop_pos = head - 1 if self.tail else (CELL_BYTES - 1 if eop else 0)
            beat = Beat(stream[:CELL_BYTES], cell.sop, head if cell.sop else 0, eop, eop_pos, CELL_BYTES)
            started = self.waiting + [cell]
            self.residue = stream[CELL_BYTES:]
            self.tail = bool(cell.eop and total > CELL_BYTES)
            self.waiting = []
            return beat, started
        if self.tail:
            beat = Beat(stream + bytes(CELL_BYTES - total), cell.sop, head if cell.sop else 0, 1, head - 1, total)
            started = self.waiting + [cell]
            self.clear()
            return beat, started
        self.residue = stream
        self.tail = bool(cell.eop)
        self.waiting = self.waiting + [cell]
        return None, started


# CORE

class Core:
    """The core clock domain: slot counter, readies, read and write pipelines, buffer and packers.

    step() applies one rising edge of clk with the inputs sampled there and returns the outputs of the
    cycle that follows it. Rows are None until a stripe or a BIST run has written them, and a row whose
    stripe was in flight when the core reset arrived goes back to None, because such a stripe may or may
    not be written.
    """

    def __init__(self, banks: int = 10):
        if not 6 <= banks <= 10:
            raise ValueError("NUM_DATA_BANKS must lie between 6 and 10")
        self.banks = banks
        self.memory = [[None] * ROWS for _ in range(banks + 1)]
        self.edge = 0
        self.rst_history = [1] * RESET_TAKES_EFFECT   # rst_n sampled at the last edges, newest last
        self.known = False                           # False until a core reset has acted
        self.slot = 0
        self.bist_mode = 0
        self.requests = []      # (edge, port, request, data), in flight
        self.stripes = []       # (edge, row, cells, doubtful)
        self.packers = [Packer(), Packer()]
        self.egress = [Egress(), Egress()]
        self.raised = [None, None]
        self.accepted = []      # per edge: (wr, rd0, rd1)
        self.delivered = []     # (port, tag, latency, direct) for each cell whose first byte left

    # readies of the cycle after edge c, where rst_history holds rst_n sampled at edges c-3 to c
    def gated(self) -> bool:
        window = self.rst_history[:RESET_TAKES_EFFECT - READY_GATE_AFTER]
        return 0 in window

    def wr_ready(self) -> int:
        return int(self.known and not self.gated() and not self.bist_mode and self.slot == 0)

    def rd_ready(self) -> int:
        return int(self.known and not self.gated() and not self.bist_mode and self.slot != 1)

    def in_reset_at(self, edge_rst_history) -> bool:
        return edge_rst_history[0] == 0

    def read_cell(self, port: int, request: Request, other: Request) -> bytes:
        row, bank = split_address(request.addr, self.banks)
        if bank >= self.banks:
            return bytes(CELL_BYTES)
        other_row, other_bank = split_address(other.addr, self.banks)
        rebuilt = port == 1 and other.valid and other_bank == bank
        if not rebuilt:
            return self.memory[bank][row]
        terms = [self.memory[k][row] for k in range(self.banks + 1) if k != bank]
        if any(term is None for term in terms):
            return None
        return xor_cells(terms)

    def step(self, inputs: Inputs):
        edge = self.edge + 1
        self.edge = edge
        history = self.rst_history + [inputs.rst_n]
        in_reset = history[0] == 0
        taken = (int(inputs.wr_valid and self.wr_ready()),
                 int(inputs.rd[0].valid and self.rd_ready()),
                 int(inputs.rd[1].valid and self.rd_ready()))

        # first cycle of each request's valid
        for port in range(2):
            if inputs.rd[port].valid and self.raised[port] is None:
                self.raised[port] = edge - 1

        if inputs.rst_n == 0:
            for index, stripe in enumerate(self.stripes):
                self.stripes[index] = (stripe[0], stripe[1], stripe[2], True)

        if in_reset:
            for stripe in self.stripes:
                self.forget_row(stripe[1])
            self.stripes = []
            self.requests = []
            for packer in self.packers:
                packer.clear()
            self.egress = [Egress(), Egress()]
            self.slot = 0
            self.known = True
            self.raised = [None, None]
            self.bist_mode = inputs.bist_mode
            self.rst_history = history[1:]
            self.accepted.append((0, 0, 0))
            return self.outputs()

        # packers take the cells of edge H = edge - 5
        for port in range(2):
            cell = None
            for entry in self.requests:
                if entry[0] == edge - READ_LATENCY and entry[1] == port:
                    cell = entry[3]
            beat, started = self.packers[port].step(cell)
            if beat is None:
                self.egress[port].valid = 0
            else:
                self.egress[port] = Egress(1, beat.data, beat.sop, beat.sop_pos, beat.eop, beat.eop_pos, beat.length)
                for item in started:
                    self.delivered.append((port, item.tag, edge - item.raised))
        self.requests = [entry for entry in self.requests if entry[0] > edge - READ_LATENCY]

        # macro reads of edge H = edge - 2
        pairs = {}
        for entry in self.requests:
            if entry[0] == edge - MACRO_READ_EDGE:
                pairs[entry[1]] = entry
        for port, entry in pairs.items():
            other = pairs.get(1 - port)
            other_request = other[2] if other else Request()
            data = self.read_cell(port, entry[2], other_request)
            entry[3].data = data

        # macro writes of edge A = edge - 3
        remaining = []
        for stripe in self.stripes:
            if stripe[0] == edge - MACRO_WRITE_EDGE:
                if stripe[3]:
                    self.forget_row(stripe[1])
                else:
                    for bank in range(self.banks):
                        self.memory[bank][stripe[1]] = stripe[2][bank]
                    self.memory[self.banks][stripe[1]] = xor_cells(stripe[2])
            else:
                remaining.append(stripe)
        self.stripes = remaining

        # handshakes at this edge
        if taken[0]:
            cells = [bytes(cell) for cell in inputs.wr_cells]
            self.stripes.append((edge, inputs.wr_row, cells, inputs.rst_n == 0))
        for port in range(2):
            if taken[1 + port]:
                request = inputs.rd[port]
                cell = Cell(None, cell_length(request.length), request.sop, request.eop, request.tag,
                            self.raised[port])
                self.requests.append((edge, port, Request(**vars(request)), cell))
                self.raised[port] = None
            elif not inputs.rd[port].valid:
                self.raised[port] = None
        self.accepted.append(taken)

        self.slot = (self.slot + 1) % SLOTS
        self.rst_history = history[1:]
        return self.outputs()

    def forget_row(self, row: int):
        for bank in range(self.banks + 1):
            self.memory[bank][row] = None

    def bist_clear(self):
        """Rows after a BIST run that passed: every row of every bank reads zero."""
        for bank in range(self.banks + 1):
            self.memory[bank] = [bytes(CELL_BYTES)] * ROWS

    def outputs(self) -> dict:
        return {
            "wr_ready": self.wr_ready(),
            "rd_ready": [self.rd_ready(), self.rd_ready()],
            "egress": [Egress(**vars(self.egress[0])), Egress(**vars(self.egress[1]))],
        }


# PACKET AND REGISTER HELPERS

def packet_cells(length: int):
    """Cell lengths of a legal packet of length bytes (65 gives 32, 32, 1)."""
    if length <= CELL_BYTES:
        raise ValueError("a packet has two cells or more")
    lengths = [CELL_BYTES] * (length // CELL_BYTES)
    if length % CELL_BYTES:
        lengths.append(length % CELL_BYTES)
    return lengths


def macro_index(bank: int, half: int) -> int:
    return 2 * bank + half


def register_read(address: int, banks: int, status=None):
    """Value and response of an AXI4-Lite read, with status holding busy, done, fail, fail_map, fail_rows."""
    status = status or {}
    macros = 2 * (banks + 1)
    word = address & 0xFFC
    if word == ADDR_ID:
        return REGISTER_ID, RESP_OKAY
    if word == ADDR_PARAMS:
        return banks | (macros << 8), RESP_OKAY
    if word == ADDR_BIST_CTRL:
        return 0, RESP_OKAY
    if word == ADDR_BIST_STATUS:
        value = status.get("busy", 0) | (status.get("done", 0) << 1) | (status.get("fail", 0) << 2)
        return value, RESP_OKAY
    if word == ADDR_BIST_FAIL_MAP:
        return status.get("fail_map", 0), RESP_OKAY
    if ADDR_BIST_FAIL_ADDR <= word < ADDR_BIST_FAIL_ADDR + 4 * macros:
        macro = (word - ADDR_BIST_FAIL_ADDR) // 4
        failed = (status.get("fail_map", 0) >> macro) & 1
        row = status.get("fail_rows", {}).get(macro, 0) if failed else 0
        return (failed << 31) | row, RESP_OKAY
    return 0, RESP_SLVERR


def register_write_response(address: int, banks: int) -> int:
    macros = 2 * (banks + 1)
    word = address & 0xFFC
    mapped = word in (ADDR_ID, ADDR_PARAMS, ADDR_BIST_CTRL, ADDR_BIST_STATUS, ADDR_BIST_FAIL_MAP)
    mapped = mapped or ADDR_BIST_FAIL_ADDR <= word < ADDR_BIST_FAIL_ADDR + 4 * macros
    return RESP_OKAY if mapped else RESP_SLVERR


# MARCH C-

BIST_WAIT = 8
BIST_START_DETECT = 2
BIST_COMPARE_TAIL = 12

MARCH_C_MINUS = [
    ("up", ["w0"]),
    ("up", ["r0", "w1"]),
    ("up", ["r1", "w0"]),
    ("down", ["r0", "w1"]),
    ("down", ["r1", "w0"]),
    ("up", ["r0"]),
]


def march_first_failure(rows: int = ROWS, stuck_row: Optional[int] = None, stuck_value: int = 0,
                        start: Optional[List[int]] = None):
    """Runs March C- on one bit column with an optional stuck-at cell, and returns the first failing
    row (or None) and the number of accesses."""
    contents = list(start) if start is not None else [0] * rows
    first = None
    accesses = 0
    for order, operations in MARCH_C_MINUS:
        sequence = range(rows) if order == "up" else range(rows - 1, -1, -1)
        for row in sequence:
            for operation in operations:
                accesses += 1
                value = int(operation[1])
                if operation[0] == "w":
                    contents[row] = stuck_value if row == stuck_row else value
                elif contents[row] != value and first is None:
                    first = row
    return first, accesses


def bist_run_cycles(rows: int = ROWS) -> int:
    """Cycles from the first cycle in which bist_start is high to the first in which bist_done is high."""
    _, accesses = march_first_failure(rows)
    return BIST_START_DETECT + BIST_WAIT + accesses + BIST_COMPARE_TAIL
