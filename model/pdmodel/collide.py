from .digest import digest, fcs32


def colliding_frames(frame, count, low_bits=40, offsets=None, **config):
    """Frames of equal length whose digests share bits [low_bits-1:0] with frame's.

    The digest is a CRC with no final inversion, so flipping a set of fed bits changes it by
    the XOR of the changes that each bit makes alone. We take 64 payload bits, record the change
    of each, and eliminate over GF(2) on the low bits. Every combination that cancels there only
    moves the high bits, and distinct combinations of the null space give distinct high bits.
    """
    body = bytearray(frame[:-4])
    if offsets is None:
        offsets = range(len(body) - 8, len(body))
    offsets = list(offsets)
    base = digest(bytes(body) + fcs32(body), **config)
    low_mask = (1 << low_bits) - 1

    changes = []
    for offset in offsets:
        for bit in range(8):
            body[offset] ^= 1 << bit
            changes.append(digest(bytes(body) + fcs32(body), **config) ^ base)
            body[offset] ^= 1 << bit

    basis = {}
    null = []
    for j, change in enumerate(changes):
        value, combo = change & low_mask, 1 << j
        while value:
            pivot = value.bit_length() - 1
            if pivot not in basis:
                basis[pivot] = (value, combo)
                break
            value ^= basis[pivot][0]
            combo ^= basis[pivot][1]
        else:
            null.append(combo)

    frames = [bytes(frame)]
    seen = {base}
    pick = 1
    while len(frames) < count:
        if pick >> len(null):
            raise ValueError("not enough independent payload bits for %d collisions" % count)
        combo = 0
        for k, vector in enumerate(null):
            if pick >> k & 1:
                combo ^= vector
        pick += 1
        variant = bytearray(body)
        for j in range(len(changes)):
            if combo >> j & 1:
                variant[offsets[j // 8]] ^= 1 << (j % 8)
        data = bytes(variant) + fcs32(variant)
        value = digest(data, **config)
        if value & low_mask == base & low_mask and value not in seen:
            seen.add(value)
            frames.append(data)
    return frames
