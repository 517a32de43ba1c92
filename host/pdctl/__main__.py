import argparse
import sys

from . import registers as regs
from .config import parse_board, parse_settings, run_board
from .device import FLASH_SIZE, SLOT_SIZE, SLOTS, Device, PdError, Refused, Unknown


def open_transport(args):
    if args.sim:
        from .sim import SimTransport
        options = {}
        if args.build_dir:
            options['build_dir'] = args.build_dir
        return SimTransport(args.sim, **options)
    from .ftdi import FtdiTransport
    return FtdiTransport(args.ftdi)


def slot_address(text):
    if text in SLOTS:
        return SLOTS[text]
    return regs.parse_number(text)


def read_image(path, address):
    with open(path, 'rb') as handle:
        data = handle.read()

    # A whole flash image gives the slot's own range, as ecpmulti placed it
    if len(data) == FLASH_SIZE:
        return data[address:address + SLOT_SIZE]
    if len(data) > SLOT_SIZE:
        raise PdError('%s has %d bytes, more than a 4 MiB slot and not a 16 MiB flash image'
                      % (path, len(data)))
    return data


class Progress:
    def __init__(self):
        self.shown = None

    def __call__(self, stage, done, total):
        mark = (stage, done * 16 // total)
        if mark != self.shown:
            self.shown = mark
            sys.stderr.write('%s %d of %d bytes\n' % (stage, done, total))


# COMMANDS
def command_id(device, args):
    identity = device.identify()
    print('image    %s' % identity.variant)
    print('version  %d.%d.%d' % identity.version)
    print('ID       0x%08X' % identity.raw)


def command_status(device, args):
    status = device.status()
    print('STATUS         0x%08X' % status['raw'])
    print('rx up          %s' % (' '.join(map(str, status['rx_up'])) or 'none'))
    print('tx up          %s' % (' '.join(map(str, status['tx_up'])) or 'none'))
    for key, label in (('sweep_busy', 'sweep busy'), ('wheel_empty', 'wheel empty'),
                       ('core_pll_lock', 'core PLL lock'), ('tx_pll_lock', 'tx PLL lock')):
        print('%-14s %s' % (label, 'yes' if status[key] else 'no'))


def command_read(device, args):
    address, name, counter = regs.resolve(args.register)
    value = device.read(args.register)
    print('%s = 0x%0*X (%d)' % (name, 16 if counter else 8, value, value))


def command_write(device, args):
    device.write(args.register, regs.parse_number(args.value))


def command_phy_setup(device, args):
    run_board(device, parse_board(args.board), args.board)


def command_capture_sweep(device, args):
    transport = device.transport
    identity = device.identify()
    if identity.variant == 'fallback':
        raise PdError('the capture sweep needs a variant image; the fallback has no buffer')
    tool = args.tool if args.tool is not None else regs.TOOL_PORTS[identity.variant][0]

    if hasattr(transport, 'send_frames'):
        window = device.read('WINDOW')
        tick = device.read('TICK')

        def run_traffic(step):
            before = transport.tool_fcs_errors(tool)
            transport.send_frames(args.tap, args.frames, seed=step)
            transport.sleep(args.frames * 12.3e-6 + (window + tick) / regs.CORE_HZ)
            return transport.tool_fcs_errors(tool) - before
    else:
        def run_traffic(step):
            answer = input('step %d: send %d distinct frames on tap %d, then enter the number '
                           'of frames with a bad FCS received from tool PHY %d: '
                           % (step, args.frames, args.tap, tool))
            return int(answer)

    print('step  SRAM_PARITY_ERR  RX_FRAMES[%d]  TX_FRAMES[%d]  bad FCS  result'
          % (args.tap, tool))

    def report(step, parity, received, sent, bad, passed, flags):
        skipped = ' '.join(regs.skipped_domains(flags))
        print('%4d  %15d  %12d  %12d  %7d  %s%s'
              % (step, parity, received, sent, bad, 'pass' if passed else 'fail',
                 '  skipped ' + skipped if skipped else ''))

    chosen = device.capture_sweep(run_traffic, tap=args.tap, tool=tool, report=report)
    print('CAPTURE_PHASE = %d' % chosen)


def command_settings(device, args):
    settings = parse_settings(args.file)
    if device.read('CONTROL') & regs.CONTROL_INGEST_EN and not args.live:
        raise PdError('ingest is running; stop it first (pdctl stop), or give --live')
    for name, value in device.apply_settings(settings):
        print('%-10s = 0x%08X' % (name, value))
    if 'preference' in settings and device.identity.variant != 'B':
        print('preference left out, it applies to variant B only')


def command_frame_max(device, args):
    value = device.set_frame_max(regs.parse_number(args.value))
    print('FRAME_MAX = %d' % value)


def command_start(device, args):
    value = device.start(clear=not args.keep_counters)
    print('CONTROL = 0x%X' % value)


def command_stop(device, args):
    device.stop()


def command_snapshot(device, args):
    variant = device.identify().variant
    flags, counters, rows = device.identity_report(interval=args.interval)
    skipped = regs.skipped_domains(flags)
    print('snapshot F = 0x%02X, skipped: %s' % (flags, ' '.join(skipped) or 'none'))
    if variant == 'fallback':
        print('the fallback image has no counters')
        return 0

    names = [name for name, phy in counters if phy is not None]
    names = sorted(set(names), key=lambda name: regs.GROUP_OF[name])
    print('%-16s' % '' + ''.join('%16s' % ('PHY %d' % phy) for phy in range(6)))
    for name in names:
        cells = ['%16s' % (counters[(name, phy)] if (name, phy) in counters else '-')
                 for phy in range(6)]
        print('%-16s' % name + ''.join(cells))
    for name in regs.GLOBALS:
        print('%-16s%16d' % (name, counters[(name, None)]))

    status = 0
    print('tool PHY  ADMITTED + TX_HELD = TX_FRAMES + TX_UNDERRUN + TX_RESET_DROP')
    for row in rows:
        left = row.admitted + row.tx_held
        right = row.tx_frames + row.tx_underrun + row.tx_reset_drop
        if not row.idle:
            verdict = 'not idle, not checked'
            status = 1 if args.check else status
        elif row.holds:
            verdict = 'holds'
        else:
            verdict = 'FAILS'
            status = 1
        print('%8d  %d + %d = %d, %d + %d + %d = %d  %s'
              % (row.phy, row.admitted, row.tx_held, left, row.tx_frames, row.tx_underrun,
                 row.tx_reset_drop, right, verdict))
    return status


def command_flash_write(device, args):
    address = slot_address(args.slot)
    data = read_image(args.file, address)
    device.flash_write(address, data, verify=True, allow_protected=args.allow_protected,
                       progress=Progress())
    print('wrote and verified %d bytes at 0x%06X' % (len(data), address))


def command_flash_verify(device, args):
    address = slot_address(args.slot)
    data = read_image(args.file, address)
    device.flash_verify(address, data)
    print('%d bytes at 0x%06X match %s' % (len(data), address, args.file))


def command_flash_read(device, args):
    address = slot_address(args.slot)
    length = regs.parse_number(args.length) if args.length else SLOT_SIZE
    data = device.flash_read(address, length)
    with open(args.file, 'wb') as handle:
        handle.write(data)
    print('read %d bytes at 0x%06X' % (len(data), address))


def parser():
    top = argparse.ArgumentParser(prog='pdctl', description='pallet-dedup host program')
    target = top.add_mutually_exclusive_group(required=True)
    target.add_argument('--sim', choices=('A', 'B', 'fallback'),
                        help='the co-simulation of an image')
    target.add_argument('--ftdi', metavar='URL',
                        help='the FIFO chip, as a libftdi device string (d:BUS/DEV, i:VID:PID, '
                             's:VID:PID:SERIAL)')
    top.add_argument('--build-dir', help='co-simulation build folder')
    top.add_argument('--window', type=int, help='most requests in flight')
    commands = top.add_subparsers(dest='command', required=True)

    commands.add_parser('id').set_defaults(run=command_id)
    commands.add_parser('status').set_defaults(run=command_status)
    item = commands.add_parser('read')
    item.add_argument('register')
    item.set_defaults(run=command_read)
    item = commands.add_parser('write')
    item.add_argument('register')
    item.add_argument('value')
    item.set_defaults(run=command_write)
    item = commands.add_parser('phy-setup')
    item.add_argument('board')
    item.set_defaults(run=command_phy_setup)
    item = commands.add_parser('capture-sweep')
    item.add_argument('--tap', type=int, default=0)
    item.add_argument('--tool', type=int)
    item.add_argument('--frames', type=int, default=4000)
    item.set_defaults(run=command_capture_sweep)
    item = commands.add_parser('settings')
    item.add_argument('file')
    item.add_argument('--live', action='store_true', help='write while ingest runs')
    item.set_defaults(run=command_settings)
    item = commands.add_parser('frame-max', help='stop ingest, write FRAME_MAX, read it back and '
                               'restart ingest as it was')
    item.add_argument('value', help='longest good frame in bytes, FCS included')
    item.set_defaults(run=command_frame_max)
    item = commands.add_parser('start')
    item.add_argument('--keep-counters', action='store_true')
    item.set_defaults(run=command_start)
    commands.add_parser('stop').set_defaults(run=command_stop)
    item = commands.add_parser('snapshot')
    item.add_argument('--interval', type=float, default=1e-3,
                      help='seconds between the two snapshots that judge idle')
    item.add_argument('--check', action='store_true', help='fail when a tool port is not idle')
    item.set_defaults(run=command_snapshot)
    for name, run in (('flash-write', command_flash_write),
                      ('flash-verify', command_flash_verify)):
        item = commands.add_parser(name)
        item.add_argument('slot', help='A, B, fallback or an address')
        item.add_argument('file')
        if name == 'flash-write':
            item.add_argument('--allow-protected', action='store_true',
                              help='allow the fallback slot and the last 64 KiB block')
        item.set_defaults(run=run)
    item = commands.add_parser('flash-read')
    item.add_argument('slot')
    item.add_argument('file')
    item.add_argument('--length')
    item.set_defaults(run=command_flash_read)
    return top


def main(argv=None):
    args = parser().parse_args(argv)
    transport = None
    try:
        transport = open_transport(args)
        device = Device(transport, window=args.window)
        return args.run(device, args) or 0
    except Refused as error:
        print('refused: %s' % error, file=sys.stderr)
    except Unknown as error:
        print('unknown: %s' % error, file=sys.stderr)
    except KeyError as error:
        print('error: %s' % error.args[0], file=sys.stderr)
    except (PdError, OSError, RuntimeError, ValueError) as error:
        print('error: %s' % error, file=sys.stderr)
    finally:
        if transport is not None:
            transport.close()
    return 1


if __name__ == '__main__':
    sys.exit(main())
