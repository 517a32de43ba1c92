# REGISTER ADDRESSES
ID = 0x0000
CONTROL = 0x0004
RESET = 0x0008
STATUS = 0x000C
WINDOW = 0x0010
TICK = 0x0014
LATENCY = 0x0018
DELAY = 0x001C
SEED_LO = 0x0020
SEED_HI = 0x0024
MASK_LO = 0x0028
MASK_HI = 0x002C
EXCLUDE = 0x0030
PREFERENCE = 0x0034
CAPTURE_PHASE = 0x0038
FRAME_MAX = 0x003C
SNAPSHOT = 0x0040
MDIO_CMD = 0x0050
MDIO_DATA = 0x0054
DBG_LOC = 0x0060
DBG_CMD = 0x0064
DBG_DATA0 = 0x0070
DBG_DATA1 = 0x0074
DBG_DATA2 = 0x0078
COUNTER_BASE = 0x1000

CONTROL_INGEST_EN = 1 << 0
CONTROL_SELECT_EN = 1 << 1
CONTROL_STATS_CLEAR = 1 << 8

RESET_CORE = 1 << 16
RESET_SRAM = 1 << 17

VERSION = 0x010300  # major, minor, patch: 1.3.0

CAPTURE_PHASE_RESET = 4
CAPTURE_STEP_NS = 1000 / 750 / 8     # an eighth of the 750 MHz VCO period
CAPTURE_STEP_CYCLES = 9

# FRAME SIZES (bytes, FCS included)
MIN_FRAME = 64
FRAME_MAX_LOW = 1518
FRAME_MAX_HIGH = 9600
FRAME_MAX_DEFAULT = 9600
LEN_MAX = (1 << 14) - 1       # the receive length saturates here
MAX_WORDS = 1200
MAX_STORED = 8 * MAX_WORDS
WIRE_EXTRA = 20               # preamble, SFD and minimum gap
START_WORDS = 16

# TIMING (core cycles)
W_MIN = 938
W_MAX = 93768
W_DEFAULT = 93768
T_MIN = 7663
T_MAX = 30500
T_DEFAULT = 9375
L_CYCLES = 448
D_CYCLES = 96

NS_PER_CYCLE = 32 / 3
CYCLES_PER_NS = 3 / 32
TIME_BITS = 20

RESET_VALUES = {
    CONTROL: 0x3,
    RESET: 0,
    WINDOW: W_DEFAULT,
    TICK: T_DEFAULT,
    SEED_LO: 0xFFFFFFFF,
    SEED_HI: 0xFFFFFFFF,
    MASK_LO: 0x00000FFF,
    MASK_HI: 0,
    EXCLUDE: 0x7,
    PREFERENCE: 0x4688,
    FRAME_MAX: FRAME_MAX_DEFAULT,
}


def clamp(value, low, high):
    return max(low, min(high, value))


def stored_value(addr, value):
    """The value a register holds after a write that it accepts, as the core sees it. The
    clamps compare the whole 32-bit word, so a value above the field's width clamps high."""
    value &= 0xFFFFFFFF
    if addr == WINDOW:
        return clamp(value, W_MIN, W_MAX)
    if addr == TICK:
        return clamp(value, T_MIN, T_MAX)
    if addr == FRAME_MAX:
        return clamp(value, FRAME_MAX_LOW, FRAME_MAX_HIGH)
    if addr == PREFERENCE:
        return value & 0x7FFF
    if addr == EXCLUDE:
        return value & 0x1F
    if addr == CONTROL:
        return value & (CONTROL_INGEST_EN | CONTROL_SELECT_EN)
    if addr == RESET:
        return value & 0x3F3F
    return value


def refused(addr, control):
    """True when a write to addr is refused (S = 1) with CONTROL holding control."""
    return addr == FRAME_MAX and bool(control & CONTROL_INGEST_EN)


class RegisterFile:
    """Register values as the host sees them, with writes applied in bridge order."""

    def __init__(self):
        self.values = dict(RESET_VALUES)

    def write(self, addr, value):
        """Apply one write; returns False when it is refused."""
        if refused(addr, self.values[CONTROL]):
            return False
        if addr in self.values:
            self.values[addr] = stored_value(addr, value)
        return True

    def read(self, addr):
        return self.values.get(addr)


def length_field(length):
    """The receive MAC's len of a frame of length bytes after the SFD."""
    return min(length, LEN_MAX)


def length_ok(length, frame_max=FRAME_MAX_DEFAULT):
    return MIN_FRAME <= length_field(length) <= frame_max


def stored_words(length):
    """Words of a frame that reach the delay buffer; bytes past MAX_STORED never do."""
    return min((length_field(length) + 7) // 8, MAX_WORDS)


def wire_units(length):
    """Admission cost of a frame in quarter core cycles, 3 per wire byte."""
    return 3 * (length_field(length) + WIRE_EXTRA)


def variant_taps(variant):
    return list(range(4)) if variant == "A" else list(range(5))


def variant_tools(variant):
    return [4, 5] if variant == "A" else [5]


# STATISTICS COUNTERS, index 8 g + n
GROUPS = [
    "RX_FRAMES", "RX_BYTES", "RX_FCS_ERR", "RX_LEN_ERR", "RX_SOF_DROP",
    "DUP_DROP", "REPLACED", "UNTRACKED", "SURVIVORS", "LATE",
    "ADMITTED", "RATE_DROP", "TX_RESET_DROP", "TX_FRAMES", "TX_BYTES",
]
GLOBALS = ["WHEEL_FULL", "DOUBLE_FREE", "SRAM_PARITY_ERR", "LOOKUPS", "RELEASES", "BAD_RECORDS"]
TX_HELD = 8 * 16
TX_UNDERRUN = 8 * 17
NUM_COUNTERS = 8 * 18

for _g, _name in enumerate(GROUPS):
    globals()[_name] = 8 * _g
for _n, _name in enumerate(GLOBALS):
    globals()[_name] = 8 * 15 + _n


def counter_name(index):
    group, n = divmod(index, 8)
    if group < 15:
        return "%s[%d]" % (GROUPS[group], n)
    if group == 15 and n < len(GLOBALS):
        return GLOBALS[n]
    if group == 16:
        return "TX_HELD[%d]" % n
    if group == 17:
        return "TX_UNDERRUN[%d]" % n
    return "COUNTER[%d]" % index


def documented_counters():
    """Counter indices named in the interface (six PHYs per group, six globals)."""
    return ([8 * g + n for g in range(15) for n in range(6)] + [120 + n for n in range(len(GLOBALS))]
            + [TX_HELD + n for n in range(6)] + [TX_UNDERRUN + n for n in range(6)])
