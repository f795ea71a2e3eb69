# Shortcut engine reference model

from collections import deque

PORTS = 4
UPLINKS = 4
FLUSH_ENTRIES = 24
DESCRIPTORS = 64
TABLE_INDEXES = 256
LEARP_WAYS = 4
SHORTCUT_WAYS = 2

# Buffer sizes
INGRESS_SKID_WORDS = 2
RING_WORDS = 16
FRAMES_IN_FLIGHT = 3
REQUESTS_AWAITING = 2
ORDER_FIFO_DEPTH = 16
ORDER_ALMOST_FULL_FREE = 4
HOLD_READ_LATENCY = 2
HOLD_QUEUE_WORDS = 4
BANK_CELLS = 32
CELL_WORDS = 8
TIMEOUT_UNIT_CYCLES = 1024

# Decision actions and order FIFO kinds
FORWARD = 0
HOLD = 1
DROP = 2
ORDER_FRAME = 0
ORDER_RELEASE = 1
ORDER_MARKER = 2

# Control opcodes
OP_WRITE_REG = 0x01
OP_READ_REG = 0x02
OP_INSTALL_LEARP = 0x10
OP_INSTALL_SHORTCUT = 0x11
OP_WRITE_VC = 0x12
OP_INVALIDATE = 0x13
OP_FLUSH_RESPONSE = 0x20
OP_ACK = 0x81
OP_READ_DATA = 0x82
OP_FLUSH_REQUEST = 0x90
OP_FLOW_DETECTED = 0x91
STATUS_OK = 0
STATUS_BUSY = 1
STATUS_MALFORMED = 2
PACKET_WORDS = {
    OP_WRITE_REG: 3,
    OP_READ_REG: 2,
    OP_INSTALL_LEARP: 4,
    OP_INSTALL_SHORTCUT: 4,
    OP_WRITE_VC: 4,
    OP_INVALIDATE: 2,
    OP_FLUSH_RESPONSE: 2,
}

# Registers
REG_ID = 0x000
REG_STATUS = 0x004
REG_ORDER_CONFIG = 0x008
REG_FLOW_CONFIG = 0x00C
REG_BUS_VC = 0x010
REG_FRAMES_IN = 0x040
REG_FRAMES_OUT = 0x050
REG_OVERFLOW_DROPS = 0x060
REG_ERROR_FRAMES = 0x064
REG_FLUSH_REQUESTS = 0x068
REG_STALE_RESPONSES = 0x06C
REG_FLUSH_TIMEOUTS = 0x070
REG_FLOW_REQUESTS = 0x074
REG_HELD_STATUS = 0x080
ID_VALUE = 0x5CE00001
ORDER_CONFIG_RESET = 0x00000010
FLOW_CONFIG_RESET = 0x00000008

# Key kinds of a flush entry
KEY_MAC = 0
KEY_IPV4 = 1

LLC_SNAP_HEADER = bytes([0xAA, 0xAA, 0x03, 0x00, 0x00, 0x00, 0x08, 0x00])
MASK32 = 0xFFFFFFFF


def crc16(data):
    value = 0xFFFF
    for byte in data:
        value ^= byte << 8
        for _ in range(8):
            if value & 0x8000:
                value = ((value << 1) ^ 0x1021) & 0xFFFF
            else:
                value = (value << 1) & 0xFFFF
    return value


def table_index(key_bytes):
    return crc16(key_bytes) & 0xFF


def sar_descriptor_of(vc):
    return (vc.vpi << 20) | (vc.vci << 4) | (vc.encapsulation << 2)


class VirtualChannel:
    __slots__ = ("vpi", "vci", "encapsulation", "lec_id", "uplink")

    def __init__(self, vpi=0, vci=0, encapsulation=0, lec_id=0, uplink=0):
        self.vpi = vpi
        self.vci = vci
        self.encapsulation = encapsulation
        self.lec_id = lec_id
        self.uplink = uplink


class BusWord:
    __slots__ = ("data", "sop", "eop", "empty", "error")

    def __init__(self, data, sop, eop, empty, error):
        self.data = data
        self.sop = sop
        self.eop = eop
        self.empty = empty
        self.error = error



class Signals:
    pass


# ---------------------------------------------------------------- ingress

class IngressWord(BusWord):
    __slots__ = ("port", "abort")

    def __init__(self, port, data, sop, eop, empty, error, abort=False):
        BusWord.__init__(self, data, sop, eop, empty, error)
        self.port = port
        self.abort = abort


class MacIngress:
    def __init__(self, port):
        self.port = port
        self.reset()

    def reset(self):
        self.queue = deque()
        self.ready = 0
        self.in_frame = False
        self.count_frame_in = 0
        self.count_error_frame = 0

    # Close a frame that a sop cut short with an empty end word and error, before that sop leaves
    def head(self):
        if not self.queue:
            return None
        word = self.queue[0]
        if word.abort:
            return IngressWord(self.port, 0, 0, 1, 8, 1)
        return word

    def step(self, s, inputs):
        port = self.port

        # Count frames and errors as they leave the head
        popped = s.head_pop[port]
        head = self.head()
        self.count_frame_in = 1 if popped and head.sop else 0
        self.count_error_frame = 1 if popped and head.eop and head.error else 0
        if popped:
            if self.queue[0].abort:
                self.queue[0].abort = False
            else:
                self.queue.popleft()

        # Accept a word, and discard words outside a frame
        if inputs.mac_valid[port] and self.ready:
            sop = inputs.mac_sop[port]
            eop = inputs.mac_eop[port]
            if sop or self.in_frame:
                empty = inputs.mac_empty[port] if eop else 0
                data = inputs.mac_data[port] & ~((1 << (8 * empty)) - 1)
                error = inputs.mac_error[port] if eop else 0
                self.queue.append(IngressWord(port, data, sop, eop, empty, error, bool(sop and self.in_frame)))
                self.in_frame = not eop

        self.ready = 1 if (s.tables_ready and len(self.queue) < INGRESS_SKID_WORDS) else 0


# ---------------------------------------------------------------- dispatcher

class FrameDispatcher:
    def __init__(self, processors):
        self.processors = processors
        self.reset()

    def reset(self):
        count = self.processors
        self.port_busy = [False] * PORTS
        self.port_processor = [0] * PORTS
        self.receiving = [False] * count
        self.feeding_port = [0] * count
        self.credit = [RING_WORDS] * count
        self.in_flight = [0] * count
        self.became_free_cycle = [0] * count
        self.offer = None
        self.priority_port = 0

    def free(self, h):
        return not self.receiving[h] and self.in_flight[h] != FRAMES_IN_FLIGHT

    # Grant the offered processor to a port with a frame start, round robin from the port after the last grant
    def route(self, s, heads):
        count = self.processors
        s.head_pop = [False] * PORTS
        s.crossbar = [None] * count
        s.started = None
        granted_port = None
        if self.offer is not None:
            for step in range(PORTS):
                port = (self.priority_port + step) % PORTS
                head = heads[port]
                if head is not None and head.sop:
                    granted_port = port
                    break
        if granted_port is not None:
            s.head_pop[granted_port] = True
            s.crossbar[self.offer] = heads[granted_port]
            s.started = (self.offer, granted_port)
            self.priority_port = (granted_port + 1) % PORTS
        for port in range(PORTS):
            head = heads[port]
            if head is None or head.sop or not self.port_busy[port]:
                continue
            h = self.port_processor[port]
            if self.credit[h] != 0:
                s.head_pop[port] = True
                s.crossbar[h] = head

    def step(self, s):
        count = self.processors
        started = s.started
        for port in range(PORTS):
            head = s.heads[port]
            if started is not None and started[1] == port:
                self.port_busy[port] = not head.eop
                self.port_processor[port] = started[0]
            elif s.head_pop[port] and head.eop:
                self.port_busy[port] = False

        free_before = [self.free(h) for h in range(count)]
        candidate = [free_before[h] and self.credit[h] != 0 and not s.request_busy[h]
                     and not (started and started[0] == h) for h in range(count)]
        oldest = None
        for h in range(count):
            if candidate[h] and (oldest is None or self.older(h, oldest)):
                oldest = h

        for h in range(count):
            word = s.crossbar[h]
            if started is not None and started[0] == h:
                self.receiving[h] = not word.eop
                self.feeding_port[h] = started[1]
            elif word is not None and word.eop:
                self.receiving[h] = False
            self.in_flight[h] += (1 if started is not None and started[0] == h else 0) - s.frame_done[h]
            self.credit[h] += s.credit_return[h] - (1 if word is not None else 0)
            if self.free(h) and not free_before[h]:
                self.became_free_cycle[h] = s.cycle + 1

        self.offer = oldest

    # Order free processors by the cycle they became free, lower index first on a tie
    def older(self, first, second):
        if self.became_free_cycle[first] != self.became_free_cycle[second]:
            return self.became_free_cycle[first] < self.became_free_cycle[second]
        if self.became_free_cycle[first] == 0:
            return first > second
        return first < second


# ---------------------------------------------------------------- header processor

class FrameRecord:
    def __init__(self, port):
        self.port = port
        self.raw = bytearray()
        self.words = 0
        self.closed = False
        self.length = 0
        self.error = 0
        self.request_made = False
        self.decision = None
        self.out_index = 0
        self.discarded = 0

    def llc(self):
        return self.decision.vc.encapsulation & 1

    def output_length(self):
        if self.llc():
            return max(self.length - 6, 8)
        return self.length + 2

    def output_words(self):
        return (self.output_length() + 7) // 8

    # Count the ring words that the output stage has freed
    def words_used(self):
        if self.decision is None:
            return 0
        if self.decision.action == DROP:
            return self.discarded
        if self.llc():
            return min(self.out_index + 1, self.words) if self.out_index else 0
        return min(self.out_index, self.words)

    # An output word waits for the ring words that it is built from
    def out_word_ready(self, index):
        if self.closed and index < self.output_words() and index + (1 if self.llc() else 0) >= self.words:
            return True
        if self.llc():
            if index == 0:
                return self.words >= 2
            return index + 1 < self.words
        return index < self.words

    def out_word(self, index):
        vc = self.decision.vc
        end = self.length if self.closed else len(self.raw)
        if self.llc():
            stream = LLC_SNAP_HEADER + bytes(self.raw[14:end])
        else:
            stream = bytes([vc.lec_id >> 8, vc.lec_id & 0xFF]) + bytes(self.raw[:end])
        chunk = stream[8 * index:8 * index + 8]
        last = self.closed and index == self.output_words() - 1
        empty = 8 - len(chunk) if last else 0
        data = int.from_bytes(chunk + bytes(8 - len(chunk)), "big")
        return BusWord(data, 1 if index == 0 else 0, 1 if last else 0, empty, self.error if last else 0)


class OutWord:
    __slots__ = ("word", "kind", "uplink", "held")

    def __init__(self, word, kind, uplink, held):
        self.word = word
        self.kind = kind
        self.uplink = uplink
        self.held = held


class LookupRequest:
    __slots__ = ("processor", "port", "dmac", "group", "ipv4", "destination")

    def __init__(self, processor, port, dmac, group, ipv4, destination):
        self.processor = processor
        self.port = port
        self.dmac = dmac
        self.group = group
        self.ipv4 = ipv4
        self.destination = destination


class HeaderProcessor:
    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        self.input = None
        self.open_frame = None
        self.frames = deque()
        self.request = None
        self.awaiting = deque()
        self.out = None
        self.consumed = 0
        self.credit_return = 0
        self.frame_done = 0
        self.request_busy = False

    def ring_consumed(self):
        return self.consumed + sum(frame.words_used() for frame in self.frames)

    # Build the lookup request of a frame from its first words
    def make_request(self, frame):
        raw = frame.raw
        dmac = int.from_bytes(raw[0:6], "big")
        group = raw[0] & 1
        ipv4 = 0
        destination = 0
        if frame.words >= 5 and raw[12] == 0x08 and raw[13] == 0x00 and (raw[14] >> 4) == 4:
            ipv4 = 1
            destination = int.from_bytes(raw[30:34], "big")
        return LookupRequest(self.index, frame.port, dmac, group, ipv4, destination)

    def step(self, s):
        consumed_before = self.ring_consumed()
        self.frame_done = 0

        # Take the decision for the oldest frame awaiting one
        decision = s.decision
        if decision is not None and decision.processor == self.index:
            frame = self.awaiting.popleft()
            frame.decision = decision

        if s.request_accepted[self.index]:
            frame = self.request[1]
            frame.request_made = True
            self.awaiting.append(frame)
            self.request = None

        # Load the output register
        if s.out_taken[self.index]:
            self.out = None
        if self.out is None:
            self.advance_output()

        # Write the input register into the ring
        if self.input is not None:
            word, frame = self.input
            frame.raw += word.data.to_bytes(8, "big")
            frame.words += 1
            if word.eop:
                frame.closed = True
                frame.length = 8 * frame.words - word.empty
                frame.error = word.error
            self.input = None

        # Request a lookup at word 4 or at an earlier end
        if self.request is None and len(self.awaiting) < REQUESTS_AWAITING:
            for frame in self.frames:
                if frame.request_made:
                    continue
                if frame.words >= 5 or frame.closed:
                    self.request = (self.make_request(frame), frame, s.cycle)
                break

        # Capture a crossbar word
        word = s.crossbar[self.index]
        if word is not None:
            if word.sop:
                frame = FrameRecord(word.port)
                self.frames.append(frame)
                self.open_frame = frame
            self.input = (word, self.open_frame)
            if word.eop:
                self.open_frame = None

        self.credit_return = self.ring_consumed() - consumed_before

        # Refuse new frames until a new frame could be requested at its word 4
        # A frame behind an unrequested frame, or behind two awaiting decisions, would request after a later
        # frame of its port on another processor had, and the lookup queue would serve that one first.
        self.request_busy = (any(not frame.request_made for frame in self.frames)
                             or len(self.awaiting) == REQUESTS_AWAITING)

    def advance_output(self):
        if not self.frames:
            return
        frame = self.frames[0]
        if frame.decision is None:
            return
        if frame.decision.action == DROP:
            if frame.discarded < frame.words:
                frame.discarded += 1
                if frame.closed and frame.discarded == frame.words:
                    self.retire()
            return
        index = frame.out_index
        if not frame.out_word_ready(index):
            return
        word = frame.out_word(index)
        decision = frame.decision
        if decision.action == FORWARD:
            self.out = OutWord(word, "egress", decision.vc.uplink, None)
        else:
            self.out = OutWord(word, "bank", decision.vc.uplink, decision.held)
        frame.out_index += 1
        if word.eop:
            self.retire()

    def retire(self):
        frame = self.frames.popleft()
        self.consumed += frame.words
        self.frame_done = 1


# ---------------------------------------------------------------- lookup engine

class LookupItem:
    __slots__ = ("request", "token", "result")

    def __init__(self, request, token):
        self.request = request
        self.token = token
        self.result = None


class LearpEntry:
    __slots__ = ("mac", "vc_index", "age", "path_new")

    def __init__(self, mac, vc_index, age, path_new):
        self.mac = mac
        self.vc_index = vc_index
        self.age = age
        self.path_new = path_new


class ShortcutEntry:
    __slots__ = ("destination", "vc_index", "count", "resolved", "path_new", "requested", "replaced")

    def __init__(self, destination, vc_index, count, resolved, path_new, requested, replaced=0):
        self.destination = destination
        self.vc_index = vc_index
        self.count = count
        self.resolved = resolved
        self.path_new = path_new
        self.requested = requested
        self.replaced = replaced


class LookupEngine:
    def __init__(self):
        self.reset()

    def reset(self):
        self.learp = [[None] * TABLE_INDEXES for _ in range(LEARP_WAYS)]
        self.shortcut = [[None] * TABLE_INDEXES for _ in range(SHORTCUT_WAYS)]
        self.vc_table = [VirtualChannel() for _ in range(TABLE_INDEXES)]
        self.queue = deque()
        self.stage_a = None
        self.stage_b = None
        self.token_write_cycle = None
        self.phase = 0
        self.clear_index = 0
        self.tables_ready = 0

    # Report a token's write in the write slot two cycles after its decision
    def queue_token_write(self, cycle):
        self.token_write_cycle = cycle + 2

    def read_now(self):
        return self.phase == 0 and bool(self.queue) and (self.stage_a is None or self.stage_b is None)

    # Clear the tables after reset, and report the token write that reaches the SRAMs in this write slot
    # The model changes its tables at the decision, since every write is bypassed to the reads after it.
    def write_slot(self, cycle, s):
        if self.phase != 1:
            return
        if not self.tables_ready:
            self.clear_index += 1
            if self.clear_index == TABLE_INDEXES:
                self.tables_ready = 1
        if self.token_write_cycle is not None and self.token_write_cycle <= cycle:
            self.token_write_cycle = None
            s.token_written = True

    # Move the pipeline after the decision: compare, read, and take one new entry
    def step(self, s):
        if self.phase == 0 and self.stage_a is not None and s.compare_now:
            self.compare(self.stage_a, s)
            self.stage_b = self.stage_a
            self.stage_a = None
        if s.read_now:
            self.stage_a = self.queue.popleft()
        if s.lookup_accepted is not None:
            self.queue.append(s.lookup_accepted)
        self.phase ^= 1

    # Read every way and the VC table, as the compare stage sees them with bypass
    def compare(self, item, s):
        if item.token is not None:
            item.result = self.compare_token(item.token, s)
            return
        request = item.request
        result = Signals()
        learp_index = table_index(request.dmac.to_bytes(6, "big"))
        shortcut_index = table_index(request.destination.to_bytes(4, "big"))
        result.learp_index = learp_index
        result.shortcut_index = shortcut_index
        result.learp_way = None
        for way in range(LEARP_WAYS):
            entry = self.learp[way][learp_index]
            if entry is not None and entry.mac == request.dmac:
                result.learp_way = way
                break
        result.shortcut_way = None
        result.counting_way = None
        unicast_ipv4 = request.ipv4 and not request.group
        if unicast_ipv4:
            for way in range(SHORTCUT_WAYS):
                entry = self.shortcut[way][shortcut_index]
                if entry is not None and entry.destination == request.destination and entry.resolved:
                    result.shortcut_way = way
                    break
            for way in range(SHORTCUT_WAYS):
                entry = self.shortcut[way][shortcut_index]
                if entry is not None and entry.destination == request.destination and not entry.resolved:
                    result.counting_way = way
                    break

        # Choose shortcut, LE-ARP or BUS
        result.path = "bus"
        result.path_new = 0
        result.replaced = 0
        result.vc_index = s.bus_vc[request.port]
        if result.shortcut_way is not None:
            entry = self.shortcut[result.shortcut_way][shortcut_index]
            result.path = "shortcut"
            result.path_new = entry.path_new
            result.replaced = entry.replaced
            result.vc_index = entry.vc_index
        elif not request.group and result.learp_way is not None:
            entry = self.learp[result.learp_way][learp_index]
            result.path = "learp"
            result.path_new = entry.path_new
            result.vc_index = entry.vc_index
        vc = self.vc_table[result.vc_index]
        result.vc = VirtualChannel(vc.vpi, vc.vci, vc.encapsulation, vc.lec_id, vc.uplink)
        result.counting = unicast_ipv4 and result.shortcut_way is None
        item.result = result

    def compare_token(self, token, s):
        result = Signals()
        result.written = False
        words = token.words
        opcode = token.opcode
        result.evict = None
        if opcode == OP_WRITE_VC:
            index = words[1] & 0xFF
            fields = words[2]
            self.vc_table[index] = VirtualChannel((fields >> 20) & 0xFFF, (fields >> 4) & 0xFFFF,
                                                  (fields >> 2) & 3, words[3] & 0xFFFF, fields & 3)
            s.token_written = True
            return result
        if opcode == OP_INVALIDATE:
            result.shortcut = (words[1] >> 16) & 1
            result.index = words[1] & 0xFF
            result.way = (words[1] >> 8) & (1 if result.shortcut else 3)
            result.key = None
        elif opcode == OP_INSTALL_LEARP:
            result.shortcut = 0
            result.index = words[1] & 0xFF
            result.way = (words[1] >> 8) & 3
            result.key = (words[2] << 16) | (words[3] >> 16)
        else:
            result.shortcut = 1
            result.index = words[1] & 0xFF
            result.way = (words[1] >> 8) & 1
            result.key = words[2]
        result.replaced = 0
        if result.shortcut:
            old = self.shortcut[result.way][result.index]
            if old is not None and old.resolved and old.destination != result.key:
                result.evict = (KEY_IPV4, old.destination)
            if old is not None and old.resolved and old.destination == result.key:
                result.replaced = 1 if (not old.path_new or old.replaced) else 0
        else:
            old = self.learp[result.way][result.index]
            if old is not None and old.mac != result.key:
                result.evict = (KEY_MAC, old.mac)
        return result

    # Count frames to an IPv4 destination that has no shortcut yet
    def count_flow(self, request, result, threshold, flow_room):
        if not result.counting or threshold == 0:
            return None
        index = result.shortcut_index
        way = result.counting_way
        if way is not None:
            entry = self.shortcut[way][index]
            requested = entry.requested
            entry.count = min(entry.count + 1, 0xFFFF)
        else:
            for candidate in range(SHORTCUT_WAYS):
                if self.shortcut[candidate][index] is None:
                    way = candidate
                    break
            if way is None:
                return None
            entry = ShortcutEntry(request.destination, 0, 1, 0, 0, 0)
            self.shortcut[way][index] = entry
            requested = 0
        if entry.count >= threshold and not requested and flow_room:
            entry.requested = 1
            return request.destination
        return None


# ---------------------------------------------------------------- ordering controller

class OrderEntry:
    __slots__ = ("kind", "processor", "descriptors", "sar_descriptor", "flush_entry")

    def __init__(self, kind, processor=0, descriptors=None, sar_descriptor=0, flush_entry=0):
        self.kind = kind
        self.processor = processor
        self.descriptors = descriptors
        self.sar_descriptor = sar_descriptor
        self.flush_entry = flush_entry


class Decision:
    __slots__ = ("processor", "action", "descriptor", "vc", "held")

    def __init__(self, processor, action, descriptor, vc, held=None):
        self.processor = processor
        self.action = action
        self.descriptor = descriptor
        self.vc = vc
        self.held = held


FREE = 0
NEW = 1
LIVE = 2
LEAVING = 3
HELD_LIMIT = 63


class FlushEntry:
    def __init__(self):
        self.state = FREE
        self.generation = 0
        self.key_kind = KEY_MAC
        self.key = 0
        self.vc_index = 0
        self.vc = VirtualChannel()
        self.vc_pending = False
        self.owner = None
        self.by_conflict = False
        self.fallback = False
        self.descriptors = []
        self.markers = 0
        self.markers_to_push = set()
        self.markers_due = None
        self.await_load = 0
        self.awaited = set()
        self.markers_again = False
        self.queued = False
        self.by_timeout = False
        self.ticks = 0
        self.rearm = False

    def held_count(self):
        return len(self.descriptors) & 0x3F


class OrderingController:
    def __init__(self):
        self.reset()

    def reset(self):
        self.entries = [FlushEntry() for _ in range(FLUSH_ENTRIES)]
        self.decision = None
        self.order_push = [None] * UPLINKS
        self.decision_push = [None] * UPLINKS
        self.offer = None
        self.parked_entry = None
        self.prescaler = 0
        self.count_overflow = 0
        self.count_stale = 0
        self.count_timeout = 0

    def entry_of(self, kind, key):
        for index, entry in enumerate(self.entries):
            if entry.state != FREE and entry.key_kind == kind and entry.key == key:
                return index
        return None

    def free_entry(self):
        for index, entry in enumerate(self.entries):
            if entry.state == FREE:
                return index
        return None

    # Offer the lowest entry whose markers are all out
    def latch_offer(self):
        for index, entry in enumerate(self.entries):
            if entry.state == NEW and not entry.queued and entry.markers == 0 and not entry.markers_to_push \
                    and entry.markers_due is None and not entry.await_load and not entry.awaited \
                    and not entry.markers_again:
                entry.queued = True
                if entry.key_kind == KEY_MAC:
                    high = entry.key >> 16
                    low = (entry.key & 0xFFFF) << 16
                else:
                    high = entry.key
                    low = 0
                first = (int(entry.fallback) << 31) | (entry.key_kind << 16) | (entry.generation << 8) | index
                vc_index = 0 if entry.fallback else entry.vc_index
                self.offer = (index, [OP_FLUSH_REQUEST << 24, first, high, low, vc_index])
                return

    def push_markers(self, index):
        for uplink in range(UPLINKS):
            self.decision_push[uplink] = OrderEntry(ORDER_MARKER, flush_entry=index)
        self.entries[index].markers = UPLINKS
        self.entries[index].markers_to_push = set()

    def allocate(self, index, kind, key, fallback, owner=None):
        entry = self.entries[index]
        entry.state = NEW
        entry.generation = (entry.generation + 1) & 3
        entry.key_kind = kind
        entry.key = key
        entry.vc_pending = fallback
        entry.owner = owner
        entry.by_conflict = owner is not None
        entry.fallback = fallback
        entry.descriptors = []
        entry.queued = False
        entry.by_timeout = False
        entry.markers_due = None
        entry.await_load = 1
        entry.awaited = set()
        entry.markers_again = False
        entry.ticks = 0
        entry.rearm = False
        self.push_markers(index)

    def step(self, cycle, s, lookup):
        # Push the entries of the last decision, one cycle after its broadcast
        self.decision = None
        self.order_push = self.decision_push
        self.decision_push = [None] * UPLINKS
        self.filled = None
        self.count_overflow = 0
        self.count_stale = 0
        self.count_timeout = 0
        s.descriptor_take = None
        s.descriptor_link = None
        s.flow_push = None
        s.token_parked = False
        s.token_replay = False
        s.parked_key = None
        phase = lookup.phase

        # Decide the item at the decision stage, in a write-slot cycle
        item = lookup.stage_b
        if item is not None and phase == 1 and not s.almost_full:
            if item.token is not None:
                decided = self.decide_token(cycle, item, s, lookup)
            else:
                decided = self.decide_frame(cycle, item, s, lookup)
            if decided:
                lookup.stage_b = None

        # Judge a flush response before this cycle's release
        # A response that arrives in the cycle of its entry's release still finds the entry leaving, so it
        # is not stale.
        accepted = None
        if s.flush_response is not None:
            index, generation = s.flush_response
            entry = self.entries[index] if index < FLUSH_ENTRIES else None
            if entry is not None and entry.state in (LIVE, LEAVING) and entry.generation == generation:
                accepted = index
            else:
                self.count_stale = 1

        # Place re-armed markers, then release an entry in a write-slot cycle
        markers_now = False
        for index, entry in enumerate(self.entries):
            if entry.markers_due == cycle:
                entry.markers_due = None
                entry.markers_to_push = set(range(UPLINKS))
                markers_now = True
            for uplink in sorted(entry.markers_to_push):
                assert self.order_push[uplink] is None
                self.order_push[uplink] = OrderEntry(ORDER_MARKER, flush_entry=index)
                entry.markers_to_push.discard(uplink)
        if phase == 1 and not s.almost_full and not markers_now:
            self.release_one(cycle, s)

        # Offer a flush request to the control stream until it is taken
        if s.flush_request_taken is not None:
            self.offer = None
        elif self.offer is None:
            self.latch_offer()

        # Choose the lowest entry whose awaited entries are all released for second markers, which go out in
        # the next cycle, a decision cycle, unless a re-arm's markers go out then
        if phase == 0 and not s.almost_full and not any(entry.markers_due == cycle + 1 for entry in self.entries):
            for entry in self.entries:
                if entry.markers_again and not entry.awaited and entry.markers == 0:
                    entry.markers_again = False
                    entry.markers = UPLINKS
                    entry.markers_due = cycle + 1
                    break

        # Load the entries that an entry allocated or re-armed in the last cycle waits for: those of the other
        # key kind in use, leaving out of an IPv4-keyed entry's set a MAC-keyed entry that loads with it
        loading = [entry for entry in self.entries if entry.await_load == 2]
        for entry in loading:
            entry.await_load = 0
            entry.awaited = set(index for index, other in enumerate(self.entries) if other.state != FREE and
                                other.key_kind != entry.key_kind and
                                not (entry.key_kind == KEY_IPV4 and other in loading))
        for entry in self.entries:
            if entry.await_load == 1:
                entry.await_load = 2

        # Markers that reached the outputs
        for uplink in range(UPLINKS):
            index = s.marker_done[uplink]
            if index is not None:
                self.entries[index].markers -= 1
        sent = s.flush_request_sent
        if sent is not None:
            entry = self.entries[sent]
            entry.state = LIVE
            entry.queued = False
            entry.ticks = 0

        # Flush response, or timeout from the cycle after the request has gone out
        responded = accepted
        if accepted is not None and self.entries[accepted].state == LIVE:
            self.entries[accepted].state = LEAVING
            self.entries[accepted].by_timeout = False
        tick = self.prescaler == TIMEOUT_UNIT_CYCLES - 1
        self.prescaler = (self.prescaler + 1) % TIMEOUT_UNIT_CYCLES
        limit = s.order_config & 0xFF
        if tick:
            for index, entry in enumerate(self.entries):
                if entry.state != LIVE or index == responded or index == sent:
                    continue
                entry.ticks = min(entry.ticks + 1, 0xFF)
                if limit != 0 and entry.ticks >= limit:
                    entry.state = LEAVING
                    entry.by_timeout = True


    # Find the entries of a key that a port's frame may join and those whose VC belongs to another port
    # Another port's entry that a conflict allocated is left out of both, since it only keeps that port's own
    # frames in order.
    def entries_for(self, kind, key, port):
        own = []
        other = []
        for index, entry in enumerate(self.entries):
            if entry.state != FREE and entry.key_kind == kind and entry.key == key:
                if entry.owner is None or entry.owner == port:
                    own.append(index)
                elif not entry.by_conflict:
                    other.append(index)
        assert len(own) <= 1, "port %d matches entries %s" % (port, own)
        return (own[0] if own else None), bool(other)

    # Match IPv4-key entries first, then MAC-key entries, and return the match and the key of a conflict
    # A frame with a group DMAC stays on its port's BUS and matches no entry. A frame whose IPv4 destination
    # is held under another port's entry switches under that key and skips MAC-key entries, so that its
    # request follows the port's earlier frames to the destination. A frame on a settled or replaced shortcut
    # skips MAC-key entries, and a shortcut frame skips one whose VC is pending or another port's, so that no
    # destination's frames are held under two keys.
    def match(self, request, result):
        if request.group:
            return None, None
        if request.ipv4:
            found, ipv4_other = self.entries_for(KEY_IPV4, request.destination, request.port)
            if found is not None:
                return found, None
            if ipv4_other:
                return None, (KEY_IPV4, request.destination)
        shortcut = result.path == "shortcut"
        mac_other = False
        found = None
        if not (shortcut and (not result.path_new or result.replaced)):
            found, mac_other = self.entries_for(KEY_MAC, request.dmac, request.port)
            if found is not None and shortcut and self.entries[found].vc_pending:
                found = None
            if shortcut:
                mac_other = False
        if found is not None:
            return found, None
        if mac_other:
            return None, (KEY_MAC, request.dmac)
        return None, None

    def decide_frame(self, cycle, item, s, lookup):
        request = item.request
        result = item.result
        matched, conflict = self.match(request, result)
        available = s.descriptor_available
        switch = result.path_new or conflict is not None
        if matched is None and switch and available and self.free_entry() is None:
            return False

        flow = lookup.count_flow(request, result, s.flow_config & 0xFFFF, s.flow_room)
        if flow is not None:
            s.flow_push = flow

        if matched is not None:
            entry = self.entries[matched]
            if not available or len(entry.descriptors) >= HELD_LIMIT:
                self.count_overflow = 1
                self.decision = Decision(request.processor, DROP, 0, result.vc)
                return True
            if entry.vc_pending:
                entry.vc_pending = False
                entry.vc_index = result.vc_index
                entry.vc = result.vc
                entry.owner = request.port
                self.filled = matched
            self.hold(request, matched, s)
            return True

        if switch:
            if not available:
                self.count_overflow = 1
                self.decision = Decision(request.processor, DROP, 0, result.vc)
                return True
            index = self.free_entry()
            if conflict is not None:
                # Switch to the port's own path under the key, leaving the cache's path-new bit as it is
                kind, key = conflict
                owner = request.port
            elif result.path == "shortcut":
                kind, key = KEY_IPV4, request.destination
                owner = None
                entry = lookup.shortcut[result.shortcut_way][result.shortcut_index]
                entry.path_new = 0
                entry.replaced = 0
            else:
                kind, key = KEY_MAC, request.dmac
                owner = None
                lookup.learp[result.learp_way][result.learp_index].path_new = 0
            self.allocate(index, kind, key, False, owner)
            entry = self.entries[index]
            entry.vc_index = result.vc_index
            entry.vc = result.vc
            self.hold(request, index, s)
            return True

        self.decision = Decision(request.processor, FORWARD, 0, result.vc)
        self.decision_push[result.vc.uplink] = OrderEntry(ORDER_FRAME, processor=request.processor,
                                                          sar_descriptor=sar_descriptor_of(result.vc))
        return True

    def hold(self, request, index, s):
        entry = self.entries[index]
        descriptor = s.descriptor_offered
        if entry.descriptors:
            s.descriptor_link = (entry.descriptors[-1], descriptor)
        entry.descriptors.append(descriptor)
        held = HeldFrame()
        s.descriptor_take = (descriptor, held)
        self.decision = Decision(request.processor, HOLD, descriptor, entry.vc, held)

    # Start a fallback flush for a key whose live path is removed, or re-arm every entry of the key
    def fall_back(self, kind, key):
        found = False
        for entry in self.entries:
            if entry.state != FREE and entry.key_kind == kind and entry.key == key:
                entry.rearm = True
                entry.by_conflict = False
                found = True
        if not found:
            self.allocate(self.free_entry(), kind, key, True)

    def decide_token(self, cycle, item, s, lookup):
        token = item.token
        result = item.result
        words = token.words
        opcode = token.opcode
        if opcode == OP_WRITE_VC:
            return True
        if opcode in (OP_INSTALL_LEARP, OP_INSTALL_SHORTCUT):
            kind = KEY_IPV4 if result.shortcut else KEY_MAC
            index = self.entry_of(kind, result.key)
            if index is not None:
                s.token_parked = True
                s.parked_key = (kind, result.key)
                self.parked_entry = index
                return True
        evict = result.evict
        if evict is not None and self.entry_of(*evict) is None and self.free_entry() is None:
            return False
        lookup.queue_token_write(cycle)
        if evict is not None:
            self.fall_back(evict[0], evict[1])
        if opcode == OP_INSTALL_LEARP:
            lookup.learp[result.way][result.index] = LearpEntry(result.key, (words[3] >> 8) & 0xFF, words[3] & 0x3F, 1)
        elif opcode == OP_INSTALL_SHORTCUT:
            lookup.shortcut[result.way][result.index] = ShortcutEntry(result.key, words[3] & 0xFF, 0, 1, 1, 0,
                                                                      result.replaced)
        elif result.shortcut:
            lookup.shortcut[result.way][result.index] = None
        else:
            lookup.learp[result.way][result.index] = None
        return True

    # Release the lowest leaving entry
    # A release whose pending VC was filled by a frame held in the same cycle is pushed one cycle later,
    # when that VC has been read.
    def release_one(self, cycle, s):
        for index, entry in enumerate(self.entries):
            if entry.state != LEAVING:
                continue
            if entry.descriptors:
                push = self.decision_push if index == self.filled else self.order_push
                push[entry.vc.uplink] = OrderEntry(ORDER_RELEASE, descriptors=list(entry.descriptors),
                                                   sar_descriptor=sar_descriptor_of(entry.vc))
            if (s.parked_token is not None or s.token_parked) and self.parked_entry == index:
                s.token_replay = True
            if entry.by_timeout:
                self.count_timeout += 1
            entry.descriptors = []
            entry.by_timeout = False
            entry.by_conflict = False
            entry.awaited = set()
            entry.markers_again = False
            for other in self.entries:
                if index in other.awaited:
                    other.awaited.discard(index)
                    other.markers_again = True
            if entry.rearm:
                entry.generation = (entry.generation + 1) & 3
                entry.state = NEW
                entry.vc_pending = True
                entry.fallback = True
                entry.queued = False
                entry.ticks = 0
                entry.rearm = False
                entry.markers = UPLINKS
                entry.markers_due = cycle + 2
                entry.await_load = 1
            else:
                entry.state = FREE
            return


def parked_key(token):
    if token.opcode == OP_INSTALL_LEARP:
        return KEY_MAC, (token.words[2] << 16) | (token.words[3] >> 16)
    return KEY_IPV4, token.words[2]


# ---------------------------------------------------------------- hold buffer

class HeldFrame:
    def __init__(self):
        self.cells = []
        self.words = []
        self.slot = 0
        self.dropped = False
        self.complete_cycle = None

    def complete(self, cycle):
        return self.complete_cycle is not None and cycle >= self.complete_cycle


WRITER_IDLE = 0
WRITER_FRAME = 1
WRITER_LENGTH = 2

READER_IDLE = 0
READER_DESCRIPTOR = 1
READER_LENGTH = 2
READER_DATA = 3
READER_DRAIN = 4
READER_DONE = 5


class HoldBank:
    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        self.cell_free = set(range(BANK_CELLS))
        self.cell_offer = None
        self.writer = WRITER_IDLE
        self.grant = 0
        self.last_grant = -1
        self.length_write = None
        self.reader = READER_IDLE
        self.fetched = False
        self.descriptors = deque()
        self.frame = None
        self.word = 0
        self.words_left = 0
        self.tags = deque()
        self.queue = deque()

    def held_word(self):
        return self.queue[0] if self.queue else None

    def release_done(self):
        return self.reader == READER_DONE

    # Grant the bank to one frame at a time, round robin over the processors, in the cycle before its first word
    def write(self, cycle, s, header_processors, frames):
        returned = set()
        allocate = False
        if self.writer == WRITER_LENGTH:
            self.length_write.complete_cycle = cycle + 2
            self.length_write = None
        if self.writer != WRITER_FRAME:
            count = len(header_processors)
            requests = [hp.index for hp in header_processors
                        if hp.out is not None and hp.out.kind == "bank" and hp.out.uplink == self.index
                        and hp.out.word.sop]
            self.writer = WRITER_IDLE
            for step in range(1, count + 1):
                candidate = (self.last_grant + step) % count
                if candidate in requests:
                    self.grant = candidate
                    self.last_grant = candidate
                    self.writer = WRITER_FRAME
                    break
            return allocate, returned

        # Write the granted frame's words, taking a new cell at the start and every eight slots
        hp = header_processors[self.grant]
        out = hp.out
        if out is None or out.kind != "bank" or out.uplink != self.index:
            return allocate, returned
        s.out_taken[hp.index] = True
        frame = out.held
        word = out.word
        if not frame.dropped:
            if word.sop or frame.slot == 0:
                if self.cell_offer is not None:
                    allocate = True
                    frame.cells.append(self.cell_offer)
                    frame.slot = 2 if word.sop else 1
                else:
                    frame.dropped = True
                    frame.complete_cycle = cycle + 1
                    returned.update(frame.cells)
                    frame.cells = []
                    frame.words = []
                    s.bank_overflow += 1
            else:
                frame.slot = (frame.slot + 1) % CELL_WORDS
            if not frame.dropped:
                frame.words.append(word)
        if word.eop:
            if frame.dropped:
                self.writer = WRITER_IDLE
            else:
                self.writer = WRITER_LENGTH
                self.length_write = frame
        return allocate, returned

    # Walk a released queue: length word first, then the data words of each frame
    def read(self, cycle, s, egress, frames, pool_returns):
        returned = set()
        queued = len(self.queue)
        if s.held_take[self.index]:
            self.queue.popleft()
        arriving = self.tags.popleft() if self.tags and self.tags[0][0] == cycle else None
        in_flight = sum(1 for tag in self.tags if tag[1] is not None)
        if arriving is not None and arriving[1] is not None:
            in_flight += 1

        # Fetch the descriptor's flags into registers the cycle after it changes
        state = self.reader
        fetched = self.fetched
        self.fetched = True
        issue_length = False
        issue = None
        frame_read = False
        if state == READER_IDLE:
            head = egress.head
            if head is not None and head.kind == ORDER_RELEASE:
                self.descriptors = deque(head.descriptors)
                self.reader = READER_DESCRIPTOR if self.descriptors else READER_DRAIN
                self.fetched = False
        elif state == READER_DESCRIPTOR:
            frame = frames[self.descriptors[0]]
            if fetched and frame.complete(cycle - 1):
                if frame.dropped:
                    frame_read = True
                else:
                    issue_length = True
                    self.frame = frame
                    self.reader = READER_LENGTH
        elif state == READER_LENGTH:
            if arriving is not None and arriving[1] is None:
                self.words_left = len(self.frame.words)
                self.word = 0
                self.reader = READER_DATA
        elif state == READER_DATA:
            if queued + in_flight < HOLD_QUEUE_WORDS:
                frame = self.frame
                issue = frame.words[self.word]
                if self.word % CELL_WORDS == CELL_WORDS - 2 or self.words_left == 1:
                    returned.add(frame.cells[(self.word + 1) // CELL_WORDS])
                self.word += 1
                self.words_left -= 1
                if self.words_left == 0:
                    frame_read = True
        elif state == READER_DRAIN:
            if queued == 0 and not self.tags and arriving is None:
                self.reader = READER_DONE
        else:
            self.reader = READER_IDLE

        if frame_read:
            self.fetched = False
            pool_returns.append(self.descriptors.popleft())
            self.reader = READER_DESCRIPTOR if self.descriptors else READER_DRAIN
        if issue_length or issue is not None:
            self.tags.append((cycle + HOLD_READ_LATENCY, issue))
        if arriving is not None and arriving[1] is not None:
            self.queue.append(arriving[1])
        return returned

    def refill_cells(self, allocate, returned):
        if self.cell_offer is None or allocate:
            free = self.cell_free
            self.cell_offer = min(free) if free else None
            if free:
                free.discard(self.cell_offer)
        self.cell_free |= returned


class HoldBuffer:
    def __init__(self):
        self.reset()

    def reset(self):
        self.idle = set(range(DESCRIPTORS))
        self.offer = None
        self.frames = [None] * DESCRIPTORS
        self.banks = [HoldBank(bank) for bank in range(UPLINKS)]
        self.overflow_pending = 0
        self.count_bank_overflow = 0

    def available(self):
        return 1 if self.offer is not None else 0

    def held_word(self, bank):
        return self.banks[bank].held_word()

    def release_done(self, bank):
        return self.banks[bank].release_done()

    def step(self, cycle, s, header_processors, egresses):
        s.bank_overflow = 0
        returns = []
        for bank in self.banks:
            allocate, returned = bank.write(cycle, s, header_processors, self.frames)
            returned |= bank.read(cycle, s, egresses[bank.index], self.frames, returns)
            bank.refill_cells(allocate, returned)

        # Pass bank overflows on one per cycle
        self.overflow_pending += s.bank_overflow
        self.count_bank_overflow = 1 if self.overflow_pending else 0
        self.overflow_pending -= self.count_bank_overflow

        # Offer the lowest idle descriptor, held out of the idle set until taken
        take = s.descriptor_take
        if take is not None:
            descriptor, held = take
            assert descriptor == self.offer
            self.frames[descriptor] = held
        if self.offer is None or take is not None:
            self.offer = min(self.idle) if self.idle else None
            if self.offer is not None:
                self.idle.discard(self.offer)
        for descriptor in returns:
            self.frames[descriptor] = None
            self.idle.add(descriptor)


# ---------------------------------------------------------------- egress scheduler

class EgressScheduler:
    def __init__(self, uplink):
        self.uplink = uplink
        self.reset()

    def reset(self):
        self.stored = deque()
        self.head = None
        self.almost_full = 0
        self.out = None
        self.skid = deque()
        self.marker_done = None
        self.count_frame_out = 0

    # Choose the word for the SAR, only while the skid buffer has room for it
    def choose(self, cycle, s, header_processors, hold):
        head = self.head
        chosen = None
        pop = False
        room = len(self.skid) != 2
        if head is not None and head.kind == ORDER_FRAME:
            out = header_processors[head.processor].out
            if room and out is not None and out.kind == "egress" and out.uplink == self.uplink:
                s.out_taken[head.processor] = True
                chosen = (out.word, head.sar_descriptor)
                pop = out.word.eop
        elif head is not None and head.kind == ORDER_RELEASE:
            word = hold.held_word(self.uplink) if room else None
            if word is not None:
                s.held_take[self.uplink] = True
                chosen = (word, head.sar_descriptor)
            pop = hold.release_done(self.uplink)
        self.chosen = chosen
        self.pop = pop

    def step(self, cycle, s, sar_ready):
        chosen = self.chosen
        head = self.head
        self.count_frame_out = 1 if (self.out is not None and self.out[0].eop and sar_ready) else 0

        # Pass a marker once every earlier word has left
        self.marker_done = None
        pop = self.pop
        if head is not None and head.kind == ORDER_MARKER and not self.skid and self.out is None:
            self.marker_done = head.flush_entry
            pop = True

        # Load the output register when it is empty or taken, from the skid buffer first
        if sar_ready or self.out is None:
            if self.skid:
                self.out = self.skid.popleft()
                if chosen is not None:
                    self.skid.append(chosen)
            else:
                self.out = chosen
        elif chosen is not None:
            self.skid.append(chosen)

        # Move the order FIFO toward its head register
        push = s.order_push[self.uplink]
        if head is None or pop:
            if self.stored:
                self.head = self.stored.popleft()
                if push is not None:
                    self.stored.append(push)
            else:
                self.head = push
        elif push is not None:
            self.stored.append(push)
        assert len(self.stored) <= ORDER_FIFO_DEPTH - 1
        entries = len(self.stored) + (1 if self.head is not None else 0)
        self.almost_full = 1 if entries > ORDER_FIFO_DEPTH - ORDER_ALMOST_FULL_FREE else 0


# ---------------------------------------------------------------- control unit

class Token:
    __slots__ = ("opcode", "tag", "words")

    def __init__(self, opcode, tag, words):
        self.opcode = opcode
        self.tag = tag
        self.words = words


SLOT_IDLE = 0
SLOT_WAITING = 1
SLOT_IN_FLIGHT = 2
SLOT_PARKED = 3
SLOT_WRITTEN = 4

SOURCE_REPLY = 0
SOURCE_ACK = 1
SOURCE_REQUEST = 2
SOURCE_FLOW = 3


class ControlUnit:
    def __init__(self):
        self.reset()

    def reset(self):
        self.order_config = ORDER_CONFIG_RESET
        self.flow_config = FLOW_CONFIG_RESET
        self.bus_vc = [0] * PORTS
        self.frames_in = [0] * PORTS
        self.frames_out = [0] * UPLINKS
        self.overflow_drops = 0
        self.error_frames = 0
        self.flush_requests = 0
        self.stale_responses = 0
        self.flush_timeouts = 0
        self.flow_requests = 0
        self.events = deque([None])

        # Parser
        self.word = None
        self.word_count = 0
        self.header = 0
        self.word1 = 0
        self.word2 = 0
        self.ready = 0
        self.replies = deque()
        self.response = None

        # Holding register of the outstanding table write
        self.slot = SLOT_IDLE
        self.slot_before = SLOT_IDLE
        self.token = None

        self.flow = None

        # Output stream
        self.busy = False
        self.packet_words = None
        self.packet_source = None
        self.packet_entry = None
        self.index = 0
        self.fifo = deque()
        self.out_valid = 0
        self.out_last = 0
        self.out_data = 0
        self.out_kind = None
        self.request_sent = None

    def parked_token(self):
        return self.token if self.slot == SLOT_PARKED else None

    def token_waiting(self):
        return self.token if self.slot == SLOT_WAITING else None

    # Choose the next output word, replies first, then acknowledgements, flush requests and flow requests
    def plan_output(self, s):
        plan = Signals()
        plan.push = None
        plan.source = None
        plan.taken = False
        if self.busy:
            source = self.packet_source
            words = self.packet_words
            entry = self.packet_entry
            index = self.index
        else:
            entry = None
            index = 0
            if self.replies:
                source = SOURCE_REPLY
                words = self.replies[0]
            elif self.slot == SLOT_WRITTEN:
                source = SOURCE_ACK
                words = [(OP_ACK << 24) | (self.token.tag << 16) | (STATUS_OK << 8)]
            elif s.flush_offer is not None:
                source = SOURCE_REQUEST
                entry, words = s.flush_offer
            elif self.flow is not None:
                source = SOURCE_FLOW
                words = [OP_FLOW_DETECTED << 24, self.flow]
            else:
                return plan
        if len(self.fifo) == 2:
            return plan
        last = index == len(words) - 1
        plan.push = (words[index], last, (source, entry) if last else None)
        plan.source = source
        plan.words = words
        plan.entry = entry
        plan.index = index
        plan.taken = last
        return plan

    def read_register(self, address, s):
        address &= 0xFFC
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            parked = 1 if self.slot_before == SLOT_PARKED else 0
            busy = 1 if self.slot_before != SLOT_IDLE else 0
            return (parked << 2) | (busy << 1) | s.tables_ready
        if address == REG_ORDER_CONFIG:
            return self.order_config & 0xFF
        if address == REG_FLOW_CONFIG:
            return self.flow_config & 0xFFFF
        if REG_BUS_VC <= address < REG_BUS_VC + 4 * PORTS:
            return self.bus_vc[(address - REG_BUS_VC) >> 2]
        if REG_FRAMES_IN <= address < REG_FRAMES_IN + 4 * PORTS:
            return self.frames_in[(address - REG_FRAMES_IN) >> 2]
        if REG_FRAMES_OUT <= address < REG_FRAMES_OUT + 4 * UPLINKS:
            return self.frames_out[(address - REG_FRAMES_OUT) >> 2]
        counters = {
            REG_OVERFLOW_DROPS: self.overflow_drops,
            REG_ERROR_FRAMES: self.error_frames,
            REG_FLUSH_REQUESTS: self.flush_requests,
            REG_STALE_RESPONSES: self.stale_responses,
            REG_FLUSH_TIMEOUTS: self.flush_timeouts,
            REG_FLOW_REQUESTS: self.flow_requests,
        }
        if address in counters:
            return counters[address]
        if REG_HELD_STATUS <= address < REG_HELD_STATUS + 4 * FLUSH_ENTRIES:
            valid, generation, count = s.held_status[(address - REG_HELD_STATUS) >> 2]
            return (valid << 8) | (generation << 6) | count
        return 0

    def write_register(self, address, data):
        address &= 0xFFC
        if address == REG_ORDER_CONFIG:
            self.order_config = data & 0xFF
        elif address == REG_FLOW_CONFIG:
            self.flow_config = data & 0xFFFF
        elif REG_BUS_VC <= address < REG_BUS_VC + 4 * PORTS:
            self.bus_vc[(address - REG_BUS_VC) >> 2] = data & 0xFF

    # Count the events of the last cycle, which passed an event register
    def count(self, pulses):
        self.events.append(pulses)
        pulses = self.events.popleft()
        if pulses is None:
            return
        for port in range(PORTS):
            self.frames_in[port] = (self.frames_in[port] + pulses.frame_in[port]) & MASK32
        for uplink in range(UPLINKS):
            self.frames_out[uplink] = (self.frames_out[uplink] + pulses.frame_out[uplink]) & MASK32
        self.error_frames = (self.error_frames + sum(pulses.error_frame)) & MASK32
        self.overflow_drops = (self.overflow_drops + pulses.overflow) & MASK32
        self.stale_responses = (self.stale_responses + pulses.stale) & MASK32
        self.flush_timeouts = (self.flush_timeouts + pulses.timeout) & MASK32
        self.flush_requests = (self.flush_requests + pulses.flush_request) & MASK32
        self.flow_requests = (self.flow_requests + pulses.flow_request) & MASK32

    def step(self, cycle, inputs, s):
        # Note this cycle's stale responses and timeouts, and the requests whose first word is pushed
        plan = s.output_plan
        started = plan.push is not None and not self.busy
        pulses = s.pulses
        pulses.stale = s.count_stale
        pulses.timeout = s.count_timeout
        pulses.flush_request = 1 if started and plan.source == SOURCE_REQUEST else 0
        pulses.flow_request = 1 if started and plan.source == SOURCE_FLOW else 0

        # Tell the ordering controller when a request's last word has left
        self.request_sent = None
        if self.out_valid and inputs.ctrl_out_ready and self.out_kind is not None:
            source, entry = self.out_kind
            if source == SOURCE_REQUEST:
                self.request_sent = entry

        # Load the output register from the two-word buffer, then push the planned word
        if inputs.ctrl_out_ready or not self.out_valid:
            if self.fifo:
                self.out_data, self.out_last, self.out_kind = self.fifo.popleft()
                self.out_valid = 1
            else:
                self.out_valid = 0
                self.out_last = 0
                self.out_data = 0
                self.out_kind = None
        if plan.push is not None:
            self.fifo.append(plan.push)
            self.busy = not plan.taken
            self.packet_source = plan.source
            self.packet_words = plan.words
            self.packet_entry = plan.entry
            self.index = plan.index + 1
            if plan.taken and plan.source == SOURCE_REPLY:
                self.replies.popleft()
            if plan.taken and plan.source == SOURCE_FLOW:
                self.flow = None

        # Table write progress
        slot = self.slot
        self.slot_before = slot
        if slot == SLOT_WAITING and s.token_accepted:
            self.slot = SLOT_IN_FLIGHT
        elif slot == SLOT_IN_FLIGHT and s.token_written:
            self.slot = SLOT_WRITTEN
        elif slot == SLOT_IN_FLIGHT and s.token_parked:
            self.slot = SLOT_WAITING if s.token_replay else SLOT_PARKED
        elif slot == SLOT_PARKED and s.token_replay:
            self.slot = SLOT_WAITING
        elif slot == SLOT_WRITTEN and plan.taken and plan.source == SOURCE_ACK:
            self.slot = SLOT_IDLE
        if s.flow_push is not None:
            self.flow = s.flow_push

        # Act on a packet's last word, one cycle after it was taken
        self.response = None
        word = self.word
        if word is not None:
            data, last = word
            if last:
                self.finish_packet(data, s)
                self.word_count = 0
            else:
                if self.word_count == 0:
                    self.header = data
                elif self.word_count == 1:
                    self.word1 = data
                elif self.word_count == 2:
                    self.word2 = data
                if self.word_count != 4:
                    self.word_count += 1

        # Register the input word
        # ctrl_in_ready falls for one cycle after a packet's last word, so that a reply to it finds the
        # reply register free, and stays low while the reply register is full.
        accept = inputs.ctrl_in_valid and self.ready
        self.word = (inputs.ctrl_in_data, inputs.ctrl_in_last) if accept else None
        last = accept and inputs.ctrl_in_last
        self.ready = 1 if (s.tables_ready and not self.replies and not last) else 0
        self.count(pulses)

    def finish_packet(self, data, s):
        header = data if self.word_count == 0 else self.header
        opcode = header >> 24
        tag = (header >> 16) & 0xFF
        count = self.word_count + 1
        if opcode not in PACKET_WORDS or count != PACKET_WORDS[opcode]:
            self.replies.append([(OP_ACK << 24) | (tag << 16) | (STATUS_MALFORMED << 8)])
        elif opcode == OP_WRITE_REG:
            self.write_register(self.word1 & 0xFFF, data)
            self.replies.append([(OP_ACK << 24) | (tag << 16) | (STATUS_OK << 8)])
        elif opcode == OP_READ_REG:
            value = self.read_register(data & 0xFFF, s)
            self.replies.append([(OP_READ_DATA << 24) | (tag << 16) | (STATUS_OK << 8), value])
        elif opcode == OP_FLUSH_RESPONSE:
            self.response = (data & 0x1F, (data >> 8) & 3)
        elif self.slot_before != SLOT_IDLE:
            self.replies.append([(OP_ACK << 24) | (tag << 16) | (STATUS_BUSY << 8)])
        else:
            words = [header, self.word1, self.word2][:count - 1] + [data]
            self.token = Token(opcode, tag, words)
            self.slot = SLOT_WAITING


# ---------------------------------------------------------------- port vectors

INPUT_DIGITS = 81
OUTPUT_DIGITS = 113


class Inputs:
    __slots__ = ("rst_core_n", "mac_valid", "mac_sop", "mac_eop", "mac_error", "mac_empty", "mac_data",
                 "sar_ready", "ctrl_in_valid", "ctrl_in_last", "ctrl_in_data", "ctrl_out_ready")

    def __init__(self):
        self.rst_core_n = 1
        self.mac_valid = [0] * PORTS
        self.mac_sop = [0] * PORTS
        self.mac_eop = [0] * PORTS
        self.mac_error = [0] * PORTS
        self.mac_empty = [0] * PORTS
        self.mac_data = [0] * PORTS
        self.sar_ready = [0] * UPLINKS
        self.ctrl_in_valid = 0
        self.ctrl_in_last = 0
        self.ctrl_in_data = 0
        self.ctrl_out_ready = 0

    # Pack in the case file's order, most significant field first
    def pack(self):
        value = self.rst_core_n
        for field, width in ((self.mac_valid, 1), (self.mac_sop, 1), (self.mac_eop, 1), (self.mac_error, 1),
                             (self.mac_empty, 3), (self.mac_data, 64)):
            for port in reversed(range(PORTS)):
                value = (value << width) | field[port]
        for uplink in reversed(range(UPLINKS)):
            value = (value << 1) | self.sar_ready[uplink]
        value = (value << 1) | self.ctrl_in_valid
        value = (value << 1) | self.ctrl_in_last
        value = (value << 32) | self.ctrl_in_data
        value = (value << 1) | self.ctrl_out_ready
        return value


class Outputs:
    __slots__ = ("mac_ready", "sar_valid", "sar_sop", "sar_eop", "sar_error", "sar_empty", "sar_data",
                 "sar_descriptor", "ctrl_in_ready", "ctrl_out_valid", "ctrl_out_last", "ctrl_out_data")

    def __init__(self):
        self.mac_ready = [0] * PORTS
        self.sar_valid = [0] * UPLINKS
        self.sar_sop = [0] * UPLINKS
        self.sar_eop = [0] * UPLINKS
        self.sar_error = [0] * UPLINKS
        self.sar_empty = [0] * UPLINKS
        self.sar_data = [0] * UPLINKS
        self.sar_descriptor = [0] * UPLINKS
        self.ctrl_in_ready = 0
        self.ctrl_out_valid = 0
        self.ctrl_out_last = 0
        self.ctrl_out_data = 0

    def pack(self):
        value = 0
        for port in reversed(range(PORTS)):
            value = (value << 1) | self.mac_ready[port]
        for field, width in ((self.sar_valid, 1), (self.sar_sop, 1), (self.sar_eop, 1), (self.sar_error, 1),
                             (self.sar_empty, 3), (self.sar_data, 64), (self.sar_descriptor, 32)):
            for uplink in reversed(range(UPLINKS)):
                value = (value << width) | field[uplink]
        value = (value << 1) | self.ctrl_in_ready
        value = (value << 1) | self.ctrl_out_valid
        value = (value << 1) | self.ctrl_out_last
        value = (value << 32) | self.ctrl_out_data
        return value


# ---------------------------------------------------------------- top level

class ShortcutEngine:
    def __init__(self, header_processors=4):
        self.header_processor_count = header_processors
        self.synchronizer = [0, 0]
        self.ingress = [MacIngress(port) for port in range(PORTS)]
        self.dispatcher = FrameDispatcher(header_processors)
        self.header_processors = [HeaderProcessor(h) for h in range(header_processors)]
        self.lookup = LookupEngine()
        self.ordering = OrderingController()
        self.hold = HoldBuffer()
        self.egress = [EgressScheduler(uplink) for uplink in range(UPLINKS)]
        self.control = ControlUnit()
        self.cycle = 0

    def reset_core(self):
        for unit in self.ingress + self.header_processors + self.egress:
            unit.reset()
        for unit in (self.dispatcher, self.lookup, self.ordering, self.hold, self.control):
            unit.reset()
        self.cycle = 0

    # Assert the reset at once, as the asynchronous reset does
    def apply_reset(self, inputs):
        if not inputs.rst_core_n:
            self.synchronizer = [0, 0]
            self.reset_core()

    def outputs(self):
        result = Outputs()
        for port in range(PORTS):
            result.mac_ready[port] = self.ingress[port].ready
        for uplink in range(UPLINKS):
            out = self.egress[uplink].out
            if out is None:
                continue
            word, descriptor = out
            result.sar_valid[uplink] = 1
            result.sar_sop[uplink] = word.sop
            result.sar_eop[uplink] = word.eop
            result.sar_error[uplink] = word.error
            result.sar_empty[uplink] = word.empty
            result.sar_data[uplink] = word.data
            result.sar_descriptor[uplink] = descriptor
        result.ctrl_in_ready = self.control.ready
        result.ctrl_out_valid = self.control.out_valid
        result.ctrl_out_last = self.control.out_last
        result.ctrl_out_data = self.control.out_data
        return result

    def clock(self, inputs):
        if not inputs.rst_core_n:
            return
        running = self.synchronizer[1]
        self.synchronizer = [1, self.synchronizer[0]]
        if running:
            self.step(inputs)

    def sample(self, inputs):
        s = Signals()
        ordering = self.ordering
        control = self.control
        lookup = self.lookup
        s.cycle = self.cycle
        s.decision = ordering.decision
        s.order_push = list(ordering.order_push)
        s.tables_ready = lookup.tables_ready
        s.descriptor_available = self.hold.available()
        s.descriptor_offered = self.hold.offer
        s.almost_full = any(egress.almost_full for egress in self.egress)
        s.marker_done = [egress.marker_done for egress in self.egress]
        s.flush_response = control.response
        s.flush_request_sent = control.request_sent
        s.flush_offer = ordering.offer
        s.parked_token = control.parked_token()
        s.order_config = control.order_config
        s.flow_config = control.flow_config
        s.bus_vc = list(control.bus_vc)
        s.flow_room = control.flow is None
        s.held_status = [(0 if entry.state == FREE else 1, entry.generation, entry.held_count())
                         for entry in ordering.entries]
        s.credit_return = [hp.credit_return for hp in self.header_processors]
        s.frame_done = [hp.frame_done for hp in self.header_processors]
        s.request_busy = [hp.request_busy for hp in self.header_processors]
        s.output_plan = control.plan_output(s)
        plan = s.output_plan
        s.flush_request_taken = plan.entry if (plan.taken and plan.source == SOURCE_REQUEST) else None

        pulses = Signals()
        pulses.frame_in = [ingress.count_frame_in for ingress in self.ingress]
        pulses.error_frame = [ingress.count_error_frame for ingress in self.ingress]
        pulses.frame_out = [egress.count_frame_out for egress in self.egress]
        pulses.overflow = ordering.count_overflow + self.hold.count_bank_overflow
        s.pulses = pulses
        return s

    def step(self, inputs):
        cycle = self.cycle
        processors = self.header_processors
        count = self.header_processor_count
        lookup = self.lookup
        s = self.sample(inputs)

        # Dispatch frame starts and move words across the input crossbar
        s.heads = [ingress.head() for ingress in self.ingress]
        self.dispatcher.route(s, s.heads)

        # Take one entry into the lookup queue, a table write token first
        # The oldest waiting request goes next, the lower processor on a tie, so that a port's frames keep
        # their order when requests have waited through a stall.
        room = len(lookup.queue) < 2 or lookup.read_now()
        s.request_accepted = [False] * count
        s.lookup_accepted = None
        s.token_accepted = False
        token = self.control.token_waiting()
        if room and token is not None:
            s.token_accepted = True
            s.lookup_accepted = LookupItem(None, token)
        elif room:
            waiting = [(hp.request[2], hp.index) for hp in processors if hp.request is not None]
            if waiting:
                since, h = min(waiting)
                s.request_accepted[h] = True
                s.lookup_accepted = LookupItem(processors[h].request[0], None)

        # Unit steps
        s.out_taken = [False] * count
        s.held_take = [False] * UPLINKS
        s.token_written = False
        s.read_now = lookup.read_now()
        s.compare_now = lookup.phase == 0 and lookup.stage_a is not None and lookup.stage_b is None
        lookup.write_slot(cycle, s)
        self.ordering.step(cycle, s, lookup)
        s.count_stale = self.ordering.count_stale
        s.count_timeout = self.ordering.count_timeout
        lookup.step(s)
        for egress in self.egress:
            egress.choose(cycle, s, processors, self.hold)
        self.hold.step(cycle, s, processors, self.egress)
        for egress in self.egress:
            egress.step(cycle, s, inputs.sar_ready[egress.uplink])
        for hp in processors:
            hp.step(s)
        for ingress in self.ingress:
            ingress.step(s, inputs)
        self.dispatcher.step(s)
        self.control.step(cycle, inputs, s)
        self.cycle += 1
