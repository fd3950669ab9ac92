import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import ere_model as ere  # noqa: E402

BANKS = 8


# DRIVER

class Bench:
    """Drives the model with per-port request queues that hold valid until accepted."""

    def __init__(self, banks=BANKS, seed=1):
        self.core = ere.Core(banks)
        self.banks = banks
        self.random = random.Random(seed)
        self.queues = [[], []]
        self.stripes = []
        self.beats = [[], []]
        self.outputs = None
        self.cycle = 0
        self.reset(4)

    def reset(self, cycles):
        for _ in range(cycles):
            self.outputs = self.core.step(ere.Inputs(rst_n=0))
        for _ in range(3):
            self.outputs = self.core.step(ere.Inputs(rst_n=1))

    def slot(self):
        return self.core.slot

    def step(self, rst_n=1, idle=(False, False)):
        inputs = ere.Inputs(rst_n=rst_n)
        if self.stripes:
            row, cells = self.stripes[0]
            inputs.wr_valid, inputs.wr_row, inputs.wr_cells = 1, row, cells
        for port in range(2):
            if self.queues[port] and not idle[port]:
                inputs.rd[port] = self.queues[port][0]
        ready = self.outputs
        self.outputs = self.core.step(inputs)
        if inputs.wr_valid and ready["wr_ready"]:
            self.stripes.pop(0)
        for port in range(2):
            if inputs.rd[port].valid and ready["rd_ready"][port]:
                self.queues[port].pop(0)
            egress = self.outputs["egress"][port]
            if egress.valid:
                self.beats[port].append((self.core.edge, egress))
        self.cycle += 1
        return self.outputs

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def drain(self, limit=4000):
        for _ in range(limit):
            if not any(self.queues) and not self.stripes:
                break
            self.step()
        self.run(10)

    def wait_slot(self, slot):
        while self.core.slot != slot:
            self.step()

    def write_row(self, row, cells=None):
        cells = cells or [bytes(self.random.randrange(256) for _ in range(32)) for _ in range(self.banks)]
        self.stripes.append((row, cells))
        return cells

    def request(self, port, row, bank, length=32, sop=0, eop=0, tag=None):
        address = ere.join_address(row, bank, self.banks)
        self.queues[port].append(ere.Request(1, address, sop, eop, length, tag))

    def packet(self, port, length, row, first_bank=0, tag=None):
        lengths = ere.packet_cells(length)
        for index, cell_length in enumerate(lengths):
            self.request(port, row, (first_bank + index) % self.banks, cell_length,
                         int(index == 0), int(index == len(lengths) - 1), tag)

    def stream(self, port):
        return b"".join(egress.data for _, egress in self.beats[port])


def cell_bytes(bench, row, bank, length=32):
    return bench.core.memory[bank][row][:length]


# SCHEDULE

def test_slot_readies():
    bench = Bench()
    pattern = []
    for _ in range(8):
        outputs = bench.step()
        pattern.append((outputs["wr_ready"], outputs["rd_ready"][0]))
    assert pattern[:4] in ([(0, 0), (0, 1), (0, 1), (1, 1)], [(0, 1), (0, 1), (1, 1), (0, 0)],
                           [(0, 1), (1, 1), (0, 0), (0, 1)], [(1, 1), (0, 0), (0, 1), (0, 1)])
    assert pattern[:4] == pattern[4:]
    assert sum(write for write, _ in pattern) == 2
    assert sum(1 - read for _, read in pattern) == 2


def test_throughput_is_one_and_a_half_cells_a_cycle():
    bench = Bench()
    bench.write_row(5)
    bench.drain()
    for _ in range(400):
        bench.request(0, 5, 3)
        bench.request(1, 5, 3)
    bench.wait_slot(0)
    first = len(bench.core.accepted)
    bench.run(4 * 50)
    taken = bench.core.accepted[first:]
    reads = sum(read0 + read1 for _, read0, read1 in taken)
    assert reads / len(taken) == pytest.approx(1.5)


# PACKING

def packets_65(bench, port, count):
    for packet in range(count):
        bench.packet(port, 65, row=7, first_bank=packet % bench.banks, tag=packet)


@pytest.mark.parametrize("port", [0, 1])
def test_65_byte_packets_take_65_beats_per_32_packets(port):
    bench = Bench()
    bench.write_row(7)
    bench.drain()
    bench.wait_slot(0)
    packets_65(bench, port, 32)
    bench.drain()
    beats = bench.beats[port]
    assert len(beats) == 65
    shared = [egress for _, egress in beats if egress.sop and egress.eop]
    assert len(shared) == 31
    assert [egress.sop_pos for egress in shared] == list(range(1, 32))
    assert [egress.eop_pos for egress in shared] == list(range(0, 31))
    assert beats[-1][1].eop == 1 and beats[-1][1].eop_pos == 31 and beats[-1][1].sop == 0


def test_65_byte_stream_keeps_every_byte_in_order():
    bench = Bench()
    bench.write_row(7)
    bench.drain()
    bench.wait_slot(0)
    packets_65(bench, 0, 32)
    bench.drain()
    expected = b""
    for packet in range(32):
        for index, length in enumerate(ere.packet_cells(65)):
            expected += cell_bytes(bench, 7, (packet + index) % BANKS, length)
    assert bench.stream(0) == expected


def test_tail_before_the_ready_low_cycle_leaves_alone():
    bench = Bench()
    bench.write_row(7)
    bench.drain()
    bench.wait_slot(2)
    packets_65(bench, 0, 8)
    bench.drain()
    beats = [egress for _, egress in bench.beats[0]]
    assert len(beats) == 3 * 8
    tails = beats[2::3]
    assert all(egress.eop and egress.eop_pos == 0 and not egress.sop for egress in tails)
    assert all(egress.data[1:] == bytes(31) for egress in tails)


def test_held_tail_alone_when_no_cell_follows():
    bench = Bench()
    bench.write_row(9)
    bench.drain()
    bench.wait_slot(0)
    bench.packet(0, 70, row=9, first_bank=1)
    bench.drain()
    beats = bench.beats[0]
    assert len(beats) == 3
    assert beats[2][0] == beats[1][0] + 2
    last = beats[2][1]
    assert (last.sop, last.eop, last.eop_pos) == (0, 1, 5)
    assert last.data[6:] == bytes(26)


def test_egress_holds_last_beat_while_idle():
    bench = Bench()
    bench.write_row(3)
    bench.drain()
    bench.packet(1, 64, row=3)
    bench.drain()
    last = bench.beats[1][-1][1]
    outputs = bench.step()
    held = outputs["egress"][1]
    assert held.valid == 0
    assert (held.data, held.sop, held.sop_pos, held.eop, held.eop_pos) == \
        (last.data, last.sop, last.sop_pos, last.eop, last.eop_pos)


def test_illegal_shapes_lose_no_byte():
    bench = Bench(seed=4)
    bench.write_row(11)
    bench.drain()
    shapes = [(1, 1, 5), (0, 0, 7), (1, 0, 3), (0, 1, 40), (1, 1, 32), (0, 0, 0), (0, 1, 2), (1, 0, 31), (0, 1, 9)]
    expected = b""
    for index, (sop, eop, length) in enumerate(shapes):
        bank = index % BANKS
        bench.request(0, 11, bank, length, sop, eop)
        expected += cell_bytes(bench, 11, bank, ere.cell_length(length))
    bench.drain()
    bench.packet(0, 65, row=11)
    for index, length in enumerate(ere.packet_cells(65)):
        expected += cell_bytes(bench, 11, index, length)
    bench.drain()
    stream = b""
    for _, egress in bench.beats[0]:
        assert egress.data[egress.length:] == bytes(32 - egress.length)
        stream += egress.data[:egress.length]
    assert stream == expected
    assert not bench.core.packers[0].residue
    normal = [egress for _, egress in bench.beats[0][-3:]]
    assert [(egress.sop, egress.sop_pos, egress.eop, egress.eop_pos) for egress in normal] == \
        [(1, 0, 0, 0), (0, 0, 0, 0), (0, 0, 1, 0)]


# LATENCY

def latencies(bench, port):
    return {tag: latency for each_port, tag, latency in bench.core.delivered if each_port == port}


def test_latency_accepted_when_raised_is_6():
    bench = Bench()
    bench.write_row(2)
    bench.drain()
    bench.wait_slot(2)
    bench.request(0, 2, 4, tag="direct")
    bench.request(1, 2, 4, tag="rebuilt")
    bench.drain()
    assert latencies(bench, 0)["direct"] == 6
    assert latencies(bench, 1)["rebuilt"] == 6


def test_latency_raised_in_slot_1_is_7():
    bench = Bench()
    bench.write_row(2)
    bench.drain()
    bench.wait_slot(1)
    bench.request(0, 2, 4, tag="late")
    bench.request(1, 2, 4, tag="late")
    bench.drain()
    assert latencies(bench, 0)["late"] == 7
    assert latencies(bench, 1)["late"] == 7


@pytest.mark.parametrize("raise_slot,expected", [(2, 7), (1, 8)])
def test_latency_of_a_held_tail(raise_slot, expected):
    bench = Bench()
    bench.write_row(2)
    bench.drain()
    bench.wait_slot(raise_slot)
    bench.request(0, 2, 0, 32, 1, 0, tag="head")
    bench.drain()
    bench.wait_slot(raise_slot)
    bench.queues[0] = [ere.Request(1, ere.join_address(2, 1, BANKS), 0, 1, 12, "tail")]
    bench.drain()
    assert latencies(bench, 0)["tail"] == expected


def test_latency_never_exceeds_8():
    bench = Bench(seed=9)
    for row in range(4):
        bench.write_row(row)
    bench.drain()
    for packet in range(60):
        length = bench.random.choice([33, 64, 65, 70, 95, 96, 97])
        bench.packet(packet % 2, length, row=packet % 4, first_bank=packet, tag=packet)
    for _ in range(400):
        bench.step(idle=(bench.random.random() < 0.3, bench.random.random() < 0.3))
    bench.drain()
    values = [latency for _, _, latency in bench.core.delivered]
    assert len(values) > 100
    assert max(values) == 8
    assert min(values) == 6


# VISIBILITY AND CONFLICTS

@pytest.mark.parametrize("rebuilt", [False, True])
def test_read_sees_stripe_from_A_plus_2(rebuilt):
    bench = Bench()
    old = bench.write_row(40)
    bench.drain()
    new = [bytes([(0x5A + bank) & 0xFF] * 32) for bank in range(BANKS)]
    port = 1 if rebuilt else 0
    bench.wait_slot(0)
    bench.stripes.append((40, new))
    for tag in ("at_A", "at_A_plus_2", "at_A_plus_3"):
        bench.request(port, 40, 3, tag=tag)
        if rebuilt:
            bench.request(0, 40, 3, tag=tag)
    bench.step()
    edge_a = bench.core.edge
    bench.drain()
    taken = [edge for edge, entry in enumerate(bench.core.accepted, start=1) if entry[1 + port] and edge >= edge_a]
    assert taken == [edge_a, edge_a + 2, edge_a + 3]
    assert bench.core.accepted[edge_a - 1][0] == 1
    assert [egress.data for _, egress in bench.beats[port]] == [old[3], new[3], new[3]]
    assert latencies(bench, port) == {"at_A": 6, "at_A_plus_2": 7, "at_A_plus_3": 6}


def test_both_ports_one_bank_return_stored_cells():
    bench = Bench()
    rows = {row: bench.write_row(row) for row in (20, 21)}
    bench.drain()
    bench.wait_slot(2)
    bench.request(0, 20, 6, tag="same_bank_0")
    bench.request(1, 21, 6, tag="same_bank_1")
    bench.request(0, 21, 2, tag="same_address_0")
    bench.request(1, 21, 2, tag="same_address_1")
    bench.drain()
    assert [egress.data for _, egress in bench.beats[0]] == [rows[20][6], rows[21][2]]
    assert [egress.data for _, egress in bench.beats[1]] == [rows[21][6], rows[21][2]]
    assert bench.beats[0][0][0] == bench.beats[1][0][0]


def test_rebuild_equals_direct_on_every_bank():
    bench = Bench(seed=3)
    cells = bench.write_row(77)
    bench.drain()
    for bank in range(BANKS):
        bench.request(0, 77, bank)
        bench.request(1, 77, bank)
    bench.drain()
    assert [egress.data for _, egress in bench.beats[1]] == cells
    assert [egress.data for _, egress in bench.beats[0]] == cells


def test_port_1_is_rebuilt_from_the_other_banks_and_parity():
    bench = Bench(seed=5)
    cells = bench.write_row(90)
    bench.drain()
    bench.core.memory[3][90] = bytes(32)
    bench.wait_slot(2)
    bench.request(0, 90, 3)
    bench.request(1, 90, 3)
    bench.request(0, 90, 4)
    bench.request(1, 90, 3)
    bench.drain()
    assert [egress.data for _, egress in bench.beats[0]] == [bytes(32), cells[4]]
    assert [egress.data for _, egress in bench.beats[1]] == [cells[3], bytes(32)]


@pytest.mark.parametrize("banks", [6, 10])
def test_out_of_range_bank_reads_zero_and_rebuilds_nothing(banks):
    bench = Bench(banks=banks)
    cells = bench.write_row(30)
    bench.drain()
    bench.wait_slot(2)
    bench.request(0, 30, banks, tag="out")
    bench.request(1, 30, banks, tag="out")
    bench.request(0, 30, banks + 1, tag="out")
    bench.request(1, 30, 1, tag="in")
    bench.request(0, 30, 1, tag="in")
    bench.request(1, 30, (1 << ere.bank_bits(banks)) - 1, tag="out")
    bench.drain()
    assert [egress.data for _, egress in bench.beats[0]] == [bytes(32), bytes(32), cells[1]]
    assert [egress.data for _, egress in bench.beats[1]] == [bytes(32), cells[1], bytes(32)]


def test_parity_is_the_xor_of_the_stripe():
    bench = Bench()
    cells = bench.write_row(12)
    bench.drain()
    assert bench.core.memory[BANKS][12] == ere.xor_cells(cells)


# RESETS

def test_core_reset_edges():
    bench = Bench()
    bench.write_row(1)
    bench.drain()
    bench.wait_slot(2)
    for index in range(8):
        bench.request(0, 1, index % BANKS, tag=index)
    bench.step()
    bench.step()
    edge_e0 = bench.core.edge + 1
    ready_after = []
    for _ in range(4):
        outputs = bench.step(rst_n=0)
        ready_after.append(outputs["rd_ready"][0])
    outputs = bench.step(rst_n=0)
    assert ready_after[1:] == [0, 0, 0] and outputs["rd_ready"][0] == 0
    accepted_edges = [edge for edge, entry in enumerate(bench.core.accepted, start=1) if entry[1]]
    assert max(accepted_edges) <= edge_e0 + 1
    assert bench.core.egress[0].valid == 0 and bench.core.egress[0].data == bytes(32)
    bench.queues[0] = []
    bench.request(0, 1, 2, tag="after")
    release = bench.core.edge + 1
    readies = []
    while bench.core.edge < release + 4:
        outputs = bench.step()
        readies.append((bench.core.edge, outputs["rd_ready"][0], outputs["wr_ready"]))
    assert [ready for edge, ready, _ in readies if edge <= release + 2] == [0, 0, 0]
    assert readies[3] == (release + 3, 1, 1)
    assert bench.core.accepted[release + 4 - 1][1] == 1
    bench.drain()
    delivered = [tag for _, tag, _ in bench.core.delivered]
    assert "after" in delivered
    # accepted at E0-2, E0-1 and E0, so only the first reaches the bus before edge E0+4
    assert [tag for tag in delivered if tag != "after"] == [0]


def test_rows_written_before_a_core_reset_read_back():
    bench = Bench()
    cells = bench.write_row(200)
    bench.drain()
    bench.reset(4)
    bench.request(0, 200, 5)
    bench.request(1, 200, 5)
    bench.drain()
    assert bench.beats[0][-1][1].data == cells[5]
    assert bench.beats[1][-1][1].data == cells[5]


def test_stripe_in_flight_at_reset_is_left_open():
    bench = Bench()
    bench.write_row(60)
    bench.drain()
    bench.wait_slot(0)
    bench.write_row(60)
    bench.step()
    for _ in range(4):
        bench.step(rst_n=0)
    assert bench.core.memory[0][60] is None


# REGISTERS AND BIST

@pytest.mark.parametrize("banks", [6, 8, 10])
def test_register_map(banks):
    assert ere.register_read(0x000, banks) == (0x45524501, ere.RESP_OKAY)
    assert ere.register_read(0x004, banks) == (banks | (2 * (banks + 1)) << 8, ere.RESP_OKAY)
    assert ere.register_read(0x013, banks) == (0, ere.RESP_OKAY)
    macros = 2 * (banks + 1)
    assert ere.register_read(0x100 + 4 * (macros - 1), banks)[1] == ere.RESP_OKAY
    assert ere.register_read(0x100 + 4 * macros, banks) == (0, ere.RESP_SLVERR)
    assert ere.register_read(0x008, banks) == (0, ere.RESP_SLVERR)
    assert ere.register_write_response(0x008, banks) == ere.RESP_SLVERR
    assert ere.register_write_response(0x000, banks) == ere.RESP_OKAY
    status = {"busy": 0, "done": 1, "fail": 1, "fail_map": 1 << 7, "fail_rows": {7: 90}}
    assert ere.register_read(0x014, banks, status) == (6, ere.RESP_OKAY)
    assert ere.register_read(0x11C, banks, status) == (0x8000005A, ere.RESP_OKAY)
    assert ere.register_read(0x118, banks, status) == (0, ere.RESP_OKAY)


@pytest.mark.parametrize("stuck_value", [0, 1])
def test_march_reports_the_stuck_row_first(stuck_value):
    first, accesses = ere.march_first_failure(stuck_row=90, stuck_value=stuck_value)
    assert first == 90
    assert accesses == 10 * ere.ROWS


def test_march_passes_without_fault_and_from_any_start():
    start = [random.Random(2).randrange(2) for _ in range(ere.ROWS)]
    assert ere.march_first_failure(start=start)[0] is None


def test_fault_macro_index():
    assert ere.macro_index(3, 1) == 7
    assert ere.macro_index(BANKS, 0) == 2 * BANKS


def test_bist_run_length():
    assert ere.bist_run_cycles() == 2582
