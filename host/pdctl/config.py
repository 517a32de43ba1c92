from . import registers as regs
from .device import PdError

EXCLUDE_BITS = {'ttl': 0, 'checksum': 1, 'hop-limit': 2, 'vlan': 3, 'ipv4-id': 4}


class ConfigError(PdError):
    pass


def _lines(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split('#', 1)[0].split()
            if words:
                yield number, words


def _number(text, where, low, high, what):
    try:
        value = regs.parse_number(text)
    except ValueError:
        raise ConfigError('%s: %r is not a number' % (where, text)) from None
    if not low <= value <= high:
        raise ConfigError('%s: %s %d is outside %d to %d' % (where, what, value, low, high))
    return value


def _time(text, where):
    unit = 1e-6
    for suffix, scale in (('ns', 1e-9), ('us', 1e-6), ('ms', 1e-3), ('s', 1.0)):
        if text.endswith(suffix):
            text, unit = text[:-len(suffix)], scale
            break
    try:
        return float(text) * unit
    except ValueError:
        raise ConfigError('%s: %r is not a time' % (where, text)) from None


# BOARD FILE
def parse_board(path):
    """[(phy, [(line, op, register, value, mask)])] in file order."""
    board = []
    for number, words in _lines(path):
        where = '%s:%d' % (path, number)
        keyword, args = words[0].lower(), words[1:]
        if keyword == 'phy':
            if len(args) != 1:
                raise ConfigError('%s: phy takes one address' % where)
            board.append((_number(args[0], where, 0, 31, 'PHY address'), []))
            continue
        if not board:
            raise ConfigError('%s: %s before the first phy line' % (where, keyword))
        steps = board[-1][1]
        if keyword == 'wait':
            if len(args) != 1:
                raise ConfigError('%s: wait takes one time' % where)
            steps.append((number, 'wait', None, _time(args[0], where), None))
        elif keyword in ('write', 'expect', 'modify'):
            counts = {'write': (2,), 'expect': (2, 3), 'modify': (3,)}[keyword]
            if len(args) not in counts:
                raise ConfigError('%s: wrong number of fields for %s' % (where, keyword))
            register = _number(args[0], where, 0, 31, 'register')
            if keyword == 'modify':
                mask = _number(args[1], where, 0, 0xFFFF, 'mask')
                value = _number(args[2], where, 0, 0xFFFF, 'value')
                if value & ~mask:
                    raise ConfigError('%s: value 0x%04X sets bits outside mask 0x%04X'
                                      % (where, value, mask))
            else:
                value = _number(args[1], where, 0, 0xFFFF, 'value')
                mask = _number(args[2], where, 0, 0xFFFF, 'mask') if len(args) == 3 else 0xFFFF
            steps.append((number, keyword, register, value, mask))
        else:
            raise ConfigError('%s: unknown keyword %r' % (where, words[0]))
    if not board:
        raise ConfigError('%s: no phy section' % path)
    return board


def run_board(device, board, path='board', report=print):
    failures = []
    for phy, steps in board:
        for line, op, register, value, mask in steps:
            if op == 'wait':
                device.transport.sleep(value)
            elif op == 'write':
                device.mdio_write(phy, register, value)
                report('PHY %2d  write  reg %2d = 0x%04X' % (phy, register, value))
            elif op == 'modify':
                old = device.mdio_read(phy, register)
                new = old & ~mask | value
                device.mdio_write(phy, register, new)
                report('PHY %2d  modify reg %2d 0x%04X -> 0x%04X' % (phy, register, old, new))
            else:
                read = device.mdio_read(phy, register)
                good = read & mask == value & mask
                report('PHY %2d  expect reg %2d = 0x%04X mask 0x%04X  read 0x%04X  %s'
                       % (phy, register, value, mask, read, 'ok' if good else 'WRONG'))
                if not good:
                    failures.append('%s:%d' % (path, line))
    if failures:
        raise PdError('PHY read-back differs at %s' % ', '.join(failures))


# SETTINGS FILE
def parse_settings(path):
    settings = {}
    for number, words in _lines(path):
        where = '%s:%d' % (path, number)
        keyword, args = words[0].lower(), words[1:]
        if keyword.replace('-', '_') in settings:
            raise ConfigError('%s: %s is set twice' % (where, keyword))
        if keyword in ('window', 'tick'):
            if len(args) != 1:
                raise ConfigError('%s: %s takes one value' % (where, keyword))
            try:
                value = regs.cycles(args[0])
            except ValueError:
                raise ConfigError('%s: %r is not a time or a cycle count' % (where, args[0])) \
                    from None
            low, high = regs.WINDOW_RANGE if keyword == 'window' else regs.TICK_RANGE
            if not low <= value <= high:
                raise ConfigError('%s: %s is %d core cycles, outside %d to %d'
                                  % (where, keyword, value, low, high))
            settings[keyword] = value
        elif keyword == 'frame-max':
            if len(args) != 1:
                raise ConfigError('%s: frame-max takes one length in bytes' % where)
            low, high = regs.FRAME_MAX_RANGE
            settings['frame_max'] = _number(args[0], where, low, high, 'frame-max')
        elif keyword == 'preference':
            if not 1 <= len(args) <= 5:
                raise ConfigError('%s: preference takes the ranks of taps 0 to 4' % where)
            value = 0
            for tap, text in enumerate(args):
                value |= _number(text, where, 0, 7, 'rank') << 3 * tap
            settings[keyword] = value
        elif keyword in ('seed', 'mask'):
            if len(args) != 1:
                raise ConfigError('%s: %s takes one 64-bit value' % (where, keyword))
            settings[keyword] = _number(args[0], where, 0, (1 << 64) - 1, keyword)
        elif keyword == 'exclude':
            value = 0
            for text in args:
                if text.lower() in EXCLUDE_BITS:
                    value |= 1 << EXCLUDE_BITS[text.lower()]
                elif text.lower() != 'none':
                    value |= _number(text, where, 0, 0x1F, 'exclude')
            settings[keyword] = value
        elif keyword == 'select':
            if len(args) != 1 or args[0].lower() not in ('on', 'off'):
                raise ConfigError('%s: select is on or off' % where)
            settings[keyword] = args[0].lower() == 'on'
        else:
            raise ConfigError('%s: unknown setting %r' % (where, words[0]))
    return settings
