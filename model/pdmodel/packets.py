import random
from dataclasses import dataclass, replace

from .digest import fcs32

ETH_IPV4 = 0x0800
ETH_IPV6 = 0x86DD
ETH_ARP = 0x0806
TPID_CTAG = 0x8100
TPID_STAG = 0x88A8


def checksum16(header):
    total = 0
    for i in range(0, len(header), 2):
        total += header[i] << 8 | header[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


@dataclass(frozen=True)
class Packet:
    """One packet as a tap sees it; copies differ in the fields a router or tap rewrites."""
    length: int                  # frame bytes, FCS included
    kind: str = "ipv4"           # ipv4, ipv6 or other
    dst_mac: bytes = bytes.fromhex("020000000001")
    src_mac: bytes = bytes.fromhex("020000000002")
    vlan: tuple = None           # outer tag (tpid, tci)
    inner: tuple = None          # inner tag (tpid, tci) of a Q-in-Q frame, after the outer one
    src_ip: bytes = bytes(4)
    dst_ip: bytes = bytes(4)
    ttl: int = 64
    ident: int = 0
    ports: tuple = (1024, 2048)
    fill: bytes = b""            # payload seed bytes, repeated
    bad_fcs: bool = False

    def header(self):
        head = self.dst_mac + self.src_mac
        for tag in (self.vlan, self.inner):
            if tag:
                head += tag[0].to_bytes(2, "big") + tag[1].to_bytes(2, "big")
        return head

    def frame(self):
        head = self.header()
        room = self.length - 4 - len(head) - 2
        if self.kind == "ipv4" and room >= 28:
            head += ETH_IPV4.to_bytes(2, "big")
            payload = self._payload(room - 28)
            udp = self._udp(len(payload)) + payload
            ip = bytearray(20)
            ip[0], ip[2:4] = 0x45, (20 + len(udp)).to_bytes(2, "big")
            ip[4:6], ip[8], ip[9] = self.ident.to_bytes(2, "big"), self.ttl, 17
            ip[12:16], ip[16:20] = self.src_ip, self.dst_ip
            ip[10:12] = checksum16(ip).to_bytes(2, "big")
            body = head + bytes(ip) + udp
        elif self.kind == "ipv6" and room >= 48:
            head += ETH_IPV6.to_bytes(2, "big")
            payload = self._payload(room - 48)
            udp = self._udp(len(payload)) + payload
            ip = bytes((0x60, 0, 0, 0)) + len(udp).to_bytes(2, "big") + bytes((17, self.ttl))
            body = head + ip + self.src_ip + self.dst_ip + udp
        else:
            head += ETH_ARP.to_bytes(2, "big")
            body = head + self._payload(max(0, room))
        body = body[:self.length - 4] if self.length >= 4 else body
        fcs = fcs32(body)
        if self.bad_fcs:
            fcs = bytes((fcs[0] ^ 0x01,)) + fcs[1:]
        return body + fcs

    def _udp(self, size):
        return (self.ports[0].to_bytes(2, "big") + self.ports[1].to_bytes(2, "big")
                + (8 + size).to_bytes(2, "big") + bytes(2))

    def _payload(self, size):
        fill = self.fill or b"\x00"
        return (fill * (size // len(fill) + 1))[:size]

    def copy(self, **changes):
        return replace(self, **changes)

    def routed(self, hops=1):
        """The copy seen after a router: TTL or hop limit lowered, MAC addresses rewritten."""
        return replace(self, ttl=(self.ttl - hops) & 0xFF,
                       dst_mac=bytes.fromhex("0200000000%02x" % (0x10 + hops)),
                       src_mac=bytes.fromhex("0200000000%02x" % (0x20 + hops)))


def qinq(outer_tci, inner_tci, outer_tpid=TPID_STAG):
    """Tag fields of a Q-in-Q packet: packet.copy(**qinq(...)) or random_packet(..., **qinq(...))."""
    return {"vlan": (outer_tpid, outer_tci), "inner": (TPID_CTAG, inner_tci)}


def random_packet(rng, length=None, kind="ipv4", vlan=None, inner=None):
    if length is None:
        length = rng.choice((64, 64, 64, 128, 256, 512, 576, 1024, 1280, 1518))
    if kind == "ipv6":
        src, dst = rng.randbytes(16), rng.randbytes(16)
    else:
        src, dst = bytes((10,)) + rng.randbytes(3), bytes((10,)) + rng.randbytes(3)
    return Packet(length=length, kind=kind, vlan=vlan, inner=inner, src_ip=src, dst_ip=dst,
                  ttl=rng.randrange(16, 255), ident=rng.randrange(65536),
                  ports=(rng.randrange(1024, 65536), rng.randrange(1, 1024)),
                  fill=rng.randbytes(16))


def new_rng(seed, name):
    return random.Random("%s/%d" % (name, seed))
