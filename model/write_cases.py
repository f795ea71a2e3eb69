# Reference case writer

import argparse
import filecmp
import os
import random
import sys
import tempfile
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import reference_model as rm

RESET_CYCLES = 5

# Lines from the first with rst_core_n high to the first with the ports open: two for the synchronizer, then
# the table clear until block cycle 513
CLEAR_LINES = 515
FRAME_ID_OFFSET = 38
ID_LENGTH = FRAME_ID_OFFSET + 4


# ---------------------------------------------------------------- frames

def mac_bytes(value):
    return value.to_bytes(6, "big")


def group_address(value):
    return (value >> 40) & 1


def fill_bytes(seed, length):
    generator = random.Random(seed)
    return bytes(generator.randrange(256) for _ in range(length))


def ethernet_frame(frame_id, dmac, smac, length, ethertype=0x88B5):
    header = mac_bytes(dmac) + mac_bytes(smac) + ethertype.to_bytes(2, "big")
    body = bytearray(fill_bytes(frame_id, length - len(header)))
    body[FRAME_ID_OFFSET - 14:FRAME_ID_OFFSET - 10] = frame_id.to_bytes(4, "big")
    return header + bytes(body)


# A runt too short for the identifier, cut from a longer frame so that its first bytes stay a header
def runt_frame(frame_id, dmac, smac, length):
    return ethernet_frame(frame_id, dmac, smac, ID_LENGTH)[:length]


def ipv4_frame(frame_id, dmac, smac, destination, length):
    header = mac_bytes(dmac) + mac_bytes(smac) + bytes([0x08, 0x00])
    ip = bytearray(20)
    ip[0] = 0x45
    total = length - 14
    ip[2:4] = total.to_bytes(2, "big")
    ip[8] = 64
    ip[9] = 17
    ip[12:16] = bytes([10, 0, 0, 1])
    ip[16:20] = destination.to_bytes(4, "big")
    body = bytearray(fill_bytes(frame_id, length - 34))
    body[FRAME_ID_OFFSET - 34:FRAME_ID_OFFSET - 30] = frame_id.to_bytes(4, "big")
    return header + bytes(ip) + bytes(body)


def frame_words(frame, error=0, noise=None):
    words = []
    count = (len(frame) + 7) // 8
    for index in range(count):
        chunk = frame[8 * index:8 * index + 8]
        empty = 8 - len(chunk)
        last = index == count - 1

        # Fill what the block must ignore: unused bytes, and empty and error on other words than the eop
        padding = bytes(empty) if noise is None else bytes(noise.randrange(256) for _ in range(empty))
        data = int.from_bytes(chunk + padding, "big")
        if last:
            words.append((1 if index == 0 else 0, 1, empty, error, data))
        elif noise is None:
            words.append((1 if index == 0 else 0, 0, 0, 0, data))
        else:
            words.append((1 if index == 0 else 0, 0, noise.randrange(8), noise.randrange(2), data))
    return words


# ---------------------------------------------------------------- stimulus

class FrameWords(list):
    pass


class SentFrame:
    def __init__(self, frame_id, port, data, error, key):
        self.frame_id = frame_id
        self.port = port
        self.data = data
        self.error = error
        self.key = key
        self.first_cycle = None


class MacSource:
    def __init__(self, port):
        self.port = port
        self.items = deque()
        self.words = None
        self.index = 0
        self.frame = None
        self.sent = []
        self.idle_until = 0

    def add(self, words, frame=None, not_before=0, gap=0):
        self.items.append((words, frame, not_before, gap))

    def busy(self):
        return self.words is not None or bool(self.items)

    def drive(self, cycle, inputs):
        if self.words is None and self.items and cycle >= self.idle_until:
            words, frame, not_before, gap = self.items[0]
            if cycle >= not_before:
                self.items.popleft()
                self.words = words
                self.index = 0
                self.frame = frame
                self.gap_after = gap
        if self.words is None:
            return
        sop, eop, empty, error, data = self.words[self.index]
        port = self.port
        inputs.mac_valid[port] = 1
        inputs.mac_sop[port] = sop
        inputs.mac_eop[port] = eop
        inputs.mac_empty[port] = empty
        inputs.mac_error[port] = error
        inputs.mac_data[port] = data

    def observe(self, cycle, inputs, outputs):
        if not inputs.mac_valid[self.port] or not outputs.mac_ready[self.port]:
            return
        if self.index == 0 and self.frame is not None:
            self.frame.first_cycle = cycle
            self.sent.append(self.frame)
        self.index += 1
        if self.index == len(self.words):
            self.words = None
            self.frame = None
            self.idle_until = cycle + 1 + self.gap_after

    def abandon(self, restart):
        self.words = None
        self.frame = None
        if restart:
            self.items.clear()


class Host:
    def __init__(self):
        self.commands = deque()
        self.responses = []
        self.words = None
        self.index = 0
        self.waiting_tag = None
        self.received = []
        self.collect = []
        self.respond = None
        self.out_ready = lambda cycle: 1
        self.replies = {}
        self.requests = []
        self.tag = 0
        self.log = []

    def next_tag(self):
        self.tag = (self.tag + 1) & 0xFF
        return self.tag

    def command(self, words, wait=True, not_before=0, condition=None, first=False):
        if first:
            self.commands.appendleft((list(words), wait, not_before, condition))
        else:
            self.commands.append((list(words), wait, not_before, condition))

    def respond_at(self, cycle, entry, generation, tag=0):
        words = [(rm.OP_FLUSH_RESPONSE << 24) | (tag << 16), (generation << 8) | entry]
        self.responses.append((cycle, words))

    def drive(self, cycle, inputs):
        if self.words is None:
            self.responses.sort(key=lambda item: item[0])
            if self.responses and self.responses[0][0] <= cycle:
                self.words = self.responses.pop(0)[1]
                self.index = 0
                self.wait_after = False
            elif self.commands and self.waiting_tag is None:
                words, wait, not_before, condition = self.commands[0]
                if cycle >= not_before and (condition is None or condition(cycle)):
                    self.commands.popleft()
                    self.words = words
                    self.index = 0
                    self.wait_after = wait
        inputs.ctrl_out_ready = self.out_ready(cycle)
        if self.words is None:
            return
        inputs.ctrl_in_valid = 1
        inputs.ctrl_in_last = 1 if self.index == len(self.words) - 1 else 0
        inputs.ctrl_in_data = self.words[self.index]

    def observe(self, cycle, inputs, outputs):
        if inputs.ctrl_in_valid and outputs.ctrl_in_ready:
            self.index += 1
            if self.index == len(self.words):
                if self.wait_after:
                    self.waiting_tag = (self.words[0] >> 16) & 0xFF
                self.words = None
        if outputs.ctrl_out_valid and inputs.ctrl_out_ready:
            self.collect.append(outputs.ctrl_out_data)
            if outputs.ctrl_out_last:
                self.packet(cycle, self.collect)
                self.collect = []

    def packet(self, cycle, words):
        opcode = words[0] >> 24
        tag = (words[0] >> 16) & 0xFF
        self.received.append((cycle, list(words)))
        if opcode in (rm.OP_ACK, rm.OP_READ_DATA):
            self.replies[tag] = words
            if self.waiting_tag == tag:
                self.waiting_tag = None
        elif opcode == rm.OP_FLUSH_REQUEST:
            entry = words[1] & 0x1F
            generation = (words[1] >> 8) & 3
            self.requests.append((cycle, entry, generation, words))
            if self.respond is not None:
                delay = self.respond(cycle, entry, generation, words)
                if delay is not None:
                    self.respond_at(cycle + 1 + delay, entry, generation)

    def abandon(self):
        self.words = None
        self.waiting_tag = None
        self.collect = []
        self.responses = []


# ---------------------------------------------------------------- control packets

def header(opcode, tag):
    return (opcode << 24) | (tag << 16)


class Commands:
    def __init__(self, host):
        self.host = host

    def write_reg(self, address, data, **options):
        self.host.command([header(rm.OP_WRITE_REG, self.host.next_tag()), address, data], **options)

    def read_reg(self, address, **options):
        self.host.command([header(rm.OP_READ_REG, self.host.next_tag()), address], **options)

    def write_vc(self, index, vpi, vci, encapsulation, uplink, lec_id, **options):
        fields = (vpi << 20) | (vci << 4) | (encapsulation << 2) | uplink
        self.host.command([header(rm.OP_WRITE_VC, self.host.next_tag()), index, fields, lec_id], **options)

    def install_learp(self, mac, vc_index, age=1, way=None, **options):
        index = rm.table_index(mac_bytes(mac))
        way = 0 if way is None else way
        words = [header(rm.OP_INSTALL_LEARP, self.host.next_tag()), (way << 8) | index, mac >> 16,
                 ((mac & 0xFFFF) << 16) | (vc_index << 8) | age]
        self.host.command(words, **options)

    def install_shortcut(self, destination, vc_index, way=0, **options):
        index = rm.table_index(destination.to_bytes(4, "big"))
        words = [header(rm.OP_INSTALL_SHORTCUT, self.host.next_tag()), (way << 8) | index, destination, vc_index]
        self.host.command(words, **options)

    def invalidate_learp(self, mac, way=0, **options):
        index = rm.table_index(mac_bytes(mac))
        self.host.command([header(rm.OP_INVALIDATE, self.host.next_tag()), (way << 8) | index], **options)

    def invalidate_shortcut(self, destination, way=0, **options):
        index = rm.table_index(destination.to_bytes(4, "big"))
        self.host.command([header(rm.OP_INVALIDATE, self.host.next_tag()), (1 << 16) | (way << 8) | index],
                          **options)

    def raw(self, words, **options):
        self.host.command(words, **options)


# ---------------------------------------------------------------- case run

# Tell whether an output frame carries a sent frame's bytes, behind its LLC/SNAP header or its LEC ID
def carries(out_data, data, llc):
    if llc:
        return len(out_data) >= 8 and bytes(out_data[8:]) == data[14:]
    return bytes(out_data[2:]) == data

class OutputFrame:
    def __init__(self, uplink, cycle, descriptor, first_valid):
        self.uplink = uplink
        self.first_cycle = cycle
        self.first_valid = first_valid
        self.descriptor = descriptor
        self.data = bytearray()
        self.error = 0
        self.last_cycle = None


class Case:
    def __init__(self, name, cycles, seed=0):
        self.name = name
        self.cycles = cycles
        self.random = random.Random(seed)
        self.model = rm.ShortcutEngine()
        self.sources = [MacSource(port) for port in range(rm.PORTS)]
        self.host = Host()
        self.commands = Commands(self.host)
        self.sar_ready = lambda cycle, uplink: 1
        self.reset_low = set(range(RESET_CYCLES))
        self.next_frame_id = 1
        self.noise = None
        self.outputs = [[] for _ in range(rm.UPLINKS)]
        self.open_outputs = [None] * rm.UPLINKS
        self.events = {}
        self.first_valid = [None] * rm.UPLINKS
        self.sar_eop_cycles = []
        self.mac_eop_cycles = []
        self.lines_in = []
        self.lines_out = []
        self.cycle = 0
        self.next_hops = {}
        self.expectations = []

    # Queue a frame on a MAC port
    # Every IPv4 destination keeps one unicast DMAC from one port in a case, its next hop, as the order
    # guarantee assumes.
    def frame(self, port, dmac, length=64, destination=None, error=0, not_before=0, gap=0):
        unicast = destination is not None and not group_address(dmac)
        if unicast and self.next_hops.setdefault((port, destination), dmac) != dmac:
            raise ValueError("%s: IPv4 destination %08x has DMAC %012x and %012x from port %d" % (
                self.name, destination, self.next_hops[(port, destination)], dmac, port))
        frame_id = self.next_frame_id
        self.next_frame_id += 1
        smac = 0x020000000000 | (port << 8) | 1
        if destination is None and length < ID_LENGTH:
            data = runt_frame(frame_id, dmac, smac, length)
        elif destination is None:
            data = ethernet_frame(frame_id, dmac, smac, length)
        else:
            data = ipv4_frame(frame_id, dmac, smac, destination, length)
        sent = SentFrame(frame_id, port, data, error, (dmac, destination))
        self.sources[port].add(frame_words(data, error, self.noise), sent, not_before, gap)
        return sent

    def frame_words_only(self, port, dmac, length):
        frame_id = self.next_frame_id
        self.next_frame_id += 1
        smac = 0x020000000000 | (port << 8) | 1
        data = ethernet_frame(frame_id, dmac, smac, length)
        words = frame_words(data)
        words = FrameWords(words)
        words.sent = SentFrame(frame_id, port, data, 1, (dmac, None))
        return words

    def at(self, cycle, action):
        self.events.setdefault(cycle, []).append(action)

    def run(self):
        model = self.model
        for cycle in range(self.cycles):
            self.cycle = cycle
            for action in self.events.get(cycle, []):
                action(cycle)
            inputs = rm.Inputs()
            inputs.rst_core_n = 0 if cycle in self.reset_low else 1
            if not inputs.rst_core_n:
                for source in self.sources:
                    source.abandon(cycle >= RESET_CYCLES)
                self.host.abandon()
                self.open_outputs = [None] * rm.UPLINKS
                self.first_valid = [None] * rm.UPLINKS
            else:
                for source in self.sources:
                    source.drive(cycle, inputs)
                self.host.drive(cycle, inputs)
            for uplink in range(rm.UPLINKS):
                inputs.sar_ready[uplink] = self.sar_ready(cycle, uplink)
            model.apply_reset(inputs)
            outputs = model.outputs()
            self.lines_in.append(inputs.pack())
            self.lines_out.append(outputs.pack())
            if inputs.rst_core_n:
                for source in self.sources:
                    source.observe(cycle, inputs, outputs)
                self.host.observe(cycle, inputs, outputs)
            self.collect_outputs(cycle, inputs, outputs)
            model.clock(inputs)

    def collect_outputs(self, cycle, inputs, outputs):
        for port in range(rm.PORTS):
            if inputs.mac_valid[port] and outputs.mac_ready[port] and inputs.mac_eop[port]:
                self.mac_eop_cycles.append(cycle)
        for uplink in range(rm.UPLINKS):
            if outputs.sar_valid[uplink] and outputs.sar_sop[uplink] and self.first_valid[uplink] is None:
                self.first_valid[uplink] = cycle
            if not outputs.sar_valid[uplink] or not inputs.sar_ready[uplink]:
                continue
            if outputs.sar_sop[uplink]:
                self.open_outputs[uplink] = OutputFrame(uplink, cycle, outputs.sar_descriptor[uplink],
                                                        self.first_valid[uplink])
                self.first_valid[uplink] = None
            frame = self.open_outputs[uplink]
            chunk = outputs.sar_data[uplink].to_bytes(8, "big")
            if outputs.sar_eop[uplink]:
                chunk = chunk[:8 - outputs.sar_empty[uplink]]
                frame.error = outputs.sar_error[uplink]
                frame.last_cycle = cycle
                self.sar_eop_cycles.append(cycle)
                self.outputs[uplink].append(frame)
                self.open_outputs[uplink] = None
            frame.data += chunk

    def write(self, folder):
        with open(os.path.join(folder, self.name + ".in.hex"), "w") as handle:
            for value in self.lines_in:
                handle.write("%0*x\n" % (rm.INPUT_DIGITS, value))
        with open(os.path.join(folder, self.name + ".out.hex"), "w") as handle:
            for value in self.lines_out:
                handle.write("%0*x\n" % (rm.OUTPUT_DIGITS, value))

    # Match output frames to sent frames and check the order per MAC port and destination
    # The destination of an IPv4 frame with a unicast DMAC is its IPv4 destination, and of any other frame
    # its DMAC.
    def check(self):
        sent = {}
        for source in self.sources:
            for frame in source.sent:
                sent[frame.frame_id] = frame
        seen = {}
        short = []
        for uplink in range(rm.UPLINKS):
            for out in self.outputs[uplink]:
                llc = (out.descriptor >> 2) & 1
                offset = FRAME_ID_OFFSET - 6 if llc else FRAME_ID_OFFSET + 2
                if len(out.data) < offset + 4:
                    short.append(out)
                    continue
                frame_id = int.from_bytes(out.data[offset:offset + 4], "big")
                frame = sent.get(frame_id)
                if frame is None and out.error:
                    continue
                assert frame is not None, "%s: unknown frame on uplink %d at %d" % (self.name, uplink, out.first_cycle)
                assert frame_id not in seen, "%s: frame %d sent twice" % (self.name, frame_id)
                assert carries(out.data, frame.data, llc), "%s: frame %d payload" % (self.name, frame_id)
                assert out.error == frame.error, "%s: frame %d error" % (self.name, frame_id)
                seen[frame_id] = out

        # Give each output too short for the identifier the earliest runt that it rebuilds
        runts = sorted((frame for frame in sent.values() if len(frame.data) < ID_LENGTH), key=lambda f: f.first_cycle)
        for out in sorted(short, key=lambda o: o.first_cycle):
            llc = (out.descriptor >> 2) & 1
            found = [frame for frame in runts if frame.frame_id not in seen and frame.error == out.error and
                     carries(out.data, frame.data, llc)]
            if not found and out.error:
                continue
            assert found, "%s: unknown runt on uplink %d at %d" % (self.name, out.uplink, out.first_cycle)
            seen[found[0].frame_id] = out
        self.order_misses = []
        last = {}
        for frame_id in sorted(seen, key=lambda f: seen[f].first_cycle):
            frame = sent[frame_id]
            dmac, destination = frame.key
            if destination is None or group_address(dmac):
                order_key = (frame.port, "mac", dmac)
            else:
                order_key = (frame.port, "ipv4", destination)
            if last.get(order_key, 0) > frame_id:
                self.order_misses.append((last[order_key], frame_id))
            else:
                last[order_key] = frame_id
        self.delivered = seen
        self.sent = sent
        return seen

    def counts(self):
        return sum(len(frames) for frames in self.outputs)


# ---------------------------------------------------------------- watches on the model

class Release:
    def __init__(self, cycle, entry, key, uplink, joined, deferred, parked, incomplete, by_response, rearm):
        self.cycle = cycle
        self.entry = entry
        self.key = key
        self.uplink = uplink
        self.joined = joined
        self.deferred = deferred
        self.parked = parked
        self.incomplete = incomplete
        self.by_response = by_response
        self.rearm = rearm


# Record every release of the model's flush table, with what met it in its cycle: a frame held into the
# released queue, a frame that also filled the entry's pending VC, an install parked behind the entry, or
# a held frame still being written
class ReleaseWatch:
    def __init__(self, case):
        self.case = case
        self.releases = []
        self.ordering = case.model.ordering
        self.release_one = self.ordering.release_one
        self.ordering.release_one = self.observe

    def observe(self, cycle, s):
        ordering = self.ordering
        leaving = [index for index, entry in enumerate(ordering.entries) if entry.state == rm.LEAVING]
        if leaving:
            index = leaving[0]
            entry = ordering.entries[index]
            taken = s.descriptor_take
            frames = self.case.model.hold.frames
            self.releases.append(Release(self.case.cycle, index, entry.key, entry.vc.uplink,
                                         taken is not None and taken[0] in entry.descriptors,
                                         index == ordering.filled,
                                         s.token_parked and s.parked_key == (entry.key_kind, entry.key),
                                         any(frames[descriptor] is None or not frames[descriptor].complete(cycle)
                                             for descriptor in entry.descriptors),
                                         not entry.by_timeout, entry.rearm))
        self.release_one(cycle, s)

    def count(self, keys, kind, uplink=None):
        return sum(1 for release in self.releases if release.key in keys and getattr(release, kind) and
                   (uplink is None or release.uplink == uplink))


# Count the cycles in which the model's table write token waits because the lookup queue is full
class TokenWatch:
    def __init__(self, case):
        self.waits = 0
        self.lookup = case.model.lookup
        self.token_waiting = case.model.control.token_waiting
        case.model.control.token_waiting = self.observe

    def observe(self):
        token = self.token_waiting()
        if token is not None and len(self.lookup.queue) >= 2 and not self.lookup.read_now():
            self.waits += 1
        return token


# Count the cycles in which the model's decision stage has an item and waits for a full order FIFO
class DecisionStallWatch:
    def __init__(self, case):
        self.cycles = 0
        self.ordering = case.model.ordering
        self.step = self.ordering.step
        self.ordering.step = self.observe

    def observe(self, cycle, s, lookup):
        if lookup.stage_b is not None and lookup.phase == 1 and s.almost_full:
            self.cycles += 1
        self.step(cycle, s, lookup)


# ---------------------------------------------------------------- configuration

BUS_VC_BASE = 0
LEARP_VC_BASE = 8
SHORTCUT_VC_BASE = 16
LEC_BASE = 0x1100


def configure(case, bus_uplinks=(0, 1, 2, 3), not_before=0):
    commands = case.commands
    for port in range(rm.PORTS):
        index = BUS_VC_BASE + port
        commands.write_vc(index, 0, 32 + port, 0, bus_uplinks[port], LEC_BASE + port,
                          not_before=not_before if port == 0 else 0)
        commands.write_reg(rm.REG_BUS_VC + 4 * port, index)
    for uplink in range(rm.UPLINKS):
        commands.write_vc(LEARP_VC_BASE + uplink, 1, 100 + uplink, 0, uplink, LEC_BASE + 0x10 + uplink)
        commands.write_vc(SHORTCUT_VC_BASE + uplink, 2, 200 + uplink, 1, uplink, 0)


def station(number):
    return 0x00A0C9000000 | number


def destination_address(number):
    return 0xC0A80000 | number


# ---------------------------------------------------------------- figures

WARMUP_CYCLES = 100


# Count frames leaving from the first eop plus a warm-up to the last frame in, as the testbench does
def report_workload(case):
    start = case.sar_eop_cycles[0] + WARMUP_CYCLES
    end = case.mac_eop_cycles[-1]
    frames = sum(1 for cycle in case.sar_eop_cycles if start <= cycle < end)
    print("Steady state from cycle %d to %d: %d frames out" % (start, end, frames))
    print("FIGURE frames_per_kcycle %d" % (frames * 1000 // (end - start)))


def report_latency(case):
    worst = max(out.first_valid - case.sent[frame_id].first_cycle for frame_id, out in case.delivered.items())
    print("FIGURE latency_cycles %d" % worst)


# ---------------------------------------------------------------- ready patterns

def pattern(table):
    return lambda cycle, uplink: table[uplink](cycle)


def random_ready(seed, high_percent):
    generator = random.Random(seed)
    values = {}

    def ready(cycle):
        if cycle not in values:
            values[cycle] = 1 if generator.randrange(100) < high_percent else 0
        return values[cycle]
    return ready


def window_low(start, end):
    return lambda cycle: 0 if start <= cycle < end else 1


# ---------------------------------------------------------------- cases

TRAFFIC_START = 800


def case_smoke():
    case = Case("smoke", 2500, seed=11)
    configure(case)
    commands = case.commands
    commands.install_learp(station(1), LEARP_VC_BASE + 1)
    commands.install_shortcut(destination_address(7), SHORTCUT_VC_BASE + 2)
    case.host.respond = lambda cycle, entry, generation, words: 20
    start = 900
    case.frame(0, 0xFFFFFFFFFFFF, 64, not_before=start)
    case.frame(1, station(2), 64, not_before=start)
    case.frame(2, station(1), 64, not_before=start + 40)
    case.frame(2, station(1), 64, not_before=start + 40)
    case.frame(3, station(9), 100, destination=destination_address(7), not_before=start + 80)
    case.frame(3, station(9), 100, destination=destination_address(7), not_before=start + 80)
    case.frame(0, station(1), 200, not_before=start + 300)
    case.frame(1, station(9), 64, destination=destination_address(7), not_before=start + 300)
    commands.read_reg(rm.REG_ID, not_before=start + 600)
    commands.read_reg(rm.REG_FRAMES_IN, not_before=start + 600)
    commands.read_reg(rm.REG_FRAMES_OUT + 4, not_before=start + 600)
    commands.read_reg(rm.REG_FLUSH_REQUESTS, not_before=start + 600)
    return case


def workload_destinations():
    addresses = []
    for uplink in range(rm.UPLINKS):
        for number in range(2):
            addresses.append((destination_address(0x200 + 16 * uplink + number), SHORTCUT_VC_BASE + uplink,
                              station(0x300 + uplink)))
    return addresses


def case_workload():
    case = Case("workload", 5000, seed=21)
    configure(case)
    commands = case.commands
    addresses = workload_destinations()
    for address, vc_index, next_hop in addresses:
        commands.install_shortcut(address, vc_index)
    case.host.respond = lambda cycle, entry, generation, words: 4

    # Switch every shortcut once, then run four ports of back-to-back frames over them
    for number, (address, vc_index, next_hop) in enumerate(addresses):
        case.frame(number % rm.PORTS, next_hop, 64, destination=address, not_before=950)
    for port in range(rm.PORTS):
        for number in range(540):
            address, vc_index, next_hop = addresses[(number + 2 * port) % len(addresses)]
            case.frame(port, next_hop, 64, destination=address, not_before=1100)
    case.report = report_workload
    return case


def case_latency():
    case = Case("latency", 3800, seed=31)
    configure(case)
    commands = case.commands

    # Give ports 1 and 3 an LLC/SNAP BUS so that both rebuilds are timed
    commands.write_vc(BUS_VC_BASE + 1, 0, 33, 1, 1, LEC_BASE + 1)
    commands.write_vc(BUS_VC_BASE + 3, 0, 35, 3, 3, LEC_BASE + 3)

    # Single frames far apart on every port, unknown unicast and broadcast, starting on odd and even cycles
    # IPv4 frames go to 192.168.0.65 through one next hop, or to the subnet's broadcast address.
    line = 1000
    for number in range(32):
        port = number % rm.PORTS
        dmac = 0xFFFFFFFFFFFF if (number // rm.PORTS) % 3 == 2 else station(0x40 + number)
        address = None
        if number % 3 == 1:
            address = destination_address(0xFF) if dmac == 0xFFFFFFFFFFFF else destination_address(0x41)
            dmac = 0xFFFFFFFFFFFF if dmac == 0xFFFFFFFFFFFF else station(0x41)
        length = (64, 60, 128, 200, 1000)[number % 5]
        case.frame(port, dmac, length, destination=address, not_before=line + (number % 2))
        line += 60

    # Runts one at a time, so that the processors take them in turn and each gets every short form
    # Ports 1 and 3 rebuild them for LLC/SNAP and ports 0 and 2 for LAN emulation.
    llc_lengths = (9, 10, 11, 12, 13, 14, 15, 16, 1, 5, 7, 8, 17, 22, 23, 24)
    lane_lengths = (1, 4, 6, 7, 8, 9, 13, 15, 16, 20, 31, 32)
    for number, length in enumerate(llc_lengths):
        case.frame(1 + 2 * (number % 2), station(0x80 + number), length, not_before=line)
        line += 30
    for number, length in enumerate(lane_lengths):
        case.frame(2 * (number % 2), station(0xA0 + number), length, not_before=line)
        line += 30
    case.report = report_latency
    return case


def first_tick_after(case, line):
    # Find the first timeout tick that counts for a request whose last word left at this line
    prescaler = case.model.ordering.prescaler
    tick = line + (rm.TIMEOUT_UNIT_CYCLES - 1 - prescaler)
    return tick if tick > line else tick + rm.TIMEOUT_UNIT_CYCLES


def request_key(key):
    # Give the key words of a flush request for a MAC address or an IPv4 destination
    if key > 0xFFFFFFFF:
        return key >> 16, (key & 0xFFFF) << 16
    return key, 0


# Answer flush requests after a delay, or keep them for a later answer
class Responder:
    def __init__(self, host, delay):
        self.host = host
        self.delay = delay
        self.rules = {}
        self.kept = {}

    def rule(self, key, delay):
        self.rules[request_key(key)] = delay

    def __call__(self, cycle, entry, generation, words):
        key = (words[2], words[3])
        delay = self.rules.get(key, self.delay)
        if callable(delay):
            delay = delay(cycle, entry, generation)
        if delay is None:
            self.kept.setdefault(key, []).append((entry, generation))
        return delay

    # Answer the oldest kept request of a key
    def answer(self, cycle, key):
        entry, generation = self.kept[request_key(key)].pop(0)
        self.host.respond_at(cycle, entry, generation)
        return entry, generation


def case_flush():
    case = Case("flush", 7500, seed=41)
    configure(case)
    commands = case.commands
    host = case.host
    responder = Responder(host, 30)
    host.respond = responder

    # Switch K1 from the BUS to its new LE-ARP entry and answer the request
    k1 = station(0x51)
    for number in range(10):
        case.frame(0, k1, 64, not_before=900 + 40 * number)
    commands.install_learp(k1, LEARP_VC_BASE + 2, not_before=1000)

    # A switch followed at once by frames of the same key, back to back on one port and across ports
    k2 = station(0x52)
    commands.install_learp(k2, LEARP_VC_BASE + 3, not_before=1100)
    for number in range(4):
        case.frame(1, k2, 64, not_before=1250)
    case.frame(2, k2, 64, not_before=1252)

    # Stall the old uplink while K4 switches, so that its request waits for the old frames (R3)
    k4 = station(0x54)
    for number in range(10):
        case.frame(0, k4, 128, not_before=1300)
    commands.install_learp(k4, LEARP_VC_BASE + 1, not_before=1345)
    case.frame(3, k4, 64, not_before=1450)
    case.frame(3, k4, 64, not_before=1450)
    case.expectations.append(("requests for K4, all sent after its old uplink's stall (R3)",
                              lambda: requests_after(host, k4, 1560)))

    # A shortcut switch for an IPv4 destination whose earlier frames went by LE-ARP
    d5 = destination_address(0x55)
    k5 = station(0x56)
    commands.install_learp(k5, LEARP_VC_BASE + 0, not_before=1700)
    for number in range(3):
        case.frame(2, k5, 64, destination=d5, not_before=1800 + 30 * number)
    commands.install_shortcut(d5, SHORTCUT_VC_BASE + 3, not_before=1900)
    for number in range(3):
        case.frame(2, k5, 64, destination=d5, not_before=2000 + 8 * number)

    # While the DMAC of a settled shortcut switches, a frame on the shortcut stays on it. Install the
    # shortcut again, so that its next frame switches under the IPv4 key and does not join the MAC key.
    d7 = destination_address(0x57)
    m7 = station(0x57)
    commands.install_learp(m7, LEARP_VC_BASE + 0, not_before=2050)
    commands.install_shortcut(d7, SHORTCUT_VC_BASE + 1, not_before=2050)
    case.frame(3, m7, 64, destination=d7, not_before=2100)
    case.frame(3, m7, 64, destination=d7, not_before=2200)
    commands.install_learp(m7, LEARP_VC_BASE + 2, not_before=2250)
    case.frame(3, m7, 64, not_before=2300)
    case.frame(3, m7, 64, destination=d7, not_before=2310)
    commands.install_shortcut(d7, SHORTCUT_VC_BASE + 1, not_before=2330)
    case.frame(3, m7, 64, destination=d7, not_before=2380)
    case.frame(3, m7, 64, not_before=2390)
    responder.rule(m7, lambda cycle, entry, generation: 150 if generation > 1 else 30)
    commands.write_reg(rm.REG_ORDER_CONFIG, 1, not_before=2450)

    # Hold KA's request back on a stalled old uplink across a tick. Its timeout counts from the request,
    # so the held frame leaves one tick later.
    ka = station(0x68)
    case.frame(3, ka, 64, not_before=2890)
    case.frame(3, ka, 64, not_before=2890)
    commands.install_learp(ka, LEARP_VC_BASE + 1, not_before=2920)
    case.frame(3, ka, 64, not_before=2990)
    responder.rule(ka, None)

    # Race responses against the timeout tick, three cycles before it, in it and three cycles after it
    # Each response takes three cycles of the control input, since ctrl_in_ready falls after a packet.
    racers = [station(0x60 + number) for number in range(3)]
    for number, mac in enumerate(racers):
        commands.install_learp(mac, LEARP_VC_BASE + number, not_before=3150)
        case.frame(number, mac, 64, not_before=3300 + 20 * number)

        def race(cycle, entry, generation, offset=3 * number - 3):
            # The response's last word is taken two cycles before the controller sees it
            host.respond_at(first_tick_after(case, cycle) - 3 + offset, entry, generation)
        responder.rule(mac, race)

    # Switch KA again while its old frame waits on a stalled uplink, so that its timed-out entry is taken
    # with the next generation. The late answer to the first request is then stale and releases nothing (R7).
    case.frame(3, ka, 64, not_before=4130)
    commands.install_learp(ka, LEARP_VC_BASE + 2, not_before=4150)
    case.frame(3, ka, 64, not_before=4220)
    case.at(4250, lambda cycle: responder.answer(cycle, ka))
    case.at(4250, lambda cycle: responder.rule(ka, 30))
    case.sar_ready = pattern([window_low(1320, 1560), window_low(4120, 4330), always_high, window_low(2880, 3110)])
    for address in (rm.REG_FLUSH_REQUESTS, rm.REG_FLUSH_TIMEOUTS, rm.REG_STALE_RESPONSES, rm.REG_STATUS):
        commands.read_reg(address, not_before=4480)

    # Restore the reset timeout, so that only responses release the entries below
    commands.write_reg(rm.REG_ORDER_CONFIG, 0x10, not_before=4520)

    # Switch M2 from port 3's BUS on uplink 3 to VC A on uplink 1, and leave the request unanswered. An
    # install of N2 into M2's way and index then re-arms M2's entry, and the next frames to M2 miss the
    # LE-ARP cache but are held under the entry and leave on VC A after the release (S2).
    m2 = station(0x72)
    n2 = station(0x162)
    responder.rule(m2, None)
    case.frame(3, m2, 64, not_before=4560)
    commands.install_learp(m2, LEARP_VC_BASE + 1, not_before=4600)
    case.frame(3, m2, 64, not_before=4700)
    commands.install_learp(n2, LEARP_VC_BASE + 0, not_before=4780)
    case.frame(3, m2, 64, not_before=4880)
    case.frame(3, m2, 64, not_before=4880)
    case.at(4960, lambda cycle: responder.answer(cycle, m2))
    case.at(4960, lambda cycle: responder.rule(m2, 30))
    case.frame(3, m2, 64, not_before=5100)

    # Hold F1 to X under its router's MAC R, whose LE-ARP entry is new, then install a shortcut for X. F2
    # finds the new shortcut with no IPv4 entry and joins R's queue behind F1, and F3 after R's release
    # switches under X (S5).
    r5 = station(0x74)
    x5 = destination_address(0x74)
    responder.rule(r5, None)
    commands.install_learp(r5, LEARP_VC_BASE + 2, not_before=5150)
    case.frame(0, r5, 64, destination=x5, not_before=5250)
    commands.install_shortcut(x5, SHORTCUT_VC_BASE + 3, not_before=5300)
    case.frame(0, r5, 64, destination=x5, not_before=5400)
    case.at(5480, lambda cycle: responder.answer(cycle, r5))
    case.at(5480, lambda cycle: responder.rule(r5, 30))
    case.frame(0, r5, 64, destination=x5, not_before=5580)
    line = release_races(case, responder, 5700)
    line = entry_number_races(case, responder, line + 200)
    line = high_entry_races(case, responder, line + 200)
    line = replaced_install(case, responder, line + 200)
    line = switch_behind_full_table(case, responder, line + 200)
    case.cycles = max(case.cycles, line + 300)
    return case


# Race frames and installs against the release of their key's entry, at offsets around the release cycle
# The three kinds run one after the other, so that the stalls of one never move the releases of another.
def release_races(case, responder, start):
    commands = case.commands
    watch = ReleaseWatch(case)
    spacing = 40

    # A switch's entry released as a frame of its key is held: the frame joins the queue and leaves with it
    offsets = range(-10, -4)
    joined = [station(0x180 + number) for number in range(len(offsets))]
    for number, mac in enumerate(joined):
        responder.rule(mac, None)
        commands.install_learp(mac, LEARP_VC_BASE + number % rm.UPLINKS, not_before=start)
        case.frame(number % rm.PORTS, mac, 64, not_before=start + 120 + 10 * number)
    line = start + 250
    for number, offset in enumerate(offsets):
        case.at(line, lambda cycle, mac=joined[number]: responder.answer(cycle, mac))
        case.frame(number % rm.PORTS, joined[number], 64, not_before=line + offset)
        line += spacing

    # A fallback entry, its VC pending, released as its first frame is held: the frame fills the VC and the
    # release goes out one cycle later on that frame's uplink, the BUS of port 2 or 1
    trials = [(2, offset) for offset in range(-10, -4)] + [(1, offset) for offset in range(-8, -5)]
    pending = [station(0x1A0 + number) for number in range(len(trials))]
    for mac in pending:
        responder.rule(mac, None)
        commands.install_learp(mac, LEARP_VC_BASE + 3, not_before=line)
        commands.invalidate_learp(mac, not_before=line)
    line += 32 * len(pending) + 50
    for (port, offset), mac in zip(trials, pending):
        case.at(line, lambda cycle, mac=mac: responder.answer(cycle, mac))
        case.frame(port, mac, 64, not_before=line + offset)
        line += spacing

    # An install for a key whose entry is released in the cycle that the install reaches the decision
    offsets = range(-8, -2)
    parked = [station(0x1C0 + number) for number in range(len(offsets))]
    for number, mac in enumerate(parked):
        responder.rule(mac, None)
        commands.install_learp(mac, LEARP_VC_BASE + 1, not_before=line)
        case.frame(number % rm.PORTS, mac, 64, not_before=line + 120 + 10 * number)
    line += 250
    for number, offset in enumerate(offsets):
        case.at(line, lambda cycle, mac=parked[number]: responder.answer(cycle, mac))
        commands.install_learp(parked[number], LEARP_VC_BASE + 2, not_before=line + offset)
        line += spacing

    case.expectations.append(("releases joined by a frame held in their cycle",
                              lambda: watch.count(joined, "joined")))
    case.expectations.append(("releases deferred to uplink 2 by a frame that filled the pending VC",
                              lambda: watch.count(pending, "deferred", uplink=2)))
    case.expectations.append(("releases deferred to uplink 1", lambda: watch.count(pending, "deferred", uplink=1)))
    case.expectations.append(("installs parked in the cycle of their entry's release",
                              lambda: watch.count(parked, "parked")))
    return line


# Record the model's releases of an entry with an install parked behind it, and whether the entry below
# it was still in use then
class ParkWatch:
    def __init__(self, case):
        self.replays = []
        self.ordering = case.model.ordering
        self.release_one = self.ordering.release_one
        self.ordering.release_one = self.observe

    def observe(self, cycle, s):
        entries = self.ordering.entries
        leaving = [index for index, entry in enumerate(entries) if entry.state == rm.LEAVING]
        if leaving and s.parked_token is not None:
            index = leaving[0]
            if rm.parked_key(s.parked_token) == (entries[index].key_kind, entries[index].key):
                self.replays.append((index, index > 0 and entries[index - 1].state != rm.FREE))
        self.release_one(cycle, s)

    def count(self, entries):
        return sum(1 for index, lower_in_use in self.replays if index in entries and lower_in_use)


# Count frames whose DMAC equals the key of an IPv4-key entry, which they must not join
class CrossKindWatch:
    def __init__(self, case):
        self.frames = []
        self.ordering = case.model.ordering
        self.match = self.ordering.match
        self.ordering.match = self.observe

    def observe(self, request, result):
        found = self.match(request, result)
        for index, entry in enumerate(self.ordering.entries):
            if entry.state != rm.FREE and entry.key_kind == rm.KEY_IPV4 and entry.key == request.dmac:
                self.frames.append((index, found[0]))
        return found

    def count(self, entry):
        return sum(1 for index, found in self.frames if index == entry and found != index)


# Fill entries 0 to 3, 6 and 7 with MAC keys and entries 4 and 5 with IPv4 keys, and keep their
# requests. A frame whose DMAC is 00:00 and then entry 5's IPv4 destination is forwarded on the BUS and
# does not join that entry. Installs then park behind the odd entries 1, 3, 5 and 7, and each is
# replayed by its own entry's release while the entry below, of the same key kind, is still in use.
# Entries 4 and 5 wait for the MAC-keyed entries below them and entries 6 and 7 for entries 4 and 5, so
# entries 0 and 2 are released before the install behind entry 5 parks, and entry 4 before the one
# behind entry 7.
def entry_number_races(case, responder, start):
    commands = case.commands
    watch = ParkWatch(case)
    kinds = CrossKindWatch(case)
    macs = [station(0x1E0 + number) for number in range(6)]
    destinations = [destination_address(0x1E5 + number) for number in range(2)]
    router = station(0x1EF)
    for number, mac in enumerate(macs):
        responder.rule(mac, None)
        commands.install_learp(mac, LEARP_VC_BASE + number % rm.UPLINKS, not_before=start)
    for number, address in enumerate(destinations):
        responder.rule(address, None)
        commands.install_shortcut(address, SHORTCUT_VC_BASE + number, not_before=start)

    # Switch the keys one at a time from one port, so that they take the entries in order
    line = start + 400
    for mac in macs[:4]:
        case.frame(0, mac, 64, not_before=line)
        line += 30
    for address in destinations:
        case.frame(0, router, 64, destination=address, not_before=line)
        line += 30
    for mac in macs[4:]:
        case.frame(0, mac, 64, not_before=line)
        line += 30
    case.frame(1, destinations[1], 64, not_before=line + 20)
    case.frame(2, destinations[1], 64, not_before=line + 60)
    line += 120

    # Park an install behind each odd entry and release that entry alone, releasing the entries that the
    # next one waits for in between
    def park(key, shortcut):
        nonlocal line
        if shortcut:
            commands.install_shortcut(key, SHORTCUT_VC_BASE + 3, not_before=line)
        else:
            commands.install_learp(key, LEARP_VC_BASE + 3, not_before=line)
        case.at(line + 100, lambda cycle: responder.answer(cycle, key))
        line += 160

    def release(key):
        nonlocal line
        case.at(line, lambda cycle: responder.answer(cycle, key))
        line += 40

    park(macs[1], False)
    park(macs[3], False)
    release(macs[0])
    release(macs[2])
    line += 160
    park(destinations[1], True)
    release(destinations[0])
    line += 160
    park(macs[5], False)
    release(macs[4])
    for key in macs + destinations:
        case.at(line, lambda cycle, key=key: responder.rule(key, 30))

    case.expectations.append(("frames with an IPv4-key entry's key as DMAC, not held under entry 5",
                              lambda: kinds.count(5)))
    for entry in (1, 3, 5, 7):
        case.expectations.append(("installs replayed by entry %d's release while entry %d is in use" % (entry, entry - 1),
                                  lambda entry=entry: watch.count((entry,))))
    return line


# Count the cycles in which the model's decision stage holds a table write token that waits for a free entry
class TokenStallWatch:
    def __init__(self, case):
        self.cycles = 0
        self.ordering = case.model.ordering
        self.decide_token = self.ordering.decide_token

        def observe(cycle, item, s, lookup):
            done = self.decide_token(cycle, item, s, lookup)
            self.cycles += not done
            return done
        self.ordering.decide_token = observe


# Fill all 24 entries with MAC keys in way 1, which the case leaves empty, and keep their requests. An
# install that evicts a live key with no entry then stalls the decision stage until entry 0 is released.
# Installs then park behind each odd entry from 9 up, and each is replayed by its own entry's release
# while the even entry below is still in use.
def high_entry_races(case, responder, start):
    commands = case.commands
    watch = ParkWatch(case)
    stalls = TokenStallWatch(case)
    taken = set()
    macs = probe_stations(rm.FLUSH_ENTRIES, 0x240, taken)
    for number, mac in enumerate(macs):
        responder.rule(mac, None)
        commands.install_learp(mac, LEARP_VC_BASE + number % rm.UPLINKS, way=1, not_before=start)
    evicted = probe_stations(1, 0x2E0, taken)[0]
    commands.install_learp(evicted, LEARP_VC_BASE + 2, way=1, not_before=start)

    # Switch the keys one at a time from one port, so that they take the entries in order
    line = start + 600
    for mac in macs:
        case.frame(0, mac, 64, not_before=line)
        line += 30
    line += 100

    # Overwrite the live key with no entry while the table is full, and release entry 0 a while later
    newcomer = station(0x2E0 + 0x100)
    index = rm.table_index(mac_bytes(evicted))
    commands.raw([header(rm.OP_INSTALL_LEARP, case.host.next_tag()), (1 << 8) | index, newcomer >> 16,
                  ((newcomer & 0xFFFF) << 16) | ((LEARP_VC_BASE + 1) << 8) | 1], not_before=line)
    case.at(line + 120, lambda cycle: responder.answer(cycle, macs[0]))
    line += 250

    # Park an install behind each odd entry from 9 up and release that entry alone
    parked = range(9, rm.FLUSH_ENTRIES, 2)
    for entry in parked:
        commands.install_learp(macs[entry], LEARP_VC_BASE + 3, way=1, not_before=line)
        case.at(line + 100, lambda cycle, key=macs[entry]: responder.answer(cycle, key))
        line += 160

    # Release the rest
    for entry in range(1, rm.FLUSH_ENTRIES):
        if entry not in parked:
            case.at(line, lambda cycle, key=macs[entry]: responder.answer(cycle, key))
            line += 20
    for mac in macs:
        case.at(line, lambda cycle, key=mac: responder.rule(key, 30))

    case.expectations.append(("cycles an evicting install waited at the decision for a free entry",
                              lambda: stalls.cycles))
    for entry in parked:
        case.expectations.append(("installs replayed by entry %d's release while entry %d is in use" % (entry, entry - 1),
                                  lambda entry=entry: watch.count((entry,))))
    return line


# Count shortcut installs over a settled entry of their own destination whose read follows a read of another
# shortcut index
class ReplacedWatch:
    def __init__(self, case):
        self.installs = 0
        self.last_index = None
        self.lookup = case.model.lookup
        self.compare = self.lookup.compare
        self.lookup.compare = self.observe

    def observe(self, item, s):
        self.compare(item, s)
        if item.token is None:
            if item.request.ipv4 and not item.request.group:
                self.last_index = item.result.shortcut_index
        elif item.token.opcode == rm.OP_INSTALL_SHORTCUT and item.result.replaced:
            if self.last_index is not None and self.last_index != item.result.index:
                self.installs += 1


# Count frames on a replaced shortcut that find a live entry of their DMAC and do not join it
class SkipWatch:
    def __init__(self, case):
        self.frames = 0
        self.ordering = case.model.ordering
        self.match = self.ordering.match

        def observe(request, result):
            found = self.match(request, result)
            if result.path == "shortcut" and result.replaced and self.ordering.entry_of(rm.KEY_MAC, request.dmac) is not None:
                self.frames += found[0] is None
            return found
        self.ordering.match = observe


# Switch a router's MAC and keep its request, then install its settled shortcut again right behind a frame
# to another destination, so that the install's read follows another shortcut index. The next frame on the
# shortcut must switch under its IPv4 key and not join the router's MAC entry.
def replaced_install(case, responder, start):
    commands = case.commands
    installs = ReplacedWatch(case)
    skips = SkipWatch(case)
    router = station(0x2A0)
    target = destination_address(0x2A0)
    other = destination_address(0x2A1)
    assert rm.table_index(target.to_bytes(4, "big")) != rm.table_index(other.to_bytes(4, "big"))
    commands.install_learp(router, LEARP_VC_BASE + 1, not_before=start)
    commands.install_shortcut(target, SHORTCUT_VC_BASE + 2, not_before=start)
    case.frame(0, router, 64, destination=target, not_before=start + 100)
    case.frame(0, router, 64, destination=target, not_before=start + 200)
    responder.rule(router, None)
    commands.install_learp(router, LEARP_VC_BASE + 3, not_before=start + 250)
    case.frame(1, router, 64, not_before=start + 300)
    case.frame(2, station(0x2A1), 64, destination=other, not_before=start + 360)
    commands.install_shortcut(target, SHORTCUT_VC_BASE + 2, not_before=start + 380)
    case.frame(0, router, 64, destination=target, not_before=start + 460)
    case.at(start + 600, lambda cycle: responder.answer(cycle, router))
    case.at(start + 600, lambda cycle: responder.rule(router, 30))
    case.expectations.append(("shortcut installs over themselves read after another shortcut index",
                              lambda: installs.installs))
    case.expectations.append(("frames on a replaced shortcut that skip their router's live MAC entry",
                              lambda: skips.frames))
    return start + 700


# Count a key's flush requests, or give 0 if one of them left before the cycle
# Fill all 24 entries with MAC keys and keep their requests, then send two frames to a newly installed
# station M from two ports. The first waits at the decision stage for a free entry, and the second waits
# for its compare behind it. When one entry is released the first frame switches under M and clears M's
# path-new bit, and the second frame's compare, which follows that decision, reads the clear from the
# write that still waits for its slot and joins the new entry. M takes one flush request.
def switch_behind_full_table(case, responder, start):
    commands = case.commands
    host = case.host
    macs = [station(0x200 + number) for number in range(rm.FLUSH_ENTRIES)]
    router = station(0x220)
    stalls = []
    held = []
    ordering = case.model.ordering
    decide_frame = ordering.decide_frame

    def observe(cycle, item, s, lookup):
        before = [entry.held_count() for entry in ordering.entries]
        decided = decide_frame(cycle, item, s, lookup)
        if item.request.dmac == router:
            if not decided:
                stalls.append(cycle)
            else:
                index = ordering.entry_of(rm.KEY_MAC, router)
                if index is not None and ordering.entries[index].held_count() == before[index] + 1 and before[index] > 0:
                    held.append(cycle)
        return decided
    ordering.decide_frame = observe

    for number, mac in enumerate(macs):
        responder.rule(mac, None)
        commands.install_learp(mac, LEARP_VC_BASE + number % rm.UPLINKS, not_before=start)
    line = start + 300
    for number, mac in enumerate(macs):
        case.frame(number % rm.PORTS, mac, 64, not_before=line)
        line += 12
    line += 100
    commands.install_learp(router, LEARP_VC_BASE + 2, not_before=line)
    case.frame(1, router, 64, not_before=line + 60)
    case.frame(2, router, 64, not_before=line + 62)
    case.at(line + 160, lambda cycle: responder.answer(cycle, macs[0]))
    line += 260
    for mac in macs[1:]:
        case.at(line, lambda cycle, mac=mac: responder.answer(cycle, mac))
        line += 20

    def router_requests():
        return sum(1 for cycle, entry, generation, words in host.requests if (words[2], words[3]) == request_key(router))
    case.expectations.append(("cycles a switch to M waited at the decision for a free entry", lambda: len(stalls)))
    case.expectations.append(("frames to M held under the entry of the switch decided just before them",
                              lambda: len(held)))
    case.expectations.append(("M took one flush request", lambda: int(router_requests() == 1)))
    return line + 200


def requests_after(host, key, cycle):
    cycles = [line for line, entry, generation, words in host.requests if (words[2], words[3]) == request_key(key)]
    return len(cycles) if cycles and min(cycles) >= cycle else 0


def always_high(cycle):
    return 1


def case_overflow():
    case = Case("overflow", 3800, seed=51)
    configure(case)
    commands = case.commands
    host = case.host
    commands.write_reg(rm.REG_ORDER_CONFIG, 0)
    keys = [station(0x70 + number) for number in range(4)]
    for number, mac in enumerate(keys):
        commands.install_learp(mac, LEARP_VC_BASE + number)

    # Hold 20 frames under each of four keys, so that the last 16 find no descriptor
    held = {}

    def respond(cycle, entry, generation, words):
        held[words[2], words[3]] = (entry, generation)
        return None
    host.respond = respond
    for number in range(20):
        for port, mac in enumerate(keys):
            case.frame(port, mac, 64, not_before=1000)

    def release_all(cycle):
        for entry, generation in held.values():
            host.respond_at(cycle, entry, generation)
        held.clear()
    case.at(1500, release_all)

    # Send 64 frames to one key, so that the held count drops the 64th
    big = station(0x7A)
    commands.install_learp(big, LEARP_VC_BASE + 1, not_before=1600)
    for number in range(16):
        for port in range(rm.PORTS):
            case.frame(port, big, 64, not_before=1700)
    case.at(2300, release_all)

    # Park a 1518-byte frame while another queue fills bank 2, and release it while it is written (R8)
    fill = station(0x7B)
    long_key = station(0x7C)
    commands.install_learp(fill, LEARP_VC_BASE + 2, not_before=2400)
    commands.install_learp(long_key, LEARP_VC_BASE + 2, not_before=2400)
    for number in range(14):
        case.frame(number % 2, fill, 64, not_before=2600)
    case.frame(2, long_key, 1518, not_before=2680)

    def respond_long(cycle, entry, generation, words):
        if (words[2], words[3]) == (long_key >> 16, (long_key & 0xFFFF) << 16):
            return 2
        held[words[2], words[3]] = (entry, generation)
        return None
    case.at(2350, lambda cycle: setattr(host, "respond", respond_long))
    case.at(3000, release_all)
    watch = ReleaseWatch(case)
    case.expectations.append(("releases of the 1518-byte frame before it is complete (R8)",
                              lambda: watch.count([long_key], "incomplete")))
    for address in (rm.REG_OVERFLOW_DROPS, rm.REG_FLUSH_REQUESTS) + tuple(rm.REG_HELD_STATUS + 4 * e for e in range(6)):
        commands.read_reg(address, not_before=3300)
    return case


def case_backpressure():
    case = Case("backpressure", 6400, seed=61)
    configure(case)
    commands = case.commands
    host = case.host
    host.respond = lambda cycle, entry, generation, words: 10
    keys = [station(0x80 + number) for number in range(4)]
    for number, mac in enumerate(keys):
        commands.install_learp(mac, LEARP_VC_BASE + number)
    addresses = [destination_address(0x90 + number) for number in range(4)]
    for number, address in enumerate(addresses):
        commands.install_shortcut(address, SHORTCUT_VC_BASE + number)
    generator = case.random
    for port in range(rm.PORTS):
        for number in range(60):
            kind = generator.randrange(4)
            length = generator.choice((64, 64, 100, 256))
            if kind == 0:
                case.frame(port, keys[generator.randrange(4)], length, not_before=1000)
            elif kind == 1:
                case.frame(port, station(0x300), length, destination=addresses[generator.randrange(4)],
                           not_before=1000)
            elif kind == 2:
                case.frame(port, station(0x200 + generator.randrange(8)), length, not_before=1000)
            else:
                case.frame(port, 0xFFFFFFFFFFFF, length, not_before=1000)

    # Drive sar_ready at random, on alternate cycles, with long stalls, and always high
    alternate = lambda cycle: 0 if 2900 <= cycle < 3300 or 5600 <= cycle < 6000 else (cycle & 1 if cycle < 4600 else 1)
    stalls = lambda cycle: 0 if (cycle % 400) >= 300 else 1
    case.sar_ready = pattern([random_ready(62, 60), alternate, stalls, always_high])

    # Hold ctrl_out_ready low while requests and replies wait, and switch a key in the middle
    # The host sends its commands in the order given, so these come before the BUS writes below.
    host.out_ready = lambda cycle: 0 if 1300 <= cycle < 1420 or (cycle % 7) == 3 else 1
    commands.install_learp(keys[0], LEARP_VC_BASE + 3, not_before=1250)
    for number in range(6):
        commands.read_reg(rm.REG_FRAMES_OUT + 4 * (number % 4), wait=False, not_before=1300)

    # Flood uplink 1 with short frames from every port while it stalls, so that every ring fills
    for port in range(rm.PORTS):
        commands.write_reg(rm.REG_BUS_VC + 4 * port, BUS_VC_BASE + 1, not_before=2800)
        for number in range(20):
            case.frame(port, 0xFFFFFFFFFFFF, 40, not_before=2900)
    for address in (rm.REG_FRAMES_IN, rm.REG_FRAMES_OUT, rm.REG_OVERFLOW_DROPS):
        commands.read_reg(address, not_before=3900)

    # Stall uplink 1 behind a runt that fits its output and skid registers, and switch sixteen keys held for
    # the other banks. Their markers fill uplink 1's order FIFO to its limit, so the decisions stall, frames
    # wait in the lookup queue, and a table write's token waits for room there.
    switched = [station(0x2C0 + number) for number in range(16)]
    for number, mac in enumerate(switched):
        commands.install_learp(mac, LEARP_VC_BASE + (0, 2, 3)[number % 3], not_before=5200)
    case.frame(0, 0xFFFFFFFFFFFF, 16, not_before=5610)
    for number, mac in enumerate(switched):
        case.frame(number % rm.PORTS, mac, 64, not_before=5640)
        case.frame(number % rm.PORTS, mac, 64, not_before=5640)
    watch = TokenWatch(case)
    stalls = DecisionStallWatch(case)
    commands.install_learp(station(0x2F0), LEARP_VC_BASE + 2, not_before=5800)
    case.expectations.append(("cycles the decisions stalled behind a full order FIFO", lambda: stalls.cycles))
    case.expectations.append(("cycles a token waited for the full lookup queue", lambda: watch.waits))
    for address in (rm.REG_FRAMES_IN, rm.REG_FRAMES_OUT, rm.REG_OVERFLOW_DROPS, rm.REG_FLUSH_REQUESTS):
        commands.read_reg(address, not_before=6250)
    return case


# Pick stations whose LE-ARP index has bit 2 clear, each at its own index
def probe_stations(count, first, taken):
    found = []
    number = first
    while len(found) < count:
        mac = station(number)
        index = rm.table_index(mac_bytes(mac))
        if not index & 4 and index not in taken:
            taken.add(index)
            found.append(mac)
        number += 1
    return found


# Pick IPv4 destinations, each at its own shortcut index
def probe_destinations(count, first, taken):
    found = []
    number = first
    while len(found) < count:
        address = destination_address(number)
        index = rm.table_index(address.to_bytes(4, "big"))
        if index not in taken:
            taken.add(index)
            found.append(address)
        number += 1
    return found


# Add the late probes of the control case
def control_probes(case, start):
    commands = case.commands
    host = case.host
    for uplink in range(rm.UPLINKS):
        commands.write_vc(LEARP_VC_BASE + uplink, 1, 100 + uplink, 0, uplink, LEC_BASE + 0x10 + uplink,
                          not_before=start)

    # Count a flow request while ctrl_out is stalled between the request's two words
    commands.write_reg(rm.REG_FLOW_CONFIG, 1, not_before=start)
    earlier_ready = host.out_ready
    host.out_ready = lambda cycle: 0 if start + 100 <= cycle < start + 260 else earlier_ready(cycle)
    commands.read_reg(rm.REG_ID, wait=False, not_before=start + 110)
    case.frame(0, station(0x7F0), 64, destination=destination_address(0x7F0), not_before=start + 110)
    commands.read_reg(rm.REG_FLOW_REQUESTS, wait=False, not_before=start + 160)
    commands.read_reg(rm.REG_FLOW_REQUESTS, not_before=start + 170)
    commands.write_reg(rm.REG_FLOW_CONFIG, 0, not_before=start + 300)

    # Send a frame to each fresh install at offsets around the install, so some read the bypassed write
    taken = set()
    cycle = start + 400
    trials = [(way, offset) for way in range(4) for offset in range(-6, 14)]
    for (way, offset), mac in zip(trials, probe_stations(len(trials), 0x710, taken)):
        commands.install_learp(mac, LEARP_VC_BASE + 1, way=way, not_before=cycle)
        case.frame(1, mac, 64, not_before=cycle + offset)
        cycle += 50

    # Do the same for shortcuts in both ways, clear of the destinations that the case installed before, and
    # send a second frame late enough to read the SRAM
    used = set(rm.table_index(destination_address(number).to_bytes(4, "big"))
               for number in (0xB0, 0xC0, 0xD2, 0xF3, 0xF5, 0xF8, 0x7F0))
    trials = [(way, offset) for way in range(2) for offset in range(-6, 14)]
    for (way, offset), address in zip(trials, probe_destinations(len(trials), 0x780, used)):
        commands.install_shortcut(address, SHORTCUT_VC_BASE + 2, way=way, not_before=cycle)
        case.frame(2, station(0x7E0), 64, destination=address, not_before=cycle + offset)
        case.frame(3, station(0x7E0), 64, destination=address, not_before=cycle + 45)
        cycle += 50

    # Keep 20 switches unanswered, so that the later entries hold second frames by their DMAC
    keys = probe_stations(20, 0x7A0, taken)
    kept = {}
    earlier_respond = host.respond

    def respond(cycle, entry, generation, words):
        key = (words[2], words[3])
        if key in [request_key(mac) for mac in keys]:
            kept[key] = (entry, generation)
            return None
        return earlier_respond(cycle, entry, generation, words)
    case.at(start, lambda cycle: setattr(host, "respond", respond))
    for number, mac in enumerate(keys):
        commands.install_learp(mac, LEARP_VC_BASE + number % rm.UPLINKS, way=2, not_before=cycle)
    for number, mac in enumerate(keys):
        case.frame(number % rm.PORTS, mac, 64, not_before=cycle + 450)
    for number, mac in enumerate(keys):
        case.frame(number % rm.PORTS, mac, 64, not_before=cycle + 600)

    # Invalidate the key of entry 10 under its flush, ahead of the commands queued for later, so that the
    # entry is re-armed with the next generation
    ordering = case.model.ordering
    case.at(cycle + 700, lambda line: commands.invalidate_learp(ordering.entries[10].key, way=2, first=True))
    watch = ReleaseWatch(case)
    case.expectations.append(("re-armed releases of entry 10", lambda: sum(1 for release in watch.releases
                                                                           if release.entry == 10 and release.rearm)))

    answered = set()

    def answer_kept(cycle):
        for number, (entry, generation) in enumerate(sorted(set(kept.values()) - answered)):
            host.respond_at(cycle + 3 * number, entry, generation)
            answered.add((entry, generation))
    case.at(cycle + 800, answer_kept)
    commands.read_reg(rm.REG_STATUS, not_before=cycle + 1000)

    # Answer the re-armed entry's new request, so that no entry is left in use
    case.at(cycle + 1500, answer_kept)
    way_one_writes(case, cycle + 1600, used)


# Evict the live shortcut in way 1 of an index, by an invalidate and by an install of another destination,
# while way 0 of that index holds another live destination, and install way 1's destination again over
# itself. Each eviction's fallback request names way 1's destination; the install over itself evicts none.
def way_one_writes(case, start, used):
    commands = case.commands
    number = 0x900
    while rm.table_index(destination_address(number).to_bytes(4, "big")) in used:
        number += 1
    index = rm.table_index(destination_address(number).to_bytes(4, "big"))
    keys = [destination_address(number)]
    while len(keys) < 3:
        number += 1
        if rm.table_index(destination_address(number).to_bytes(4, "big")) == index:
            keys.append(destination_address(number))
    j, k, l = keys
    dmac = station(0x9E0)

    def writes(cycle):
        commands.install_shortcut(j, SHORTCUT_VC_BASE + 0, way=0)
        commands.install_shortcut(k, SHORTCUT_VC_BASE + 1, way=1)
        commands.invalidate_shortcut(k, way=1, not_before=start + 300)
        commands.install_shortcut(k, SHORTCUT_VC_BASE + 1, way=1, not_before=start + 500)
        commands.install_shortcut(l, SHORTCUT_VC_BASE + 2, way=1, not_before=start + 700)
        commands.install_shortcut(l, SHORTCUT_VC_BASE + 3, way=1, not_before=start + 900)
        commands.read_reg(rm.REG_FLUSH_REQUESTS, not_before=start + 1100)
        commands.read_reg(rm.REG_STATUS, not_before=start + 1100)
    case.at(start, writes)
    for offset in (100, 320, 920):
        case.frame(0, dmac, 64, destination=j, not_before=start + offset)
    for offset in (100, 310, 560, 720):
        case.frame(1, dmac, 64, destination=k, not_before=start + offset)
    for offset in (720, 920):
        case.frame(2, dmac, 64, destination=l, not_before=start + offset)
    watch = WayOneWatch(case, index)
    case.expectations.append(("way 1 evictions while way 0 holds another live destination",
                              lambda: watch.evictions))
    case.expectations.append(("way 1 installs over themselves while way 0 holds another live destination",
                              lambda: watch.over_itself))
    case.cycles = max(case.cycles, start + 1400)


# Count the shortcut table writes into way 1 of an index over a live entry while way 0 holds another live
# destination
class WayOneWatch:
    def __init__(self, case, index):
        self.evictions = 0
        self.over_itself = 0
        lookup = case.model.lookup
        compare_token = lookup.compare_token

        def observe(token, s):
            words = token.words
            install = token.opcode == rm.OP_INSTALL_SHORTCUT
            invalidate = token.opcode == rm.OP_INVALIDATE and (words[1] >> 16) & 1
            if (install or invalidate) and words[1] & 0xFF == index and (words[1] >> 8) & 1:
                old = lookup.shortcut[1][index]
                other = lookup.shortcut[0][index]
                if (old is not None and old.resolved and other is not None and other.resolved and
                        other.destination != old.destination):
                    if install and words[2] == old.destination:
                        self.over_itself += 1
                    else:
                        self.evictions += 1
            return compare_token(token, s)
        lookup.compare_token = observe


def case_control():
    case = Case("control", 12500, seed=71)
    commands = case.commands
    host = case.host
    host.respond = lambda cycle, entry, generation, words: 12

    # Every register, written where writable and read back
    for address in range(0, 0x80, 4):
        commands.read_reg(address)
    commands.read_reg(rm.REG_HELD_STATUS)
    commands.read_reg(rm.REG_HELD_STATUS + 4 * 23)
    commands.read_reg(0xFFC)
    commands.read_reg(rm.REG_ID | 3)
    commands.write_reg(rm.REG_ORDER_CONFIG, 0xFFFFFF05)
    commands.write_reg(rm.REG_FLOW_CONFIG, 0xFFFF0003)
    commands.write_reg(rm.REG_ID, 0x12345678)
    commands.write_reg(rm.REG_FRAMES_IN, 7)
    commands.write_reg(0x7FC, 1)
    configure(case)
    for address in (rm.REG_ID, rm.REG_ORDER_CONFIG, rm.REG_FLOW_CONFIG, rm.REG_BUS_VC + 12, rm.REG_FRAMES_IN):
        commands.read_reg(address)

    # Send malformed packets with an unknown opcode, too few or too many words, or a lone header
    tag = host.next_tag()
    commands.raw([header(0x55, tag), 1, 2])
    tag = host.next_tag()
    commands.raw([header(rm.OP_READ_REG, tag), 0, 0])
    tag = host.next_tag()
    commands.raw([header(rm.OP_INSTALL_LEARP, tag), 0])
    tag = host.next_tag()
    commands.raw([header(rm.OP_WRITE_REG, tag)])
    tag = host.next_tag()
    commands.raw([header(rm.OP_WRITE_VC, tag), 1, 2, 3, 4, 5, 6])

    # Send a second and third table write right behind the first
    commands.install_learp(station(0xA1), LEARP_VC_BASE + 1, wait=False)
    commands.install_learp(station(0xA2), LEARP_VC_BASE + 2, wait=False)
    commands.write_vc(40, 5, 6, 0, 2, 0x4444, wait=False)
    commands.read_reg(rm.REG_STATUS)

    # Flow detection with a threshold of 3, and the shortcut that follows it
    flow = destination_address(0xB0)
    for number in range(5):
        case.frame(0, station(0xB1), 64, destination=flow, not_before=1000 + 20 * number)
    commands.install_shortcut(flow, SHORTCUT_VC_BASE + 1, not_before=1150)
    for number in range(3):
        case.frame(0, station(0xB1), 64, destination=flow, not_before=1200 + 20 * number)

    # Install a shortcut while frames to its destination are in the lookup pipeline (R4)
    r4 = destination_address(0xC0)
    for number in range(12):
        case.frame(1, station(0xC1), 64, destination=r4, not_before=1300)
    commands.install_shortcut(r4, SHORTCUT_VC_BASE + 2, not_before=1330)

    # Invalidate a live LE-ARP entry (fallback flush) and a counting shortcut entry
    live = station(0xD1)
    commands.install_learp(live, LEARP_VC_BASE + 0, not_before=1500)
    case.frame(2, live, 64, not_before=1600)
    case.frame(2, live, 64, not_before=1650)
    commands.invalidate_learp(live, not_before=1700)
    case.frame(2, live, 64, not_before=1760)
    counting = destination_address(0xD2)
    case.frame(3, station(0xD3), 64, destination=counting, not_before=1700)
    commands.invalidate_shortcut(counting, not_before=1800)
    commands.invalidate_learp(station(0xD4), way=3, not_before=1800)

    # Park an install for a key under flush, then release it with the flush response (R6)
    r6 = station(0xE1)
    responder = Responder(host, 12)
    case.at(1850, lambda cycle: setattr(host, "respond", responder))
    responder.rule(r6, None)
    commands.install_learp(r6, LEARP_VC_BASE + 1, not_before=1900)
    case.frame(3, r6, 64, not_before=2000)
    commands.install_learp(r6, LEARP_VC_BASE + 2, wait=False, not_before=2100)
    commands.read_reg(rm.REG_STATUS, not_before=2150)
    commands.install_learp(station(0xE2), LEARP_VC_BASE + 2, not_before=2150)
    commands.read_reg(rm.REG_HELD_STATUS, not_before=2150)
    case.at(2250, lambda cycle: responder.answer(cycle, r6))
    case.at(2250, lambda cycle: responder.rule(r6, 12))
    parking = ReleaseWatch(case)
    case.expectations.append(("releases by response of the entry that an install waited for (R6)",
                              lambda: parking.count([r6], "by_response")))
    case.frame(3, r6, 64, not_before=2400)
    commands.read_reg(rm.REG_STATUS, not_before=2600)

    # Invalidate the live LE-ARP entry of M3 while a new shortcut to K3 carries frames with DMAC M3. The
    # shortcut frame switches under K3 instead of joining M3's fallback entry, whose VC is pending, and the
    # next frame to M3 fills that VC from its own lookup, the BUS.
    m3 = station(0xF3)
    k3 = destination_address(0xF3)
    commands.install_learp(m3, LEARP_VC_BASE + 2, not_before=2620)
    case.frame(0, m3, 64, not_before=2650)
    commands.install_shortcut(k3, SHORTCUT_VC_BASE + 3, not_before=2700)
    case.at(2740, lambda cycle: responder.rule(m3, None))
    commands.invalidate_learp(m3, way=0, not_before=2750)
    case.frame(1, m3, 64, destination=k3, not_before=2790)
    case.frame(1, m3, 64, not_before=2800)
    case.at(2900, lambda cycle: responder.answer(cycle, m3))

    # Invalidate the settled shortcut to K5 while all four ports send to it. The frames read right behind
    # the token see the freed entry through the bypass and join the fallback entry on M5's LE-ARP VC.
    m5 = station(0xF5)
    k5 = destination_address(0xF5)
    commands.install_learp(m5, LEARP_VC_BASE + 1, not_before=2950)
    case.frame(2, m5, 64, destination=k5, not_before=2980)
    commands.install_shortcut(k5, SHORTCUT_VC_BASE + 0, not_before=3030)
    case.frame(2, m5, 64, destination=k5, not_before=3060)
    for port in range(rm.PORTS):
        for number in range(5):
            case.frame(port, m5, 64, destination=k5, not_before=3120)
    commands.invalidate_shortcut(k5, not_before=3130)

    # Invalidate the settled shortcut to K8 as a 1518-byte frame to it arrives, and answer the fallback
    # request at once. The release waits until the held frame is complete (R8).
    m8 = station(0xF8)
    k8 = destination_address(0xF8)
    commands.install_shortcut(k8, SHORTCUT_VC_BASE + 2, not_before=3330)
    case.frame(3, m8, 64, destination=k8, not_before=3360)
    case.at(3420, lambda cycle: responder.rule(k8, 2))
    commands.invalidate_shortcut(k8, not_before=3450)
    case.frame(3, m8, 1518, destination=k8, not_before=3456)
    watch = ReleaseWatch(case)
    case.expectations.append(("releases of the fallback entry before its 1518-byte frame is complete (R8)",
                              lambda: watch.count([k8], "incomplete")))

    # Fill all 24 flush entries with switches left unanswered, so that the 25th switch stalls the decision
    # stage until one entry is released
    # Keys that share an index take different ways, from way 1 up, clear of the entries installed before.
    fillers = [station(0x310 + number) for number in range(rm.FLUSH_ENTRIES + 1)]
    ways = {}
    for number, mac in enumerate(fillers):
        index = rm.table_index(mac_bytes(mac))
        ways[index] = ways.get(index, 0) + 1
        commands.install_learp(mac, LEARP_VC_BASE + number % rm.UPLINKS, way=ways[index], not_before=3600)
        case.frame(number % rm.PORTS, mac, 64, not_before=4150)
        responder.rule(mac, None)
    commands.read_reg(rm.REG_HELD_STATUS + 4 * 23, not_before=4230)
    commands.read_reg(rm.REG_STATUS, not_before=4230)
    case.at(4260, lambda cycle: responder.answer(cycle, fillers[0]))

    def answer_rest(cycle):
        for number, mac in enumerate(fillers[1:]):
            responder.answer(cycle + 3 * number, mac)
    case.at(4330, answer_rest)
    for address in range(rm.REG_FRAMES_IN, rm.REG_HELD_STATUS, 4):
        commands.read_reg(address, not_before=4450)
    control_probes(case, 4700)
    return case


def case_reset():
    case = Case("reset", 6400, seed=81)
    configure(case)
    commands = case.commands
    host = case.host
    host.respond = lambda cycle, entry, generation, words: 40
    k = station(0xF1)
    commands.install_learp(k, LEARP_VC_BASE + 2)
    for number in range(10):
        for port in range(rm.PORTS):
            case.frame(port, k if port == 0 else station(0xF2 + port), 100, not_before=850)

    # Reset alone in mid-traffic for the minimum 4 cycles, then an access in the first cycle after the clear
    first = 900
    case.reset_low |= set(range(first, first + 4))

    def after_reset(cycle):
        for port in range(rm.PORTS):
            case.frame(port, station(0x123), 64, not_before=cycle)
        commands.read_reg(rm.REG_STATUS, not_before=cycle)
        commands.read_reg(rm.REG_ID, not_before=cycle)
        configure(case)
        for number in range(4):
            case.frame(number, 0xFFFFFFFFFFFF, 64, not_before=cycle + 900)
            case.frame(number, station(0x126), 64, not_before=cycle + 900)
    case.at(first + 4, after_reset)

    # A second reset with a control packet and frames in flight, held for 10 cycles
    second = 2200
    case.at(second - 30, lambda cycle: [case.frame(port, station(0x124), 256, not_before=cycle)
                                        for port in range(rm.PORTS)])
    case.at(second - 5, lambda cycle: commands.read_reg(rm.REG_FRAMES_IN, wait=False))
    case.reset_low |= set(range(second, second + 10))

    def after_second(cycle):
        commands.read_reg(rm.REG_STATUS, not_before=cycle)
        case.frame(2, station(0x125), 64, not_before=cycle)
    case.at(second + 10, after_second)
    case.at(3250, lambda cycle: [commands.read_reg(address) for address in
                                 (rm.REG_FRAMES_IN, rm.REG_FRAMES_IN + 8, rm.REG_FRAMES_OUT, rm.REG_STATUS)])

    # Reset for the minimum length in mid-traffic, and again during the table clear that follows
    third = 3400
    fourth = third + 4 + 300

    def offer_everywhere(cycle, length=64):
        for port in range(rm.PORTS):
            case.frame(port, station(0x127 + port), length, not_before=cycle)
        commands.read_reg(rm.REG_STATUS, not_before=cycle)
    case.at(third - 20, lambda cycle: offer_everywhere(cycle, 200))
    case.reset_low |= set(range(third, third + 4))
    case.at(third + 4, offer_everywhere)
    case.reset_low |= set(range(fourth, fourth + 4))
    case.at(fourth + 4, offer_everywhere)
    busy_reset(case, fourth + 4 + CLEAR_LINES)
    return case


# Reset for the minimum length while every part of the block is busy: frames held under a flush, an install
# parked behind it, a flush request half sent on a stalled ctrl_out, a frame half sent on a stalled SAR
# uplink and a frame half received. Then reset again in the cycle after the ports open, and show that
# the same key switches and is released from a fresh start.
def busy_reset(case, start):
    commands = case.commands
    host = case.host
    key = station(0x1F1)
    responder = Responder(host, 20)
    responder.rule(key, None)
    switch = start + 300
    reset = switch + 90

    # Hold the key's frames, park a second install and stall both outputs in the middle of their packets
    def busy(cycle):
        host.respond = responder
        configure(case)
        commands.install_learp(key, LEARP_VC_BASE + 2)
        for number in range(4):
            case.frame(0, key, 64, not_before=switch)
        case.frame(1, station(0x1F2), 1000, not_before=switch)
        case.frame(3, station(0x1F3), 1000, not_before=switch + 40)
        commands.install_learp(key, LEARP_VC_BASE + 3, not_before=switch + 20)
    case.at(start, busy)
    host.out_ready = lambda cycle: 0 if switch + 22 <= cycle < reset else 1
    case.sar_ready = lambda cycle, uplink: 0 if uplink == 1 and switch + 30 <= cycle < reset else 1
    watch = ResetWatch(case, reset)
    case.reset_low |= set(range(reset, reset + 4))
    case.at(reset + 4, lambda cycle: [case.frame(0, key, 64, not_before=cycle),
                                      commands.read_reg(rm.REG_STATUS, not_before=cycle)])

    # Reset again one cycle after the ports open, when the first word and packet word have just been taken
    opened = reset + 4 + CLEAR_LINES
    case.reset_low |= set(range(opened + 1, opened + 5))

    def after(cycle):
        responder.rule(key, 20)
        commands.read_reg(rm.REG_STATUS, not_before=cycle)
        configure(case)
        commands.install_learp(key, LEARP_VC_BASE + 2, not_before=cycle)
        for number in range(3):
            case.frame(0, key, 64, not_before=cycle + CLEAR_LINES + 300)
        for address in (rm.REG_FLUSH_REQUESTS, rm.REG_OVERFLOW_DROPS, rm.REG_HELD_STATUS, rm.REG_STATUS,
                        rm.REG_FRAMES_IN, rm.REG_FRAMES_OUT + 8):
            commands.read_reg(address, not_before=cycle + CLEAR_LINES + 500)
    case.at(opened + 5, after)
    for description, name in (("frames held at the busy reset", "held"), ("installs parked", "parked"),
                              ("ctrl_out packets cut", "packet"), ("SAR frames cut", "sar_frame"),
                              ("MAC frames cut", "mac_frame")):
        case.expectations.append((description, lambda name=name: getattr(watch, name)))
    taken = TakenWatch(case, opened)
    case.expectations.append(("MAC words taken in the cycle before the last reset", lambda: taken.words))
    case.expectations.append(("ctrl_in words taken then", lambda: taken.packet_words))


# Count the MAC and ctrl_in words that transfer in one line
class TakenWatch:
    def __init__(self, case, cycle):
        self.case = case
        self.words = self.packet_words = 0
        case.at(cycle, self.before)
        case.at(cycle + 1, self.after)

    def state(self):
        sources = self.case.sources
        return ([(len(source.sent), source.index if source.words is not None else -1) for source in sources],
                self.case.host.index if self.case.host.words is not None else -1)

    def before(self, cycle):
        self.start = self.state()

    def after(self, cycle):
        sources, packet = self.state()
        self.words = sum(1 for first, last in zip(self.start[0], sources) if first != last)
        self.packet_words = int(packet != self.start[1])


# Note what the model holds in the cycle before a reset
class ResetWatch:
    def __init__(self, case, cycle):
        self.case = case
        self.held = self.parked = self.packet = self.sar_frame = self.mac_frame = self.taken = 0
        case.at(cycle - 1, self.before)

    def before(self, cycle):
        model = self.case.model
        self.held = sum(len(entry.descriptors) for entry in model.ordering.entries)
        self.parked = int(model.control.parked_token() is not None)
        self.packet = int(bool(self.case.host.collect))
        self.sar_frame = sum(1 for frame in self.case.open_outputs if frame is not None)
        self.mac_frame = sum(1 for source in self.case.sources if source.words is not None and source.index > 0)



def case_errors():
    case = Case("errors", 4200, seed=91)
    configure(case)
    commands = case.commands
    host = case.host

    # Frames with mac_error, forwarded and held
    case.frame(0, station(0x11), 64, error=1, not_before=900)
    case.frame(1, station(0x12), 100, destination=destination_address(0x13), error=1, not_before=900)
    held = station(0x14)
    commands.install_learp(held, LEARP_VC_BASE + 1)
    host.respond = lambda cycle, entry, generation, words: 30
    case.frame(2, held, 64, not_before=950)
    case.frame(2, held, 64, error=1, not_before=950)

    # Start a frame inside another, which ends the open frame with an empty error word and starts anew
    open_frame = case.frame_words_only(3, station(0x15), 96)
    cut = open_frame.sent
    cut.data = cut.data[:8 * (len(open_frame) - 1)]
    next_frame = case.frame_words_only(3, station(0x16), 64)
    next_frame.sent.error = 0
    case.sources[3].add(open_frame[:-1], cut, 1000)
    case.sources[3].add(next_frame, next_frame.sent, 1000)
    case.frame(3, station(0x17), 64, not_before=1050)

    # Cut a frame on each other port the same way, one after exactly four words
    for port, words in ((0, 4), (1, 2), (2, 6)):
        open_frame = case.frame_words_only(port, station(0x30 + port), 64)
        cut = open_frame.sent
        cut.data = cut.data[:8 * words]
        following = case.frame_words_only(port, station(0x34 + port), 64)
        following.sent.error = 0
        case.sources[port].add(open_frame[:words], cut, 1200)
        case.sources[port].add(following, following.sent, 1200)

    # Words without sop outside a frame, with one eop among them
    stray = frame_words(ethernet_frame(0xFFFE, station(0x18), 0x020000000001, 64))[1:]
    case.sources[0].add(stray, None, 1100)
    case.frame(0, station(0x19), 64, not_before=1120)

    # Answer a timed-out request late and twice, then name free, unknown and wrong-generation entries (R7)
    commands.write_reg(rm.REG_ORDER_CONFIG, 1, not_before=1150)
    late = station(0x1A)
    late_key = (late >> 16, (late & 0xFFFF) << 16)
    seen = {}

    def respond(cycle, entry, generation, words):
        if (words[2], words[3]) == late_key:
            seen["late"] = (entry, generation)
            return None
        return 30
    case.at(1150, lambda cycle: setattr(host, "respond", respond))
    commands.install_learp(late, LEARP_VC_BASE + 3, not_before=1200)
    case.frame(1, late, 64, not_before=1300)
    case.frame(1, late, 64, not_before=1310)

    def late_responses(cycle):
        entry, generation = seen["late"]
        host.respond_at(cycle, entry, generation)
        host.respond_at(cycle + 10, entry, generation)
        host.respond_at(cycle + 20, 20, 1)
        host.respond_at(cycle + 30, 30, 0)
        host.respond_at(cycle + 40, entry, (generation + 1) & 3)
    case.at(2500, late_responses)
    for address in (rm.REG_ERROR_FRAMES, rm.REG_STALE_RESPONSES, rm.REG_FLUSH_TIMEOUTS, rm.REG_FRAMES_IN,
                    rm.REG_FRAMES_IN + 12, rm.REG_OVERFLOW_DROPS):
        commands.read_reg(address, not_before=3200)

    # Reset for the minimum length while an error frame's count is in its event register, and read the
    # counters after the clear
    watch = ErrorResetWatch(case, 3400)
    case.frame(2, station(0x1B), 64, error=1, not_before=3400)
    for address in (rm.REG_ERROR_FRAMES, rm.REG_FRAMES_IN + 8):
        commands.read_reg(address, not_before=3450)
    case.expectations.append(("resets with an error frame's count in flight", lambda: watch.resets))

    # After the clear, cut a one-word frame on every port at once by the next frame's sop. The ports wait
    # in turn for a header processor, so the cutting sop waits behind the first word in the second skid
    # word of each port that is not granted at once, and keeps its mark when it moves to the head. The
    # frames are queued after the reset, which empties the sources.
    def cut_everywhere(line):
        for port in range(rm.PORTS):
            open_frame = case.frame_words_only(port, station(0x38 + port), 64)
            cut = open_frame.sent
            cut.data = cut.data[:8]
            following = case.frame_words_only(port, station(0x3C + port), 64)
            following.sent.error = 0
            case.sources[port].add(open_frame[:1], cut, line)
            case.sources[port].add(following, following.sent, line)
        for address in (rm.REG_ERROR_FRAMES, rm.REG_FRAMES_IN, rm.REG_FRAMES_IN + 4, rm.REG_FRAMES_IN + 8,
                        rm.REG_FRAMES_IN + 12):
            commands.read_reg(address, not_before=line + 100)
    case.at(4000, cut_everywhere)
    skid = SkidAbortWatch(case)
    case.expectations.append(("cut marks moved from the second skid word to the head", lambda: skid.count))
    case.cycles = max(case.cycles, 4400)
    return case


# Count the head pops that move a word with the cut mark from the second skid word to the head
class SkidAbortWatch:
    def __init__(self, case):
        self.count = 0
        for unit in case.model.ingress:
            self.watch(unit)

    def watch(self, unit):
        step = unit.step

        def observe(s, inputs):
            queue = unit.queue
            if s.head_pop[unit.port] and len(queue) == 2 and not queue[0].abort and queue[1].abort:
                self.count += 1
            step(s, inputs)
        unit.step = observe


# Reset for 4 lines from the line in which an error frame's count pulse has passed the event register
class ErrorResetWatch:
    def __init__(self, case, start):
        self.case = case
        self.start = start
        self.resets = 0
        model = case.model
        self.clock = model.clock

        def observe(inputs):
            self.clock(inputs)
            line = case.cycle
            if self.resets == 0 and line >= self.start and any(unit.count_error_frame for unit in model.ingress):
                case.reset_low |= set(range(line + 2, line + 6))
                self.resets += 1
        model.clock = observe


# Count the cycles in which a frame waits to start while a free processor is passed over as busy
# A processor with two requests awaiting decisions, or with an unrequested frame, would request a new frame late.
class BusyWatch:
    def __init__(self, case):
        self.awaiting = 0
        self.unrequested = 0
        dispatcher = case.model.dispatcher
        processors = case.model.header_processors
        route = dispatcher.route

        def observe(s, heads):
            if any(head is not None and head.sop for head in heads):
                for h, processor in enumerate(processors):
                    if not dispatcher.free(h) or dispatcher.credit[h] == 0 or not s.request_busy[h]:
                        continue
                    if len(processor.awaiting) >= rm.REQUESTS_AWAITING:
                        self.awaiting += 1
                    elif not all(frame.request_made for frame in processor.frames):
                        self.unrequested += 1
            route(s, heads)
        dispatcher.route = observe


def case_order():
    case = Case("order", 2300, seed=38)
    generator = case.random

    # Put the BUS of ports 0 and 2 on a slow uplink 0, and give a runt its own LE-ARP entry on uplink 1
    configure(case, bus_uplinks=(0, 2, 0, 3))
    commands = case.commands
    case.host.respond = lambda cycle, entry, generation, words: 10
    commands.write_vc(30, 0, 77, 0, 1, 0x77)
    switched = [station(0x2C0 + number) for number in range(generator.randrange(13, 22))]
    for number, mac in enumerate(switched):
        commands.install_learp(mac, LEARP_VC_BASE + (0, 2, 3)[number % 3], not_before=900)
    runt = station(0x2BF)
    commands.install_learp(runt, 30, not_before=900)

    # Stall uplink 1 behind the runt, and run uplink 0 at random below full rate
    start = 1500
    stall_end = start + generator.randrange(100, 400)
    slow = generator.randrange(20, 70)
    slow_ready = random_ready(38 * 7 + 1, slow)
    uplinks = [lambda cycle: slow_ready(cycle) if cycle >= start - 50 else 1, window_low(start, stall_end),
               always_high, always_high]
    case.sar_ready = pattern(uplinks)
    case.frame(3, runt, 64, not_before=1300)
    case.frame(3, runt, 16, not_before=start + 2)

    # Send short frames from every port to two stations while the switches' markers fill uplink 1's order
    # FIFO, so that the decisions stall while processors wait for two decisions and frames wait to start
    line = start + generator.randrange(-40, 20)
    for port in range(rm.PORTS):
        for number in range(generator.randrange(6, 20)):
            case.frame(port, station(0x500 + generator.randrange(2)), generator.choice((40, 40, 40, 64)),
                       not_before=line + generator.randrange(0, 60), gap=generator.choice((0, 0, 2, 5)))
    line = start + 15 + generator.randrange(0, 30)
    for mac in switched:
        case.frame(generator.randrange(rm.PORTS), mac, 40, not_before=line + generator.randrange(0, 30))
    watch = BusyWatch(case)
    case.expectations.append(("cycles a free processor with two awaiting requests was passed over",
                              lambda: watch.awaiting))
    case.expectations.append(("cycles a free processor with an unrequested frame was passed over",
                              lambda: watch.unrequested))
    return case


# Count the entries allocated for a port's frame whose key another port's VC holds, and the installs
# parked behind an entry while another entry of their key is in use
class OwnerWatch:
    def __init__(self, case):
        self.conflicts = 0
        self.parked_among = 0
        ordering = case.model.ordering
        allocate = ordering.allocate
        decide_token = ordering.decide_token

        def observe_allocate(index, kind, key, fallback, owner=None):
            if owner is not None:
                self.conflicts += 1
            allocate(index, kind, key, fallback, owner)

        def observe_token(cycle, item, s, lookup):
            decided = decide_token(cycle, item, s, lookup)
            if s.token_parked:
                kind, key = s.parked_key
                if sum(1 for entry in ordering.entries if entry.state != rm.FREE and
                       (entry.key_kind, entry.key) == (kind, key)) > 1:
                    self.parked_among += 1
            return decided
        ordering.allocate = observe_allocate
        ordering.decide_token = observe_token


# Fallback flushes of one key whose frames come from two ports with paths of their own, while uplink 1 is
# held, and an install parked behind two entries of its key
def fallback_paths(case, lows):
    commands = case.commands
    watch = OwnerWatch(case)
    parked_station = station(0x750)
    parked_key = (parked_station >> 16, (parked_station & 0xFFFF) << 16)

    # Answer fallback requests late, so that frames of two ports wait under the entry
    def respond(cycle, entry, generation, words):
        if words[1] >> 31:
            return 150
        return 250 if 3000 <= cycle < 3300 and (words[2], words[3]) == parked_key else 60

    # Station M on uplink 2 loses its path while its frames go through the BUS of ports 0 and 1, which lie
    # on uplinks 0 and 1. Port 1 fills the fallback entry and port 0 switches under M on its own BUS, while
    # uplink 1 is held. Port 0's next frame follows its first on uplink 0.
    mac = station(0x720)
    commands.install_learp(mac, LEARP_VC_BASE + 2, not_before=850)
    case.frame(0, mac, 64, not_before=900)
    commands.invalidate_learp(mac, not_before=1000)
    case.frame(1, mac, 64, not_before=1040)
    case.frame(0, mac, 64, not_before=1080)
    case.frame(0, mac, 64, not_before=1200)
    case.frame(0, mac, 64, not_before=1330)

    # IPv4 destination D goes through router M0 from port 0 and router M1 from port 1, on uplinks 0 and 1,
    # and loses its shortcut on uplink 2. Port 1 fills the fallback entry keyed by D and port 0 switches
    # under D on M0's VC, while uplink 1 is held again.
    first_router = station(0x730)
    second_router = station(0x731)
    destination = destination_address(0x740)
    commands.install_learp(first_router, LEARP_VC_BASE + 0, not_before=1600)
    commands.install_learp(second_router, LEARP_VC_BASE + 1, not_before=1600)
    commands.install_shortcut(destination, SHORTCUT_VC_BASE + 2, not_before=1600)
    case.frame(2, first_router, 64, not_before=1700)
    case.frame(3, second_router, 64, not_before=1700)
    case.frame(0, first_router, 64, destination=destination, not_before=1800)
    commands.invalidate_shortcut(destination, not_before=1950)
    case.frame(1, second_router, 64, destination=destination, not_before=1990)
    case.frame(0, first_router, 64, destination=destination, not_before=2030)
    case.frame(0, first_router, 100, destination=destination, not_before=2150)
    case.frame(0, first_router, 64, destination=destination, not_before=2450)

    # Station N loses its path while ports 3 and 2 hold frames under two entries, and port 2's entry is
    # answered last. An install of N parks behind the lower entry, and at its release parks again behind
    # the other.
    commands.install_learp(parked_station, LEARP_VC_BASE + 0, not_before=2750)
    case.frame(2, parked_station, 64, not_before=2800)
    commands.invalidate_learp(parked_station, not_before=2950)
    case.frame(3, parked_station, 64, not_before=2990)
    case.frame(2, parked_station, 64, not_before=3030)
    commands.install_learp(parked_station, LEARP_VC_BASE + 1, not_before=3060)
    case.frame(2, parked_station, 64, not_before=3450)

    lows[1].extend([(1060, 1500), (2040, 2700)])
    case.expectations.append(("entries allocated for a port whose key another port's VC holds",
                              lambda: watch.conflicts))
    case.expectations.append(("installs parked while their key has two entries", lambda: watch.parked_among))
    return respond


# Count table writes that enter the lookup while a WRITE_VC waits at the decision stage, and of those the
# installs behind a frame to their own key
class VcWriteWatch:
    def __init__(self, case):
        self.writes = 0
        self.behind_frame = 0
        model = case.model
        lookup = model.lookup
        control = model.control
        step = model.step

        def observe(inputs):
            step(inputs)
            if control.slot != rm.SLOT_WAITING or control.slot_before == rm.SLOT_WAITING:
                return
            waiting = lookup.stage_b
            if waiting is None or waiting.token is None or waiting.token.opcode != rm.OP_WRITE_VC:
                return
            self.writes += 1
            ahead = lookup.stage_a
            token = control.token
            if (token.opcode == rm.OP_INSTALL_LEARP and ahead is not None and ahead.request is not None and
                    ahead.request.dmac == rm.parked_key(token)[1]):
                self.behind_frame += 1
        model.step = observe


# Call an action once, in the cycle after a WRITE_VC of one VC index is read in the lookup
def after_vc_read(case, index, action):
    model = case.model
    step = model.step
    done = []

    def observe(inputs):
        step(inputs)
        item = model.lookup.stage_a
        if (not done and item is not None and item.token is not None and item.token.opcode == rm.OP_WRITE_VC and
                item.token.words[1] & 0xFF == index):
            done.append(case.cycle)
            case.at(case.cycle + 1, action)
    model.step = observe


# Pick a station whose LE-ARP index is that of another
def same_index_station(mac, first):
    index = rm.table_index(mac_bytes(mac))
    number = first
    while rm.table_index(mac_bytes(station(number))) != index:
        number += 1
    return station(number)


# Stall the decisions behind uplink 0's order FIFO
# Four frames wait on the uplink, and nine invalidates of live stations put their fallback markers behind
# them, which makes 13 entries.
def stall_decisions(case, local, stations, start):
    for number in range(4):
        case.frame(0, local, 64, not_before=start)
    for mac in stations:
        case.commands.invalidate_learp(mac, way=1, not_before=start + 60)


# Count frames with a group DMAC decided while a flush entry of their IPv4 destination or their DMAC is in use
class GroupWatch:
    def __init__(self, case):
        self.ipv4 = 0
        self.mac = 0
        ordering = case.model.ordering
        decide_frame = ordering.decide_frame

        def observe(cycle, item, s, lookup):
            request = item.request
            if request.group:
                if request.ipv4 and ordering.entry_of(rm.KEY_IPV4, request.destination) is not None:
                    self.ipv4 += 1
                if ordering.entry_of(rm.KEY_MAC, request.dmac) is not None:
                    self.mac += 1
            return decide_frame(cycle, item, s, lookup)
        ordering.decide_frame = observe


# Switch a destination to an LLC/SNAP shortcut and remove an installed multicast address, with group frames
# to both throughout
# Broadcast and multicast frames to the destination, before and during its switch and after the release,
# must all leave in order on their own port's BUS. The fallback entry of the multicast address must hold none
# of the frames to it, since they never took its path.
def group_frames(case, responder, lows, start):
    commands = case.commands
    watch = GroupWatch(case)
    broadcast = 0xFFFFFFFFFFFF
    router = station(0x650)
    target = destination_address(0x650)
    commands.install_learp(router, LEARP_VC_BASE + 0, not_before=start)
    case.frame(1, router, 64, destination=target, not_before=start + 100)

    first = start + 300
    commands.install_shortcut(target, SHORTCUT_VC_BASE + 2, not_before=first)
    responder.rule(target, None)
    case.frame(0, broadcast, 64, destination=target, not_before=first + 40)
    case.frame(1, router, 64, destination=target, not_before=first + 100)
    case.frame(0, broadcast, 64, destination=target, not_before=first + 200)
    case.frame(2, broadcast, 100, destination=target, not_before=first + 210)
    case.frame(3, 0x01005E000001, 64, destination=target, not_before=first + 220)
    case.frame(1, router, 64, destination=target, not_before=first + 230)
    case.at(first + 300, lambda cycle: responder.answer(cycle, target))
    case.frame(0, broadcast, 64, destination=target, not_before=first + 360)
    case.frame(1, router, 64, destination=target, not_before=first + 380)
    lows[2].append((first + 250, first + 500))

    second = start + 1100
    multicast = 0x01005E0000FB
    commands.install_learp(multicast, LEARP_VC_BASE + 1, not_before=second)
    case.frame(2, multicast, 64, not_before=second + 60)
    responder.rule(multicast, None)
    commands.invalidate_learp(multicast, not_before=second + 100)
    case.frame(2, multicast, 64, not_before=second + 160)
    case.frame(2, multicast, 64, destination=target, not_before=second + 170)
    case.frame(0, multicast, 128, not_before=second + 180)
    case.at(second + 400, lambda cycle: responder.answer(cycle, multicast))
    case.frame(2, multicast, 64, not_before=second + 460)
    lows[3].append((second + 150, second + 250))
    case.expectations.append(("group frames decided while their IPv4 destination had an entry",
                              lambda: watch.ipv4))
    case.expectations.append(("group frames decided while their DMAC had an entry", lambda: watch.mac))


# Stall the decisions with a WRITE_VC waiting for its own, and install over a station right after its ACK
# The install must start a fallback flush for the station that it overwrites, so that the station's next
# frame is held until its older frame, which waits on stalled uplink 1, has left. A second round puts a frame
# to the installed key between the WRITE_VC and the install, which must find no LE-ARP entry.
def write_behind_vc_write(case, lows, start):
    commands = case.commands
    watch = VcWriteWatch(case)
    target = station(0x610)
    local = station(0x611)
    newcomer = same_index_station(target, 0x700)
    fillers = probe_stations(9, 0x620, {rm.table_index(mac_bytes(mac)) for mac in (target, local)})
    commands.install_learp(target, LEARP_VC_BASE + 1, way=2, not_before=start)
    commands.install_learp(local, LEARP_VC_BASE + 0, way=0)
    for mac in fillers:
        commands.install_learp(mac, LEARP_VC_BASE + 2, way=1)
    case.frame(1, target, 64, not_before=start + 200)
    case.frame(0, local, 64, not_before=start + 200)

    first = start + 500
    case.frame(1, target, 64, not_before=first + 80)
    stall_decisions(case, local, fillers, first + 200)
    commands.write_vc(40, 4, 400, 0, 2, 0x40)
    commands.install_learp(newcomer, LEARP_VC_BASE + 3, way=2)
    after_vc_read(case, 40, lambda cycle: case.frame(1, target, 64, not_before=cycle + 40))
    lows[0].append((first + 150, first + 700))
    lows[1].append((first + 40, first + 1200))

    second = start + 2500
    for mac in fillers:
        commands.install_learp(mac, LEARP_VC_BASE + 2, way=1, not_before=second)
    stall_decisions(case, local, fillers, second + 200)
    commands.write_vc(41, 4, 401, 0, 2, 0x41)
    commands.install_learp(target, LEARP_VC_BASE + 1, way=2)
    after_vc_read(case, 41, lambda cycle: [case.frame(2, target, 64, not_before=cycle),
                                           case.frame(2, target, 64, not_before=second + 900)])
    lows[0].append((second + 150, second + 700))
    case.expectations.append(("table writes taken while a WRITE_VC waited for its decision", lambda: watch.writes))
    case.expectations.append(("installs taken behind a frame to their own key", lambda: watch.behind_frame))


# Count frames whose IPv4 destination only another port's entry holds while their DMAC has an entry that
# they could join, and of those the frames held under their destination
class DestinationWatch:
    def __init__(self, case):
        self.met = 0
        self.under_destination = 0
        ordering = case.model.ordering
        decide_frame = ordering.decide_frame

        def observe(cycle, item, s, lookup):
            request = item.request
            met = False
            if request.ipv4 and not request.group:
                own, other = ordering.entries_for(rm.KEY_IPV4, request.destination, request.port)
                mac_own = ordering.entries_for(rm.KEY_MAC, request.dmac, request.port)[0]
                met = own is None and other and mac_own is not None
            decided = decide_frame(cycle, item, s, lookup)
            if decided and met:
                self.met += 1
                decision = ordering.decision
                if decision.action == rm.HOLD and any(
                        entry.state != rm.FREE and (entry.key_kind, entry.key) == (rm.KEY_IPV4, request.destination)
                        and decision.descriptor in entry.descriptors for entry in ordering.entries):
                    self.under_destination += 1
            return decided
        ordering.decide_frame = observe


# Remove a settled shortcut while a frame on it waits at stalled uplink 2 and its router's MAC is under flush
# Port 1 fills the destination's fallback entry with the router's LE-ARP VC. Port 0's next frame finds its
# destination held only under that entry and must switch under the destination instead of joining the MAC
# entry, whose response comes first, so that it leaves after port 0's waiting frame. The lines count from the
# last word of the shortcut install.
def destination_under_other_port(case, responder, lows, start):
    commands = case.commands
    watch = DestinationWatch(case)
    router = station(0x760)
    destination = destination_address(0x760)
    frames = {}
    responder.rule(router, None)

    # Queue the part when it starts, behind the frames that the parts before add as they run
    def queue(cycle):
        commands.install_shortcut(destination, SHORTCUT_VC_BASE + 2, not_before=start - 3)
        case.frame(0, router, 64, destination=destination, not_before=start + 10)
        commands.install_learp(router, LEARP_VC_BASE + 1, not_before=start + 362)
        case.frame(2, router, 64, not_before=start + 374)
        frames["waiting"] = case.frame(0, router, 64, destination=destination, not_before=start + 399)
        commands.invalidate_shortcut(destination, not_before=start + 462)
        case.frame(1, router, 64, destination=destination, not_before=start + 492)
        frames["next"] = case.frame(0, router, 64, destination=destination, not_before=start + 552)
    case.at(start - 100, queue)
    case.at(start + 635, lambda cycle: responder.answer(cycle, router))
    lows[2].append((start + 396, start + 926))

    def in_order():
        waiting = case.delivered.get(frames["waiting"].frame_id)
        following = case.delivered.get(frames["next"].frame_id)
        return int(waiting is not None and following is not None and waiting.first_cycle < following.first_cycle)
    case.expectations.append(("frames whose IPv4 destination only another port's entry held, with an entry of "
                              "their DMAC", lambda: watch.met))
    case.expectations.append(("of those, frames held under their IPv4 destination", lambda: watch.under_destination))
    case.expectations.append(("frames switched under their destination that left after the port's frame on the "
                              "stalled shortcut", in_order))
    return start + 1100


# Count the frames of a key decided while it has entries of two ports, and the parks of its installs
class TwoPortWatch:
    def __init__(self, case, key):
        self.frames = 0
        self.parks = 0
        ordering = case.model.ordering
        decide_frame = ordering.decide_frame
        decide_token = ordering.decide_token

        def owners():
            return {entry.owner for entry in ordering.entries
                    if entry.state != rm.FREE and (entry.key_kind, entry.key) == key}

        def observe_frame(cycle, item, s, lookup):
            request = item.request
            if request.ipv4 and (rm.KEY_IPV4, request.destination) == key and len(owners()) > 1:
                self.frames += 1
            return decide_frame(cycle, item, s, lookup)

        def observe_token(cycle, item, s, lookup):
            decided = decide_token(cycle, item, s, lookup)
            if s.token_parked and s.parked_key == key:
                self.parks += 1
            return decided
        ordering.decide_frame = observe_frame
        ordering.decide_token = observe_token


# Keep ports 0 and 1 sending to a destination every 80 cycles, remove its shortcut, and install it again
# The router is not installed, so the frames fall back to each port's BUS, and port 1 keeps quiet for 500
# cycles after the removal so that port 0 fills the fallback entry. Port 1 then switches under an entry of
# its own, and the install arrives while the destination has entries. Every request of the destination is
# answered 1000 cycles after it. The install must be written, and frames of both ports must take the new
# shortcut, before the ports stop 800 cycles after the install.
def install_between_ports(case, responder, start):
    commands = case.commands
    host = case.host
    router = station(0x770)
    destination = destination_address(0x770)
    new_vc = 42
    new_vci = 210
    periodic = start + 700
    removed = periodic + 400
    installed = removed + 1202
    stop = removed + 2000
    watch = TwoPortWatch(case, (rm.KEY_IPV4, destination))
    install = {}
    responder.rule(destination, lambda cycle, entry, generation: 10 if cycle < periodic else 999)

    # Put each port's BUS on its own uplink, settle the first shortcut by one switch, then send
    def queue(cycle):
        configure(case, bus_uplinks=(0, 1, 2, 3), not_before=start)
        commands.write_vc(new_vc, 2, new_vci, 1, 2, 0)
        commands.install_shortcut(destination, SHORTCUT_VC_BASE + 2, not_before=start + 400)
        case.frame(0, router, 64, destination=destination, not_before=start + 500)
        for line in range(periodic, stop, 80):
            case.frame(0, router, 64, destination=destination, not_before=line)
            if not removed <= line + 40 < removed + 500:
                case.frame(1, router, 64, destination=destination, not_before=line + 40)
        commands.invalidate_shortcut(destination, not_before=removed - 1)
        commands.install_shortcut(destination, new_vc, not_before=installed - 3)
        install["tag"] = host.tag
    case.at(start - 100, queue)

    # Find the cycle of the install's acknowledgement
    def acknowledged():
        answer = header(rm.OP_ACK, install["tag"]) | (rm.STATUS_OK << 8)
        cycles = [line for line, words in host.received if line > installed and words[0] == answer]
        return cycles[0] if cycles else None

    def written_while_sending():
        cycle = acknowledged()
        return int(cycle is not None and cycle < stop)

    def new_path_frames(port):
        return sum(1 for frame_id, out in case.delivered.items()
                   if case.sent[frame_id].port == port and case.sent[frame_id].key[1] == destination
                   and case.sent[frame_id].first_cycle < stop and (out.descriptor >> 4) & 0xFFFF == new_vci)
    case.expectations.append(("frames decided while their destination had entries of two ports",
                              lambda: watch.frames))
    case.expectations.append(("parks of the install behind the destination's entries", lambda: watch.parks))
    case.expectations.append(("installs written while both ports sent to their key", written_while_sending))
    case.expectations.append(("cycles from that install's last word to its acknowledgement",
                              lambda: (acknowledged() or installed) - installed))
    for port in (0, 1):
        case.expectations.append(("port %d frames sent before the ports stopped that left on the new shortcut" % port,
                                  lambda port=port: new_path_frames(port)))
    return stop + 1000


# A port's frames to an IPv4 destination held under one key, then under the other
# Each part has its own router M and destination D, and every frame of port 0 or 2 to D carries M. Frame A
# is held under one key and frame B, the port's next frame to D, under the other key or forwarded. The
# entry that B meets is allocated while A's entry is in use, so its request waits for A's entry to be
# released and for A to leave. Without that wait B leaves first in each part.
def two_keys(case, responder, lows, start):
    commands = case.commands
    frames = {}
    parts = []

    def in_order(part):
        first = case.delivered.get(frames[(part, "A")].frame_id)
        second = case.delivered.get(frames[(part, "B")].frame_id)
        return int(first is not None and second is not None and first.first_cycle < second.first_cycle)

    # Part 1: D's fallback entry holds A on port 0's BUS, M is installed, and port 2 switches under M while
    # D's entry is in use. D's entry is released while uplink 0 is held, and B is held under M's entry.
    # Part 2: the same, with M's entry answered first, so that B finds neither key in use and is forwarded.
    for part, (fallback_delay, router_delay) in enumerate(((140, 200), (210, 40)), start=1):
        line = start + (part - 1) * 1300
        router = station(0x780 + part)
        destination = destination_address(0x780 + part)
        parts.append(part)
        responder.rule(destination, lambda cycle, entry, generation, line=line, delay=fallback_delay: (
            10 if cycle < line + 300 else delay))
        responder.rule(router, router_delay)

        def queue(cycle, part=part, line=line, router=router, destination=destination):
            commands.install_shortcut(destination, SHORTCUT_VC_BASE + 2, not_before=line - 3)
            case.frame(0, router, 64, destination=destination, not_before=line + 14)
            commands.invalidate_shortcut(destination, not_before=line + 360)
            frames[(part, "A")] = case.frame(0, router, 64, destination=destination, not_before=line + 386)
            commands.install_learp(router, LEARP_VC_BASE + 1, not_before=line + 442)
            case.frame(2, router, 64, not_before=line + 461)
            frames[(part, "B")] = case.frame(0, router, 64, destination=destination,
                                             not_before=line + (586 if part == 1 else 646))
        case.at(line - 100, queue)
        lows[0].append((line + 519, line + 959) if part == 1 else (line + 579, line + 1028))

    # Part 3: A on K's new shortcut joins M's entry by its DMAC, K is invalidated, and B is held under K's
    # fallback entry, which it fills with M's VC.
    # Part 4: A on D's new shortcut joins M's entry by its DMAC, port 0 switches to the shortcut under D with
    # another DMAC, and B is forwarded on the shortcut or held under D's entry.
    for part in (3, 4):
        line = start + (part - 1) * 1300
        router = station(0x780 + part)
        other_router = station(0x790 + part)
        destination = destination_address(0x780 + part)
        parts.append(part)
        responder.rule(router, 400 if part == 3 else 260)
        responder.rule(destination, 90 if part == 3 else 10)

        def queue(cycle, part=part, line=line, router=router, other_router=other_router, destination=destination):
            commands.install_learp(router, LEARP_VC_BASE + 1, not_before=line - 3)
            case.frame(3 if part == 4 else 2, router, 64, not_before=line + 17)
            commands.install_shortcut(destination, SHORTCUT_VC_BASE + 2, not_before=line + 38)
            frames[(part, "A")] = case.frame(0 if part == 3 else 2, router, 64, destination=destination,
                                             not_before=line + 57)
            if part == 3:
                commands.invalidate_shortcut(destination, not_before=line + 118)
                frames[(part, "B")] = case.frame(0, router, 64, destination=destination, not_before=line + 144)
            else:
                case.frame(0, other_router, 64, destination=destination, not_before=line + 124)
                frames[(part, "B")] = case.frame(2, router, 64, destination=destination, not_before=line + 208)
        case.at(line - 100, queue)

    descriptions = {
        1: "a release after another key's switch, then B held under that key",
        2: "a release after another key's switch, then B forwarded after that key's release",
        3: "a fallback flush beside A held under its DMAC's entry",
        4: "another port's switch to a new shortcut while A waits under its DMAC's entry",
    }
    for part in parts:
        case.expectations.append(("two keys, part %d, %s: A left before B" % (part, descriptions[part]),
                                  lambda part=part: in_order(part)))
    return start + 4 * 1300


def case_paths():
    case = Case("paths", 11500, seed=64)
    configure(case)
    host = case.host
    lows = [[] for _ in range(rm.UPLINKS)]
    respond_fallback = fallback_paths(case, lows)

    # Put the BUS of every port on uplink 3, and turn the flush timeout and flow counting off
    second = 3800
    configure(case, bus_uplinks=(3, 3, 3, 3), not_before=second)
    case.commands.write_reg(rm.REG_ORDER_CONFIG, 0)
    case.commands.write_reg(rm.REG_FLOW_CONFIG, 0)

    # Group frames and table writes behind a WRITE_VC
    responder = Responder(host, 10)
    host.respond = lambda cycle, entry, generation, words: (
        respond_fallback if cycle < second else responder)(cycle, entry, generation, words)
    group_frames(case, responder, lows, second + 100)
    write_behind_vc_write(case, lows, second + 2200)

    # A destination held only under another port's entry, then an install behind two ports' entries
    line = destination_under_other_port(case, responder, lows, 9800)
    line = install_between_ports(case, responder, line + 200)
    line = two_keys(case, responder, lows, line + 200)
    case.cycles = max(case.cycles, line + 300)
    case.sar_ready = lambda cycle, uplink: 0 if any(low <= cycle < high for low, high in lows[uplink]) else 1
    return case


def case_random(seed):
    case = Case("random_seed%d" % seed, 5600, seed=1000 + seed)
    case.noise = random.Random(seed)
    generator = case.random

    # Put each port's BUS on an uplink of its own
    configure(case, bus_uplinks=generator.sample(range(rm.UPLINKS), rm.PORTS))
    commands = case.commands
    host = case.host
    commands.write_reg(rm.REG_ORDER_CONFIG, 1)
    commands.write_reg(rm.REG_FLOW_CONFIG, generator.choice((2, 4, 8)))

    # Give each IPv4 destination one next hop among the stations
    stations = [station(0x400 + number) for number in range(8)]
    addresses = [destination_address(0x500 + number) for number in range(8)]
    next_hops = {address: generator.choice(stations) for address in addresses}

    def respond(cycle, entry, generation, words):
        if generator.randrange(8) == 0:
            return None
        return generator.randrange(5, 120)
    host.respond = respond

    # Table writes during the traffic
    line = 900
    for number in range(24):
        choice = generator.randrange(5)
        if choice == 0:
            commands.install_learp(generator.choice(stations), LEARP_VC_BASE + generator.randrange(4),
                                   way=generator.randrange(2), not_before=line)
        elif choice == 1:
            commands.install_shortcut(generator.choice(addresses), SHORTCUT_VC_BASE + generator.randrange(4),
                                      not_before=line)
        elif choice == 2:
            commands.invalidate_learp(generator.choice(stations), way=generator.randrange(2), not_before=line)
        elif choice == 3:
            commands.invalidate_shortcut(generator.choice(addresses), not_before=line)
        else:
            commands.read_reg(generator.choice((rm.REG_STATUS, rm.REG_FRAMES_OUT, rm.REG_HELD_STATUS,
                                                rm.REG_OVERFLOW_DROPS)), not_before=line)
        line += generator.randrange(20, 110)

    # Frames of every kind with random gaps
    for port in range(rm.PORTS):
        line = 850 + generator.randrange(50)
        for number in range(45):
            length = generator.choice((60, 64, 64, 72, 128, 200, 333, 700))
            kind = generator.randrange(6)
            gap = generator.choice((0, 0, 0, 3, 17))
            if kind == 0:
                case.frame(port, 0xFFFFFFFFFFFF, length, not_before=line, gap=gap)
            elif kind in (1, 2):
                case.frame(port, generator.choice(stations), length, not_before=line, gap=gap)
            elif kind in (3, 4):
                address = generator.choice(addresses)
                case.frame(port, next_hops[address], length, destination=address, not_before=line, gap=gap)
            else:
                number = generator.randrange(4)
                case.frame(port, station(0x600 + number), length, destination=destination_address(0x700 + number),
                           not_before=line, gap=gap)
    case.sar_ready = pattern([random_ready(seed * 10 + uplink, 85) for uplink in range(rm.UPLINKS)])
    out_ready = random_ready(seed * 10 + 9, 90)
    host.out_ready = out_ready
    return case


CASES = {
    "smoke": case_smoke,
    "workload": case_workload,
    "latency": case_latency,
    "flush": case_flush,
    "overflow": case_overflow,
    "backpressure": case_backpressure,
    "control": case_control,
    "reset": case_reset,
    "errors": case_errors,
    "random_seed1": lambda: case_random(1),
    "random_seed2": lambda: case_random(2),
    "order": case_order,
    "paths": case_paths,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--only", nargs="*", help="cases to write")
    arguments = parser.parse_args()
    names = arguments.only or list(CASES)
    if not arguments.check:
        os.makedirs(arguments.out, exist_ok=True)
        write_all(names, arguments.out)
        return 0

    # Regenerate and compare with the committed files
    with tempfile.TemporaryDirectory(prefix="cases.") as folder:
        write_all(names, folder)
        failed = []
        for name in names:
            for suffix in (".in.hex", ".out.hex"):
                fresh = os.path.join(folder, name + suffix)
                kept = os.path.join(arguments.out, name + suffix)
                if not os.path.exists(kept) or not filecmp.cmp(fresh, kept, shallow=False):
                    failed.append(name + suffix)
    if failed:
        print("CHECK FAIL: differ from the generator: %s" % " ".join(failed))
        return 1
    print("CHECK PASS: %d cases match" % len(names))
    return 0


def write_all(names, folder):
    for name in names:
        case = CASES[name]()
        print("case %s: %d cycles" % (name, case.cycles), flush=True)
        case.run()
        case.check()
        case.write(folder)
        report = getattr(case, "report", None)
        if report is not None:
            report(case)
        for description, met in case.expectations:
            count = met()
            print("case %s: %s %d" % (name, description, count), flush=True)
            assert count > 0, "%s: the stimulus no longer reaches: %s" % (name, description)
        print("case %s: %d frames in, %d frames out" % (name, len(case.sent), len(case.delivered)), flush=True)
        for later, earlier in case.order_misses:
            first, second = case.sent[earlier], case.sent[later]
            print("case %s: ORDER MISS frame %d (port %d, DMAC %012x, IPv4 %s, in at %d) left at %d after frame %d "
                  "(DMAC %012x, in at %d, out at %d)" % (
                      name, earlier, first.port, first.key[0], "%08x" % first.key[1] if first.key[1] is not None else "-",
                      first.first_cycle, case.delivered[earlier].first_cycle, later, second.key[0],
                      second.first_cycle, case.delivered[later].first_cycle), flush=True)


if __name__ == "__main__":
    sys.exit(main())
