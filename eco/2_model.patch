DROP_CAUSE (release 1.2): reference model, case generator and model tests

--- a/model/ce_model.py
+++ b/model/ce_model.py
@@ -43,6 +43,11 @@
 # Bits of a partition's noise level that can be nonzero (nf_level): four streams over 96 taps stay below 2**30.
 LEVEL_PORT_BITS = 30
 
+# Drop causes, one bit each in DROP_CAUSE
+DROP_ARRIVAL = 1 << 0
+DROP_WAITING = 1 << 1
+DROP_ABORT = 1 << 2
+
 
 @dataclass(frozen=True)
 class Config:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -46,7 +46,7 @@
 
 # Registers: address, reset value, writable bits
 REGISTERS = {
-    "ID": (0x00, 0x4443_0001, None),
+    "ID": (0x00, 0x4443_0002, None),
     "ROW_SHIFT": (0x04, 0x0000_0008, 0x0000_001F),
     "NOISE_RANGE": (0x08, 0x005F_0040, 0x007F_007F),
     "NOISE_FACTOR": (0x0C, 0x0000_0100, 0x0000_FFFF),
@@ -56,10 +56,12 @@
     "SATURATIONS": (0x1C, 0, None),
     "PARITY_ERRORS": (0x20, 0, None),
     "THRESHOLD": (0x24, 0, None),
+    "DROP_CAUSE": (0x28, 0, None),
 }
 CONFIG_REGISTERS = ("ROW_SHIFT", "NOISE_RANGE", "NOISE_FACTOR")
 COUNTERS = ("PACKETS", "DROPS", "SATURATIONS", "PARITY_ERRORS")
 COUNTER_LIMIT = {"PACKETS": None, "DROPS": 0xFFFF, "SATURATIONS": 0xFFFF, "PARITY_ERRORS": 0xFFFF}
+CLEARED_BY_WRITE = COUNTERS + ("DROP_CAUSE",)
 STATUS_RUNNING = 1
 
 
@@ -123,6 +125,7 @@
     first_matrix: int = None
     last_matrix: int = None
     drop: int = None
+    cause: int = 0
     lost: int = None
     config: model.Config = None
     result: model.PacketResult = None
@@ -294,9 +297,10 @@
     def fuzzy(self, cycle, register, kind, value=0):
         self.add_event(cycle - MARGIN, cycle + MARGIN, register, kind, value)
 
-    def drop(self, packet, cycle):
+    def drop(self, packet, cycle, cause):
         packet.outcome = "dropped"
         packet.drop = cycle
+        packet.cause = cause
 
     def run_packets(self):
         idle = 0
@@ -315,9 +319,9 @@
 
             if early:
                 assert not readies or min(early) <= min(readies) - MARGIN
-                self.drop(packet, min(early))
+                self.drop(packet, min(early), model.DROP_ARRIVAL)
             elif len(readies) < CHAINS:
-                self.drop(packet, min(readies) + READY_WINDOW)
+                self.drop(packet, min(readies) + READY_WINDOW, model.DROP_ARRIVAL)
             else:
                 assert max(readies) - min(readies) <= MAX_SKEW
                 packet.ready = max(readies)
@@ -326,13 +330,13 @@
                     assert abs(slack) >= MARGIN, (self.name, packet.index, "start deadline too close")
                 start = max(packet.ready, idle) + START_LATENCY
                 if deadline is not None and start > deadline:
-                    self.drop(packet, deadline)
+                    self.drop(packet, deadline, model.DROP_WAITING)
                 else:
                     packet.start = start
                     if late:
                         # a long field errors 11 cycles after its ready report, with the packet running
                         assert start < min(late)
-                        self.drop(packet, min(late))
+                        self.drop(packet, min(late), model.DROP_ABORT)
                         idle = min(late)
                     else:
                         packet.outcome = "done"
@@ -393,7 +397,7 @@
             if access.op != OP_WRITE or access.register is None:
                 continue
             _, _, mask = REGISTERS[access.register]
-            if access.register in COUNTERS:
+            if access.register in CLEARED_BY_WRITE:
                 self.add_event(access.begin, access.finish, access.register, "set", 0)
             elif mask is not None:
                 self.add_event(access.begin, access.finish, access.register, "set", access.data & mask)
@@ -406,6 +410,7 @@
                 self.add_event(packet.ready - MARGIN, (packet.start or packet.drop) + MARGIN, "STATUS", "touch")
             if packet.outcome == "dropped":
                 self.fuzzy(packet.drop, "DROPS", "add", 1)
+                self.fuzzy(packet.drop, "DROP_CAUSE", "on", packet.cause)
                 self.fuzzy(packet.drop, "STATUS", "touch")
             if packet.start is not None:
                 end = packet.last_matrix or packet.drop or packet.lost
@@ -423,6 +428,19 @@
                 if saturated:
                     self.add_event(packet.first_row - MARGIN, packet.last_row + MARGIN, "SATURATIONS", "add", saturated)
 
+    def check_clears(self):
+        """A write that clears a register must keep MARGIN from its register's events, since an event in the
+        cycle of the clear survives it and one a cycle earlier does not."""
+        for access in self.accesses:
+            if access.op != OP_WRITE or access.register not in CLEARED_BY_WRITE:
+                continue
+            for event in self.events:
+                if event.register != access.register or event.kind not in ("add", "on"):
+                    continue
+                if event.low < access.finish and event.high > access.begin:
+                    raise AssertionError(f"{self.name}: {access.register} cleared near cycles {event.low} to "
+                                         f"{event.high}")
+
     def value(self, register, low=None, high=None):
         """Register value over [low, high], or at the end when low is None."""
         address, reset, _ = REGISTERS[register]
@@ -462,6 +480,7 @@
             packet.config = self.packet_config(packet)
             packet.result = model.packet(packet.samples, packet.config)
         self.record_packets()
+        self.check_clears()
         for access in self.accesses:
             if access.op == OP_READ:
                 access.data = self.value(access.register, access.begin, access.finish)
@@ -562,6 +581,14 @@
 CONFIG_FIRST_FIELD = 600
 
 
+def read_drop_cause(case, cycle, clear=None):
+    """Reads DROP_CAUSE, and with clear given, writes that data to clear it and reads it again."""
+    case.read(cycle, "DROP_CAUSE")
+    if clear is not None:
+        case.write(cycle, "DROP_CAUSE", clear)
+        case.read(cycle, "DROP_CAUSE")
+
+
 def case_workload():
     case = Case("workload", 101, throughput=True)
     case.configure(SETUP_CYCLE, **WORKLOAD_CONFIG)
@@ -588,9 +615,13 @@
     p5 = case.add_packet(case.follow(p4, gap), (0, 3, 1, 2), lengths=(3072, 3080, 3072, 3072), expect="dropped")
     p6 = case.add_packet(case.follow(p5, gap, (2, 0, 1, 0)), (2, 0, 1, 0))
 
+    # DROP_CAUSE keeps packet 3's bit until the read after packet 5, which must show both causes
     case.read(p1.starts[0] + 2600, "DROPS")
+    read_drop_cause(case, p1.starts[0] + 2600, clear=0xFFFF_FFFF)
     case.read(p3.starts[0] + 3300, "DROPS")
+    read_drop_cause(case, p3.starts[0] + 3300)
     case.read(p6.starts[0] + 1000, "DROPS")
+    read_drop_cause(case, p6.starts[0] + 1000, clear=0)
     case.read(p6.starts[0] + 1000, "PACKETS")
     return case
 
@@ -611,6 +642,7 @@
 
     case.read(start0 + 2500, "STATUS")
     case.read(p0.last_sample() + 3600, "DROPS")
+    read_drop_cause(case, p0.last_sample() + 3600, clear=0x0000_0002)
     case.read(p0.last_sample() + 3600, "PACKETS")
     case.read(start2 + 1000, "STATUS")
     return case
@@ -620,10 +652,11 @@
     """Reset values, writable bits, read-only and unmapped addresses, before any field."""
     for register in REGISTERS:
         case.read(cycle, register)
-    for address in (0x28, 0x2C, 0x40, 0xFC):
+    for address in (0x2C, 0x40, 0xFC):
         case.read_unmapped(cycle, address)
     case.write_unmapped(cycle, 0x30, 0x1234_5678)
     case.read(cycle, "ROW_SHIFT", address=0x07)
+    case.read(cycle, "DROP_CAUSE", address=0x2B)
 
     for register in CONFIG_REGISTERS:
         case.write(cycle, register, 0xFFFF_FFFF)
@@ -636,7 +669,7 @@
     for register in ("ID", "STATUS", "THRESHOLD"):
         case.write(cycle, register, 0xA5A5_A5A5)
         case.read(cycle, register)
-    for register in COUNTERS:
+    for register in CLEARED_BY_WRITE:
         case.write(cycle, register, 0xFFFF_FFFF)
         case.read(cycle, register)
 
@@ -701,6 +734,9 @@
     p5 = case.add_packet(case.follow(p4, 1))
     case.read(p5.starts[0] + 1000, "DROPS")
 
+    # DROP_CAUSE is left set for the last reset to clear
+    case.read(p5.starts[0] + 1000, "DROP_CAUSE")
+
     # reset with packet 6's rows held in the merge FIFOs, the row registers and the skid registers
     p6 = case.add_packet(case.follow(p5, 1), (2, 1, 0, 3), expect="lost")
     first_row = p6.last_sample() - READY_LEAD + START_LATENCY + ROW_LATENCY
@@ -709,6 +745,7 @@
     case.core_reset(reset, 10)
     case.read(reset + 10, "PACKETS")
     case.read(reset + 10, "ROW_SHIFT")
+    case.read(reset + 10, "DROP_CAUSE")
 
     p7 = case.add_packet(reset + 150, (0, 4, 2, 1))
     case.read(p7.last_sample() + 2600, "PACKETS")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,6 +7,7 @@
 import numpy as np
 
 import ce_model as model
+import gen_cases
 
 GA_START = "+++-++-++++---+-"
 
@@ -236,6 +237,79 @@
     assert loud.saturated_rows == [128, 128, 128, 128]
 
 
+# Registers and drop causes
+
+def missing_chain_case(seed):
+    """A case whose one packet has no field on chain 3, and the cycle in which it is dropped on arrival."""
+    case = gen_cases.Case(f"missing_chain_{seed}", seed)
+    packet = case.add_packet(gen_cases.FIRST_FIELD, missing=(3,), expect="dropped")
+    return case, packet.starts[0] + model.FIELD_CYCLES - gen_cases.READY_LEAD + gen_cases.READY_WINDOW
+
+
+def test_register_map():
+    assert gen_cases.REGISTERS["ID"] == (0x00, 0x4443_0002, None)
+    assert gen_cases.REGISTERS["DROP_CAUSE"] == (0x28, 0, None)
+    assert "DROP_CAUSE" in gen_cases.CLEARED_BY_WRITE
+    assert (model.DROP_ARRIVAL, model.DROP_WAITING, model.DROP_ABORT) == (1, 2, 4)
+
+    case = gen_cases.Case("registers", 0)
+    gen_cases.check_registers(case, gen_cases.SETUP_CYCLE)
+    case.run()
+    reads = {(access.op, access.address): access.data for access in case.accesses if access.op != gen_cases.OP_WRITE}
+    assert reads[gen_cases.OP_READ, 0x00] == 0x4443_0002
+    assert reads[gen_cases.OP_READ, 0x28] == 0 and reads[gen_cases.OP_READ, 0x2B] == 0
+    assert (gen_cases.OP_READ, 0x24) in reads and (gen_cases.OP_READ_SLVERR, 0x2C) in reads
+    assert (gen_cases.OP_READ_SLVERR, 0x28) not in reads
+
+
+def test_drop_cause_resets():
+    case, drop = missing_chain_case(21)
+    case.read(drop + 200, "DROP_CAUSE")
+    case.axi_reset(drop + 400, 12)
+    case.read(drop + 420, "DROP_CAUSE")
+    case.core_reset(drop + 600, 5)
+    case.read(drop + 620, "DROP_CAUSE")
+    case.run()
+    assert [access.data for access in case.accesses] == [model.DROP_ARRIVAL, model.DROP_ARRIVAL, 0]
+
+
+def test_drop_cause_clear():
+    case, drop = missing_chain_case(22)
+    case.read(drop + 200, "DROP_CAUSE")
+    case.write(drop + 200, "DROP_CAUSE", 0)
+    case.read(drop + 200, "DROP_CAUSE")
+    case.run()
+    assert [access.data for access in case.accesses] == [model.DROP_ARRIVAL, 0, 0]
+
+    # a read or a clear within MARGIN of a drop would depend on the exact cycle
+    for clear in (False, True):
+        case, drop = missing_chain_case(23)
+        if clear:
+            case.write(drop - gen_cases.MARGIN // 2, "DROP_CAUSE", 0)
+        else:
+            case.read(drop - gen_cases.MARGIN // 2, "DROP_CAUSE")
+        try:
+            case.run()
+        except AssertionError:
+            continue
+        raise AssertionError(f"{case.accesses[0]} is accepted {gen_cases.MARGIN // 2} cycles before a drop")
+
+
+def test_drop_causes_in_cases():
+    arrival, waiting, abort = model.DROP_ARRIVAL, model.DROP_WAITING, model.DROP_ABORT
+    expected = {
+        "faults": [arrival, 0, arrival, arrival | abort, 0],
+        "stall": [waiting, 0],
+        "core_reset": [arrival, 0],
+    }
+    for builder in (gen_cases.case_faults, gen_cases.case_stall, gen_cases.case_core_reset):
+        case = builder()
+        case.run()
+        reads = [access.data for access in case.accesses
+                 if access.register == "DROP_CAUSE" and access.op == gen_cases.OP_READ]
+        assert reads == expected[case.name], (case.name, reads)
+
+
 CHECKS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
 
 
