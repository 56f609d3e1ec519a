"""Reference model of the receive coalescing tile.

Frames are taken in ingress order, and each slice applies the merge rules of
the specification to its contexts, so the model gives every packet the guest
will see and the buffers each slice uses. Timeouts, flushes, resets and
settings changes enter only as markers that the stimulus places where the
testbench guarantees them.
"""

import struct

NUM_SLICES = 6
MAX_SEGMENTS = 255
MAX_FRAME_BYTES = 2048
VNET_HDR_BYTES = 12
MAX_RANGES = 4
MAX_HOLDING = 8
MAX_AHEAD = 15

TCP_FIN = 0x01
TCP_SYN = 0x02
TCP_RST = 0x04
TCP_PSH = 0x08
TCP_ACK = 0x10
TCP_URG = 0x20
TCP_ECE = 0x40
TCP_CWR = 0x80

# bit 0 of TCP byte 12, beside the data offset and three reserved bits
TCP_AE = 0x01

VNET_DATA_VALID = 0x02
VNET_RSC_INFO = 0x04
GSO_TCPV4 = 1


# flow hash

def _crc32c_table():
    table = []
    for n in range(256):
        c = n
        for _ in range(8):
            c = (c >> 1) ^ 0x82F63B78 if c & 1 else c >> 1
        table.append(c)
    return table


_CRC_TABLE = _crc32c_table()


def crc32c(data, crc=0xFFFFFFFF):
    for b in data:
        crc = _CRC_TABLE[(crc ^ b) & 0xFF] ^ (crc >> 8)
    return crc


def flow_hash(saddr, daddr, sport, dport, vq):
    key = struct.pack(">IIHHH", saddr, daddr, sport, dport, vq)
    return crc32c(key)


def slice_of(h, num_slices=NUM_SLICES):
    return ((h & 0xFFFF) * num_slices) >> 16


def index_of(h):
    return (h >> 16) & 0x3F


# payload pattern shared with the testbench

def payload_byte(seed, seq):
    seq &= 0xFFFFFFFF
    return (seq * 0x9D + seed * 0x3B + (seq >> 8) * 0x17) & 0xFF


def payload_bytes(seed, seq, length, corrupt_at=None, corrupt_xor=0):
    data = bytearray(payload_byte(seed, seq + i) for i in range(length))
    if corrupt_at is not None:
        data[corrupt_at] ^= corrupt_xor
    return bytes(data)


def ones_sum(data):
    if len(data) % 2:
        data = data + b"\x00"
    total = 0
    for i in range(0, len(data), 2):
        total += (data[i] << 8) | data[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ip_checksum(header):
    return (~ones_sum(header)) & 0xFFFF


def seq_after(a, b):
    """True when sequence number a lies after b (modulo 2**32)."""
    return a != b and ((a - b) & 0xFFFFFFFF) < 0x80000000


def seq_diff(a, b):
    return (a - b) & 0xFFFFFFFF


# frames

class Frame:
    """One decapsulated frame with the tuser fields the ingress sees."""

    def __init__(self, saddr, daddr, sport, dport, vq, seq, payload_len,
                 seed=None, ack=0x1000, window=0x2000, flags=TCP_ACK,
                 timestamps=None, vlans=0, ihl=5, more_fragments=False,
                 fragment_offset=0, tcp_ipv4=True, tos=0, ip_id=0,
                 pad=0, corrupt_at=None, corrupt_xor=0x5A, options=None,
                 l4_offset=None, ip_csum_error=False, tcp_low_bits=0):
        self.saddr = saddr
        self.daddr = daddr
        self.sport = sport
        self.dport = dport
        self.vq = vq
        self.seq = seq & 0xFFFFFFFF
        self.ack = ack & 0xFFFFFFFF
        self.window = window
        self.flags = flags
        self.timestamps = timestamps
        self.vlans = vlans
        self.ihl = ihl
        self.more_fragments = more_fragments
        self.fragment_offset = fragment_offset
        self.tcp_ipv4 = tcp_ipv4
        self.tos = tos
        self.ip_id = ip_id
        self.payload_len = payload_len
        self.seed = seed if seed is not None else (sport ^ dport ^ vq) & 0xFFFF
        self.pad = pad
        self.corrupt_at = corrupt_at
        self.corrupt_xor = corrupt_xor
        self.l3_offset = 14 + 4 * vlans
        if options is not None:
            self.options = options
        elif timestamps is not None:
            self.options = bytes([1, 1, 8, 10]) + struct.pack(">II", *timestamps)
        else:
            self.options = b""
        self.doff = 5 + len(self.options) // 4
        ip_header_len = 4 * ihl
        self.tuser_l4 = l4_offset if l4_offset is not None else self.l3_offset + ip_header_len
        self.ip_csum_error = ip_csum_error
        # low four bits of TCP byte 12: three reserved bits and AE
        self.tcp_low_bits = tcp_low_bits & 0x0F
        self._build()

    def _build(self):
        eth = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x01, 0x02, 0x00, 0x00, 0x00, 0x00, 0x02])
        for i in range(self.vlans):
            eth += struct.pack(">HH", 0x8100, 100 + i)
        eth += struct.pack(">H", 0x0800)
        tcp_len = 20 + len(self.options) + self.payload_len
        ip_options = bytes(4 * (self.ihl - 5))
        total_length = 4 * self.ihl + tcp_len
        frag = (0x2000 if self.more_fragments else 0) | (self.fragment_offset & 0x1FFF)
        ip = struct.pack(">BBHHHBBHII", 0x40 | self.ihl, self.tos, total_length,
                         self.ip_id, frag, 64, 6, 0, self.saddr, self.daddr) + ip_options
        csum = ip_checksum(ip)
        if self.ip_csum_error:
            csum ^= 0x0101
        ip = ip[:10] + struct.pack(">H", csum) + ip[12:]
        payload = payload_bytes(self.seed, self.seq, self.payload_len)
        tcp = struct.pack(">HHIIBBHHH", self.sport, self.dport, self.seq, self.ack,
                          (self.doff << 4) | self.tcp_low_bits, self.flags, self.window, 0, 0) + self.options
        pseudo = struct.pack(">IIBBH", self.saddr, self.daddr, 0, 6, tcp_len)
        tcp_csum = (~ones_sum(pseudo + tcp + payload)) & 0xFFFF
        tcp = tcp[:16] + struct.pack(">H", tcp_csum) + tcp[18:]
        self.header = eth + ip + tcp
        self.ip_total_length = total_length

    @property
    def hdr_len(self):
        return len(self.header)

    @property
    def frame_len(self):
        return self.hdr_len + self.payload_len + self.pad

    @property
    def key(self):
        return (self.saddr, self.daddr, self.sport, self.dport, self.vq)

    @property
    def keyed(self):
        return (self.tcp_ipv4 and self.l3_offset % 2 == 0 and 14 <= self.l3_offset <= 26
                and self.tuser_l4 == self.l3_offset + 20 and self.ihl == 5
                and not self.more_fragments and self.fragment_offset == 0
                and self.frame_len >= self.l3_offset + 36)

    @property
    def csum_ok(self):
        return self.corrupt_at is None

    @property
    def ts_ok(self):
        return (self.doff == 8 and len(self.options) == 12
                and self.options[:4] == bytes([1, 1, 8, 10]))

    @property
    def marks(self):
        """ECN code point, PSH and AE, which the ECO revision of rule 5
        compares. The reserved bits of TCP byte 12 are neither checked nor
        compared."""
        return (self.tos & 0x03, self.flags & TCP_PSH, self.tcp_low_bits & TCP_AE)

    @property
    def ts_values(self):
        if self.ts_ok:
            return struct.unpack(">II", self.options[4:12])
        return None

    def tuser(self):
        return ((self.l3_offset & 0x7F) | ((self.tuser_l4 & 0x7F) << 7)
                | ((self.vq & 0xFFFF) << 14) | (int(self.tcp_ipv4) << 30))

    def payload(self):
        return payload_bytes(self.seed, self.seq, self.payload_len,
                             self.corrupt_at, self.corrupt_xor)

    def frame_bytes(self):
        return self.header + self.payload() + bytes(self.pad)

    def hash(self):
        return flow_hash(self.saddr, self.daddr, self.sport, self.dport, self.vq)


# delivered segments and packets

class Unit:
    """One segment as delivered inside a packet."""

    REQUIRED = 0
    FREE = 1
    FORBIDDEN = 2

    def __init__(self, frame, epoch, slice_number, keyed, max_len):
        self.frame = frame
        self.epoch = epoch
        self.slice = slice_number
        self.keyed = keyed
        self.max_len = max_len
        self.boundary = Unit.REQUIRED
        self.alone = False
        self.truncated = False

    @property
    def length(self):
        return self.frame.payload_len


class Packet:
    def __init__(self, units, slice_number, relaxed, dropped=0, mark=0):
        self.units = units
        self.mark = mark
        self.slice = slice_number
        self.relaxed = relaxed
        self.dropped = dropped

    @property
    def first(self):
        return self.units[0].frame

    @property
    def payload_len(self):
        return sum(u.length for u in self.units)

    def header(self):
        """First segment's header with the IPv4 total length and checksum patched."""
        first = self.first
        header = bytearray(first.header)
        l3 = first.l3_offset
        ip_len = 4 * first.ihl
        total = first.hdr_len - l3 + self.payload_len
        header[l3 + 2:l3 + 4] = struct.pack(">H", total)
        header[l3 + 10:l3 + 12] = b"\x00\x00"
        header[l3 + 10:l3 + 12] = struct.pack(">H", ip_checksum(bytes(header[l3:l3 + ip_len])))
        return bytes(header)

    def packet_bytes(self):
        data = self.header()
        for unit in self.units:
            data += unit.frame.payload()
        return data

    def vnet_header(self, num_buffers):
        segments = len(self.units)
        first = self.first
        if segments >= 2:
            flags = VNET_DATA_VALID | VNET_RSC_INFO
            gso_type, gso_size, csum_start = GSO_TCPV4, first.payload_len, segments
        else:
            flags = VNET_DATA_VALID if first.csum_ok else 0
            gso_type, gso_size, csum_start = 0, 0, 0
        return struct.pack("<BBHHHHH", flags, gso_type, first.hdr_len, gso_size,
                           csum_start, 0, num_buffers)

    def elements(self, buffer_len):
        """Byte counts of the used elements, header space included."""
        total = VNET_HDR_BYTES + len(self.packet_bytes())
        counts = []
        while total > 0:
            counts.append(min(total, buffer_len))
            total -= counts[-1]
        return counts

    def guest_writes(self, buffer_len):
        """What each buffer holds at the end, as (buffer, offset, bytes), in buffer order."""
        data = bytes(VNET_HDR_BYTES) + self.packet_bytes()
        writes = []
        for number, count in enumerate(self.elements(buffer_len)):
            start = number * buffer_len
            offset = VNET_HDR_BYTES if number == 0 else 0
            writes.append((number, offset, data[start + offset:start + count]))
        return writes

    def used_elements(self, buffer_ids, vq, buffer_len):
        """The used elements for the given buffer ids, as dictionaries of their fields."""
        counts = self.elements(buffer_len)
        result = []
        for number, count in enumerate(counts):
            last = number == len(counts) - 1
            result.append(dict(id=buffer_ids[number], length=count, vq=vq,
                               first=buffer_ids[0], last=last,
                               header=self.vnet_header(len(counts)) if last else None))
        return result


class Context:
    def __init__(self, frame, epoch, slice_number, max_len, relaxed):
        self.key = frame.key
        self.base = frame.seq
        self.expected = (frame.seq + frame.payload_len) & 0xFFFFFFFF
        self.ack = frame.ack
        self.window = frame.window
        self.ts_ok = frame.ts_ok
        self.ts_values = frame.ts_values
        self.marks = frame.marks
        self.hdr_len = frame.hdr_len
        self.ip_tcp_len = frame.hdr_len - frame.l3_offset
        self.vq = frame.vq
        self.units = [Unit(frame, epoch, slice_number, True, max_len)]
        self.ranges = []
        self.relaxed = relaxed

    def same_options(self, frame):
        return (frame.ack == self.ack and frame.window == self.window
                and frame.ts_ok == self.ts_ok and frame.ts_values == self.ts_values)

    def segment_count(self):
        return len(self.units) + sum(len(r[2]) for r in self.ranges)

    def in_order_len(self):
        return seq_diff(self.expected, self.base)

    def offset(self, seq):
        return VNET_HDR_BYTES + self.hdr_len + seq_diff(seq, self.base)


class SliceStats:
    def __init__(self):
        self.used = 0
        self.packets = 0
        self.requests = 0
        self.checked = True
        self.requests_exact = True

    @property
    def releases(self):
        return self.requests - self.used


class Model:
    """Merge engine of every slice, driven in ingress order.

    With eco set, rule 5 also closes the context on a segment whose ECN code
    point, PSH or AE differs from the context's first segment's (the ECO
    revision of the merging rules). The default is the rules as built.
    """

    def __init__(self, num_slices=NUM_SLICES, eco=False):
        self.num_slices = num_slices
        self.eco = eco
        self.enable = True
        self.max_len = 65535
        self.buffer_len = {}
        self.default_buffer_len = 4096
        self.none_vqs = set()
        self.refuse_next = {}
        self.refuse_ahead = {}
        self.refuse_alone = {}
        self.epoch = 0
        self.mark = 0
        self.relaxed = False
        self.relaxed_keys = set()
        self.contexts = [dict() for _ in range(num_slices)]
        self.crowded = [False] * num_slices
        self.packets = []
        self.stats = [SliceStats() for _ in range(num_slices)]
        self.stream_keyed = {}
        self.dropped_bytes = 0
        self.frames_in = 0
        self.oversize = 0
        self.taken = 0
        self.alone = 0
        self.checksum_failures = 0
        self.hole_closes = 0
        self.refusals = 0

    # settings and host

    def set_max_len(self, value):
        self.max_len = max(1500, min(65535, value))

    def set_enable(self, value):
        self.enable = bool(value)

    def set_buffer_len(self, vq, length):
        self.buffer_len[vq] = length

    def buf_len(self, vq):
        return self.buffer_len.get(vq, self.default_buffer_len)

    # markers

    def close_all(self):
        for slice_number in range(self.num_slices):
            for index in sorted(self.contexts[slice_number]):
                self._close(slice_number, index)
        self.crowded = [False] * self.num_slices

    def reset_core(self):
        self.contexts = [dict() for _ in range(self.num_slices)]
        self.crowded = [False] * self.num_slices
        self.epoch += 1
        self.stats = [SliceStats() for _ in range(self.num_slices)]
        self.frames_in = self.oversize = self.taken = self.alone = 0
        self.checksum_failures = self.hole_closes = self.refusals = 0

    # frames

    def process(self, frame):
        self.frames_in += 1
        if frame.frame_len > MAX_FRAME_BYTES:
            self.oversize += 1
            return
        keyed = frame.keyed
        stream = frame.key
        if self.stream_keyed.setdefault(stream, keyed) != keyed:
            raise ValueError("one stream mixes keyed and unkeyed frames: %r" % (stream,))
        if not keyed:
            self._alone(frame, frame.vq % self.num_slices, False)
            return
        h = frame.hash()
        slice_number = slice_of(h, self.num_slices)
        index = index_of(h)
        if not frame.csum_ok:
            self.checksum_failures += 1
        if frame.vq in self.none_vqs:
            self.stats[slice_number].checked = False
        self._keyed(frame, slice_number, index)
        self._crowding(slice_number)
        # Without buffers the context closes at what it delivered, which is nothing.
        context = self.contexts[slice_number].get(index)
        if context is None or context.key != frame.key:
            return
        if frame.vq in self.none_vqs:
            del self.contexts[slice_number][index]
        elif self.refuse_next.get(frame.vq, 0) > 0 and len(context.units) == 1 \
                and context.units[0].frame is frame:
            # the first buffer of a context that has just opened is refused
            self.refuse_next[frame.vq] -= 1
            self.refusals += 1
            self.stats[slice_number].checked = False
            del self.contexts[slice_number][index]
        elif self.refuse_ahead.get(frame.vq, 0) > 0 and len(context.units) == 1 \
                and context.units[0].frame is frame:
            # its buffer held ahead is refused, which closes it at what it has
            self.refuse_ahead[frame.vq] -= 1
            self.refusals += 1
            self.stats[slice_number].checked = False
            self._close(slice_number, index)

    def _keyed(self, frame, slice_number, index):
        contexts = self.contexts[slice_number]
        context = contexts.get(index)
        own = context is not None and context.key == frame.key

        mergeable = (self.enable and frame.csum_ok and frame.flags in (TCP_ACK, TCP_ACK | TCP_PSH)
                     and frame.payload_len > 0 and (frame.doff == 5 or frame.ts_ok))
        if not mergeable:
            if own:
                self._close(slice_number, index)
            self._alone(frame, slice_number, True)
            return

        if context is None:
            self._open(slice_number, index, frame)
            return
        if not own:
            self._close(slice_number, index)
            self._open(slice_number, index, frame)
            return

        behind = frame.seq != context.expected and not seq_after(frame.seq, context.expected)
        if behind or self._overlaps(context, frame):
            self._close(slice_number, index)
            self._alone(frame, slice_number, True)
            return
        if not context.same_options(frame) or (self.eco and frame.marks != context.marks):
            self._close(slice_number, index)
            self._open(slice_number, index, frame)
            return
        if frame.seq == context.expected:
            self._in_order(slice_number, index, context, frame)
        else:
            self._ahead(slice_number, index, context, frame)

    def _crowding(self, slice_number):
        """A slice holds at most MAX_AHEAD buffers ahead, so while more of its
        contexts are open some hold none, and which ones depends on timing. Such
        a context holds bytes only inside its current buffer and releases no
        buffer at close. The model follows a crowded slice only while no segment
        is held there, and bounds its request count instead of counting it."""
        contexts = self.contexts[slice_number]
        if len(contexts) > MAX_AHEAD:
            self.crowded[slice_number] = True
            self.stats[slice_number].requests_exact = False
        elif not contexts:
            self.crowded[slice_number] = False
        if self.crowded[slice_number] and any(c.ranges for c in contexts.values()):
            raise ValueError("a segment is held on slice %d after more than %d contexts were open"
                             % (slice_number, MAX_AHEAD))

    def _overlaps(self, context, frame):
        start = seq_diff(frame.seq, context.base)
        end = start + frame.payload_len
        return any(start < r[1] and end > r[0] for r in context.ranges)

    def _open(self, slice_number, index, frame, at_limit=False):
        relaxed = self.relaxed or frame.key in self.relaxed_keys
        context = Context(frame, self.epoch, slice_number, self.max_len, relaxed)
        # A timeout may split a relaxed flow anywhere, which moves every later
        # length-limit close, so only the other reasons for a new packet stay fixed.
        if at_limit and relaxed:
            context.units[0].boundary = Unit.FREE
        self.contexts[slice_number][index] = context
        self.taken += 1

    def _in_order(self, slice_number, index, context, frame):
        new_len = context.in_order_len() + frame.payload_len
        if context.ip_tcp_len + new_len > self.max_len or context.segment_count() >= MAX_SEGMENTS:
            self._close(slice_number, index)
            self._open(slice_number, index, frame, at_limit=True)
            return
        unit = Unit(frame, self.epoch, slice_number, True, self.max_len)
        unit.boundary = Unit.FREE if context.relaxed else Unit.FORBIDDEN
        self.taken += 1
        context.units.append(unit)
        context.expected = (frame.seq + frame.payload_len) & 0xFFFFFFFF
        joined = True
        while joined:
            joined = False
            for r in list(context.ranges):
                if r[0] == context.in_order_len():
                    context.units.extend(r[2])
                    context.expected = (context.base + r[1]) & 0xFFFFFFFF
                    context.ranges.remove(r)
                    joined = True

    def _window_end(self, context):
        """Offset from the base sequence just past the bytes a held segment may take."""
        length = self.buf_len(context.vq)
        current = (context.offset(context.expected) - 1) // length
        held = (current + 2) * length - VNET_HDR_BYTES - context.hdr_len
        return min(held, self.max_len - context.ip_tcp_len)

    def _ahead(self, slice_number, index, context, frame):
        start = seq_diff(frame.seq, context.base)
        end = start + frame.payload_len
        extend = None
        for r in context.ranges:
            if r[1] == start:
                extend = r
        room = extend is not None or len(context.ranges) < MAX_RANGES
        if not context.ranges:
            holding = sum(1 for c in self.contexts[slice_number].values() if c.ranges)
            room = room and holding < MAX_HOLDING
        if end > self._window_end(context) or not room or context.segment_count() >= MAX_SEGMENTS:
            self._close(slice_number, index)
            self._alone(frame, slice_number, True)
            return
        unit = Unit(frame, self.epoch, slice_number, True, self.max_len)
        unit.boundary = Unit.FREE if context.relaxed else Unit.FORBIDDEN
        self.taken += 1
        if extend is not None:
            extend[1] = end
            extend[2].append(unit)
        else:
            context.ranges.append([start, end, [unit]])

    def _close(self, slice_number, index):
        context = self.contexts[slice_number].pop(index)
        dropped = sum(r[1] - r[0] for r in context.ranges)
        self.dropped_bytes += dropped
        if dropped:
            self.hole_closes += 1
        packet = Packet(context.units, slice_number, context.relaxed, dropped, self.mark)
        self._deliver(packet, context_packet=True)

    def _alone(self, frame, slice_number, keyed):
        unit = Unit(frame, self.epoch, slice_number, keyed, self.max_len)
        unit.alone = True
        # a frame that its refused buffer leaves with nothing written counts
        # in neither STAT_2 nor STAT_3
        if frame.vq not in self.none_vqs:
            self.alone += 1
        if self.refuse_alone.get(frame.vq, 0) > 0:
            # a later buffer of the frame is refused, so it ends at the bytes
            # already written, with DATA_VALID clear
            self.refuse_alone[frame.vq] -= 1
            self.refusals += 1
            unit.truncated = True
            self.stats[slice_number].checked = False
        packet = Packet([unit], slice_number, False, 0, self.mark)
        self._deliver(packet, context_packet=False)

    def _deliver(self, packet, context_packet):
        vq = packet.first.vq
        stats = self.stats[packet.slice]
        if vq in self.none_vqs:
            stats.checked = False
            return
        used = len(packet.elements(self.buf_len(vq)))
        stats.used += used
        stats.packets += 1
        # A context releases its buffer ahead at close, and holds one unless its
        # slice is crowded, where this count is the most it can make.
        stats.requests += used + 1 if context_packet else used
        if packet.relaxed:
            stats.checked = False
        self.packets.append(packet)

    def hold_limit(self, frame):
        """Sequence number up to which a segment of this flow may be held
        inside its current buffer, or None when no context of the flow is open."""
        h = frame.hash()
        context = self.contexts[slice_of(h, self.num_slices)].get(index_of(h))
        if context is None or context.key != frame.key:
            return None
        length = self.buf_len(context.vq)
        current = (context.offset(context.expected) - 1) // length
        end = (current + 1) * length - VNET_HDR_BYTES - context.hdr_len
        end = min(end, self.max_len - context.ip_tcp_len)
        return (context.base + end) & 0xFFFFFFFF

    # results

    def streams(self):
        """Units grouped by stream, in delivery order."""
        result = {}
        for packet in self.packets:
            result.setdefault(packet.first.key, []).append(packet)
        return result
