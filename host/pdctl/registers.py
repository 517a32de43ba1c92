import fractions
import math
import re

CORE_HZ = 93.75e6

# REGISTER FILE
# name: (address, read-back mask of a write, or None when a read does not return the write)
REGISTERS = {
    'ID':            (0x0000, None),
    'CONTROL':       (0x0004, 0x00000003),
    'RESET':         (0x0008, 0x00003F3F),
    'STATUS':        (0x000C, None),
    'WINDOW':        (0x0010, 0x0001FFFF),
    'TICK':          (0x0014, 0x00007FFF),
    'LATENCY':       (0x0018, None),
    'DELAY':         (0x001C, None),
    'SEED_LO':       (0x0020, 0xFFFFFFFF),
    'SEED_HI':       (0x0024, 0xFFFFFFFF),
    'MASK_LO':       (0x0028, 0xFFFFFFFF),
    'MASK_HI':       (0x002C, 0xFFFFFFFF),
    'EXCLUDE':       (0x0030, 0x0000001F),
    'PREFERENCE':    (0x0034, 0x00007FFF),
    'CAPTURE_PHASE': (0x0038, 0x00000007),
    'FRAME_MAX':     (0x003C, 0x00003FFF),
    'SNAPSHOT':      (0x0040, None),
    'MDIO_CMD':      (0x0050, None),
    'MDIO_DATA':     (0x0054, None),
    'DBG_LOC':       (0x0060, 0x00003FFF),
    'DBG_CMD':       (0x0064, None),
    'DBG_DATA0':     (0x0070, None),
    'DBG_DATA1':     (0x0074, None),
    'DBG_DATA2':     (0x0078, None),
}
NAMES = {address: name for name, (address, _) in REGISTERS.items()}

WINDOW_RANGE = (938, 93768)
TICK_RANGE = (7663, 30500)
FRAME_MAX_RANGE = (1518, 9600)
CLAMPS = {'WINDOW': WINDOW_RANGE, 'TICK': TICK_RANGE, 'FRAME_MAX': FRAME_MAX_RANGE}

CONTROL_INGEST_EN = 1 << 0
CONTROL_SELECT_EN = 1 << 1
CONTROL_STATS_CLEAR = 1 << 8
MDIO_START = 1 << 31
MDIO_OP_WRITE = 1
MDIO_OP_READ = 2

IMAGES = {0x41: 'A', 0x42: 'B', 0x46: 'fallback'}
TAPS = {'A': (0, 1, 2, 3), 'B': (0, 1, 2, 3, 4), 'fallback': ()}
TOOL_PORTS = {'A': (4, 5), 'B': (5,), 'fallback': ()}

# STATISTICS COUNTERS
COUNTER_BASE = 0x1000
GROUPS = {
    0: 'RX_FRAMES', 1: 'RX_BYTES', 2: 'RX_FCS_ERR', 3: 'RX_LEN_ERR', 4: 'RX_SOF_DROP',
    5: 'DUP_DROP', 6: 'REPLACED', 7: 'UNTRACKED', 8: 'SURVIVORS', 9: 'LATE',
    10: 'ADMITTED', 11: 'RATE_DROP', 12: 'TX_RESET_DROP', 13: 'TX_FRAMES', 14: 'TX_BYTES',
    16: 'TX_HELD', 17: 'TX_UNDERRUN',
}
GROUP_OF = {name: group for group, name in GROUPS.items()}
GLOBALS = ('WHEEL_FULL', 'DOUBLE_FREE', 'SRAM_PARITY_ERR', 'LOOKUPS', 'RELEASES', 'BAD_RECORDS')
GLOBAL_GROUP = 15


def counter_address(name, phy=None):
    if name in GLOBALS:
        return COUNTER_BASE + 8 * (8 * GLOBAL_GROUP + GLOBALS.index(name))
    if name not in GROUP_OF:
        raise KeyError('no counter named %s' % name)
    if phy is None or not 0 <= phy <= 5:
        raise KeyError('%s needs a PHY number from 0 to 5' % name)
    return COUNTER_BASE + 8 * (8 * GROUP_OF[name] + phy)


def counter_exists(variant, name, phy):
    """Counters that the image counts. Global counters take phy None."""
    if variant not in TAPS or variant == 'fallback':
        return False
    if name in GLOBALS:
        return phy is None
    taps = TAPS[variant]
    group = GROUP_OF[name]
    if group <= 4:
        return phy in range(6)
    if group == 6:
        return variant == 'B' and phy in taps
    if group in (5, 7, 8, 9):
        return phy in taps
    return phy in TOOL_PORTS[variant]


def counter_list(variant):
    names = []
    for group in sorted(GROUPS):
        for phy in range(6):
            if counter_exists(variant, GROUPS[group], phy):
                names.append((GROUPS[group], phy))
        if group == 14:
            names.extend((name, None) for name in GLOBALS if counter_exists(variant, name, None))
    return names


# NAME LOOKUP
_COUNTER_NAME = re.compile(r'^([A-Z_]+)(?:\[(\d)\]|\.(\d))?$')


def parse_number(text):
    return int(text.replace('_', ''), 0)


def resolve(register):
    """Name or address of a register or counter, as (address, name, counter)."""
    if isinstance(register, int):
        if not 0 <= register <= 0xFFFF:
            raise KeyError('address 0x%X is outside the 16-bit register space' % register)
        if register in NAMES:
            return register, NAMES[register], False
        return register, '0x%04X' % register, False
    text = register.strip().upper()
    if text in REGISTERS:
        return REGISTERS[text][0], text, False
    match = _COUNTER_NAME.match(text)
    if match:
        name = match.group(1)
        phy = match.group(2) or match.group(3)
        phy = int(phy) if phy is not None else None
        if name in GLOBALS or name in GROUP_OF:
            label = name if phy is None else '%s[%d]' % (name, phy)
            return counter_address(name, phy), label, True
    try:
        address = parse_number(text)
    except ValueError:
        raise KeyError('no register named %s' % register) from None
    return resolve(address)


# SELF-CLEARING WRITES
def self_clearing(address, value):
    """A write whose effect cannot be read back: a pulse, a start or a command bit."""
    if address == REGISTERS['CONTROL'][0]:
        return bool(value & CONTROL_STATS_CLEAR)
    if address == REGISTERS['RESET'][0]:
        return bool(value & (3 << 16))
    if address == REGISTERS['MDIO_CMD'][0]:
        return bool(value & MDIO_START)
    if address == REGISTERS['DBG_CMD'][0]:
        return bool(value & 3)
    return False


def leaves_busy(address, value):
    """A write that starts an MDIO frame or a table debug access."""
    if address == REGISTERS['MDIO_CMD'][0]:
        return bool(value & MDIO_START)
    if address == REGISTERS['DBG_CMD'][0]:
        return bool(value & 3)
    return False


def expected_readback(address, value):
    """What a read returns after the write took effect, or None when that is not known. The
    clamps compare the whole written word, so a value above a field's width reads as its top."""
    name = NAMES.get(address)
    if name is None:
        return None
    mask = REGISTERS[name][1]
    if mask is None:
        return None
    if name in CLAMPS:
        low, high = CLAMPS[name]
        return min(max(value, low), high)
    return value & mask


def readback_mask(address):
    name = NAMES.get(address)
    if name is None:
        return None
    mask = REGISTERS[name][1]
    if name == 'CAPTURE_PHASE':
        return 0x7
    return mask


# DECODING
def decode_id(value):
    code = value >> 24
    version = ((value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF)
    return IMAGES.get(code), version


def bits(value, first, count):
    return [n for n in range(count) if value >> (first + n) & 1]


def decode_status(value):
    return {
        'rx_up': bits(value, 0, 6),
        'tx_up': bits(value, 8, 6),
        'sweep_busy': bool(value >> 16 & 1),
        'wheel_empty': bool(value >> 17 & 1),
        'core_pll_lock': bool(value >> 18 & 1),
        'tx_pll_lock': bool(value >> 19 & 1),
        'raw': value,
    }


def skipped_domains(flags):
    domains = ['rx%d' % n for n in bits(flags, 0, 6)]
    if flags >> 6 & 1:
        domains.append('tx')
    return domains


def cycles(text):
    """Core cycles from a number, or from a time with a unit (us, ms, ns)."""
    match = re.fullmatch(r'\s*([0-9.]+)\s*(ns|us|ms)\s*', text)
    if not match:
        return parse_number(text.strip())
    number, unit = match.groups()

    # Exact arithmetic and rounding up, so that 10 us gives the 938 cycles that cover it; a float
    # product lands just under 937.5.
    per_second = {'ns': 10**9, 'us': 10**6, 'ms': 10**3}[unit]
    return math.ceil(fractions.Fraction(number) * fractions.Fraction(CORE_HZ) / per_second)
