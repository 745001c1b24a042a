from dataclasses import dataclass, field

BEAT = 64
LATENCY = 14
TLV_MAX = 4
CPU_PORT = 255

ETHERTYPE_NSH = 0x894F
ETHERTYPE_CONFIG = 0x88B5
ETHERTYPE_MPLS = 0x8847
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
VLAN_TAGS = (0x8100, 0x88A8)
VXLAN_GPE_PORT = 4790

CONTROL, PATH, HOP, TEMPLATE = 0, 1, 2, 3
TABLE_EDGE = {CONTROL: 4, PATH: 4, HOP: 6, TEMPLATE: 8}
TABLE_SIZE = {CONTROL: 1, PATH: 256, HOP: 4096, TEMPLATE: 256}
ENTRY_BYTES = {CONTROL: 1, PATH: 8, HOP: 5, TEMPLATE: 32}
OP_READ, OP_WRITE = 0x01, 0x02

STATUS_DONE = 0x00
STATUS_OPCODE = 0x01
STATUS_TABLE = 0x02
STATUS_RANGE = 0x03
STATUS_TEMPLATE_LENGTH = 0x04
STATUS_SHORT = 0x05

HOP_MASK = (1 << 39) - 1

CAUSES = {
    1: "enable clear",
    2: "no nsh or ipv4 fragment",
    3: "ends before nsh + 8",
    4: "nsh version or md type",
    5: "si zero",
    6: "path miss",
    7: "si out of range",
    8: "next function 1",
    9: "next function reserved",
    10: "header beyond packet",
    11: "tlv chain error",
    12: "too many tlvs",
    13: "strip beyond tlv count",
    14: "new length above 63",
    15: "gre checksum with edit",
}


class UnknownEntry(Exception):
    pass


class StreamError(Exception):
    pass


def u8(data, offset):
    return data[offset] if offset < len(data) else 0


def u16(data, offset):
    return u8(data, offset) << 8 | u8(data, offset + 1)


def u24(data, offset):
    return u16(data, offset) << 8 | u8(data, offset + 2)


def put16(data, offset, value):
    data[offset] = value >> 8 & 0xFF
    data[offset + 1] = value & 0xFF


def halfwords(data):
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    return [data[i] << 8 | data[i + 1] for i in range(0, len(data), 2)]


# one's complement arithmetic

def ones_add(*values):
    total = sum(values)
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def incremental_update(checksum, old, new):
    """RFC 1624 equation 3, HC' = ~(~HC + ~m + m'), over lists of halfwords"""
    terms = [~checksum & 0xFFFF] + [~m & 0xFFFF for m in old] + list(new)
    return ~ones_add(*terms) & 0xFFFF


# table state

def path_hashes(spi):
    x, y, z = spi >> 16 & 0xFF, spi >> 8 & 0xFF, spi & 0xFF

    def rol(value, n):
        return (value << n | value >> (8 - n)) & 0xFF

    return [
        z ^ y ^ x,
        z ^ rol(y, 1) ^ rol(x, 2),
        z ^ rol(y, 3) ^ rol(x, 5),
        z ^ rol(y, 4) ^ rol(x, 7),
    ]


@dataclass
class PathEntry:
    valid: int
    spi: int
    si_maximum: int
    si_minimum: int
    hop_base: int

    @classmethod
    def decode(cls, value):
        return cls(value >> 63 & 1, value >> 39 & 0xFFFFFF, value >> 31 & 0xFF,
                   value >> 23 & 0xFF, value >> 11 & 0xFFF)


@dataclass
class HopEntry:
    next_function: int
    egress_port: int
    strip_count: int
    template_words: int
    template_pointer: int

    @classmethod
    def decode(cls, value):
        return cls(value >> 36 & 7, value >> 28 & 0xFF, value >> 24 & 0xF,
                   value >> 20 & 0xF, value >> 12 & 0xFF)


class Tables:
    """Table contents; None marks an entry never written since power-on."""

    def __init__(self):
        self.enable = None
        self.path = [[None] * 256 for _ in range(4)]
        self.hop = [None] * 4096
        self.template = [None] * 256

    def read_enable(self):
        if self.enable is None:
            raise UnknownEntry("enable bit read before any reset or write")
        return self.enable

    def read_path(self, bank, index):
        value = self.path[bank][index]
        if value is None:
            raise UnknownEntry(f"path bank {bank} entry {index} was never written")
        return value

    def read_hop(self, index):
        value = self.hop[index]
        if value is None:
            raise UnknownEntry(f"hop entry {index} was never written")
        return value

    def read_template(self, index):
        value = self.template[index]
        if value is None:
            raise UnknownEntry(f"template {index} was never written")
        return value


# parse graph

@dataclass
class Parse:
    nsh: int | None = None
    fragment: bool = False
    ipv4: int | None = None
    ipv6: int | None = None
    udp: int | None = None
    gre: int | None = None
    gre_checksum: bool = False
    layers: list = field(default_factory=list)

    @property
    def no_nsh(self):
        return self.nsh is None and not self.fragment

    def describe(self):
        return "/".join(self.layers)


def parse_graph(frame):
    parse = Parse(layers=["eth"])
    offset = 12
    ethertype = u16(frame, offset)
    tags = 0
    while ethertype in VLAN_TAGS:
        if tags == 2:
            parse.layers.append("vlan3")
            return parse
        tags += 1
        parse.layers.append("vlan")
        offset += 4
        ethertype = u16(frame, offset)
    offset += 2

    if ethertype == ETHERTYPE_NSH:
        return found_nsh(parse, offset)
    if ethertype == ETHERTYPE_MPLS:
        for _ in range(4):
            bottom = u8(frame, offset + 2) & 1
            offset += 4
            parse.layers.append("mpls")
            if bottom:
                break
        else:
            return parse
        selector = u8(frame, offset) >> 4
        if selector <= 3:
            return found_nsh(parse, offset)
        ethertype = {4: ETHERTYPE_IPV4, 6: ETHERTYPE_IPV6}.get(selector)
    if ethertype == ETHERTYPE_IPV4:
        return parse_ipv4(frame, offset, parse)
    if ethertype == ETHERTYPE_IPV6:
        return parse_ipv6(frame, offset, parse)
    return parse


def found_nsh(parse, offset):
    parse.nsh = offset
    parse.layers.append("nsh")
    return parse


def parse_ipv4(frame, offset, parse):
    parse.layers.append("ipv4")
    version, ihl = u8(frame, offset) >> 4, u8(frame, offset) & 0xF
    if version != 4 or ihl < 5:
        return parse
    parse.ipv4 = offset
    more_fragments = u8(frame, offset + 6) & 0x20
    fragment_offset = u16(frame, offset + 6) & 0x1FFF
    if more_fragments or fragment_offset:
        parse.fragment = True
        parse.layers.append("fragment")
        return parse
    return parse_transport(frame, offset + 4 * ihl, u8(frame, offset + 9), parse)


def parse_ipv6(frame, offset, parse):
    parse.layers.append("ipv6")
    if u8(frame, offset) >> 4 != 6:
        return parse
    parse.ipv6 = offset
    return parse_transport(frame, offset + 40, u8(frame, offset + 6), parse)


def parse_transport(frame, offset, protocol, parse):
    if protocol == 17:
        parse.layers.append("udp")
        parse.udp = offset
        if u16(frame, offset + 2) != VXLAN_GPE_PORT:
            return parse
        parse.layers.append("vxlan-gpe")
        gpe = offset + 8
        if not u8(frame, gpe) & 0x04 or u8(frame, gpe + 3) != 0x04:
            return parse
        return found_nsh(parse, gpe + 8)
    if protocol == 47:
        parse.layers.append("gre")
        parse.gre = offset
        flags = u8(frame, offset)
        if u8(frame, offset + 1) & 7 or flags & 0x40:
            return parse
        if u16(frame, offset + 2) != ETHERTYPE_NSH:
            return parse
        parse.gre_checksum = bool(flags & 0x80)
        words = 1 + bool(flags & 0x80) + bool(flags & 0x20) + bool(flags & 0x10)
        return found_nsh(parse, offset + 4 * words)
    return parse


# nsh

@dataclass
class NshHeader:
    version: int
    length: int
    mdtype: int
    spi: int
    si: int


def nsh_header(frame, offset):
    return NshHeader(version=frame[offset] >> 6, length=frame[offset + 1] & 0x3F,
                     mdtype=frame[offset + 2] & 0xF, spi=u24(frame, offset + 4),
                     si=frame[offset + 7])


@dataclass
class TlvWalk:
    error: str | None = None
    ends: list = field(default_factory=list)

    @property
    def count(self):
        return len(self.ends)


def tlv_walk(frame, offset, length):
    """Returns the TLV ends s_1 .. s_c measured from N + 8, or the walk's error."""
    if length < 2:
        return TlvWalk("chain")
    header_end = offset + 4 * length
    start = offset + 8
    position = start
    walk = TlvWalk()
    while position < header_end:
        # the walk takes TLV_MAX steps at most, so a fault past them reads as too many
        if walk.count == TLV_MAX:
            walk.error = "too many"
            return walk
        value_length = frame[position + 3] & 0x7F
        position += 4 + 4 * -(-value_length // 4)
        if position > header_end:
            walk.error = "chain"
            return walk
        walk.ends.append(position - start)
    return walk


# path lookup

def path_lookup(tables, spi):
    for bank, address in enumerate(path_hashes(spi)):
        entry = PathEntry.decode(tables.read_path(bank, address))
        if entry.valid and entry.spi == spi:
            return bank, entry
    return None


def hop_index(entry, si):
    return (entry.hop_base + entry.si_maximum - si) % 4096


# packet outcome

@dataclass
class Outcome:
    kind: str
    cause: int = 0
    eg_port: int = CPU_PORT
    data: bytes = b""
    detail: str = ""

    @property
    def exception(self):
        return self.kind == "exception"


def data_packet(tables, frame, length):
    original = bytes(frame[:length])

    def exception(cause, port=CPU_PORT, detail=""):
        return Outcome("exception", cause, port, original, detail)

    if not tables.read_enable():
        return exception(1)

    parse = parse_graph(frame)
    if parse.nsh is None:
        return exception(2, detail=parse.describe())
    n = parse.nsh
    if length < n + 8:
        return exception(3, detail=f"{parse.describe()} N={n}")

    header = nsh_header(frame, n)
    where = f"{parse.describe()} N={n} spi={header.spi:06x} si={header.si}"
    if header.version != 0 or header.mdtype != 2:
        return exception(4, detail=where)
    if header.si == 0:
        return exception(5, detail=where)

    # path and hop
    hit = path_lookup(tables, header.spi)
    if hit is None:
        return exception(6, detail=where)
    bank, path = hit
    if not path.si_minimum <= header.si <= path.si_maximum:
        return exception(7, detail=f"{where} bank={bank}")
    index = hop_index(path, header.si)
    hop = HopEntry.decode(tables.read_hop(index))
    where += f" bank={bank} hop={index}"
    port = hop.egress_port
    if hop.next_function == 1:
        return exception(8, port, where)
    if hop.next_function >= 2:
        return exception(9, port, where)

    # header and tlvs
    if n + 4 * header.length > length:
        return exception(10, port, where)
    walk = tlv_walk(frame, n, header.length)
    if walk.error == "chain":
        return exception(11, port, where)
    if walk.error == "too many":
        return exception(12, port, where)
    k, w = hop.strip_count, hop.template_words
    if k > walk.count:
        return exception(13, port, f"{where} k={k} tlvs={walk.count}")
    strip_bytes = walk.ends[k - 1] if k else 0
    if header.length - strip_bytes // 4 + w > 63:
        return exception(14, port, where)
    if parse.gre_checksum and (k or w):
        return exception(15, port, where)

    template = tables.read_template(hop.template_pointer)[:4 * w] if w else b""
    data = edit(original, parse, header, strip_bytes, template)
    return Outcome("forward", 0, port, data, f"{where} k={k} w={w} d={len(template) - strip_bytes}")


# edit

def edit(original, parse, header, strip_bytes, template):
    n = parse.nsh
    edit_point = n + 8
    change = len(template) - strip_bytes
    removed = original[edit_point:edit_point + strip_bytes]
    data = bytearray(original[:edit_point] + template + original[edit_point + strip_bytes:])

    new_length = header.length - strip_bytes // 4 + len(template) // 4
    data[n + 1] = original[n + 1] & 0xC0 | new_length
    data[n + 7] = header.si - 1

    if parse.ipv4 is not None:
        update_ipv4(data, parse.ipv4, change)
    if parse.ipv6 is not None:
        put16(data, parse.ipv6 + 4, (u16(data, parse.ipv6 + 4) + change) & 0xFFFF)
    if parse.udp is not None:
        update_udp(data, original, parse, change, removed, template)
    if parse.gre_checksum:
        checksum_offset = parse.gre + 4
        checksum = incremental_update(u16(data, checksum_offset), [u16(original, n + 6)],
                                      [u16(data, n + 6)])
        put16(data, checksum_offset, checksum)
    return bytes(data)


def update_ipv4(data, ip, change):
    old_total = u16(data, ip + 2)
    new_total = (old_total + change) & 0xFFFF
    put16(data, ip + 2, new_total)
    put16(data, ip + 10, incremental_update(u16(data, ip + 10), [old_total], [new_total]))


def update_udp(data, original, parse, change, removed, template):
    udp, n = parse.udp, parse.nsh
    old_length = u16(data, udp + 4)
    new_length = (old_length + change) & 0xFFFF
    put16(data, udp + 4, new_length)
    if parse.ipv4 is not None:
        put16(data, udp + 6, 0)
        return
    checksum = u16(data, udp + 6)
    if checksum == 0:
        return

    # the udp length counts twice, once in the pseudo-header
    old = [old_length, old_length, u16(original, n), u16(original, n + 6)] + halfwords(removed)
    new = [new_length, new_length, u16(data, n), u16(data, n + 6)] + halfwords(template)
    put16(data, udp + 6, incremental_update(checksum, old, new) or 0xFFFF)


# configuration commands

def is_command(frame, length, beats, src_port):
    return (beats == 1 and length >= 14 and src_port == CPU_PORT
            and u16(frame, 12) == ETHERTYPE_CONFIG)


def command_status(frame, length):
    opcode, table, bank, index = frame[14], frame[15], frame[16], u16(frame, 18)
    if length < 52:
        return STATUS_SHORT
    if opcode not in (OP_READ, OP_WRITE):
        return STATUS_OPCODE
    if table > 3:
        return STATUS_TABLE
    bank_limit = 3 if table == PATH else 0
    if bank > bank_limit or index >= TABLE_SIZE[table]:
        return STATUS_RANGE
    if opcode == OP_WRITE and table == HOP and frame[22] >> 4 > 8:
        return STATUS_TEMPLATE_LENGTH
    return STATUS_DONE


def command_table_edge(frame):
    return TABLE_EDGE.get(frame[15], TABLE_EDGE[CONTROL])


def config_command(tables, frame, length):
    reply = bytearray(frame[:BEAT])
    status = command_status(frame, length)
    opcode, table, bank, index = frame[14], frame[15], frame[16], u16(frame, 18)
    reply[14] = opcode | 0x80
    reply[17] = status
    detail = f"op={opcode:02x} table={table} bank={bank} index={index}"
    if status == STATUS_DONE:
        size = ENTRY_BYTES[table]
        if opcode == OP_READ:
            reply[20:20 + size] = read_entry(tables, table, bank, index)
        else:
            write_entry(tables, table, bank, index, bytes(frame[20:20 + size]))
    return Outcome("reply", status, CPU_PORT, bytes(reply[:length]), detail)


def read_entry(tables, table, bank, index):
    if table == CONTROL:
        return bytes([int(tables.read_enable())])
    if table == PATH:
        return tables.read_path(bank, index).to_bytes(8, "big")
    if table == HOP:
        return tables.read_hop(index).to_bytes(5, "big")
    return tables.read_template(index)


def write_entry(tables, table, bank, index, data):
    if table == CONTROL:
        tables.enable = bool(data[0] & 1)
    elif table == PATH:
        tables.path[bank][index] = int.from_bytes(data, "big")
    elif table == HOP:
        tables.hop[index] = int.from_bytes(data, "big") & HOP_MASK
    else:
        tables.template[index] = bytes(data)


# cycle level

@dataclass
class InputCycle:
    rst_n: int = 1
    test_mode: int = 0
    scan_en: int = 0
    valid: int = 0
    start: int = 0
    end: int = 0
    empty: int = 0
    src_port: int = 0
    data: bytes = bytes(BEAT)


@dataclass
class OutputCycle:
    check: int = 0
    valid: int = 0
    start: int = 0
    end: int = 0
    exception: int = 0
    empty: int = 0
    src_port: int = 0
    eg_port: int = 0
    data: bytes = bytes(BEAT)
    mask: int = 0


@dataclass
class Arrival:
    t: int
    src_port: int
    beats: list = field(default_factory=list)
    empty: int = 0
    cut: int | None = None
    outcome: Outcome | None = None
    fate: str = ""

    @property
    def frame(self):
        return b"".join(self.beats)

    @property
    def length(self):
        return BEAT * len(self.beats) - self.empty


def in_reset(cycles, edge):
    # test_mode selects the synchronizer bypass two edges ahead of the reset it gives
    if edge >= 2 and cycles[edge - 2].test_mode:
        return not cycles[edge - 2].rst_n
    return edge >= 4 and not cycles[edge - 4].rst_n


def ingress(cycles, reset, first_reset):
    arrivals, dropped = [], []
    current = None
    last_end = None
    for edge, cycle in enumerate(cycles):
        if edge <= first_reset and cycle.valid:
            raise StreamError(f"beat at edge {edge} before the first reset has acted")
        if reset[edge]:
            if current:
                current.cut = edge
                arrivals.append(current)
                current = None
            continue
        if not cycle.valid:
            continue
        if last_end == edge - 1:
            raise StreamError(f"beat at edge {edge} right after a packet's last beat")
        if cycle.start:
            if current:
                raise StreamError(f"start beat at edge {edge} inside an open packet")
            current = Arrival(edge, cycle.src_port)
        elif current is None:
            dropped.append(edge)
            continue
        current.beats.append(bytes(cycle.data))
        if cycle.end:
            current.empty = cycle.empty
            last_end = edge
            arrivals.append(current)
            current = None
    if current:
        raise StreamError(f"packet from edge {current.t} still open at the end")
    return arrivals, dropped


def split_beats(data):
    beats = []
    for offset in range(0, len(data), BEAT):
        chunk = data[offset:offset + BEAT]
        mask = ((1 << len(chunk)) - 1) << (BEAT - len(chunk))
        beats.append((chunk + bytes(BEAT - len(chunk)), mask, BEAT - len(chunk)))
    return beats


def run(cycles):
    """Returns the expected output per cycle and the packets taken at the ingress."""
    if any(cycle.scan_en for cycle in cycles):
        raise StreamError("scan shift is not modelled")
    reset = [in_reset(cycles, edge) for edge in range(len(cycles))]
    if not any(reset):
        raise StreamError("the stimulus never resets the block")
    first_reset = reset.index(True)
    reset_edges = [edge for edge, low in enumerate(reset) if low]
    arrivals, dropped = ingress(cycles, reset, first_reset)

    # line k shows what was presented after edge k - 1, and the first edge in reset after
    # power-on may still present a closing beat of unknown content
    outputs = [OutputCycle(check=int(k > first_reset + 1)) for k in range(len(cycles))]
    tables = Tables()
    pending = 0
    for arrival in arrivals:
        while pending < len(reset_edges) and reset_edges[pending] <= arrival.t:
            tables.enable = False
            pending += 1
        cut = reset_edges[pending] if pending < len(reset_edges) else None
        process(arrival, tables, cut)
        if arrival.outcome:
            present(arrival, cut, outputs)
    return outputs, arrivals, dropped, reset_edges


def process(arrival, tables, cut):
    if arrival.cut is not None:
        arrival.fate = f"closed by reset at edge {arrival.cut}"
        return
    frame, length = arrival.frame, arrival.length
    if is_command(frame, length, len(arrival.beats), arrival.src_port):
        table_edge = arrival.t + command_table_edge(frame)
        if cut is not None and cut <= table_edge:
            arrival.fate = f"discarded by reset at edge {cut} before its table access"
            return
        arrival.outcome = config_command(tables, frame, length)
    else:
        if cut is not None and cut <= arrival.t + LATENCY - 1:
            arrival.fate = f"discarded by reset at edge {cut}"
            return
        arrival.outcome = data_packet(tables, frame, length)


def present(arrival, cut, outputs):
    outcome = arrival.outcome
    beats = split_beats(outcome.data)
    for j, (data, mask, empty) in enumerate(beats):
        edge = arrival.t + LATENCY - 1 + j
        if cut is not None and edge >= cut:
            if j > 0 and edge == cut:
                put(outputs, cut + 1, OutputCycle(
                    check=1, valid=1, end=1, exception=1, src_port=arrival.src_port,
                    eg_port=outcome.eg_port))
            arrival.fate = f"output cut by reset at edge {cut} after {j} beats"
            return
        last = j == len(beats) - 1
        put(outputs, edge + 1, OutputCycle(
            check=1, valid=1, start=int(j == 0), end=int(last), exception=int(outcome.exception),
            empty=empty if last else 0, src_port=arrival.src_port, eg_port=outcome.eg_port,
            data=data, mask=mask))
    arrival.fate = "delivered"


def put(outputs, line, cycle):
    if line >= len(outputs):
        raise StreamError(f"output at line {line} lies beyond the stimulus")
    if outputs[line].valid:
        raise StreamError(f"two output beats at line {line}")
    outputs[line] = cycle
