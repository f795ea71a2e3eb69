diff --git a/model/reference_model.py b/model/reference_model.py
--- a/model/reference_model.py
+++ b/model/reference_model.py
@@ -719,6 +719,8 @@
 LIVE = 2
 LEAVING = 3
 HELD_LIMIT = 63
+HOLD_LIMIT_SHIFT = 8
+HOLD_LIMIT_MASK = 0x3F
 
 
 class FlushEntry:
@@ -993,7 +995,9 @@
 
         if matched is not None:
             entry = self.entries[matched]
-            if not available or len(entry.descriptors) >= HELD_LIMIT:
+            hold_limit = (s.order_config >> HOLD_LIMIT_SHIFT) & HOLD_LIMIT_MASK
+            held = len(entry.descriptors)
+            if not available or held >= HELD_LIMIT or (hold_limit != 0 and held >= hold_limit):
                 self.count_overflow = 1
                 self.decision = Decision(request.processor, DROP, 0, result.vc)
                 return True
@@ -1568,7 +1572,7 @@
             busy = 1 if self.slot_before != SLOT_IDLE else 0
             return (parked << 2) | (busy << 1) | s.tables_ready
         if address == REG_ORDER_CONFIG:
-            return self.order_config & 0xFF
+            return self.order_config & 0x3FFF
         if address == REG_FLOW_CONFIG:
             return self.flow_config & 0xFFFF
         if REG_BUS_VC <= address < REG_BUS_VC + 4 * PORTS:
@@ -1595,7 +1599,7 @@
     def write_register(self, address, data):
         address &= 0xFFC
         if address == REG_ORDER_CONFIG:
-            self.order_config = data & 0xFF
+            self.order_config = data & 0x3FFF
         elif address == REG_FLOW_CONFIG:
             self.flow_config = data & 0xFFFF
         elif REG_BUS_VC <= address < REG_BUS_VC + 4 * PORTS:
diff --git a/model/write_cases.py b/model/write_cases.py
--- a/model/write_cases.py
+++ b/model/write_cases.py
@@ -1308,9 +1308,387 @@
                               lambda: watch.count([long_key], "incomplete")))
     for address in (rm.REG_OVERFLOW_DROPS, rm.REG_FLUSH_REQUESTS) + tuple(rm.REG_HELD_STATUS + 4 * e for e in range(6)):
         commands.read_reg(address, not_before=3300)
+    line = hold_limit_sections(case, 3800)
+    case.cycles = max(case.cycles, line + 300)
     return case
 
 
+# ---------------------------------------------------------------- hold limit
+
+def hold_limit(value):
+    return value << rm.HOLD_LIMIT_SHIFT
+
+
+# Record each frame decision of the model with its entry's held count and the hold limit of this cycle and
+# the cycle before, each release with the decision of its cycle, and each change of the limit with the
+# held counts that it finds
+class HoldLimitWatch:
+    def __init__(self, case):
+        self.case = case
+        self.decisions = []
+        self.releases = []
+        self.precedence = []
+        self.changes = []
+        self.limit_now = 0
+        self.limit_before = 0
+        self.ordering = case.model.ordering
+        self.step = self.ordering.step
+        self.decide_frame = self.ordering.decide_frame
+        self.release_one = self.ordering.release_one
+        self.ordering.step = self.observe_step
+        self.ordering.decide_frame = self.observe_decision
+        self.ordering.release_one = self.observe_release
+
+    def observe_step(self, cycle, s, lookup):
+        self.limit_before = self.limit_now
+        self.limit_now = (s.order_config >> rm.HOLD_LIMIT_SHIFT) & rm.HOLD_LIMIT_MASK
+        if self.limit_now != self.limit_before:
+            counts = {(entry.key_kind, entry.key): len(entry.descriptors) for entry in self.ordering.entries
+                      if entry.state != rm.FREE}
+            self.changes.append((self.case.cycle, self.limit_now, counts))
+        self.step(cycle, s, lookup)
+
+    def observe_decision(self, cycle, item, s, lookup):
+        matched = self.ordering.match(item.request, item.result)[0]
+        entry = self.ordering.entries[matched] if matched is not None else None
+        count = len(entry.descriptors) if entry is not None else None
+        key = (entry.key_kind, entry.key) if entry is not None else None
+        mac_entry = self.ordering.entry_of(rm.KEY_MAC, item.request.dmac)
+        mac_room = mac_entry is not None and len(self.ordering.entries[mac_entry].descriptors) < self.limit_now
+        decided = self.decide_frame(cycle, item, s, lookup)
+        if decided:
+            action = self.ordering.decision.action
+            self.decisions.append((self.case.cycle, matched, key, count, self.limit_now, self.limit_before, action))
+            if key is not None and key[0] == rm.KEY_IPV4 and mac_room:
+                self.precedence.append((key[1], count >= self.limit_now, action))
+        return decided
+
+    def observe_release(self, cycle, s):
+        leaving = [entry for entry in self.ordering.entries if entry.state == rm.LEAVING]
+        if leaving:
+            key = (leaving[0].key_kind, leaving[0].key)
+            here = [decision for decision in self.decisions if decision[0] == self.case.cycle and decision[2] == key]
+            self.releases.append((self.case.cycle, key, here[0] if here else None))
+        self.release_one(cycle, s)
+
+    # Count frames decided against a limit, by their outcome
+    def at_limit(self, keys, action):
+        return sum(1 for cycle, matched, key, count, limit, before, taken in self.decisions
+                   if key is not None and key[1] in keys and limit != 0 and count >= limit and taken == action)
+
+    def limit_changed(self, keys, action):
+        return sum(1 for cycle, matched, key, count, limit, before, taken in self.decisions
+                   if key is not None and key[1] in keys and limit != before and taken == action)
+
+    def release_met(self, keys, action):
+        return sum(1 for cycle, key, decision in self.releases
+                   if key[1] in keys and decision is not None and decision[6] == action)
+
+    # Give the actions of a key's decisions from a cycle on
+    def actions_from(self, key, cycle):
+        return [decision[6] for decision in self.decisions if decision[0] >= cycle and decision[2] == key]
+
+    # Count frames held in the last cycle of an old limit that bring their entry to the new limit, when the
+    # key's next frame is dropped
+    def closed_by_write(self, keys):
+        limits = {cycle: limit for cycle, limit, counts in self.changes}
+        met = 0
+        for cycle, matched, key, count, limit, before, taken in self.decisions:
+            written = limits.get(cycle + 1, 0)
+            if key is None or key[1] not in keys or written == 0 or count != written - 1 or taken != rm.HOLD:
+                continue
+            if self.actions_from(key, cycle + 1)[:1] == [rm.DROP]:
+                met += 1
+        return met
+
+    # Count entries that hold one frame less than a newly written limit, with no frame decided in the
+    # write's cycle, whose next frame is held and the one after dropped
+    def opened_by_write(self, keys):
+        met = 0
+        for cycle, limit, counts in self.changes:
+            for key, count in counts.items():
+                if key[1] not in keys or limit == 0 or count != limit - 1:
+                    continue
+                if any(decision[0] == cycle - 1 and decision[2] == key for decision in self.decisions):
+                    continue
+                if self.actions_from(key, cycle)[:2] == [rm.HOLD, rm.DROP]:
+                    met += 1
+        return met
+
+
+# Drive the hold limit against a switch, the frames that follow it, a limit lowered under a held count, a
+# limit write and a release in the cycle of a decision, a re-armed and a fallback entry, an IPv4-key entry
+# at its limit, limits 1 and 63, a limit raised or written one above a held count, also in the cycle of a
+# decision, and a malformed write of the limit. Frames to other keys pass on the BUS between them.
+def hold_limit_sections(case, start):
+    commands = case.commands
+    host = case.host
+    responder = Responder(host, 30)
+    case.at(start, lambda cycle: setattr(host, "respond", responder))
+    watch = HoldLimitWatch(case)
+    held_status = tuple(rm.REG_HELD_STATUS + 4 * entry for entry in range(8))
+
+    def read_counts(line):
+        for address in (rm.REG_OVERFLOW_DROPS, rm.REG_ORDER_CONFIG) + held_status:
+            commands.read_reg(address, not_before=line)
+
+    # Limit 4: the switching frame and three more are held from two ports, later frames are dropped, and a
+    # station on the BUS passes between them
+    line = start
+    first = station(0x800)
+    passing = station(0x801)
+    responder.rule(first, None)
+    commands.write_reg(rm.REG_ORDER_CONFIG, hold_limit(4), not_before=line)
+    commands.install_learp(first, LEARP_VC_BASE + 0, not_before=line)
+    for number in range(5):
+        case.frame(0, first, 64, not_before=line + 100)
+        case.frame(1, first, 64, not_before=line + 100)
+        case.frame(2, passing, 64, not_before=line + 100)
+    read_counts(line + 250)
+    case.at(line + 400, lambda cycle: responder.answer(cycle, first))
+    for number in range(3):
+        case.frame(number, first, 64, not_before=line + 450)
+    line += 600
+
+    # Limit 1: only the frame that allocates the entry is held
+    single = station(0x802)
+    responder.rule(single, None)
+    commands.write_reg(rm.REG_ORDER_CONFIG, hold_limit(1), not_before=line)
+    commands.install_learp(single, LEARP_VC_BASE + 1, not_before=line)
+    for number in range(4):
+        case.frame(number, single, 64, not_before=line + 100)
+    read_counts(line + 200)
+    case.at(line + 350, lambda cycle: responder.answer(cycle, single))
+    line += 450
+
+    # A limit written under a held count drops every later frame and leaves the count as it is, and the
+    # limit taken back lets the next frame join
+    lowered = station(0x803)
+    responder.rule(lowered, None)
+    commands.write_reg(rm.REG_ORDER_CONFIG, 0, not_before=line)
+    commands.install_learp(lowered, LEARP_VC_BASE + 2, not_before=line)
+    for number in range(6):
+        case.frame(number % 2, lowered, 64, not_before=line + 100)
+    commands.write_reg(rm.REG_ORDER_CONFIG, hold_limit(3), not_before=line + 200)
+    for number in range(3):
+        case.frame(number % 2, lowered, 64, not_before=line + 230)
+    read_counts(line + 300)
+    commands.write_reg(rm.REG_ORDER_CONFIG, 0, not_before=line + 400)
+    case.frame(0, lowered, 64, not_before=line + 430)
+    case.at(line + 500, lambda cycle: responder.answer(cycle, lowered))
+    line += 600
+
+    # A limit write against a decision: each key holds two frames without a limit, then limit 2 is written
+    # around the decision of its third frame, which is held before the new limit and dropped from its
+    # first cycle on
+    offsets = range(-12, -2)
+    racers = [station(0x810 + number) for number in range(len(offsets))]
+    for number, mac in enumerate(racers):
+        responder.rule(mac, None)
+        commands.install_learp(mac, LEARP_VC_BASE + number % rm.UPLINKS, not_before=line)
+    line += 250
+    for number, (mac, offset) in enumerate(zip(racers, offsets)):
+        port = number % rm.PORTS
+        case.frame(port, mac, 64, not_before=line)
+        case.frame(port, mac, 64, not_before=line)
+        commands.write_reg(rm.REG_ORDER_CONFIG, hold_limit(2), not_before=line + 60)
+        case.frame(port, mac, 64, not_before=line + 60 + offset)
+        commands.write_reg(rm.REG_ORDER_CONFIG, 0, not_before=line + 100)
+        line += 120
+    for mac in racers:
+        case.at(line, lambda cycle, mac=mac: responder.answer(cycle, mac))
+        line += 20
+    line += 100
+
+    # A release against a decision at limit 2: a frame decided in the release cycle is dropped when its
+    # entry holds two frames and joins the released queue when it holds one
+    commands.write_reg(rm.REG_ORDER_CONFIG, hold_limit(2), not_before=line)
+    offsets = range(-10, -4)
+    full = [station(0x820 + number) for number in range(len(offsets))]
+    below = [station(0x830 + number) for number in range(len(offsets))]
+    for number, mac in enumerate(full + below):
+        responder.rule(mac, None)
+        commands.install_learp(mac, LEARP_VC_BASE + number % rm.UPLINKS, not_before=line)
+    line += 400
+    for number, (mac, offset) in enumerate(zip(full, offsets)):
+        port = number % rm.PORTS
+        case.frame(port, mac, 64, not_before=line - 100)
+        case.frame(port, mac, 64, not_before=line - 100)
+        case.at(line, lambda cycle, mac=mac: responder.answer(cycle, mac))
+        case.frame(port, mac, 64, not_before=line + offset)
+        case.frame(port, mac, 64, not_before=line + 40)
+        line += 80
+    for number, (mac, offset) in enumerate(zip(below, offsets)):
+        port = number % rm.PORTS
+        case.frame(port, mac, 64, not_before=line - 100)
+        case.at(line, lambda cycle, mac=mac: responder.answer(cycle, mac))
+        case.frame(port, mac, 64, not_before=line + offset)
+        line += 80
+    line += 100
+
+    # A re-armed entry at limit 2: two frames leave on the old VC, and after the release the entry holds two
+    # more under its new generation and drops the rest
+    rearmed = station(0x840)
+    responder.rule(rearmed, None)
+    commands.install_learp(rearmed, LEARP_VC_BASE + 1, not_before=line)
+    for number in range(3):
+        case.frame(3, rearmed, 64, not_before=line + 100)
+    commands.invalidate_learp(rearmed, not_before=line + 200)
+    read_counts(line + 250)
+    case.at(line + 400, lambda cycle: responder.answer(cycle, rearmed))
+    for number in range(4):
+        case.frame(3, rearmed, 64, not_before=line + 450)
+    read_counts(line + 550)
+    case.at(line + 700, lambda cycle: responder.answer(cycle, rearmed))
+    line += 800
+
+    # A fallback entry at limit 1: its first frame sets the VC and is held, and the next ones are dropped
+    fallback = station(0x841)
+    responder.rule(fallback, None)
+    commands.write_reg(rm.REG_ORDER_CONFIG, hold_limit(1), not_before=line)
+    commands.install_learp(fallback, LEARP_VC_BASE + 3, not_before=line)
+    commands.invalidate_learp(fallback, not_before=line)
+    for _ in range(3):
+        case.frame(0, fallback, 64, not_before=line + 150)
+    read_counts(line + 250)
+    case.at(line + 400, lambda cycle: responder.answer(cycle, fallback))
+    line += 500
+
+    # An IPv4-key entry at limit 2 drops a frame whose DMAC's entry has room. Its shortcut is invalidated,
+    # so the frame falls back to the router's LE-ARP path and matches both entries.
+    destination = destination_address(0x843)
+    router = station(0x843)
+    responder.rule(destination, None)
+    responder.rule(router, None)
+    commands.write_reg(rm.REG_ORDER_CONFIG, hold_limit(2), not_before=line)
+    commands.install_shortcut(destination, SHORTCUT_VC_BASE + 0, not_before=line)
+    commands.install_learp(router, LEARP_VC_BASE + 2, not_before=line)
+    case.frame(0, router, 64, destination=destination, not_before=line + 100)
+    case.frame(0, router, 64, destination=destination, not_before=line + 100)
+    case.frame(1, router, 64, not_before=line + 150)
+    commands.invalidate_shortcut(destination, not_before=line + 200)
+    case.frame(0, router, 64, destination=destination, not_before=line + 300)
+    read_counts(line + 350)
+    case.at(line + 500, lambda cycle: responder.answer(cycle, destination))
+    case.at(line + 560, lambda cycle: responder.answer(cycle, router))
+    case.frame(0, router, 64, destination=destination, not_before=line + 600)
+    case.at(line + 700, lambda cycle: responder.answer(cycle, destination))
+    line += 800
+
+    # Limit 63 drops the 64th frame of one key, as the held count's own bound does
+    largest = station(0x842)
+    responder.rule(largest, None)
+    commands.write_reg(rm.REG_ORDER_CONFIG, hold_limit(63), not_before=line)
+    commands.install_learp(largest, LEARP_VC_BASE + 1, not_before=line)
+    for number in range(16):
+        for port in range(rm.PORTS):
+            case.frame(port, largest, 64, not_before=line + 100)
+    read_counts(line + 700)
+    case.at(line + 850, lambda cycle: responder.answer(cycle, largest))
+    commands.write_reg(rm.REG_ORDER_CONFIG, 0, not_before=line + 950)
+    read_counts(line + 1100)
+    line += 1300
+
+    # A limit raised from 2 to 3 under a count of 2 lets exactly one more frame join
+    raised = station(0x850)
+    responder.rule(raised, None)
+    commands.write_reg(rm.REG_ORDER_CONFIG, hold_limit(2), not_before=line)
+    commands.install_learp(raised, LEARP_VC_BASE + 3, not_before=line)
+    for number in range(3):
+        case.frame(number % 2, raised, 64, not_before=line + 100)
+    read_counts(line + 200)
+    commands.write_reg(rm.REG_ORDER_CONFIG, hold_limit(3), not_before=line + 300)
+    for number in range(2):
+        case.frame(number % 2, raised, 64, not_before=line + 330)
+    read_counts(line + 400)
+    case.at(line + 550, lambda cycle: responder.answer(cycle, raised))
+    line += 650
+
+    # Limit 3 written around the decision of a frame that brings its entry from 2 to 3 frames: the frame
+    # is held whichever limit it meets, and the next frame is dropped. Frames are decided only in every
+    # other cycle, so the write is sent at both parities to put a decision in the old limit's last cycle.
+    timings = [(offset, parity) for offset in range(-9, -5) for parity in (0, 1)]
+    closers = [station(0x860 + number) for number in range(len(timings))]
+    for number, mac in enumerate(closers):
+        responder.rule(mac, None)
+        commands.install_learp(mac, LEARP_VC_BASE + number % rm.UPLINKS, not_before=line)
+    line += 250
+    for number, (mac, (offset, parity)) in enumerate(zip(closers, timings)):
+        port = number % rm.PORTS
+        case.frame(port, mac, 64, not_before=line)
+        case.frame(port, mac, 64, not_before=line)
+        commands.write_reg(rm.REG_ORDER_CONFIG, hold_limit(3), not_before=line + 60 + parity)
+        case.frame(port, mac, 64, not_before=line + 60 + offset)
+        case.frame(port, mac, 64, not_before=line + 80)
+        commands.write_reg(rm.REG_ORDER_CONFIG, 0, not_before=line + 100)
+        line += 120
+    for mac in closers:
+        case.at(line, lambda cycle, mac=mac: responder.answer(cycle, mac))
+        line += 20
+    line += 100
+
+    # A WRITE_REG of ORDER_CONFIG with one word too many, whose data would set limit 5, is answered
+    # MALFORMED and changes nothing, so ORDER_CONFIG reads back limit 2 and limit 2 still drops
+    kept = station(0x851)
+    responder.rule(kept, None)
+    commands.write_reg(rm.REG_ORDER_CONFIG, hold_limit(2), not_before=line)
+    malformed_tag = host.next_tag()
+    commands.raw([header(rm.OP_WRITE_REG, malformed_tag), rm.REG_ORDER_CONFIG, hold_limit(5), hold_limit(5)],
+                 not_before=line)
+    read_tag = host.next_tag()
+    commands.raw([header(rm.OP_READ_REG, read_tag), rm.REG_ORDER_CONFIG])
+    commands.install_learp(kept, LEARP_VC_BASE + 0, not_before=line)
+    for number in range(5):
+        case.frame(number % 2, kept, 64, not_before=line + 100)
+    read_counts(line + 200)
+    case.at(line + 350, lambda cycle: responder.answer(cycle, kept))
+    line += 450
+
+    # Find the MALFORMED answer to the write, and the limit that the read behind it returns
+    def malformed_kept():
+        answer = header(rm.OP_ACK, malformed_tag) | (rm.STATUS_MALFORMED << 8)
+        reply = header(rm.OP_READ_DATA, read_tag)
+        packets = [words for cycle, words in host.received if cycle >= start]
+        for number, words in enumerate(packets):
+            if words[0] == answer:
+                reads = [read for read in packets[number:] if read[0] == reply]
+                return int(bool(reads) and (reads[0][1] >> rm.HOLD_LIMIT_SHIFT) & rm.HOLD_LIMIT_MASK == 2)
+        return 0
+
+    case.expectations.append(("frames dropped at limit 4", lambda: watch.at_limit([first], rm.DROP)))
+    case.expectations.append(("frames dropped at limit 1", lambda: watch.at_limit([single], rm.DROP)))
+    case.expectations.append(("frames dropped under a limit written below the held count",
+                              lambda: watch.at_limit([lowered], rm.DROP)))
+    case.expectations.append(("frames decided in the first cycle of a new limit and dropped",
+                              lambda: watch.limit_changed(racers, rm.DROP)))
+    case.expectations.append(("frames held in the last cycle of the old limit",
+                              lambda: sum(1 for decision in watch.decisions if decision[2] is not None and
+                                          decision[2][1] in racers and decision[3] == 2 and decision[4] == 0 and
+                                          decision[6] == rm.HOLD)))
+    case.expectations.append(("releases whose entry dropped a frame at its limit in their cycle",
+                              lambda: watch.release_met(full, rm.DROP)))
+    case.expectations.append(("releases joined in their cycle by a frame under the limit",
+                              lambda: watch.release_met(below, rm.HOLD)))
+    case.expectations.append(("frames dropped by a re-armed entry at its limit",
+                              lambda: watch.at_limit([rearmed], rm.DROP)))
+    case.expectations.append(("frames dropped by a fallback entry at limit 1",
+                              lambda: watch.at_limit([fallback], rm.DROP)))
+    case.expectations.append(("frames dropped at an IPv4-key entry's limit while the MAC-key entry had room",
+                              lambda: sum(1 for key, full, taken in watch.precedence
+                                          if key == destination and full and taken == rm.DROP)))
+    case.expectations.append(("frames dropped at limit 63", lambda: watch.at_limit([largest], rm.DROP)))
+    case.expectations.append(("entries raised to one above their count that held one more frame",
+                              lambda: watch.opened_by_write([raised])))
+    case.expectations.append(("frames held up to a new limit in the old limit's last cycle, next frame dropped",
+                              lambda: watch.closed_by_write(closers)))
+    case.expectations.append(("entries one below a limit written with no frame in its cycle, one more held",
+                              lambda: watch.opened_by_write(closers)))
+    case.expectations.append(("malformed writes of ORDER_CONFIG read back with the old limit", malformed_kept))
+    case.expectations.append(("frames dropped at a limit kept through a malformed write",
+                              lambda: watch.at_limit([kept], rm.DROP)))
+    return line
+
+
 def case_backpressure():
     case = Case("backpressure", 6400, seed=61)
     configure(case)
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -98,9 +98,20 @@
                            path-new clear and joins its entry, and M takes one flush request.
                            The writer prints how often each race was met and stops if one never
                            is.
-``overflow``       3800    Frames held with no free descriptor, the 64th frame of one entry, and
+``overflow``       14930   Frames held with no free descriptor, the 64th frame of one entry, and
                            a 1518-byte frame that runs its bank out of cells after its release
-                           (design review R8)
+                           (design review R8). From cycle 3800 the hold limit: limit 4 from two
+                           ports with a BUS station between, limit 1, a limit lowered under a
+                           held count and then set to 0, limit 2 written at offsets around a
+                           decision, releases at limit 2 raced against a frame at and below the
+                           limit, a re-armed and a fallback entry, an IPv4-key entry at its limit
+                           against a MAC-key entry with room, and limit 63. Then limit 2 raised
+                           to 3 under a count of 2, limit 3 written at offsets and in both cycle
+                           parities around the decision that brings an entry from 2 to 3 frames,
+                           and a ``WRITE_REG`` of ``ORDER_CONFIG`` with a word too many, which
+                           leaves limit 2 in force. ``ORDER_CONFIG``, ``OVERFLOW_DROPS`` and
+                           ``HELD_STATUS`` are read after each part. The writer prints how
+                           often each race was met and stops if one never is.
 ``backpressure``   6400    Random, alternating, stalled and steady ``sar_ready`` on the four
                            uplinks, ``ctrl_out_ready`` low while replies and requests wait, a
                            switch under load, and a flood of broadcast frames into a stalled
