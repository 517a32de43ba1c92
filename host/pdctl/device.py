import collections

from . import registers as regs
from .transport import TransportTimeout


class PdError(Exception):
    pass


class Refused(PdError):
    pass


class ProtocolError(PdError):
    pass


class Unknown(PdError):
    pass


class _Silent(Exception):
    """A response that did not arrive in time."""


class _BadResponse(Exception):
    pass


Identity = collections.namedtuple('Identity', 'variant version raw')
IdentityRow = collections.namedtuple(
    'IdentityRow', 'phy admitted tx_held tx_frames tx_underrun tx_reset_drop holds idle')

# RECOVERY TIMING
# The clock monitor declares usb_clk lost after 64 core cycles (0.68 us). We hold the clock
# stopped for 15 times that, so a slow restart of the FIFO chip cannot cut the gap short.
USB_RESET_HOLD = 10e-6
BRIDGE_REJOIN = 43.7e-6                  # 4,096 core cycles of usb_clk before the bridge runs
RECOVERY_ATTEMPTS = 3

# FLASH
SLOTS = {'A': 0x000000, 'fallback': 0x400000, 'B': 0x800000}
SLOT_SIZE = 0x400000
FLASH_SIZE = 0x1000000
PAGE = 256
BLOCK = 0x10000
PROTECTED = ((0x400000, 0x800000, 'the fallback slot'),
             (0xFF0000, 0x1000000, 'the last 64 KiB block'))
READ_GROUP = 4096                        # data bytes per flash read command

WREN, WRDI, RDSR, READ, PP, BE64 = 0x06, 0x04, 0x05, 0x03, 0x02, 0xD8
WIP = 0x01

PAGE_TIMEOUT = 0.05
BLOCK_TIMEOUT = 5.0
MDIO_TIMEOUT = 0.002
PHASE_TIMEOUT = 0.001
FRAME_MAX_SETTLE = 2e-6                  # a FRAME_MAX write reaches every receive MAC within this

_TRANSFER = [[bytes((0x46, last, value)) for value in range(256)] for last in (0, 1)]


class _Command:
    __slots__ = ('kind', 'request', 'code', 'length', 'address', 'value', 'group',
                 'payload', 'count')

    def __init__(self, kind, request, code, length, address=None, value=None, group=None,
                 count=1):
        self.kind = kind
        self.request = request
        self.code = code
        self.length = length
        self.address = address
        self.value = value
        self.group = group
        self.payload = None
        self.count = count               # transfers in a flash slice, 1 otherwise


class _FlashGroup:
    """Flash commands that are restarted together after a recovery."""
    __slots__ = ('entries', 'busy', 'on_done', 'left')

    def __init__(self, busy, on_done):
        self.entries = []
        self.busy = busy
        self.on_done = on_done
        self.left = 0

    def data(self):
        return b''.join(entry.payload for entry in self.entries)


def _protected_overlap(address, length):
    for start, end, name in PROTECTED:
        if address < end and start < address + length:
            return start, end, name
    return None


def _check_frame_max(value):
    if not regs.FRAME_MAX_RANGE[0] <= value <= regs.FRAME_MAX_RANGE[1]:
        raise PdError('FRAME_MAX = %d bytes is outside %d to %d' % ((value,) + regs.FRAME_MAX_RANGE))


def _setting_keys(settings):
    """Settings by the settings file's names, also when given by register names."""
    result = {}
    for key, value in settings.items():
        name = key.lower()
        if name not in ('window', 'tick', 'frame_max', 'preference', 'exclude', 'select', 'seed', 'mask',
                        'seed_lo', 'seed_hi', 'mask_lo', 'mask_hi'):
            raise PdError('unknown setting %r' % key)
        result[name] = value
    for word in ('seed', 'mask'):
        if word in result:
            if word + '_lo' in result or word + '_hi' in result:
                raise PdError('%s is given whole and by halves' % word)
            result[word + '_lo'] = result[word] & 0xFFFFFFFF
            result[word + '_hi'] = result.pop(word) >> 32
    return result


class Device:
    def __init__(self, transport, window=None):
        self.transport = transport
        self.window = window if window is not None else 1 << 30
        if self.window < 1:
            raise ValueError('the window must hold at least one request')

        # Bytes in flight in each direction stay within the FIFO chip's own buffers. A write
        # then never waits on the bridge, and the bridge never stalls for good on a full
        # buffer toward a host that is itself blocked in a write.
        self._request_limit = transport.fifo_to_device
        self._response_limit = transport.fifo_to_host
        self._flush_request = self._request_limit // 2 - 8
        self._flush_response = self._response_limit // 2 - 8
        self._slice = min(self._flush_request // 3, self._flush_response // 2)

        self.timeout_base = 0.002
        self.timeout_per_command = 10e-6
        self._unsent = []
        self._unsent_request = 0
        self._unsent_response = 0
        self._batches = collections.deque()
        self._request_bytes = 0
        self._response_bytes = 0
        self._commands = 0
        self._refused = None
        self.identity = None
        self.last_flags = None
        self.recoveries = 0

    # PIPELINE
    def _fits(self, command):
        return (self._request_bytes + len(command.request) <= self._request_limit
                and self._response_bytes + command.length <= self._response_limit
                and self._commands + 1 <= self.window)

    def _submit(self, command):
        while not self._fits(command) and (self._unsent or self._batches):
            if self._unsent:
                self._flush()
            self._collect_batch()
        self._unsent.append(command)
        self._request_bytes += len(command.request)
        self._response_bytes += command.length
        self._commands += 1
        self._unsent_request += len(command.request)
        self._unsent_response += command.length
        if (self._unsent_request >= self._flush_request
                or self._unsent_response >= self._flush_response):
            self._flush()
        return command

    def _flush(self):
        if not self._unsent:
            return
        batch = self._unsent
        self._unsent = []
        self._unsent_request = self._unsent_response = 0
        self._batches.append(batch)
        try:
            self.transport.write(b''.join(command.request for command in batch))
        except TransportTimeout:
            self._recover(b'')

    def _collect_batch(self):
        if not self._batches:
            return
        batch = self._batches[0]
        need = sum(command.length for command in batch)
        timeout = self._timeout(sum(command.count for command in batch))
        data = self._read_exact(need, timeout)
        if len(data) < need:
            self._recover(data)
            return
        self._batches.popleft()
        self._parse(batch, data)
        self._release(batch)

    def drain(self):
        """Send everything queued and wait for every response."""
        self._flush()
        while self._batches:
            self._collect_batch()
        if self._refused is not None:
            command, followed = self._refused
            self._refused = None
            raise Refused('%s = 0x%08X refused (S = 1); %d later request%s had been sent'
                          % (regs.resolve(command.address)[1], command.value, followed,
                             '' if followed == 1 else 's'))

    def _timeout(self, commands):
        return self.transport.latency + self.timeout_base + self.timeout_per_command * commands

    def _read_exact(self, count, timeout):
        transport = self.transport
        data = bytearray()
        deadline = transport.now() + timeout
        while len(data) < count:
            left = deadline - transport.now()
            if left <= 0:
                break
            data += transport.read(count - len(data), left)
        return bytes(data)

    def _release(self, batch):
        for command in batch:
            self._request_bytes -= len(command.request)
            self._response_bytes -= command.length
            self._commands -= 1

    def _parse(self, batch, data):
        offset = 0
        for index, command in enumerate(batch):
            response = data[offset:offset + command.length]
            offset += command.length
            try:
                self._check(command, response)
            except _BadResponse as error:
                raise self._protocol_error(str(error)) from None
            self._accept(command, len(batch) - index - 1)

    def _accept(self, command, later_in_batch):
        if command.kind == 'write' and command.payload == 1 and self._refused is None:
            # Requests already sent cannot be taken back. They run, and nothing more is
            # sent until the caller has seen the refusal.
            later = later_in_batch + sum(len(other) for other in self._batches)
            later += len(self._unsent)
            self._refused = (command, later)
            self._release(self._unsent)
            self._unsent = []
            self._unsent_request = self._unsent_response = 0
        self._finish(command)

    @staticmethod
    def _check(command, response):
        if len(response) < command.length:
            raise _BadResponse('short response to %s' % command.kind)
        if response[0] == 0x7F:
            raise _BadResponse('the bridge did not take %s as a request' % command.kind)
        if command.kind == 'flash':
            if response[0::2] != bytes((0x66,)) * command.count:
                raise _BadResponse('flash transfer answered %s' % response[:8].hex())
            command.payload = response[1::2]
            return
        if response[0] != command.code:
            raise _BadResponse('expected 0x%02X for %s, got 0x%02X'
                               % (command.code, command.kind, response[0]))
        if command.kind == 'read':
            command.payload = int.from_bytes(response[1:5], 'big')
        elif command.kind == 'write':
            if response[1] not in (0, 1):
                raise _BadResponse('write status 0x%02X' % response[1])
            command.payload = response[1]
        else:
            command.payload = response[1]

    def _finish(self, command):
        group = command.group
        if group is not None:
            group.left -= 1
            if group.left == 0 and group.on_done is not None:
                group.on_done(group.data())

    def _protocol_error(self, message):
        # The stream position is lost, so drop what is in flight and find a command boundary.
        self._unsent = []
        self._unsent_request = self._unsent_response = 0
        self._batches.clear()
        self._request_bytes = self._response_bytes = self._commands = 0
        try:
            self._resync()
        except _Silent:
            message += ', and the bridge did not answer after a usb reset'
        return ProtocolError(message + '; the requests in flight were dropped')

    # RECOVERY
    def _recover(self, partial):
        """Time-out: usb reset, then finish every request whose response is missing."""
        batch = self._batches[0] if self._batches else []
        done = 0
        offset = 0
        if self._batches:
            self._batches.popleft()
        for command in batch:
            try:
                self._check(command, partial[offset:offset + command.length])
            except _BadResponse:
                break
            offset += command.length
            done += 1
            self._accept(command, len(batch) - done)

        pending = list(batch[done:])
        for other in self._batches:
            pending.extend(other)
        pending.extend(self._unsent)
        self._batches.clear()
        self._unsent = []
        self._unsent_request = self._unsent_response = 0
        self._request_bytes = self._response_bytes = self._commands = 0
        self.recoveries += 1

        units = []
        for command in pending:
            if command.group is None:
                units.append(command)
            elif not units or units[-1] is not command.group:
                units.append(command.group)

        unknown = []
        for attempt in range(RECOVERY_ATTEMPTS):
            try:
                self._resync()
                if any(isinstance(unit, _FlashGroup) for unit in units):
                    self._replay_flash_idle()
                while units:
                    self._replay(units[0], unknown)
                    units.pop(0)
                break
            except _Silent:
                continue
        else:
            raise PdError('no response from the bridge after %d usb resets'
                          % RECOVERY_ATTEMPTS)

        if unknown:
            raise Unknown('the effect of %s is unknown after a usb reset'
                          % ', '.join('%s = 0x%08X' % (regs.resolve(c.address)[1], c.value)
                                      for c in unknown))

    def _resync(self):
        transport = self.transport
        try:
            transport.usb_reset(USB_RESET_HOLD)
        except TransportTimeout:
            raise _Silent() from None

        # The bridge sends nothing while in reset, so every byte that still arrives is a
        # response from before the reset.
        for _ in range(64):
            if not transport.read(4096, transport.latency + 2 * BRIDGE_REJOIN):
                break

        # The bridge takes no byte until it leaves reset, so every poll sent meanwhile waits
        # in the FIFO chip and is answered later. Each answer must be read.
        request = bytes((0x52, 0, 0))
        wait = transport.latency + 4 * BRIDGE_REJOIN
        polls = 0
        first = b''
        deadline = transport.now() + 50 * wait
        try:
            while not first and transport.now() < deadline:
                transport.write(request)
                polls += 1
                first = self._read_exact(1, wait)
        except TransportTimeout:
            raise _Silent() from None
        if not first:
            raise _Silent()
        rest = self._read_exact(5 * polls - 1, wait + self._timeout(polls))
        answers = first + rest
        if len(answers) < 5 * polls:
            raise _Silent()
        for index in range(polls):
            answer = answers[5 * index:5 * index + 5]
            value = int.from_bytes(answer[1:5], 'big')
            if answer[0] != 0x72 or regs.decode_id(value)[0] is None:
                raise _Silent()
            if self.identity is not None and value != self.identity.raw:
                raise PdError('ID reads 0x%08X after a usb reset, 0x%08X before'
                              % (value, self.identity.raw))

    def _exchange(self, command):
        transport = self.transport
        try:
            transport.write(command.request)
        except TransportTimeout:
            raise _Silent() from None
        response = self._read_exact(command.length, self._timeout(command.count))
        try:
            self._check(command, response)
        except _BadResponse:
            raise _Silent() from None
        return command.payload

    def _replay_flash_idle(self):
        deadline = self.transport.now() + BLOCK_TIMEOUT
        while self._exchange(self._flash_slices([[RDSR, 0]], None)[0])[1] & WIP:
            if self.transport.now() > deadline:
                raise PdError('the flash stays busy after a usb reset')
            self.transport.sleep(1e-4)
        self._exchange(self._flash_slices([[WRDI]], None)[0])

    def _replay(self, unit, unknown):
        if isinstance(unit, _FlashGroup):
            for entry in unit.entries:
                self._exchange(entry)
            if unit.busy:
                deadline = self.transport.now() + BLOCK_TIMEOUT
                while self._exchange(self._flash_slices([[RDSR, 0]], None)[0])[1] & WIP:
                    if self.transport.now() > deadline:
                        raise PdError('the flash stays busy after a restarted command')
                    self.transport.sleep(1e-4)
            if unit.on_done is not None:
                unit.on_done(unit.data())
            return

        command = unit
        if command.kind != 'write':
            self._exchange(command)
            return
        if regs.self_clearing(command.address, command.value):
            unknown.append(command)
            return
        expected = regs.expected_readback(command.address, command.value)
        if expected is not None:
            mask = regs.readback_mask(command.address)
            if self._exchange(self._read_command(command.address)) & mask == expected:
                command.payload = 0
                return
        if self._exchange(command) == 1:
            raise Refused('%s = 0x%08X refused (S = 1) when written again after a usb reset'
                          % (regs.resolve(command.address)[1], command.value))

    # REGISTERS
    @staticmethod
    def _read_command(address):
        return _Command('read', bytes((0x52,)) + address.to_bytes(2, 'big'), 0x72, 5, address)

    def _queue_read(self, address):
        return self._submit(self._read_command(address))

    def _queue_write(self, address, value):
        if not 0 <= value < 1 << 32:
            raise ValueError('0x%X does not fit a 32-bit register' % value)
        request = bytes((0x57,)) + address.to_bytes(2, 'big') + value.to_bytes(4, 'big')
        return self._submit(_Command('write', request, 0x77, 2, address, value))

    def read_many(self, addresses):
        commands = [self._queue_read(address) for address in addresses]
        self.drain()
        return [command.payload for command in commands]

    def read(self, reg):
        address, _, counter = regs.resolve(reg)
        if counter:
            low, high = self.read_many([address, address + 4])
            return high << 32 | low
        return self.read_many([address])[0]

    def write(self, reg, value):
        address, name, counter = regs.resolve(reg)
        if counter:
            raise PdError('%s is a counter and cannot be written' % name)
        self._queue_write(address, value)
        self.drain()
        if regs.leaves_busy(address, value):
            self._wait_idle(address)

    def write_many(self, pairs):
        """Register writes sent back to back, each answered before the call returns."""
        for reg, value in pairs:
            address, name, counter = regs.resolve(reg)
            if regs.leaves_busy(address, value):
                self.drain()
                self.write(address, value)
            else:
                self._queue_write(address, value)
        self.drain()

    def _wait_idle(self, address):
        if address == regs.REGISTERS['MDIO_CMD'][0]:
            self._poll(address, 1 << 31, MDIO_TIMEOUT, 'MDIO access')
        else:
            self._poll(address, 1, MDIO_TIMEOUT, 'table debug access')

    def _poll(self, address, busy, timeout, what, interval=0.0):
        transport = self.transport
        deadline = transport.now() + timeout + transport.latency
        while True:
            value = self.read(address)
            if not value & busy:
                return value
            if transport.now() > deadline:
                raise PdError('%s still busy after %.0f us' % (what, timeout * 1e6))
            if interval:
                transport.sleep(interval)

    def identify(self):
        value = self.read('ID')
        variant, version = regs.decode_id(value)
        if variant is None:
            raise ProtocolError('ID reads 0x%08X, which names no image' % value)
        self.identity = Identity(variant, version, value)
        return self.identity

    def status(self):
        return regs.decode_status(self.read('STATUS'))

    def _variant(self):
        if self.identity is None:
            self.identify()
        return self.identity.variant

    # SNAPSHOTS
    def snapshot(self):
        command = self._submit(_Command('snapshot', b'\x53', 0x73, 2))
        self.drain()
        self.last_flags = command.payload
        return command.payload

    def counters(self):
        """Every counter that the image counts, as {(name, phy): value}; phy is None for the
        global counters of group 15."""
        names = regs.counter_list(self._variant())
        addresses = []
        for name, phy in names:
            address = regs.counter_address(name, phy)
            addresses += [address, address + 4]
        words = self.read_many(addresses)
        return {key: words[2 * k + 1] << 32 | words[2 * k] for k, key in enumerate(names)}

    def check_identity(self, counters):
        """ADMITTED + TX_HELD = TX_FRAMES + TX_UNDERRUN + TX_RESET_DROP per tool PHY."""
        rows = []
        for phy in regs.TOOL_PORTS[self._variant()]:
            admitted = counters[('ADMITTED', phy)]
            held = counters[('TX_HELD', phy)]
            frames = counters[('TX_FRAMES', phy)]
            underran = counters[('TX_UNDERRUN', phy)]
            dropped = counters[('TX_RESET_DROP', phy)]
            rows.append((phy, admitted, held, frames, underran, dropped,
                         admitted + held == frames + underran + dropped))
        return rows

    def identity_report(self, interval=0.001):
        """Snapshots before and after `interval`, with each tool port's identity and whether
        the port was idle: wheel empty, sweep over, tx domain up and taking part, and the
        port's tx counters unchanged between the two snapshots."""
        tx_names = ('ADMITTED', 'TX_HELD', 'TX_FRAMES', 'TX_UNDERRUN', 'TX_RESET_DROP')
        first_status = self.status()
        first_flags = self.snapshot()
        first = self.counters()
        self.transport.sleep(interval)
        flags = self.snapshot()
        second = self.counters()
        status = self.status()
        quiet = (first_status['wheel_empty'] and status['wheel_empty']
                 and not status['sweep_busy'] and not (first_flags | flags) & 0x40)
        rows = []
        for phy, admitted, held, frames, underran, dropped, holds in self.check_identity(second):
            unchanged = all(first[(name, phy)] == second[(name, phy)] for name in tx_names)
            idle = quiet and unchanged and phy in status['tx_up']
            rows.append(IdentityRow(phy, admitted, held, frames, underran, dropped, holds, idle))
        return flags, second, rows

    # MDIO
    def _mdio(self, op, phy, register, value):
        if not 0 <= phy < 32 or not 0 <= register < 32 or not 0 <= value < 1 << 16:
            raise ValueError('MDIO PHY %d register %d value 0x%X out of range'
                             % (phy, register, value))
        self._poll('MDIO_CMD', 1 << 31, MDIO_TIMEOUT, 'MDIO access')
        self.write('MDIO_CMD', regs.MDIO_START | op << 26 | phy << 21 | register << 16 | value)

    def mdio_write(self, phy, reg, value):
        self._mdio(regs.MDIO_OP_WRITE, phy, reg, value)

    def mdio_read(self, phy, reg):
        self._mdio(regs.MDIO_OP_READ, phy, reg, 0)
        return self.read('MDIO_DATA') & 0xFFFF

    # CAPTURE PHASE
    def set_capture_phase(self, step):
        if not 0 <= step <= 7:
            raise ValueError('capture phase step %d is outside 0 to 7' % step)
        self.write('CAPTURE_PHASE', step)
        transport = self.transport
        deadline = transport.now() + PHASE_TIMEOUT + transport.latency
        while True:
            value = self.read('CAPTURE_PHASE')
            if not value >> 16 & 1 and value >> 8 & 7 == step and value & 7 == step:
                return value
            if transport.now() > deadline:
                raise PdError('CAPTURE_PHASE reads 0x%08X, step %d not reached' % (value, step))

    def capture_sweep(self, run_traffic, tap=0, tool=None, report=None, settle=1e-4):
        variant = self._variant()
        if variant == 'fallback':
            raise PdError('the capture sweep needs a variant image; the fallback has no buffer')
        if tool is None:
            tool = regs.TOOL_PORTS[variant][0]
        if tap not in regs.TAPS[variant] or tool not in regs.TOOL_PORTS[variant]:
            raise PdError('variant %s has no tap %d or tool PHY %d' % (variant, tap, tool))

        # Select off in variant A, so that every survivor leaves on tool PHY 4
        control = self.read('CONTROL') & 3
        self.write('CONTROL', regs.CONTROL_INGEST_EN)

        results = []
        for step in range(8):
            self.set_capture_phase(step)
            self.write('CONTROL', regs.CONTROL_INGEST_EN | regs.CONTROL_STATS_CLEAR)
            bad = run_traffic(step)
            self._wait_wheel_empty()
            self.transport.sleep(settle)
            flags = self.snapshot()
            parity = self.read('SRAM_PARITY_ERR')
            received = self.read('RX_FRAMES[%d]' % tap)
            sent = self.read('TX_FRAMES[%d]' % tool)
            taking_part = not flags & (1 << tap | 0x40)
            passed = (taking_part and parity == 0 and received > 0 and sent == received
                      and bad == 0)
            results.append((step, parity, received, sent, bad, passed))
            if report is not None:
                report(step, parity, received, sent, bad, passed, flags)

        passing = [step for step, *_, passed in results if passed]
        if not passing or passing != list(range(passing[0], passing[-1] + 1)):
            self.set_capture_phase(4)
            self.write('CONTROL', control)
            if not passing:
                raise PdError('no capture phase step passes; CAPTURE_PHASE is back at 4')
            raise PdError('the passing steps %s are not contiguous; CAPTURE_PHASE is back at 4'
                          % ', '.join(map(str, passing)))

        middle = len(passing) // 2
        if len(passing) % 2 == 0:
            lower, upper = passing[middle - 1], passing[middle]
            chosen = lower if abs(lower - 4) <= abs(upper - 4) else upper
        else:
            chosen = passing[middle]
        self.set_capture_phase(chosen)
        self.write('CONTROL', control)
        return chosen

    def _wait_wheel_empty(self, timeout=0.05):
        transport = self.transport
        deadline = transport.now() + timeout + transport.latency
        while not self.status()['wheel_empty']:
            if transport.now() > deadline:
                raise PdError('the wheel is not empty %.0f ms after the traffic' % (timeout * 1e3))
            transport.sleep(1e-5)

    # SETTINGS AND INGEST
    def apply_settings(self, settings):
        """Write the settings in the order of the bring-up notes; returns what was written."""
        variant = self._variant()
        if variant == 'fallback':
            raise PdError('the fallback image has no engine to set up')
        settings = _setting_keys(settings)

        writes = []
        if 'window' in settings:
            writes.append(('WINDOW', settings['window']))
        if 'tick' in settings:
            writes.append(('TICK', settings['tick']))
        if 'preference' in settings and variant == 'B':
            writes.append(('PREFERENCE', settings['preference']))
        for name in ('seed_lo', 'seed_hi', 'mask_lo', 'mask_hi'):
            if name in settings:
                writes.append((name.upper(), settings[name]))
        if 'exclude' in settings:
            writes.append(('EXCLUDE', settings['exclude']))
        if 'select' in settings and variant == 'A':
            control = self.read('CONTROL')
            select = regs.CONTROL_SELECT_EN if settings['select'] else 0
            writes.append(('CONTROL', control & ~regs.CONTROL_SELECT_EN & 3 | select))

        for name, value in writes:
            if name == 'WINDOW' and not regs.WINDOW_RANGE[0] <= value <= regs.WINDOW_RANGE[1]:
                raise PdError('W = %d cycles is outside %d to %d' % ((value,) + regs.WINDOW_RANGE))
            if name == 'TICK' and not regs.TICK_RANGE[0] <= value <= regs.TICK_RANGE[1]:
                raise PdError('T = %d cycles is outside %d to %d' % ((value,) + regs.TICK_RANGE))
        if 'frame_max' in settings:
            _check_frame_max(settings['frame_max'])
        self.write_many(writes)
        if 'frame_max' in settings:
            writes.append(('FRAME_MAX', self.set_frame_max(settings['frame_max'])))
        return writes

    def set_frame_max(self, value):
        """Write FRAME_MAX with ingest stopped and read it back; returns the value read. Ingest
        is restarted as it was, also when the write fails."""
        if self._variant() == 'fallback':
            raise PdError('the fallback image has no engine to set up')
        _check_frame_max(value)
        control = self.read('CONTROL') & 3
        running = control & regs.CONTROL_INGEST_EN
        if running:
            self.write('CONTROL', control & ~regs.CONTROL_INGEST_EN)
        try:
            self.write('FRAME_MAX', value)
            stored = self.read('FRAME_MAX') & regs.REGISTERS['FRAME_MAX'][1]

            # A frame that ends within 2 us of the write may still be judged by the old value.
            if running:
                self.transport.sleep(FRAME_MAX_SETTLE)
        finally:
            if running:
                self.write('CONTROL', control)
        if stored != value:
            raise PdError('FRAME_MAX reads %d after a write of %d' % (stored, value))
        return stored

    def start(self, clear=True):
        variant = self._variant()
        if variant == 'fallback':
            raise PdError('the fallback image has no engine to start')
        control = self.read('CONTROL') & 3
        if clear:
            self.write('CONTROL', control & ~regs.CONTROL_INGEST_EN | regs.CONTROL_STATS_CLEAR)
        value = regs.CONTROL_INGEST_EN
        if variant == 'A':
            value |= control & regs.CONTROL_SELECT_EN
        self.write('CONTROL', value)
        return value

    def stop(self):
        control = self.read('CONTROL') & 3
        self.write('CONTROL', control & ~regs.CONTROL_INGEST_EN)

    # FLASH
    def _flash_slices(self, commands, group):
        """Flash commands as transfer slices; bit 0 of C ends each command."""
        transfers = []
        for command in commands:
            transfers.extend(_TRANSFER[0][value] for value in command[:-1])
            transfers.append(_TRANSFER[1][command[-1]])
        entries = []
        for start in range(0, len(transfers), self._slice):
            part = transfers[start:start + self._slice]
            entries.append(_Command('flash', b''.join(part), 0x66, 2 * len(part), group=group,
                                    count=len(part)))
        return entries

    def _flash_queue(self, commands, busy=False, on_done=None):
        group = _FlashGroup(busy, on_done)
        group.entries = self._flash_slices(commands, group)
        group.left = len(group.entries)
        for entry in group.entries:
            self._submit(entry)
        return group

    def flash_status(self):
        result = []
        self._flash_queue([[RDSR, 0]], on_done=result.append)
        self.drain()
        return result[0][1]

    def flash_wait(self, timeout, interval=1e-4):
        transport = self.transport
        deadline = transport.now() + timeout + transport.latency
        while True:
            status = self.flash_status()
            if not status & WIP:
                return status
            if transport.now() > deadline:
                raise PdError('flash still busy after %.3f s (status 0x%02X)' % (timeout, status))
            transport.sleep(interval)

    def _check_range(self, address, length, allow_protected, action):
        if address < 0 or length < 0 or address + length > FLASH_SIZE:
            raise PdError('0x%06X + %d lies outside the 16 MiB flash' % (address, length))
        overlap = _protected_overlap(address, length)
        if overlap and not allow_protected:
            start, end, name = overlap
            raise PdError('refusing to %s 0x%06X to 0x%06X, which overlaps %s (0x%06X to '
                          '0x%06X); it recovers a board with a bad variant slot'
                          % (action, address, address + length - 1, name, start, end - 1))

    def flash_read(self, addr, length):
        self._check_range(addr, length, True, 'read')
        out = bytearray(length)

        def keep(offset):
            def done(data):
                out[offset:offset + len(data) - 4] = data[4:]
            return done

        for offset in range(0, length, READ_GROUP):
            size = min(READ_GROUP, length - offset)
            address = addr + offset
            command = [READ, address >> 16 & 0xFF, address >> 8 & 0xFF, address & 0xFF]
            self._flash_queue([command + [0] * size], on_done=keep(offset))
        self.drain()
        return bytes(out)

    def flash_erase(self, addr, length, allow_protected=False, progress=None):
        if addr % BLOCK or length % BLOCK:
            raise PdError('erase 0x%06X + 0x%X is not on 64 KiB blocks' % (addr, length))
        self._check_range(addr, length, allow_protected, 'erase')
        self.flash_wait(BLOCK_TIMEOUT)
        for address in range(addr, addr + length, BLOCK):
            self._flash_queue([[WREN], [BE64, address >> 16 & 0xFF, address >> 8 & 0xFF, 0]],
                              busy=True)
            self.drain()
            self.flash_wait(BLOCK_TIMEOUT)
            if progress is not None:
                progress('erase', address + BLOCK - addr, length)

    def flash_write(self, addr, data, verify=True, allow_protected=False, progress=None):
        """Program the data, erasing first only when a bit must go from 0 to 1. An erase
        covers every 64 KiB block that the data touches, and the bytes of those blocks outside
        the data are read first and written back."""
        data = bytes(data)
        self._check_range(addr, len(data), allow_protected, 'write')
        current = self.flash_read(addr, len(data))
        wanted = int.from_bytes(data, 'big')
        start, image, verified = addr, data, [(addr, data)]
        if int.from_bytes(current, 'big') & wanted != wanted:
            first = addr - addr % BLOCK
            last = -(-(addr + len(data)) // BLOCK) * BLOCK
            self._check_range(first, last - first, allow_protected, 'erase')
            end = addr + len(data)
            head = self.flash_read(first, addr - first) if addr > first else b''
            tail = self.flash_read(end, last - end) if last > end else b''
            self.flash_erase(first, last - first, allow_protected, progress)
            start, image, current = first, head + data + tail, b''
            verified += [(first, head), (end, tail)]

        # Pages follow the flash's own 256-byte pages, so a program never wraps
        offset = 0
        while offset < len(image):
            size = PAGE - (start + offset) % PAGE
            page = image[offset:offset + size]
            if page.count(0xFF) < len(page) and page != current[offset:offset + size]:
                address = start + offset
                program = [PP, address >> 16 & 0xFF, address >> 8 & 0xFF, address & 0xFF]
                self._flash_queue([[WREN], program + list(page)], busy=True)

                # The flash ignores everything but a status read while it programs
                self.drain()
                self.flash_wait(PAGE_TIMEOUT, interval=5e-5)
            offset += len(page)
            if progress is not None:
                progress('program', offset, len(image))

        if verify:
            for index, (address, part) in enumerate(verified):
                if index == 0 or part.count(0xFF) < len(part):
                    self.flash_verify(address, part)

    def flash_verify(self, addr, data):
        readback = self.flash_read(addr, len(data))
        if readback != bytes(data):
            wrong = [k for k in range(len(data)) if readback[k] != data[k]]
            raise PdError('flash verify failed: %d byte%s differ, the first at 0x%06X '
                          '(0x%02X read, 0x%02X expected)'
                          % (len(wrong), '' if len(wrong) == 1 else 's', addr + wrong[0],
                             readback[wrong[0]], data[wrong[0]]))
