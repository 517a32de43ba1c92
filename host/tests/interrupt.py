from pdctl.transport import Transport

from fake import REQUEST_LENGTH


class Interrupter(Transport):
    """Cuts the host byte stream once, inside a chosen request, until the next usb reset.

    `where(request, flash_command)` is asked for every request that the host writes, with the
    bytes of the flash command sent so far, and returns None or the offset in the request at
    which the stream stops. The bytes before the cut reach the bridge. The rest, and everything
    written until the host forces a usb reset, are lost as the FIFO chip loses them when it leaves
    synchronous FIFO mode. With `hold_responses` the responses that arrive after the cut are kept
    from the host as well, as if the usb clock had stopped with them in the bridge.
    """

    def __init__(self, inner, where, hold_responses=False):
        self.inner = inner
        self.where = where
        self.hold_responses = hold_responses
        self.cut = False
        self.fired = False
        self.cut_at = None
        self.lost = bytearray()
        self.parse = bytearray()
        self.flash_command = bytearray()

    def __getattr__(self, name):
        return getattr(self.inner, name)

    @property
    def write_timeout(self):
        return self.inner.write_timeout

    @write_timeout.setter
    def write_timeout(self, value):
        self.inner.write_timeout = value

    @property
    def fifo_to_host(self):
        return self.inner.fifo_to_host

    @property
    def fifo_to_device(self):
        return self.inner.fifo_to_device

    def write(self, data):
        data = bytes(data)
        if self.cut:
            self.lost += data
            return
        for position, byte in enumerate(data):
            self.parse.append(byte)
            length = REQUEST_LENGTH.get(self.parse[0], 1)
            if len(self.parse) < length:
                continue
            request = bytes(self.parse)
            self.parse.clear()
            offset = None if self.fired else self.where(request, bytes(self.flash_command))
            if offset is not None:
                end = position + 1 - length + offset
                if end > 0:
                    self.inner.write(data[:end])
                self.cut = self.fired = True
                self.cut_at = self.inner.now()
                self.lost += data[end:]
                return
            if request[0] == 0x46:
                self.flash_command.append(request[2])
                if request[1] & 1:
                    self.flash_command.clear()
        self.inner.write(data)

    def read(self, count, timeout):
        if self.cut and self.hold_responses:
            self.inner.sleep(timeout)
            return b''
        return self.inner.read(count, timeout)

    def usb_reset(self, hold):
        self.cut = False
        self.parse.clear()
        self.flash_command.clear()
        self.inner.usb_reset(hold)

    def sleep(self, seconds):
        self.inner.sleep(seconds)

    def now(self):
        return self.inner.now()

    def close(self):
        self.inner.close()


def in_page_data(index, page=0):
    """Cut before data byte `index` of page program number `page`, inside its transfer."""
    seen = {'pages': 0}

    def where(request, flash_command):
        if request[0] != 0x46 or flash_command[:1] != b'\x02' or len(flash_command) != 4 + index:
            return None
        seen['pages'] += 1
        return 2 if seen['pages'] == page + 1 else None
    return where


def in_register_write(address, offset=4):
    def where(request, flash_command):
        if request[0] == 0x57 and int.from_bytes(request[1:3], 'big') == address:
            return offset
        return None
    return where


class Watcher(Interrupter):
    """Calls `hook(request, flash_command)` before each request reaches the bridge, and never cuts."""

    def __init__(self, inner, hook):
        def where(request, flash_command):
            hook(request, flash_command)

        super().__init__(inner, where)
