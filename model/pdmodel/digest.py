import sys
import zlib

from .regs import LEN_MAX

CRC64_POLY = 0xC96C5795D7870F42
MASK64 = (1 << 64) - 1

DEFAULT_SEED = MASK64
DEFAULT_MASK = 0xFFF
DEFAULT_EXCLUDE = 0x7

EXCLUDE_TTL = 1 << 0
EXCLUDE_CHECKSUM = 1 << 1
EXCLUDE_HOP_LIMIT = 1 << 2
EXCLUDE_VLAN_TAG = 1 << 3
EXCLUDE_IPV4_ID = 1 << 4
EXCLUDE_BITS = 0x1F

TAG_TYPES = (0x8100, 0x88A8)
TPID_INNER = 0x8100


def _crc64_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ CRC64_POLY if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC64_TABLE = _crc64_table()
_PAIR_TABLE = None


def crc64_bytes(crc, data):
    """Byte-wise reflected CRC-64, two bytes per step through a 64K table."""
    global _PAIR_TABLE
    table = CRC64_TABLE
    if len(data) < 64:
        for byte in data:
            crc = table[(crc ^ byte) & 0xFF] ^ (crc >> 8)
        return crc
    if _PAIR_TABLE is None:
        _PAIR_TABLE = [table[table[i & 0xFF] & 0xFF ^ (i >> 8)] ^ (table[i & 0xFF] >> 8) for i in range(65536)]
    pairs = _PAIR_TABLE
    data = bytes(data)
    if len(data) & 1:
        crc = table[(crc ^ data[0]) & 0xFF] ^ (crc >> 8)
        data = data[1:]
    words = memoryview(data).cast("H") if sys.byteorder == "little" else \
        [data[k] | data[k + 1] << 8 for k in range(0, len(data), 2)]
    for word in words:
        crc = pairs[(crc ^ word) & 0xFFFF] ^ (crc >> 16)
    return crc


def fcs32(data_without_fcs):
    return (zlib.crc32(bytes(data_without_fcs)) & 0xFFFFFFFF).to_bytes(4, "little")


def fcs_ok(data):
    return len(data) >= 4 and fcs32(data[:-4]) == bytes(data[-4:])


def layer3(data, n):
    """L3 offset and kind ("ipv4", "ipv6" or None) from the first n bytes, behind up to two
    tags: an outer 0x8100 or 0x88A8 and an inner 0x8100."""
    if n < 14:
        return 14, None
    ethertype = (data[12] << 8) | data[13]
    l3 = 14
    if ethertype in TAG_TYPES:
        l3 = 18
        if n < 18:
            return l3, None
        ethertype = (data[16] << 8) | data[17]
        if ethertype == TPID_INNER:
            l3 = 22
            if n < 22:
                return l3, None
            ethertype = (data[20] << 8) | data[21]
    if ethertype == 0x0800 and l3 < n and data[l3] >> 4 == 4:
        return l3, "ipv4"
    if ethertype == 0x86DD:
        return l3, "ipv6"
    return l3, None


def outer_tag(data, exclude):
    """True when an outer VLAN tag is taken out of the digest.

    The parser reads bytes 12 and 13 as they arrive, so a frame under 18 bytes whose FCS
    holds 0x8100 or 0x88A8 there counts as tagged too.
    """
    return bool(exclude & EXCLUDE_VLAN_TAG) and len(data) >= 14 and \
        ((data[12] << 8) | data[13]) in TAG_TYPES


def skipped_offsets(data, mask=DEFAULT_MASK, exclude=DEFAULT_EXCLUDE):
    n = max(0, len(data) - 4)
    if outer_tag(data, exclude):
        # mask bit i names byte i of the frame without its tag
        skipped = {i if i < 12 else i + 4 for i in range(64) if (mask >> i) & 1}
        skipped.update(range(12, 16))
    else:
        skipped = {i for i in range(64) if (mask >> i) & 1}
    l3, kind = layer3(data, n)
    if kind == "ipv4":
        if exclude & EXCLUDE_TTL:
            skipped.add(l3 + 8)
        if exclude & EXCLUDE_CHECKSUM:
            skipped.update((l3 + 10, l3 + 11))
        if exclude & EXCLUDE_IPV4_ID:
            skipped.update((l3 + 4, l3 + 5))
    elif kind == "ipv6" and exclude & EXCLUDE_HOP_LIMIT:
        skipped.add(l3 + 7)
    return {i for i in skipped if i < n}


def fed_bytes(data, mask=DEFAULT_MASK, exclude=DEFAULT_EXCLUDE):
    """The byte string that enters the CRC, length term included."""
    exclude &= EXCLUDE_BITS
    n = max(0, len(data) - 4)
    kept = bytearray()
    begin = 0
    for offset in sorted(skipped_offsets(data, mask, exclude)):
        kept += data[begin:offset]
        begin = offset + 1
    kept += data[begin:n]
    # length term from the saturating 14-bit len
    removed = 8 if outer_tag(data, exclude) else 4
    term = max(0, min(len(data), LEN_MAX) - removed)
    return bytes(kept) + bytes((term & 0xFF, term >> 8))


def digest(data, seed=DEFAULT_SEED, mask=DEFAULT_MASK, exclude=DEFAULT_EXCLUDE):
    return crc64_bytes(seed & MASK64, fed_bytes(data, mask, exclude))


def select_bit(data):
    n = max(0, len(data) - 4)
    l3, kind = layer3(data, n)
    if kind == "ipv4":
        span = range(l3 + 12, l3 + 20)
    elif kind == "ipv6":
        span = range(l3 + 8, l3 + 40)
    else:
        return 0
    folded = 0
    for i in span:
        if i < n:
            folded ^= data[i]
    return bin(folded).count("1") & 1
