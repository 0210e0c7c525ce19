#!/usr/bin/env python3
"""Packet-level reference model of the Nipissing-RPT repeater."""

import argparse
import random
import sys

MARKER = 0b1011010
CRC32_POLY = 0x04C11DB7
CRC32_INIT = 0xFFFFFFFF
HCS_POLY = 0x07
MIN_LEN = 3
ROWS = 512
FIFO_WORDS = 8
ID_VALUE = 0x4E525054

# LINK FORMAT


def crc8_bits(value, width, crc=0x00):
    for i in range(width - 1, -1, -1):
        bit = (value >> i) & 1
        top = (crc >> 7) & 1
        crc = (crc << 1) & 0xFF
        if top ^ bit:
            crc ^= HCS_POLY
    return crc


def crc8_smbus(data):
    crc = 0
    for byte in data:
        crc = crc8_bits(byte, 8, crc)
    return crc


def crc32_bits(value, width, crc):
    for i in range(width - 1, -1, -1):
        bit = (value >> i) & 1
        top = (crc >> 31) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if top ^ bit:
            crc ^= CRC32_POLY
    return crc


def crc32_mpeg2(data):
    crc = CRC32_INIT
    for byte in data:
        crc = crc32_bits(byte, 8, crc)
    return crc


def crc32_lanes(lanes):
    crc = CRC32_INIT
    for lane in lanes:
        crc = crc32_bits(lane, 32, crc)
    return crc


def hcs8(fields):
    return crc8_bits(fields & 0xFFFFFF, 24)


def make_header(sol, sof, ctrl, stream, length):
    fields = (MARKER << 17) | (sol << 16) | (sof << 15) | (ctrl << 14) | ((stream & 3) << 12) | (length & 0xFFF)
    return (hcs8(fields) << 24) | fields


def header_ok(lane):
    return ((lane >> 17) & 0x7F) == MARKER and (lane >> 24) == hcs8(lane) and (lane & 0xFFF) >= MIN_LEN


def header_fields(lane):
    return {
        "sol": (lane >> 16) & 1,
        "sof": (lane >> 15) & 1,
        "ctrl": (lane >> 14) & 1,
        "stream": (lane >> 12) & 3,
        "len": lane & 0xFFF,
    }


def clean_lane(value):
    """A payload lane that can never be taken for a header or for idle."""
    value &= 0xFFFFFFFF
    if ((value >> 17) & 0x7F) == MARKER:
        value ^= 1 << 17
    if value == 0:
        value = 1
    return value


def make_packet(stream, length, sof=0, sol=1, ctrl=0, rng=None, payload=None):
    rng = rng or random.Random(0)
    header = make_header(sol, sof, ctrl, stream, length)
    if payload is None:
        payload = [clean_lane(rng.getrandbits(32)) for _ in range(length)]
    crc = crc32_lanes([header] + payload)
    while header_ok(crc):
        payload[-1] = clean_lane(payload[-1] + 1)
        crc = crc32_lanes([header] + payload)
    return [header] + payload + [crc]


def packet_words(lanes, start_lane=0):
    """Split a lane list into 128-bit words, lane 0 first, padded with idle."""
    padded = [0] * start_lane + list(lanes)
    padded += [0] * (-len(padded) % 4)
    return [padded[i:i + 4] for i in range(0, len(padded), 4)]


def flat_colour_lanes(red, green, blue, count):
    """Pixels of one colour, four 24-bit pixels packed into three lanes."""
    pattern = [
        (red << 24) | (green << 16) | (blue << 8) | red,
        (green << 24) | (blue << 16) | (red << 8) | green,
        (blue << 24) | (red << 16) | (green << 8) | blue,
    ]
    return [pattern[i % 3] for i in range(count)]


# PARSER


class Parser:
    """Lane-level packet tracker with hunting and the reject list."""

    def __init__(self):
        self.position = 0  # lane index, lane 0 of a word when a multiple of 4
        self.reset()

    def reset(self):
        self.locked = False
        self.reject = []
        self.deciding = None
        self.current = None
        self.remaining = 0
        self.aligned = False  # of the open packet
        self.last_aligned = False  # the last packet to end was good or aligned
        self.in_sequence = False  # no lane passed over since the last packet started
        self.crc_errors = 0
        self.header_errors = 0

    def lane(self, value):
        """Feed one lane; returns a finished packet as (lanes, crc_ok) or None."""
        position = self.position
        self.position += 1
        if self.deciding is not None:
            self._decide(value)

        if self.current is not None:
            self.current.append(value)
            self.remaining -= 1
            if self.remaining:
                return None
            return self._end(position % 4)

        if self.locked:
            if header_ok(value):
                self._start(value)
            elif value != 0:
                self.header_errors += 1
                self.locked = False
                self.in_sequence = False
            return None

        if header_ok(value) and value not in self.reject:
            self._start(value)
        elif value != 0:
            self.in_sequence = False
        return None

    def _start(self, value):
        self.current = [value]
        self.remaining = (value & 0xFFF) + 1
        self.aligned = self.in_sequence and self.last_aligned
        self.in_sequence = True

    def _end(self, crc_lane):
        lanes = self.current
        self.current = None
        good = crc32_lanes(lanes[:-1]) == lanes[-1]
        if good:
            self.reject = []
        elif self.locked:
            self.crc_errors += 1
        elif lanes[0] not in self.reject:
            crc = lanes[-1]
            patterned = header_ok(crc) or crc in lanes[-4:-1]
            self.deciding = (lanes[0], self.aligned or not patterned, crc_lane)
        self.locked = good
        self.last_aligned = good or self.aligned
        return lanes, good

    # A failed hunted packet is listed unless the next lane is idle, or the
    # packet is kept and the next lane starts a packet where the sender may
    # start one. A packet is kept when it is aligned or its CRC lane is neither
    # of header form nor a repeat of one of the three lanes before it, which
    # are its last payload lanes. A true packet's CRC lane takes these forms by
    # chance only, while a false header in a flat or striped picture ends on a
    # lane of that picture. Listing a damaged true packet would hide the next
    # packets of its stream.
    def _decide(self, value):
        header, kept, crc_lane = self.deciding
        self.deciding = None
        if value == 0:
            return
        if kept and header_ok(value) and value not in self.reject:
            other_stream = header_fields(value)["stream"] != header_fields(header)["stream"]
            if other_stream or crc_lane == 3:
                return
        self._push(header)

    def _push(self, value):
        self.reject = (self.reject + [value])[-4:]


# STREAM ROUTING


class Router:
    """Per-stream destination, changed only at the stream's own start of frame."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.dest = [None] * 4
        self.settings = None

    def apply(self, local_stream, buf_map):
        self.settings = (local_stream, buf_map)

    def route(self, header):
        fields = header_fields(header)
        stream = fields["stream"]
        if self.settings is not None and fields["sof"] and not fields["ctrl"]:
            local_stream, buf_map = self.settings
            if stream == local_stream:
                self.dest[stream] = "local"
            else:
                buffer = (buf_map >> (2 * stream)) & 3
                self.dest[stream] = None if buffer == 3 else buffer
        return self.dest[stream]


# LOCAL OUTPUT


class LocalOutput:
    """Realigns local packets to lane 0; a gap in fwd_valid flushes held lanes."""

    def __init__(self):
        self.words = []
        self.hold = []
        self.sop_pending = False

    def word(self, lanes, starts, ends, crc_ok):
        """lanes: this word's lanes of the open local packet; starts/ends mark header and CRC lane."""
        if starts:
            self.sop_pending = True
        self.hold.extend(lanes)
        while len(self.hold) >= 4 and not (ends and len(self.hold) == 4):
            self._emit(self.hold[:4], False, False)
            self.hold = self.hold[4:]
        if ends:
            while len(self.hold) > 4:
                self._emit(self.hold[:4], False, False)
                self.hold = self.hold[4:]
            self._emit(self.hold, True, not crc_ok)
            self.hold = []

    def gap(self):
        if self.hold:
            self._emit(self.hold, False, False)
            self.hold = []

    def _emit(self, lanes, eop, crc_err):
        self.words.append({
            "data": list(lanes) + [0] * (4 - len(lanes)),
            "keep": (1 << len(lanes)) - 1,
            "sop": self.sop_pending,
            "eop": eop,
            "crc_err": crc_err and eop,
        })
        self.sop_pending = False


def run_rx(words, settings, lv_ready=None):
    """Run fwd words (None for fwd_valid low) through parser, router and local port.

    Returns the local words, the packets per buffer with their CRC verdict, the
    parser counters and the local FIFO losses for an lv_ready pattern.
    """
    parser = Parser()
    router = Router()
    router.apply(*settings)
    local = LocalOutput()
    buffers = [[], [], []]
    open_dest = None
    for word in words:
        if word is None:
            local.gap()
            continue
        local_lanes, starts, ends, verdict = [], False, False, True
        for value in word:
            in_packet = parser.current is not None
            done = parser.lane(value)
            if not in_packet and parser.current is not None:
                open_dest = router.route(value)
                if open_dest == "local":
                    starts = True
            if open_dest == "local" and (in_packet or parser.current is not None):
                local_lanes.append(value)
            if done is not None:
                lanes, good = done
                if open_dest == "local":
                    ends, verdict = True, good
                elif open_dest is not None:
                    buffers[open_dest].append((lanes, good))
                open_dest = None
        if local_lanes:
            local.word(local_lanes, starts, ends, verdict)
    losses = 0
    delivered = local.words
    if lv_ready is not None:
        delivered, losses = local_fifo(local.words, lv_ready)
    return {
        "lv": delivered,
        "buffers": buffers,
        "crc_errors": parser.crc_errors,
        "header_errors": parser.header_errors,
        "lv_losses": losses,
    }


def local_fifo(words, ready, depth=FIFO_WORDS):
    """Offer one word per cycle into the FIFO and output register; drop when full."""
    fifo, out, delivered, losses = [], None, [], 0
    for cycle in range(max(len(words), len(ready)) + depth + 2):
        go = ready[cycle] if cycle < len(ready) else True
        if out is not None and go:
            delivered.append(out)
            out = None
        if out is None and fifo:
            out = fifo.pop(0)
        if cycle < len(words):
            if out is None and not fifo:
                out = words[cycle]
            elif len(fifo) < depth:
                fifo.append(words[cycle])
            else:
                losses += 1
    return delivered, losses


# LINE BUFFER


class LineBuffer:
    """Writer view of one line buffer: rows, commit, rewind and drop."""

    def __init__(self):
        self.write = 0
        self.start = 0
        self.read = 0
        self.committed = []
        self.drops = 0
        self.rewinds = 0
        self.open = False

    def free(self):
        return ROWS - (self.write - self.read)

    def begin(self, length):
        rows = rows_of(length)
        if rows > self.free():
            self.drops += 1
            self.open = False
            return False
        self.start = self.write
        self.write += rows
        self.open = True
        return True

    def finish(self, lanes, good):
        if not self.open:
            return
        self.open = False
        if good:
            self.committed.append(lanes[:-1])
        else:
            self.write = self.start
            self.rewinds += 1

    def release(self, rows):
        self.read += rows


def rows_of(length):
    return -(-(length + 1) // 4)


def words_of(length):
    return -(-(length + 2) // 4)


# RE-FRAMER


class Settings:
    def __init__(self, **values):
        self.local_stream = values.get("local_stream", 0)
        self.buf_map = values.get("buf_map", 0x93)
        self.h_total = values.get("h_total", 1500)
        self.slot_len = list(values.get("slot_len", [370, 370, 370, 370]))
        self.lat_lo = values.get("lat_lo", 100)
        self.lat_hi = values.get("lat_hi", 800)


H_MIN = 8


def idle_cycles(settings):
    """Cycles after the last slot, at least 1; the largest line-length step."""
    return max(max(settings.h_total, H_MIN) - max(sum(settings.slot_len), H_MIN), 1)


def order_holds(commits):
    """Per buffer and packet, the old buffer and its packet count that a moved stream waits for.

    A stream's first packet in a buffer other than that of its previous
    packet is held until the old buffer has sent or skipped every packet that
    came before it on the link. Link order is arrival order, and packets that
    arrive in the same cycle are taken in buffer order.
    """
    holds = [[None] * len(c) for c in commits]
    linked = sorted((arrival, buffer, index)
                    for buffer, queue in enumerate(commits)
                    for index, (arrival, _) in enumerate(queue))
    last = [None] * 4
    for place, (_, buffer, index) in enumerate(linked):
        stream = header_fields(commits[buffer][index][1][0])["stream"]
        old = last[stream]
        if old is not None and old != buffer:
            ahead = sum(1 for _, other, _ in linked[:place] if other == old)
            holds[buffer][index] = (old, ahead)
        last[stream] = buffer
    return holds


def reframe(commits, settings, lines):
    """Build the downstream word sequence.

    commits: per buffer, a list of (arrival_cycle, stored_lanes) in commit
    order, where stored_lanes is the header and payload. Returns the ds words
    (one per tx cycle, each four lanes), the line lengths and the counters.
    """
    holds = order_holds(commits)
    queues = [[(arrival, stored, hold) for (arrival, stored), hold in zip(c, h)]
              for c, h in zip(commits, holds)]
    consumed = [0, 0, 0]
    offsets = [sum(settings.slot_len[:s]) for s in range(4)]
    words, lengths = [], []
    counters = {"underflows": 0, "skips": 0, "long": 0, "short": 0}
    waits = [None, None, None]
    line_start = 0
    h_total = max(settings.h_total, H_MIN)
    idle = idle_cycles(settings)

    def released(queue):
        hold = queue[0][2]
        return hold is None or consumed[hold[0]] >= hold[1]

    for _ in range(lines):
        measured = [w for w in waits if w is not None]
        length = h_total
        if measured:
            if measured[0] > settings.lat_hi:
                length = h_total - min(measured[0] - settings.lat_hi, idle)
                counters["short"] += 1
            elif measured[0] < settings.lat_lo:
                length = h_total + min(settings.lat_lo - measured[0], idle)
                counters["long"] += 1
        waits = [None, None, None]
        lengths.append(length)
        line = [[0, 0, 0, 0] for _ in range(length)]
        for stream in range(4):
            position = line_start + offsets[stream]
            end = min(position + settings.slot_len[stream], line_start + length)
            sent = False
            while True:
                for buffer, queue in enumerate(queues):
                    while queue and released(queue) and words_of(len(queue[0][1]) - 1) > settings.slot_len[header_fields(queue[0][1][0])["stream"]]:
                        queue.pop(0)
                        consumed[buffer] += 1
                        counters["skips"] += 1
                chosen = None
                for buffer, queue in enumerate(queues):
                    if queue and released(queue) and queue[0][0] <= position and header_fields(queue[0][1][0])["stream"] == stream:
                        chosen = buffer
                        break
                if chosen is None:
                    break
                arrival, stored, _ = queues[chosen][0]
                count = words_of(len(stored) - 1)
                if position + count > end:
                    break
                queues[chosen].pop(0)
                consumed[chosen] += 1
                if not header_fields(stored[0])["ctrl"]:
                    waits[chosen] = position - arrival
                lanes = stored + [crc32_lanes(stored)]
                for index, word in enumerate(packet_words(lanes)):
                    line[position - line_start + index] = word
                position += count
                sent = True
            if not sent:
                counters["underflows"] += 1
        words.extend(line)
        line_start += length
    return words, lengths, counters


def truncated_packet(stored, sent_payload):
    """What a reader that was not reset sends when its buffer is emptied mid-packet."""
    length = len(stored) - 1
    lanes = stored[:1 + sent_payload] + [0] * (length - sent_payload)
    return lanes + [crc32_lanes(lanes) ^ 0xFFFFFFFF]


# BACK-CHANNEL MERGER


def merge(bci, lc):
    """Round-robin of two backlogged queues; the source not taken last wins."""
    out, last = [], 1
    bci, lc = list(bci), list(lc)
    while bci or lc:
        if bci and lc:
            take = 1 - last
        else:
            take = 0 if bci else 1
        out.append(bci.pop(0) if take == 0 else lc.pop(0))
        last = take
    return out


def rx_reset_drops(taken, read, delivered, count=0):
    """Back-channel FIFO at an rx reset: the new TX_DROPS value and the words lost uncounted.

    taken counts the words taken on bci since tx's half last opened, up to the
    edge at which tx empties it; read counts the words that rx read from the
    FIFO before its reset, and delivered those that left on bco.
    """
    lost = read - delivered
    if not 0 <= lost <= 1:
        raise ValueError("only the bco output register holds a word that was read and not delivered")
    return min(count + taken - read, 0xFFFF), lost


# REGISTER RING

REGISTERS = {
    0x00: ("ID", ID_VALUE, 0),
    0x01: ("CTRL", 0x0, 0x3),
    0x02: ("BUF_MAP", 0x93, 0xFF),
    0x03: ("H_TOTAL", 1500, 0xFFF),
    0x04: ("SLOT_LEN0", 370, 0xFFF),
    0x05: ("SLOT_LEN1", 370, 0xFFF),
    0x06: ("SLOT_LEN2", 370, 0xFFF),
    0x07: ("SLOT_LEN3", 370, 0xFFF),
    0x08: ("LAT_WINDOW", (800 << 16) | 100, 0x0FFF0FFF),
    0x10: ("RX_STATUS", 0, 0),
    0x11: ("RX_DROPS", 0, 0),
    0x12: ("TX_STATUS", 0, 0),
    0x13: ("TX_LINES", 0, 0),
    0x14: ("TX_DROPS", 0, 0),
}


class RingNode:
    """Byte-level ring node: one cycle of delay, hop-count addressing."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {address: entry[1] for address, entry in REGISTERS.items()}
        self.position = 0
        self.frame = []
        self.out = (0, 0)

    def settings(self):
        values = self.values
        return Settings(
            local_stream=values[0x01] & 3,
            buf_map=values[0x02] & 0xFF,
            h_total=values[0x03] & 0xFFF,
            slot_len=[values[0x04 + s] & 0xFFF for s in range(4)],
            lat_lo=values[0x08] & 0xFFF,
            lat_hi=(values[0x08] >> 16) & 0xFFF,
        )

    def read(self, address):
        return self.values.get(address, 0)

    def step(self, valid, byte):
        """One ring_clk edge; returns the output (valid, byte) for the following cycle."""
        out = self.out
        if not valid:
            self.frame = []
            self.out = (0, 0)
            return out
        if len(self.frame) == 7:
            self.frame = []
        self.frame.append(byte)
        index = len(self.frame) - 1
        hop, command = self.frame[0], self.frame[1] if len(self.frame) > 1 else None
        if index == 0:
            result = byte - 1 if byte else 0
        elif hop != 0 or command & 0x80 or command not in (0x01, 0x02):
            result = byte
        elif index == 1:
            result = command | 0x80
        elif index == 2:
            result = byte
        else:
            address = self.frame[2]
            shift = 8 * (6 - index)
            current = (self.read(address) >> shift) & 0xFF
            if command == 0x01 and address in REGISTERS:
                mask = (REGISTERS[address][2] >> shift) & 0xFF
                current = (current & ~mask | byte & mask) & 0xFF
            result = current
            if index == 6 and command == 0x01 and address in REGISTERS:
                value = 0
                for i in range(4):
                    value = value << 8 | self.frame[3 + i]
                mask = REGISTERS[address][2]
                self.values[address] = self.values[address] & ~mask | value & mask
        self.out = (1, result & 0xFF)
        return out


def ring_frame(hop, command, address, data):
    return [hop, command, address] + [(data >> (24 - 8 * i)) & 0xFF for i in range(4)]


def ring_run(node, frames, gap=2):
    """Send frames through a node; returns the output bytes grouped per frame."""
    sequence = []
    for frame in frames:
        sequence += [(1, b) for b in frame] + [(0, 0)] * gap
    outputs = [node.step(v, b) for v, b in sequence + [(0, 0)]]
    groups, current = [], []
    for valid, byte in outputs:
        if valid:
            current.append(byte)
        elif current:
            groups.append(current)
            current = []
    return groups


# SELF-TEST


class Checks:
    def __init__(self):
        self.failed = 0

    def expect(self, name, seen, wanted):
        ok = seen == wanted
        if not ok:
            self.failed += 1
        shown = hex(seen) if isinstance(seen, int) else seen
        print(f"check {name}: {'ok' if ok else 'FAIL'} ({shown})")


def parse_verdicts(packets, gap):
    parser = Parser()
    verdicts = []
    for packet in packets:
        for value in packet + [0] * gap:
            done = parser.lane(value)
            if done:
                verdicts.append(done[1])
    return parser, verdicts


def self_test(inject):
    checks = Checks()
    rng = random.Random(1)
    text = b"123456780" if inject else b"123456789"

    # CRC definitions
    checks.expect("crc32_mpeg2 of 123456789", crc32_mpeg2(text), 0x0376E6E7)
    checks.expect("crc8_smbus of 123456789", crc8_smbus(text), 0xF4)
    lanes = [0x31323334, 0x35363738]
    checks.expect("crc32 lanes equal bytes", crc32_lanes(lanes), crc32_mpeg2(b"12345678"))

    # header check
    header = make_header(1, 1, 0, 2, 1440)
    if inject:
        header ^= 1 << 3
    checks.expect("header check", header_ok(header), True)
    checks.expect("short length rejected", header_ok(make_header(0, 0, 1, 0, 2)), False)

    # parser, one bad CRC while locked
    packets = [make_packet(s % 4, 7 + s, sof=1, rng=rng) for s in range(6)]
    packets[2][-1] ^= 0x10
    if inject:
        packets[4][3] ^= 1
    stream = []
    for packet in packets:
        stream += packet + [0]
    parser = Parser()
    verdicts = []
    for value in stream:
        done = parser.lane(value)
        if done:
            verdicts.append(done[1])
    checks.expect("parser verdicts", verdicts, [True, True, False, True, True, True])
    checks.expect("parser crc errors", parser.crc_errors, 1)

    # parser, damaged header length
    damaged = [list(p) for p in packets[:3]]
    damaged[2][-1] ^= 0x10
    damaged[1][0] ^= 1 << 2
    parser = Parser()
    found = [parser.lane(v) for p in damaged for v in p + [0]]
    checks.expect("header error counted", parser.header_errors, 1)
    checks.expect("packets after header error", sum(1 for f in found if f), 2)

    # parser, flat colour after reset
    red, green, blue = find_flat_colour()
    pixels = flat_colour_lanes(red, green, blue, 1440)
    if inject:
        pixels = [clean_lane(v) for v in pixels]
    flat = make_packet(1, 1440, payload=pixels)
    after = [make_packet(2, 20, rng=rng) for _ in range(3)]
    parser = Parser()
    found = [parser.lane(v) for v in flat[701:] + sum(after, [])]
    finished = [f for f in found if f]
    checks.expect("flat colour false packets rejected", sum(1 for f in finished if not f[1]) >= 1, True)
    # The false packet ends just before another false header, so its value is
    # listed at the first failure and the rest of the region is passed over.
    checks.expect("flat colour boundary regained", [f[1] for f in finished], [False, True, True, True])

    # From lane 0 the false packet ends in lane 3 on a lane that is not of
    # header form but repeats the lane three before it, and the same false
    # header follows in lane 0. It is listed at its first failure.
    parser = Parser()
    found = [parser.lane(v) for v in flat[700:1085]]
    checks.expect("flat colour CRC lane in lane 3 not of header form", header_ok(flat[1083]), False)
    checks.expect("flat colour false header from lane 0 listed", parser.reject, [pixels[0]])
    checks.expect("next false header passed over", parser.current, None)
    found += [parser.lane(v) for v in flat[1085:] + sum(after, [])]
    checks.expect("flat colour from lane 0 boundary regained", [f[1] for f in found if f], [False, True, True, True])

    # parser, damaged lines of one header value
    # Back to back, every line starts in lane 0 after a CRC lane in lane 3.
    lines = [make_packet(2, 42, sof=1, rng=rng)] + [make_packet(2, 42, rng=rng) for _ in range(15)]
    for gap in (0, 8):
        for damaged_lines in (2, 3):
            sent = [list(p) for p in lines]
            for index in range(4, 4 + damaged_lines):
                sent[index][-1] ^= 1
            parser, verdicts = parse_verdicts(sent, gap)
            kept = [True] * (12 - damaged_lines)
            checks.expect(f"{damaged_lines} damaged lines, gap {gap}", verdicts, [True] * 4 + [False] * damaged_lines + kept)
            checks.expect(f"CRC errors of {damaged_lines} damaged lines, gap {gap}", parser.crc_errors, 1)

    # A line found after a header error is not aligned. Its CRC lane is
    # neither of header form nor a repeat of the lanes before it, so the line
    # straight after it is still started.
    sent = [list(p) for p in lines]
    sent[4][0] ^= 1 << 2
    sent[5][-1] ^= 1
    parser, verdicts = parse_verdicts(sent, 0)
    checks.expect("damaged line has a CRC lane of neither form", header_ok(sent[5][-1]) or sent[5][-1] in sent[5][-4:-1], False)
    checks.expect("damaged line found after a header error", verdicts, [True] * 4 + [False] + [True] * 10)
    checks.expect("header error before the damaged line", parser.header_errors, 1)

    # parser, reject list while hunting
    # The failed packets of the alignment cases end on their own header value,
    # as a false packet in a flat picture does, so only an aligned one is kept
    # off the list. A listed value is passed over in the CRC lane too.
    bad, damaged = {}, {}
    for length in (10, 11, 13):
        packet = make_packet(1, length, rng=rng)
        bad[length] = packet[:-1] + [packet[0]]
        damaged[length] = packet[:-1] + [packet[-1] ^ 1]
    good = {length: make_packet(1, length, rng=rng) for length in (10, 12)}
    other = make_packet(2, 9, rng=rng)
    other[-1] ^= 1
    pixel = [clean_lane(0x12345678)]
    pause = [0] * 16
    locked_failure = good[10] + [0] + bad[10]
    sequences = {
        "idle after a failure": (bad[10] + [0] + bad[10] + pause + good[12],
                                 [(10, False), (10, False), (12, True)]),
        "no alignment after reset": (bad[11] + other + pause + bad[11] + pause + good[12],
                                     [(11, False), (9, False), (12, True)]),
        "aligned before another stream": (locked_failure + [0] + bad[11] + other + pause + bad[11] + pause + good[12],
                                          [(10, True), (10, False), (11, False), (9, False), (11, False), (12, True)]),
        "aligned before its own stream": (locked_failure + [0] + bad[11] + bad[13] + pause + bad[11] + pause + good[12],
                                          [(10, True), (10, False), (11, False), (13, False), (12, True)]),
        "pixel ends alignment": (locked_failure + pixel + bad[11] + other + pause + bad[11] + pause + good[12],
                                 [(10, True), (10, False), (11, False), (9, False), (12, True)]),
        "alignment back only at a good CRC": (locked_failure + pixel + bad[11] + [0] + bad[13] + other + pause + bad[13] + pause + good[12],
                                              [(10, True), (10, False), (11, False), (13, False), (9, False), (12, True)]),
        "CRC lane not a header before another stream": (damaged[11] + other + pause + damaged[11] + pause + good[12],
                                                        [(11, False), (9, False), (11, False), (12, True)]),
        "CRC lane not a header before its own stream": (damaged[11] + damaged[13] + pause + damaged[11] + pause + good[12],
                                                        [(11, False), (13, False), (12, True)]),
        "CRC lane not a header after a pixel": (locked_failure + pixel + damaged[11] + other + pause + damaged[11] + pause + good[12],
                                                [(10, True), (10, False), (11, False), (9, False), (11, False), (12, True)]),
    }
    for name, (sequence, wanted) in sequences.items():
        parser = Parser()
        found = [parser.lane(v) for v in sequence]
        checks.expect(name, [(f[0][0] & 0xFFF, f[1]) for f in found if f], wanted)

    # parser, pictures of header values
    # Each false packet ends on a header value and is followed straight by a
    # header that the sender's rules allow there, in lane 0 after lane 3 for
    # the flat picture and of another stream for the striped one.
    flat_value = make_header(0, 0, 0, 1, 10)
    stripes = [make_header(0, 0, 0, 1, 9), make_header(0, 0, 0, 2, 7)]
    pictures = {
        "flat picture of a header value": ([flat_value] * 48 + pause + good[12],
                                           [(10, False), (12, True)]),
        "striped picture of header values": (stripes * 24 + pause + good[12],
                                             [(9, False), (7, False), (12, True)]),
    }
    for name, (sequence, wanted) in pictures.items():
        parser = Parser()
        found = [parser.lane(v) for v in sequence]
        checks.expect(name, [(f[0][0] & 0xFFF, f[1]) for f in found if f], wanted)

    # local port words
    local = LocalOutput()
    packet = make_packet(0, 9, rng=rng)
    local.word(packet[0:2], True, False, True)
    local.word(packet[2:6], False, False, True)
    local.gap()
    local.word(packet[6:10], False, False, True)
    local.word(packet[10:11], False, True, not inject)
    shape = [(w["keep"], w["sop"], w["eop"], w["crc_err"]) for w in local.words]
    checks.expect("lv words", shape, [(15, True, False, False), (3, False, False, False),
                                      (15, False, False, False), (1, False, True, False)])

    # rx run with routing at start of frame
    words = []
    lanes = make_packet(0, 6, sof=0, rng=rng) + make_packet(0, 6, sof=1, rng=rng) + make_packet(1, 9, sof=1, rng=rng)
    lanes += [0] * (-len(lanes) % 4)
    words = [lanes[i:i + 4] for i in range(0, len(lanes), 4)]
    result = run_rx(words, (0, 0x93))
    checks.expect("stream opens at its own SOF", sum(1 for w in result["lv"] if w["sop"]), 1)
    checks.expect("forwarded to buffer 0", len(result["buffers"][0]), 1)

    # local FIFO losses
    ready = [False] * 20
    delivered, losses = local_fifo([{"n": i} for i in range(20)], ready if not inject else [True] * 20)
    checks.expect("local FIFO losses", losses, 20 - FIFO_WORDS - 1)

    # line buffer
    buffer = LineBuffer()
    checks.expect("line fits", buffer.begin(1440), True)
    buffer.finish([0] * 1442, True)
    checks.expect("second line dropped", buffer.begin(1440 if not inject else 100), False)
    buffer.release(361)
    buffer.begin(1440)
    buffer.finish([0] * 1442, False)
    checks.expect("rewind", buffer.write, 361)

    # re-framer schedule
    settings = Settings(h_total=1200, slot_len=[100, 380, 370, 300], lat_lo=10, lat_hi=500)
    line = make_packet(1, 1440, rng=rng)[:-1]
    control = make_packet(1, 6, ctrl=1, rng=rng)[:-1]
    long_packet = make_packet(2, 1500 if not inject else 1000, rng=rng)[:-1]
    after_long = make_packet(2, 100, rng=rng)[:-1]
    commits = [[(0, control), (0, line)], [(0, long_packet), (0, after_long)], []]
    words, lengths, counters = reframe(commits, settings, 2)
    starts = [i for i, w in enumerate(words) if header_ok(w[0])]
    checks.expect("slot starts", starts, [100, 102, 480])
    checks.expect("packet longer than slot skipped", counters["skips"], 1)
    checks.expect("regenerated CRC", words[102 + 360][1], crc32_lanes(line))
    checks.expect("idle after CRC", words[102 + 360][2:], [0, 0])
    checks.expect("line length held without waits", lengths[0], 1200)
    _, lengths, counters = reframe([[(-600, line)], [], []], settings, 2)
    checks.expect("line shortened on a late wait", lengths[1], 1150)
    _, lengths, _ = reframe([[(-420, line)], [], []], settings, 2)
    checks.expect("line shortened by the wait's distance", lengths[1], 1180)
    lengthening = Settings(h_total=1200, slot_len=[100, 380, 370, 300], lat_lo=100, lat_hi=500)
    _, lengths, _ = reframe([[(100, line)], [], []], lengthening, 2)
    checks.expect("line lengthened by the idle cycles", lengths[1], 1250)
    crowded = Settings(h_total=1100, slot_len=[100, 380, 370, 300], lat_lo=10, lat_hi=500)
    _, lengths, _ = reframe([[(-600, line)], [], []], crowded, 2)
    checks.expect("one-cycle step without idle cycles", lengths[1], 1099)
    checks.expect("default LAT_HI", Settings().lat_hi, 800)

    # order across buffers after a routing change
    def tagged(stream, tag, sof=0):
        return make_packet(stream, 8, sof=sof, payload=[tag] + [clean_lane(rng.getrandbits(32)) for _ in range(7)])[:-1]

    first = [(2 * n, tagged(1, 0x110 + n, sof=int(n == 0))) for n in range(10)]
    second = [(2 * n + 1, tagged(2, 0x120 + n, sof=int(n == 0))) for n in range(5)]
    first += [(30, tagged(2, 0x125, sof=1)), (31, tagged(1, 0x11A)), (34, tagged(2, 0x126))]
    second += [(32, tagged(1, 0x11B, sof=1)), (33, tagged(1, 0x11C))]
    order = Settings(h_total=116, slot_len=[24] * 4, lat_lo=0, lat_hi=4095)
    words, _, _ = reframe([first, second, []], order, 3)
    tags = [[w[1] for w in words if header_ok(w[0]) and header_fields(w[0])["stream"] == s] for s in (1, 2)]
    checks.expect("stream 1 in link order across buffers", tags[0], list(range(0x110, 0x11D)))
    checks.expect("stream 2 in link order across buffers", tags[1], list(range(0x120, 0x127)))
    truncated = truncated_packet(line, 10)
    checks.expect("truncated CRC is inverted", truncated[-1] ^ crc32_lanes(truncated[:-1]), 0xFFFFFFFF)

    # back-channel merger
    merged = merge(["b0", "b1", "b2"], ["l0", "l1"])
    checks.expect("merge alternates", merged, ["b0", "l0", "b1", "l1", "b2"])
    dropped, lost = rx_reset_drops(12, 5, 4 if not inject else 5)
    checks.expect("rx reset drops", (dropped, lost), (7, 1))
    checks.expect("delivered plus dropped", 4 + dropped, 12 - 1)
    checks.expect("drop count saturates", rx_reset_drops(9, 0, 0, 0xFFFA)[0], 0xFFFF)

    # register ring
    node = RingNode()
    frames = [
        ring_frame(0, 0x02, 0x00, 0),
        ring_frame(0, 0x01, 0x01, 0xFFFFFFFE if not inject else 0xFFFFFFFF),
        ring_frame(2, 0x02, 0x03, 0),
        ring_frame(0, 0x82, 0x05, 0x12345678),
    ]
    groups = ring_run(node, frames)
    checks.expect("ring read ID", groups[0], ring_frame(0, 0x82, 0x00, ID_VALUE))
    checks.expect("ring write response", groups[1], ring_frame(0, 0x81, 0x01, 0x2))
    checks.expect("ring hop count", groups[2], ring_frame(1, 0x02, 0x03, 0))
    checks.expect("ring response passed", groups[3], frames[3])
    checks.expect("LAT_WINDOW reset", RingNode().read(0x08), (800 << 16) | 100)
    cut = [(1, b) for b in ring_frame(0, 0x01, 0x03, 0x123)[:5]] + [(0, 0)] * 3
    for valid, byte in cut:
        node.step(valid, byte)
    checks.expect("cut frame does nothing", node.read(0x03), 1500)

    print(f"self-test: {checks.failed} failed")
    return checks.failed == 0


def find_flat_colour():
    """A colour whose first packed lane is a valid header (video, stream 1, no SOF)."""
    for green in (MARKER << 1, MARKER << 1 | 1):
        for blue in range(256):
            if (blue >> 1) == MARKER or (blue >> 6) & 1 or (blue >> 7) & 1:
                continue
            if (blue >> 4) & 3 != 1:
                continue
            for red in range(256):
                lane = (red << 24) | (green << 16) | (blue << 8) | red
                if header_ok(lane) and (red >> 1) != MARKER:
                    return red, green, blue
    raise RuntimeError("no flat colour forms a header")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--inject-error", action="store_true")
    parser.add_argument("--flat-colour", action="store_true", help="print the colour used by the testbench")
    args = parser.parse_args()
    if args.flat_colour:
        red, green, blue = find_flat_colour()
        lanes = flat_colour_lanes(red, green, blue, 3)
        print(f"rgb {red:02x} {green:02x} {blue:02x} lanes " + " ".join(f"{v:08x}" for v in lanes))
        return 0
    if args.self_test:
        return 0 if self_test(args.inject_error) else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
