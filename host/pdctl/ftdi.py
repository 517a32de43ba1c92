import time

from .transport import Transport, TransportTimeout


class FtdiTransport(Transport):
    latency = 0.02                       # latency timer, USB scheduling and libusb time-outs

    def __init__(self, url, interface=None):
        try:
            import ftdi1
        except ImportError:
            raise RuntimeError("the FIFO chip is reached through libftdi's Python binding "
                               '(module ftdi1, Debian package python3-ftdi1), '
                               'which is not installed') from None
        self._ftdi = ftdi1
        self._context = ftdi1.new()
        if self._context is None:
            raise OSError('libftdi could not allocate a context')
        if interface is not None:
            self._check(ftdi1.set_interface(self._context, interface), 'select interface')
        self._check(ftdi1.usb_open_string(self._context, url), 'open %s' % url)
        self._open = True
        self._context.usb_write_timeout = int(self.write_timeout * 1000)
        self._context.usb_read_timeout = 5
        self._enter_fifo_mode()

    def _check(self, code, what):
        if code < 0:
            raise OSError('%s: %s' % (what, self._ftdi.get_error_string(self._context)))
        return code

    def _enter_fifo_mode(self):
        ftdi1, context = self._ftdi, self._context
        self._check(ftdi1.set_bitmode(context, 0xFF, ftdi1.BITMODE_RESET), 'leave FIFO mode')
        time.sleep(0.01)
        self._check(ftdi1.set_latency_timer(context, 2), 'set latency timer')
        self._check(ftdi1.read_data_set_chunksize(context, 0x10000), 'set read chunk size')
        self._check(ftdi1.write_data_set_chunksize(context, 0x10000), 'set write chunk size')
        self._check(ftdi1.setflowctrl(context, ftdi1.SIO_RTS_CTS_HS), 'set flow control')
        self._check(ftdi1.set_bitmode(context, 0xFF, ftdi1.BITMODE_SYNCFF),
                    'enter synchronous FIFO mode')
        self._check(ftdi1.tcioflush(context), 'purge buffers')

    def write(self, data):
        code = self._ftdi.write_data(self._context, bytes(data))
        if code < len(data):
            raise TransportTimeout('the FIFO chip took %d of %d bytes' % (max(code, 0), len(data)))

    def read(self, count, timeout):
        data = bytearray()
        deadline = time.monotonic() + timeout
        while len(data) < count:
            code, chunk = self._ftdi.read_data(self._context, count - len(data))
            self._check(code, 'read')
            data += chunk[:code]
            if len(data) >= count or time.monotonic() >= deadline:
                break
            if not code:
                time.sleep(2e-4)
        return bytes(data)

    def usb_reset(self, hold):
        # Leaving synchronous FIFO mode stops CLKOUT, which the clock monitor takes as a
        # lost usb_clk. The USB control transfers alone take far longer than the hold.
        ftdi1, context = self._ftdi, self._context
        self._check(ftdi1.set_bitmode(context, 0xFF, ftdi1.BITMODE_RESET), 'leave FIFO mode')
        time.sleep(max(hold, 1e-3))
        self._check(ftdi1.tcioflush(context), 'purge buffers')
        self._check(ftdi1.set_bitmode(context, 0xFF, ftdi1.BITMODE_SYNCFF),
                    'enter synchronous FIFO mode')

    def close(self):
        if getattr(self, '_open', False):
            self._ftdi.set_bitmode(self._context, 0xFF, self._ftdi.BITMODE_RESET)
            self._ftdi.usb_close(self._context)
            self._open = False
        if getattr(self, '_context', None) is not None:
            self._ftdi.free(self._context)
            self._context = None
