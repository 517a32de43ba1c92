from collections import deque

from pdctl.transport import Transport, TransportTimeout

CORE_CYCLE = 1 / 93.75e6
USB_LOSS_HOLD = 64 * CORE_CYCLE
USB_RELEASE = 4096 * CORE_CYCLE
MDIO_FRAME = 64 * 426.667e-9
PHASE_STEP = 9 * CORE_CYCLE

ID_CODES = {'A': 0x41, 'B': 0x42, 'fallback': 0x46}
TOOL_PHYS = {'A': (4, 5), 'B': (5,), 'fallback': ()}
TAPS = {'A': (0, 1, 2, 3), 'B': (0, 1, 2, 3, 4), 'fallback': ()}

COUNTER_GROUPS = ['RX_FRAMES', 'RX_BYTES', 'RX_FCS_ERR', 'RX_LEN_ERR', 'RX_SOF_DROP',
                  'DUP_DROP', 'REPLACED', 'UNTRACKED', 'SURVIVORS', 'LATE', 'ADMITTED',
                  'RATE_DROP', 'TX_RESET_DROP', 'TX_FRAMES', 'TX_BYTES', None, 'TX_HELD',
                  'TX_UNDERRUN']
GLOBAL_COUNTERS = ['WHEEL_FULL', 'DOUBLE_FREE', 'SRAM_PARITY_ERR', 'LOOKUPS', 'RELEASES',
                   'BAD_RECORDS']
RX_GROUPS = range(0, 5)
TX_GROUPS = (13, 14, 17)

REGISTERS = {
    'ID': 0x0000, 'CONTROL': 0x0004, 'RESET': 0x0008, 'STATUS': 0x000C, 'WINDOW': 0x0010,
    'TICK': 0x0014, 'LATENCY': 0x0018, 'DELAY': 0x001C, 'SEED_LO': 0x0020, 'SEED_HI': 0x0024,
    'MASK_LO': 0x0028, 'MASK_HI': 0x002C, 'EXCLUDE': 0x0030, 'PREFERENCE': 0x0034,
    'CAPTURE_PHASE': 0x0038, 'FRAME_MAX': 0x003C, 'SNAPSHOT': 0x0040, 'MDIO_CMD': 0x0050, 'MDIO_DATA': 0x0054,
    'DBG_LOC': 0x0060, 'DBG_CMD': 0x0064, 'DBG_DATA0': 0x0070, 'DBG_DATA1': 0x0074,
    'DBG_DATA2': 0x0078,
}

REQUEST_LENGTH = {0x52: 3, 0x57: 7, 0x53: 1, 0x46: 3}


def counter_index(name, phy=0):
    if name in GLOBAL_COUNTERS:
        return 8 * 15 + GLOBAL_COUNTERS.index(name)
    return 8 * COUNTER_GROUPS.index(name) + phy


def counter_address(name, phy=0):
    return 0x1000 + 8 * counter_index(name, phy)


class Fault:
    """One injected fault, armed for the (skip+1)-th request that `match(fake, request)` accepts."""

    def __init__(self, kind, match, skip=0, mid_byte=False):
        self.kind = kind
        self.match = match
        self.skip = skip
        self.mid_byte = mid_byte
        self.fired = False


class FakeFlash:
    """128 Mbit SPI NOR with 256-byte pages and 4 KiB, 32 KiB and 64 KiB erase."""

    SIZE = 1 << 24

    def __init__(self, program_time=0.5e-3, erase_time=20e-3, jedec=(0x00, 0x40, 0x18)):
        self.memory = bytearray(b'\xff' * self.SIZE)
        self.program_time = program_time
        self.erase_time = erase_time
        self.jedec = jedec
        self.selected = False
        self.command = []
        self.write_enable = False
        self.busy_until = 0.0
        self.ignored = []
        self.commands = []
        self.programs = []
        self.erases = []
        self.stuck = {}

    def busy(self, now):
        return now < self.busy_until

    def status(self, now):
        return (1 if self.busy(now) else 0) | (2 if self.write_enable else 0)

    def transfer(self, now, data):
        self.selected = True
        position = len(self.command)
        self.command.append(data)
        opcode = self.command[0]
        if opcode == 0x05 and position > 0:
            return self.status(now)
        if opcode == 0x9F and 1 <= position <= 3:
            return self.jedec[position - 1]
        if opcode in (0x03, 0x0B) and not self.busy(now):
            first = 4 if opcode == 0x03 else 5
            if position >= first:
                return self.memory[(self._address() + position - first) % self.SIZE]
        return 0xFF

    def _address(self):
        return (self.command[1] << 16) | (self.command[2] << 8) | self.command[3]

    def deselect(self, now, mid_byte=False):
        if not self.selected:
            return
        command, self.command, self.selected = self.command, [], False
        if mid_byte or not command:
            return
        self.commands.append((now, bytes(command)))
        opcode = command[0]
        if self.busy(now):
            if opcode != 0x05:
                self.ignored.append((now, bytes(command)))
            return
        if opcode == 0x06:
            self.write_enable = True
        elif opcode == 0x04:
            self.write_enable = False
        elif opcode == 0x02 and len(command) > 4 and self.write_enable:
            self._program(now, command)
        elif opcode in (0x20, 0x52, 0xD8) and len(command) == 4 and self.write_enable:
            size = {0x20: 0x1000, 0x52: 0x8000, 0xD8: 0x10000}[opcode]
            base = ((command[1] << 16) | (command[2] << 8) | command[3]) & ~(size - 1)
            self.memory[base:base + size] = b'\xff' * size
            self.erases.append((base, size))
            self.write_enable = False
            self.busy_until = now + self.erase_time
        elif opcode in (0x60, 0xC7) and len(command) == 1 and self.write_enable:
            self.memory[:] = b'\xff' * self.SIZE
            self.erases.append((0, self.SIZE))
            self.write_enable = False
            self.busy_until = now + 100 * self.erase_time

    def _program(self, now, command):
        address = (command[1] << 16) | (command[2] << 8) | command[3]
        page = address & ~0xFF

        # Bytes past the end of the page wrap to its start, and a later byte replaces an earlier one.
        latch = {}
        for k, value in enumerate(command[4:]):
            latch[page + ((address + k) & 0xFF)] = value
        for target, value in latch.items():
            self.memory[target] &= value & self.stuck.get(target, 0xFF)
        self.programs.append((address, len(command) - 4))
        self.write_enable = False
        self.busy_until = now + self.program_time


class FakeTransport(Transport):
    """The bridge, register file, MDIO, statistics and flash path behind the byte protocol."""

    def __init__(self, variant='A', flash=None, command_time=0.2e-6, flash_transfer_time=0.7e-6):
        self.write_timeout = 0.5
        self.fifo_to_host = 1024
        self.fifo_to_device = 1024
        self.variant = variant
        self.clock = 0.0
        self.command_time = command_time
        self.flash_transfer_time = flash_transfer_time
        self.flash = flash or FakeFlash()

        # FIFO chip and bridge
        self.to_device = deque()
        self.to_host = deque()
        self.held = None
        self.stalled = False
        self.stall_mid_byte = False
        self.ready_at = 0.0
        self.written = bytearray()
        self.requests = []
        self.faults = []
        self.usb_resets = []
        self.timeouts = 0
        self.response_ends = deque()
        self.host_read = 0
        self.response_bytes = 0
        self.max_outstanding = 0
        self.refusals = []
        self.refusal_end = None
        self.written_when_refused = None
        self.dead = False
        self.closed = False

        # register file
        self.values = {'CONTROL': 0x3, 'RESET': 0, 'WINDOW': 93768, 'TICK': 9375, 'FRAME_MAX': 9600,
                       'SEED_LO': 0xFFFFFFFF, 'SEED_HI': 0xFFFFFFFF, 'MASK_LO': 0xFFF,
                       'MASK_HI': 0, 'EXCLUDE': 0x7, 'PREFERENCE': 0x4688, 'SNAPSHOT': 0,
                       'MDIO_DATA': 0, 'DBG_LOC': 0, 'DBG_DATA0': 0, 'DBG_DATA1': 0,
                       'DBG_DATA2': 0}
        self.writes = []
        self.rx_up = 0x3F
        self.tx_up = True
        self.phase_target = 4
        self.phase_reached = 4
        self.phase_time = 0.0
        self.mdio_cmd = 0
        self.mdio_until = 0.0
        self.mdio_pending = None
        self.mdio_writes = []
        self.phys = {}
        self.live = {}
        self.latched = {}
        self.snapshots = 0

    # MODEL CONTROL
    def add_phy(self, address, registers=None):
        regs = [0x1000 + k for k in range(32)]
        regs[2], regs[3] = 0x0141, 0x0DD1
        for reg, value in (registers or {}).items():
            regs[reg] = value
        self.phys[address] = regs

    def set_counter(self, name, phy, value):
        self.live[counter_index(name, phy)] = value

    def add_counter(self, name, phy, value):
        index = counter_index(name, phy)
        self.live[index] = self.live.get(index, 0) + value

    def inject(self, kind, match, skip=0, mid_byte=False):
        """Arm a fault.

        'drop' executes the request and loses its response, 'lose' loses the request unexecuted,
        and after either the bridge takes and sends nothing until a usb reset. 'garble' turns
        the opcode into 0x00, 'refuse' answers a register write with S = 1 without executing it,
        and 'code' flips bit 4 of the response code. A 'drop' with mid_byte set stops a flash
        transfer inside its byte, so CS# rises there at the usb reset and the flash discards the
        command.
        """
        fault = Fault(kind, match, skip, mid_byte)
        self.faults.append(fault)
        return fault

    def register_value(self, name):
        return self._read_register(REGISTERS[name])

    def outstanding(self):
        return len(self.response_ends)

    # TRANSPORT
    def now(self):
        return self.clock

    def sleep(self, seconds):
        self.clock += max(0.0, seconds)
        self._run()

    def close(self):
        self.closed = True

    def write(self, data):
        data = bytes(data)
        self.written += data
        pending = deque(data)
        while pending:
            while pending and len(self.to_device) < self.fifo_to_device:
                self.to_device.append(pending.popleft())
            self._run()
            if pending and len(self.to_device) >= self.fifo_to_device:
                if not self.stalled and self.clock < self.ready_at:
                    self.clock = self.ready_at
                    continue
                self.clock += self.write_timeout
                self.timeouts += 1
                raise TransportTimeout(f'{len(pending)} bytes not taken')

    def read(self, count, timeout):
        self._run()
        if len(self.to_host) < count and not self.stalled and self.clock < self.ready_at \
                and self.ready_at <= self.clock + timeout:
            timeout -= self.ready_at - self.clock
            self.clock = self.ready_at
            self._run()
        if len(self.to_host) < count:
            self.clock += max(0.0, timeout)
            if count > 0 and not self.to_host:
                self.timeouts += 1
        taken = bytes(self.to_host.popleft() for _ in range(min(count, len(self.to_host))))
        self.host_read += len(taken)
        while self.response_ends and self.response_ends[0] <= self.host_read:
            self.response_ends.popleft()
        if self.refusal_end is not None and self.host_read >= self.refusal_end:
            self.written_when_refused = len(self.written)
            self.refusal_end = None
        self._run()
        return taken

    def usb_reset(self, hold):
        self.usb_resets.append((self.clock, hold))
        self.clock += hold
        if hold < USB_LOSS_HOLD:
            return

        # The FIFO chip leaves synchronous FIFO mode, so both of its buffers are lost, and
        # the bridge drops its read-ahead and raises CS# at once.
        self.flash.deselect(self.clock, mid_byte=self.stalled and self.stall_mid_byte)
        self.to_device.clear()
        self.to_host.clear()
        self.held = None
        self.stalled = False
        self.stall_mid_byte = False
        self.response_ends.clear()
        self.refusal_end = None
        self.host_read = 0
        self.response_bytes = 0
        self.ready_at = self.clock + USB_RELEASE

    # BRIDGE
    def _run(self):
        while not self.stalled and not self.dead and self.clock >= self.ready_at:

            # A response waits for room toward the host, and no byte is read meanwhile.
            if self.held is not None:
                if len(self.to_host) + len(self.held) > self.fifo_to_host:
                    return
                self.to_host.extend(self.held)
                self.response_bytes += len(self.held)
                if self.held[:2] == b'\x77\x01' and self.written_when_refused is None:
                    self.refusal_end = self.response_bytes
                self.response_ends.append(self.response_bytes)
                self.held = None
            if not self.to_device:
                return

            # whole request
            length = REQUEST_LENGTH.get(self.to_device[0], 1)
            if len(self.to_device) < length:
                return
            request = bytes(self.to_device.popleft() for _ in range(length))
            fault = self._fault_for(request)
            if fault and fault.kind == 'garble':
                self.to_device.extendleft(reversed(request[1:]))
                request = b'\x00'
            if fault and (fault.kind == 'lose' or fault.kind == 'drop' and fault.mid_byte):
                self._stall(fault)
                return
            response = self._execute(request, fault)
            if fault and fault.kind == 'drop':
                self._stall(fault)
                return
            self.held = response
            self.max_outstanding = max(self.max_outstanding, self._sent_unanswered())

    def _sent_unanswered(self):
        # Requests still queued toward the device are left out, because the bridge reads them
        # as soon as nothing blocks it.
        return len(self.response_ends) + 1

    def _fault_for(self, request):
        for fault in self.faults:
            if fault.fired or not fault.match(self, request):
                continue
            if fault.skip:
                fault.skip -= 1
                continue
            fault.fired = True
            return fault
        return None

    def _stall(self, fault):
        self.stalled = True
        self.stall_mid_byte = fault.mid_byte

    # COMMANDS
    def _execute(self, request, fault=None):
        opcode = request[0]
        if opcode == 0x52:
            self.clock += self.command_time
            address = (request[1] << 8) | request[2]
            response = bytes([0x72]) + self._read_register(address).to_bytes(4, 'big')
        elif opcode == 0x57:
            self.clock += self.command_time
            address = (request[1] << 8) | request[2]
            value = int.from_bytes(request[3:7], 'big')
            if fault and fault.kind == 'refuse':
                self.refusals.append((address, value))
                status = 1
            else:
                status = self._write_register(address, value)
            response = bytes([0x77, status])
        elif opcode == 0x53:
            self.clock += self.command_time
            response = bytes([0x73, self._snapshot()])
        elif opcode == 0x46:
            self.clock += self.flash_transfer_time
            control, data = request[1], request[2]
            result = self.flash.transfer(self.clock, data)
            if control & 1:
                self.flash.deselect(self.clock)
            response = bytes([0x66, result])
        else:
            response = b'\x7f'
        if fault and fault.kind == 'code':
            response = bytes([response[0] ^ 0x10]) + response[1:]
        self.requests.append((request, self.clock, response))
        return response

    def _read_register(self, address):
        self._advance()
        if address == 0x0000:
            return (ID_CODES[self.variant] << 24) | 0x010300
        if address == 0x000C:
            return self._status()
        if address == 0x0008:
            return self.values['RESET'] & 0x3F3F
        if address == 0x0038:
            busy = self.phase_reached != self.phase_target
            return self.phase_target | (self.phase_reached << 8) | (busy << 16)
        if address == 0x0050:
            busy = self.clock < self.mdio_until
            return (self.mdio_cmd & 0x7FFFFFFF) | (busy << 31)
        if address == 0x0018:
            return 448
        if address == 0x001C:
            return 96
        if 0x1000 <= address < 0x1000 + 8 * 144:
            index, word = divmod(address - 0x1000, 8)
            if word == 0:
                return self.latched.get(index, 0) & 0xFFFFFFFF
            if word == 4:
                return (self.latched.get(index, 0) >> 32) & 0xFFFFFFFF
            return 0
        for name, register in REGISTERS.items():
            if register == address and name in self.values:
                return self.values[name]
        return 0

    def _status(self):
        if self.variant == 'fallback':
            return 1 << 18
        tx = 0x3F & ~(self.values['RESET'] >> 8) if self.tx_up else 0
        return (self.rx_up & ~self.values['RESET'] & 0x3F) | (tx << 8) | (1 << 17) | (1 << 18) \
            | ((1 if self.tx_up else 0) << 19)

    def _write_register(self, address, value):
        self._advance()
        self.writes.append((self.clock, address, value))
        if address == 0x0050:
            if value >> 31:
                if self.clock < self.mdio_until:
                    self.refusals.append((address, value))
                    return 1
                self.mdio_cmd = value
                self.mdio_until = self.clock + MDIO_FRAME
                self.mdio_pending = value
            else:
                self.mdio_cmd = value
            return 0
        if address == 0x0064:
            return 0
        if address == 0x0038:
            self.phase_target = value & 7
            self.phase_time = max(self.phase_time, self.clock)
            return 0
        if address == 0x0004:
            if value & 0x100 and self.variant != 'fallback':
                self.live = {}
            self.values['CONTROL'] = value & 0x3
            return 0
        if address == 0x0008:
            self.values['RESET'] = value & 0x3F3F
            return 0
        if address == 0x0010:
            self.values['WINDOW'] = min(max(value, 938), 93768)
            return 0
        if address == 0x0014:
            self.values['TICK'] = min(max(value, 7663), 30500)
            return 0
        if address == 0x003C:
            if self.values['CONTROL'] & 1:
                self.refusals.append((address, value))
                return 1
            self.values['FRAME_MAX'] = min(max(value, 1518), 9600)
            return 0
        masks = {0x0020: 0xFFFFFFFF, 0x0024: 0xFFFFFFFF, 0x0028: 0xFFFFFFFF,
                 0x002C: 0xFFFFFFFF, 0x0030: 0x1F, 0x0034: 0x7FFF, 0x0060: 0x3FFF,
                 0x0070: 0xFFFFFFFF, 0x0074: 0xFFFFFFFF, 0x0078: 0xFF}
        for name, register in REGISTERS.items():
            if register == address and address in masks:
                self.values[name] = value & masks[address]
        return 0

    def _advance(self):
        # MDIO completion
        if self.mdio_pending is not None and self.clock >= self.mdio_until:
            command, self.mdio_pending = self.mdio_pending, None
            op, phy, reg, data = (command >> 26) & 3, (command >> 21) & 31, (command >> 16) & 31, \
                command & 0xFFFF
            if op == 1:
                self.mdio_writes.append((self.mdio_until, phy, reg, data))
                if phy in self.phys:
                    self.phys[phy][reg] = data
            elif op == 2:
                self.values['MDIO_DATA'] = self.phys[phy][reg] if phy in self.phys else 0xFFFF

        # capture phase steps
        steps = int((self.clock - self.phase_time) / PHASE_STEP)
        while steps > 0 and self.phase_reached != self.phase_target:
            self.phase_reached += 1 if self.phase_target > self.phase_reached else -1
            self.phase_time += PHASE_STEP
            steps -= 1
        if self.phase_reached == self.phase_target:
            self.phase_time = self.clock

    def _snapshot(self):
        self.snapshots += 1
        if self.variant == 'fallback':
            self.values['SNAPSHOT'] = 0x7F
            return 0x7F
        flags = (~self.rx_up & 0x3F) | (0 if self.tx_up else 0x40)
        for index, value in list(self.live.items()) + [(k, 0) for k in self.latched
                                                       if k not in self.live]:
            group, phy = divmod(index, 8)
            if group in RX_GROUPS and flags >> phy & 1:
                continue
            if group in TX_GROUPS and flags & 0x40:
                continue
            self.latched[index] = value
        self.values['SNAPSHOT'] = flags
        return flags


def parse_requests(stream):
    """Split a host byte stream into requests."""
    requests, position = [], 0
    while position < len(stream):
        length = REQUEST_LENGTH.get(stream[position], 1)
        requests.append(bytes(stream[position:position + length]))
        position += length
    return requests


def flash_commands(stream):
    """Group the flash transfers of a host byte stream into flash commands, split at the C bit."""
    commands, current = [], []
    for request in parse_requests(stream):
        if request[0] != 0x46:
            continue
        current.append(request[2])
        if request[1] & 1:
            commands.append(bytes(current))
            current = []
    return commands, bytes(current)
