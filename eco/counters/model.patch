diff -ruN a/model/ere_model.py b/model/ere_model.py
--- a/model/ere_model.py	2026-12-26 09:07:08.380800489 +0000
+++ b/model/ere_model.py	2026-12-26 09:54:56.391288964 +0000
@@ -17,6 +17,12 @@
 ADDR_BIST_STATUS = 0x014
 ADDR_BIST_FAIL_MAP = 0x018
 ADDR_BIST_FAIL_ADDR = 0x100
+ADDR_COUNTER_CTRL = 0x020
+ADDR_READ_COUNT0 = 0x024
+ADDR_READ_COUNT1 = 0x028
+ADDR_REBUILD_COUNT = 0x02C
+COUNTER_ADDRESSES = (ADDR_READ_COUNT0, ADDR_READ_COUNT1, ADDR_REBUILD_COUNT)
+COUNTER_MODULUS = 1 << 32
 RESP_OKAY = 0
 RESP_SLVERR = 2
 
@@ -102,6 +108,55 @@
     raised: int = 0
 
 
+# EVENT COUNTERS
+
+class EventCounters:
+    """READ_COUNT0, READ_COUNT1 and REBUILD_COUNT, stepped by Core at every edge of clk.
+
+    An event accepted at edge A is added at edge A+1. The counters are written with zero at every edge at
+    which the core is in reset, and at edges X+1 and X+2 of a CLEAR, where X is the edge at which its B
+    response rises, so an event accepted at X or X+1 is lost.
+    """
+
+    def __init__(self):
+        self.values = [0, 0, 0]
+        self.pending = (0, 0, 0)
+        self.clear_edges = set()
+        self.history = {}        # values after each recent edge
+
+    def clear(self, edge_x: int):
+        self.clear_edges.update((edge_x + 1, edge_x + 2))
+
+    def step(self, edge: int, in_reset: bool, events):
+        if in_reset or edge in self.clear_edges:
+            self.values = [0, 0, 0]
+        else:
+            self.values = [(value + added) % COUNTER_MODULUS for value, added in zip(self.values, self.pending)]
+        self.clear_edges.discard(edge)
+        self.pending = (0, 0, 0) if in_reset else tuple(int(event) for event in events)
+        self.history[edge] = list(self.values)
+        self.history.pop(edge - 16, None)
+
+    def read(self, edge_y: int):
+        """Values returned by a read whose R response rises at edge Y: every event accepted up to Y-2."""
+        return list(self.history[edge_y - 1])
+
+
+def clear_requested(data: int, strb: int) -> bool:
+    return bool(strb & 1 and data & 1)
+
+
+def response_edge(handshake_edge: int) -> int:
+    """X or Y, the first axi_clk edge after the handshake at an axi_clk edge, counted in clk edges."""
+    return handshake_edge + 2
+
+
+def clear_lost_to_register_reset(edge_x: int, edge_f0: int) -> bool:
+    """A CLEAR whose B would rise at axi_clk edge X is lost to a register reset first sampled low at axi_clk
+    edge F0, because the register domain is cleared from F0+2 on. Both edges are counted in clk edges."""
+    return edge_x >= edge_f0 + 4
+
+
 # PACKER
 
 class Packer:
@@ -179,6 +234,7 @@
         self.egress = [Egress(), Egress()]
         self.raised = [None, None]
         self.accepted = []      # per edge: (wr, rd0, rd1)
+        self.counters = EventCounters()
         self.delivered = []     # (port, tag, latency, direct) for each cell whose first byte left
 
     # readies of the cycle after edge c, where rst_history holds rst_n sampled at edges c-3 to c
@@ -240,6 +296,7 @@
             self.bist_mode = inputs.bist_mode
             self.rst_history = history[1:]
             self.accepted.append((0, 0, 0))
+            self.counters.step(edge, True, (0, 0, 0))
             return self.outputs()
 
         # packers take the cells of edge H = edge - 5
@@ -296,11 +353,20 @@
             elif not inputs.rd[port].valid:
                 self.raised[port] = None
         self.accepted.append(taken)
+        self.counters.step(edge, False, (taken[1], taken[2], self.rebuilds(inputs, taken)))
 
         self.slot = (self.slot + 1) % SLOTS
         self.rst_history = history[1:]
         return self.outputs()
 
+    def rebuilds(self, inputs: Inputs, taken) -> int:
+        """1 when both ports are accepted for one bank below N, so port 1's cell is rebuilt."""
+        if not (taken[1] and taken[2]):
+            return 0
+        bank0 = split_address(inputs.rd[0].addr, self.banks)[1]
+        bank1 = split_address(inputs.rd[1].addr, self.banks)[1]
+        return int(bank0 == bank1 and bank0 < self.banks)
+
     def forget_row(self, row: int):
         for bank in range(self.banks + 1):
             self.memory[bank][row] = None
@@ -334,11 +400,17 @@
     return 2 * bank + half
 
 
-def register_read(address: int, banks: int, status=None):
-    """Value and response of an AXI4-Lite read, with status holding busy, done, fail, fail_map, fail_rows."""
+def register_read(address: int, banks: int, status=None, counters=None):
+    """Value and response of an AXI4-Lite read, with status holding busy, done, fail, fail_map, fail_rows,
+    and counters the three event counts as the read sees them."""
     status = status or {}
+    counters = counters or [0, 0, 0]
     macros = 2 * (banks + 1)
     word = address & 0xFFC
+    if word in COUNTER_ADDRESSES:
+        return counters[COUNTER_ADDRESSES.index(word)] % COUNTER_MODULUS, RESP_OKAY
+    if word == ADDR_COUNTER_CTRL:
+        return 0, RESP_OKAY
     if word == ADDR_ID:
         return REGISTER_ID, RESP_OKAY
     if word == ADDR_PARAMS:
@@ -361,7 +433,8 @@
 def register_write_response(address: int, banks: int) -> int:
     macros = 2 * (banks + 1)
     word = address & 0xFFC
-    mapped = word in (ADDR_ID, ADDR_PARAMS, ADDR_BIST_CTRL, ADDR_BIST_STATUS, ADDR_BIST_FAIL_MAP)
+    mapped = word in (ADDR_ID, ADDR_PARAMS, ADDR_BIST_CTRL, ADDR_BIST_STATUS, ADDR_BIST_FAIL_MAP, ADDR_COUNTER_CTRL)
+    mapped = mapped or word in COUNTER_ADDRESSES
     mapped = mapped or ADDR_BIST_FAIL_ADDR <= word < ADDR_BIST_FAIL_ADDR + 4 * macros
     return RESP_OKAY if mapped else RESP_SLVERR
 
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py	2026-12-26 09:07:08.381842120 +0000
+++ b/tests/test_model.py	2026-12-26 09:54:56.394499947 +0000
@@ -23,6 +23,7 @@
         self.queues = [[], []]
         self.stripes = []
         self.beats = [[], []]
+        self.taken = []          # (edge, port, address) of each accepted request
         self.outputs = None
         self.cycle = 0
         self.reset(4)
@@ -51,6 +52,7 @@
         for port in range(2):
             if inputs.rd[port].valid and ready["rd_ready"][port]:
                 self.queues[port].pop(0)
+                self.taken.append((self.core.edge, port, inputs.rd[port].addr))
             egress = self.outputs["egress"][port]
             if egress.valid:
                 self.beats[port].append((self.core.edge, egress))
@@ -484,3 +486,184 @@
 
 def test_bist_run_length():
     assert ere.bist_run_cycles() == 2582
+
+
+# EVENT COUNTERS
+
+def counts(bench):
+    return list(bench.core.counters.values)
+
+
+def test_counters_count_every_accepted_request_and_rebuild():
+    bench = Bench(seed=6)
+    for row in range(4):
+        bench.write_row(row)
+    bench.drain()
+    for packet in range(40):
+        bench.packet(packet % 2, bench.random.choice([33, 65, 96]), row=packet % 4,
+                     first_bank=bench.random.randrange(BANKS))
+    for _ in range(300):
+        bench.step(idle=(bench.random.random() < 0.2, bench.random.random() < 0.2))
+    bench.drain()
+    banks_by_edge = {}
+    for edge, port, address in bench.taken:
+        banks_by_edge.setdefault(edge, {})[port] = ere.split_address(address, BANKS)[1]
+    rebuilds = sum(1 for pair in banks_by_edge.values() if len(pair) == 2 and pair[0] == pair[1])
+    reads = [sum(1 for _, port, _ in bench.taken if port == each) for each in (0, 1)]
+    assert rebuilds > 0
+    assert counts(bench) == reads + [rebuilds]
+
+
+def test_all_conflict_pattern_rebuilds_every_pair():
+    bench = Bench()
+    bench.write_row(5)
+    bench.write_row(6)
+    bench.drain()
+    for index in range(300):
+        bench.request(0, 5, index % BANKS)
+        bench.request(1, 6, index % BANKS)
+    bench.drain()
+    assert counts(bench) == [300, 300, 300]
+
+
+@pytest.mark.parametrize("banks", [6, 10])
+def test_out_of_range_bank_is_never_a_rebuild(banks):
+    bench = Bench(banks=banks)
+    bench.write_row(1)
+    bench.write_row(2)
+    bench.drain()
+    fields = range(banks, 1 << ere.bank_bits(banks))
+    for bank in fields:
+        bench.request(0, 1, bank)
+        bench.request(1, 2, bank)
+    bench.request(0, 1, 0)
+    bench.request(1, 2, 0)
+    bench.drain()
+    assert counts(bench) == [len(fields) + 1, len(fields) + 1, 1]
+
+
+def test_read_counts_events_up_to_y_minus_2():
+    bench = Bench()
+    bench.write_row(3)
+    bench.drain()
+    bench.wait_slot(2)
+    bench.request(0, 3, 1)
+    bench.step()
+    edge_a = bench.core.edge
+    assert bench.taken[-1][0] == edge_a
+    bench.run(3)
+    assert bench.core.counters.read(edge_a + 1) == [0, 0, 0]
+    assert bench.core.counters.read(edge_a + 2) == [1, 0, 0]
+
+
+@pytest.mark.parametrize("offset,kept", [(-1, 0), (0, 0), (1, 0), (2, 1), (3, 1)])
+def test_clear_meets_count(offset, kept):
+    """A pair on one bank accepted at edge A = X + offset, where the CLEAR's B rises at X."""
+    bench = Bench()
+    bench.write_row(4)
+    bench.drain()
+    for _ in range(5):
+        bench.request(0, 4, 2)
+        bench.request(1, 4, 2)
+    bench.drain()
+    assert counts(bench) == [5, 5, 5]
+    bench.wait_slot(2)
+    edge_a = bench.core.edge + 1 + ere.SLOTS
+    edge_handshake = edge_a - offset - 2
+    bench.core.counters.clear(ere.response_edge(edge_handshake))
+    bench.run(ere.SLOTS)
+    bench.request(0, 4, 2)
+    bench.request(1, 4, 2)
+    bench.step()
+    assert bench.taken[-1][0] == edge_a
+    bench.run(4)
+    assert counts(bench) == [kept, kept, kept]
+
+
+def test_counters_wrap_at_2_32():
+    bench = Bench()
+    bench.write_row(8)
+    bench.drain()
+    bench.core.counters.values = [ere.COUNTER_MODULUS - 2] * 3
+    for _ in range(3):
+        bench.request(0, 8, 1)
+        bench.request(1, 8, 1)
+    bench.drain()
+    assert counts(bench) == [1, 1, 1]
+    seen = [values[2] for _, values in sorted(bench.core.counters.history.items())]
+    assert seen[-1] == 1
+    top = ere.COUNTER_MODULUS - 1
+    passed = [value for index, value in enumerate(seen) if index == 0 or value != seen[index - 1]]
+    assert passed[-3:] == [top, 0, 1]
+
+
+def test_core_reset_clears_counters_and_counts_from_r0_plus_4():
+    bench = Bench()
+    bench.write_row(1)
+    bench.drain()
+    bench.wait_slot(3)
+    for index in range(12):
+        bench.request(0, 1, index % BANKS)
+        bench.request(1, 1, index % BANKS)
+    bench.step()
+    bench.step()
+    edge_e0 = bench.core.edge + 1
+    for _ in range(6):
+        bench.step(rst_n=0)
+    edge_r0 = bench.core.edge + 1
+    bench.run(8)
+    taken = sorted({edge for edge, _, _ in bench.taken})
+    assert taken[:4] == [edge_e0 - 2, edge_e0 - 1, edge_e0 + 1, edge_r0 + 4]
+    history = bench.core.counters.history
+    assert history[edge_e0 + 2] == [3, 3, 3]
+    assert history[edge_e0 + 3] == [3, 3, 3]
+    assert all(history[edge] == [0, 0, 0] for edge in range(edge_e0 + 4, edge_r0 + 5))
+    assert history[edge_r0 + 5] == [1, 1, 1]
+    assert bench.core.counters.read(edge_r0 + 8) == [2, 2, 2]
+
+
+def test_register_reset_leaves_counting_and_drops_a_clear_without_b():
+    edge_f0 = 18
+    assert not ere.clear_lost_to_register_reset(ere.response_edge(edge_f0), edge_f0)
+    assert ere.clear_lost_to_register_reset(ere.response_edge(edge_f0 + 2), edge_f0)
+    bench = Bench()
+    bench.write_row(9)
+    bench.drain()
+    for _ in range(6):
+        bench.request(0, 9, 3)
+        bench.request(1, 9, 4)
+    bench.step()
+    bench.step()
+    edge_f0 = bench.core.edge
+    edge_x = ere.response_edge(edge_f0 + 2)
+    if not ere.clear_lost_to_register_reset(edge_x, edge_f0):
+        bench.core.counters.clear(edge_x)
+    bench.drain()
+    assert counts(bench) == [6, 6, 0]
+
+
+def test_bist_mode_accepts_nothing_so_counters_hold():
+    core = ere.Core(BANKS)
+    for _ in range(4):
+        core.step(ere.Inputs(rst_n=0, bist_mode=1))
+    request = ere.Request(1, ere.join_address(0, 2, BANKS))
+    for _ in range(40):
+        outputs = core.step(ere.Inputs(bist_mode=1, rd=[request, request]))
+        assert outputs["rd_ready"] == [0, 0]
+    assert core.counters.values == [0, 0, 0]
+
+
+def test_counter_registers():
+    counters = [7, 8, ere.COUNTER_MODULUS - 1]
+    assert ere.register_read(0x020, BANKS, counters=counters) == (0, ere.RESP_OKAY)
+    assert ere.register_read(0x024, BANKS, counters=counters) == (7, ere.RESP_OKAY)
+    assert ere.register_read(0x029, BANKS, counters=counters) == (8, ere.RESP_OKAY)
+    assert ere.register_read(0x02F, BANKS, counters=counters) == (0xFFFFFFFF, ere.RESP_OKAY)
+    assert ere.register_read(0x01C, BANKS) == (0, ere.RESP_SLVERR)
+    assert ere.register_read(0x030, BANKS) == (0, ere.RESP_SLVERR)
+    for address in (0x020, 0x024, 0x028, 0x02C):
+        assert ere.register_write_response(address, BANKS) == ere.RESP_OKAY
+    assert ere.register_write_response(0x030, BANKS) == ere.RESP_SLVERR
+    assert ere.clear_requested(0x1, 0x1)
+    assert not ere.clear_requested(0x1, 0xE)
+    assert not ere.clear_requested(0xFFFFFFFE, 0xF)
