import os
import struct
import sys
import zlib

import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# SPECIFICATION CONSTANTS
W_DEFAULT = 93_768
W_MIN = 938
T_DEFAULT = 9_375
T_MIN = 7_663
T_MAX = 30_500
L = 448
D = 96
FRAME_MAX_DEFAULT = 9_600
FRAME_MAX_LOW = 1_518
LEN_MAX = 16_383

CRC64_POLY = 0xC96C5795D7870F42
ALL_ONES = (1 << 64) - 1

# REGISTERS
CONTROL = 0x0004
WINDOW = 0x0010
TICK = 0x0014
SEED_LO = 0x0020
SEED_HI = 0x0024
MASK_LO = 0x0028
MASK_HI = 0x002C
EXCLUDE = 0x0030
PREFERENCE = 0x0034
FRAME_MAX = 0x003C

# COUNTER GROUPS
GROUPS = {
    "RX_FRAMES": 0, "RX_BYTES": 1, "RX_FCS_ERR": 2, "RX_LEN_ERR": 3,
    "RX_SOF_DROP": 4, "DUP_DROP": 5, "REPLACED": 6, "UNTRACKED": 7,
    "SURVIVORS": 8, "LATE": 9, "ADMITTED": 10, "RATE_DROP": 11,
    "TX_RESET_DROP": 12, "TX_FRAMES": 13, "TX_BYTES": 14, "TX_HELD": 16,
    "TX_UNDERRUN": 17,
}
GLOBALS = {
    "WHEEL_FULL": 0, "DOUBLE_FREE": 1, "SRAM_PARITY_ERR": 2,
    "LOOKUPS": 3, "RELEASES": 4, "BAD_RECORDS": 5,
}


def counter(res, name, n=None):
    if name in GLOBALS:
        return res.counters.get(8 * 15 + GLOBALS[name], 0)
    return res.counters.get(8 * GROUPS[name] + n, 0)


# REFERENCE DIGEST
def crc64(data, crc):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ CRC64_POLY if crc & 1 else crc >> 1
    return crc


def l3_offset(data):
    ethertype = data[12] << 8 | data[13]
    if ethertype not in (0x8100, 0x88A8):
        return 14, ethertype
    inner = data[16] << 8 | data[17]
    if inner == 0x8100:
        return 22, data[20] << 8 | data[21]
    return 18, inner


def ip_kind(data):
    l3, ethertype = l3_offset(data)
    if ethertype == 0x0800 and data[l3] >> 4 == 4:
        return "ipv4", l3
    if ethertype == 0x86DD:
        return "ipv6", l3
    return None, l3


def digest_ref(data, seed=ALL_ONES, mask=0xFFF, exclude=0x7):
    kind, l3 = ip_kind(data)
    skipped = set()
    if kind == "ipv4":
        if exclude & 1:
            skipped.add(l3 + 8)
        if exclude & 2:
            skipped.update((l3 + 10, l3 + 11))
    if kind == "ipv6" and exclude & 4:
        skipped.add(l3 + 7)
    body = data[:-4]
    crc = seed
    kept = bytes(b for i, b in enumerate(body)
                 if not (i < 64 and mask >> i & 1) and i not in skipped)
    crc = crc64(kept, crc)
    n = min(len(data), LEN_MAX) - 4
    return crc64(bytes((n % 256, n // 256)), crc)


def select_ref(data):
    kind, l3 = ip_kind(data)
    if kind == "ipv4":
        span = data[l3 + 12:l3 + 20]
    elif kind == "ipv6":
        span = data[l3 + 8:l3 + 40]
    else:
        return 0
    return bin(int.from_bytes(span, "big")).count("1") & 1


# FRAME BUILDERS
def with_fcs(body):
    return bytes(body) + struct.pack("<I", zlib.crc32(bytes(body)))


def mac(tap, host=0):
    return bytes((0x02, 0x00, 0x00, 0x00, host, tap))


def ipv4_checksum(header):
    total = sum(struct.unpack("!10H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ipv4_frame(src=0x0A000001, dst=0x0A000002, ttl=64, ident=1, payload=b"",
               length=64, tap=0, vlan=None, tpid=0x8100):
    """Frame of ``length`` bytes with FCS, UDP in IPv4, optional VLAN tag."""
    tag = b"" if vlan is None else struct.pack("!HH", tpid, vlan)
    l2 = mac(tap, 1) + mac(tap, 2) + tag + b"\x08\x00"
    room = length - 4 - len(l2) - 20
    udp = (struct.pack("!HHHH", 1000, 2000, 8 + len(payload), 0) + payload)
    udp = udp.ljust(room, b"\x00")[:room]
    header = struct.pack("!BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), ident, 0, ttl, 17, 0,
                         src.to_bytes(4, "big"), dst.to_bytes(4, "big"))
    header = header[:10] + struct.pack("!H", ipv4_checksum(header)) + header[12:]
    return with_fcs(l2 + header + udp)


def ipv6_frame(src=1, dst=2, hop=64, payload=b"", length=80, tap=0, vlan=None):
    tag = b"" if vlan is None else struct.pack("!HH", 0x8100, vlan)
    l2 = mac(tap, 1) + mac(tap, 2) + tag + b"\x86\xdd"
    room = length - 4 - len(l2) - 40
    body = payload.ljust(room, b"\x00")[:room]
    header = struct.pack("!IHBB16s16s", 0x60000000, len(body), 17, hop,
                         src.to_bytes(16, "big"), dst.to_bytes(16, "big"))
    return with_fcs(l2 + header + body)


def raw_frame(key, length=64, tap=0, ethertype=0x88B5):
    """Non-IP frame whose payload starts with the integer ``key``."""
    l2 = mac(tap, 1) + mac(tap, 2) + struct.pack("!H", ethertype)
    body = key.to_bytes(8, "big").ljust(length - 4 - len(l2), b"\xa5")
    return with_fcs(l2 + body)


def retag(data, tap):
    """Copy of a frame as a different tap sees it: other MAC addresses, same payload."""
    body = bytearray(data[:-4])
    body[0:12] = mac(tap, 1) + mac(tap, 2)
    return with_fcs(body)


# DIGEST CRAFTING
FREE_BYTES = range(24, 40)


def _solve(columns, target, width):
    """Pick columns (ints) whose XOR equals target on ``width`` bits, by elimination."""
    pivots = {}
    for index, column in enumerate(columns):
        combo = 1 << index
        for bit in reversed(range(width)):
            if not column >> bit & 1:
                continue
            if bit in pivots:
                column ^= pivots[bit][0]
                combo ^= pivots[bit][1]
            else:
                pivots[bit] = (column, combo)
                break
    chosen = 0
    for bit in reversed(range(width)):
        if target >> bit & 1:
            if bit not in pivots:
                raise ValueError("digest not reachable")
            target ^= pivots[bit][0]
            chosen ^= pivots[bit][1]
    return chosen


def craft_frame(wanted, tap=0, length=64):
    """Non-IP frame whose default digest equals ``wanted``.

    The digest is affine in the message bits for a fixed length, so the payload
    bytes in FREE_BYTES are solved for over GF(2).
    """
    base = bytearray(raw_frame(0, length, tap)[:-4])
    base_digest = digest_ref(with_fcs(base))
    columns = []
    for position in FREE_BYTES:
        for bit in range(8):
            flipped = bytearray(base)
            flipped[position] ^= 1 << bit
            columns.append(digest_ref(with_fcs(flipped)) ^ base_digest)
    chosen = _solve(columns, wanted ^ base_digest, 64)
    for index in range(len(columns)):
        if chosen >> index & 1:
            base[FREE_BYTES[index // 8]] ^= 1 << (index % 8)
    frame = with_fcs(base)
    assert digest_ref(frame) == wanted
    return frame


def bucket_digest(indices, tag):
    """Digest whose bucket index in subtable s is indices[s] and whose bits 63:40 are tag."""
    low = 0
    for s, index in enumerate(indices):
        low |= index << (10 * s)
    return tag << 40 | low


# MODEL ACCESS
@pytest.fixture(scope="session")
def pd():
    import pdmodel
    return pdmodel


def all_outputs(res):
    outs = []
    for port in sorted(res.ports):
        outs.extend(res.ports[port])
    return outs


def tap_of(data):
    return data[5]


def run(pd, frames, variant="A", writes=(), holds=(), audit=True, rule="spread", **options):
    engine = pd.Engine(variant=variant, audit=audit, rule=rule)
    return engine.run(list(frames), reg_writes=list(writes), tx_hold=list(holds), **options)

