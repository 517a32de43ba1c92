import time


class TransportTimeout(Exception):
    pass


class Transport:
    write_timeout = 0.5
    fifo_to_host = 1024                  # assumed FIFO chip buffer toward the host
    fifo_to_device = 1024                # assumed FIFO chip buffer toward the device

    # Longest time the transport itself may hold a byte on its way (USB scheduling and the
    # FIFO chip's latency timer). The library adds it to every response time-out.
    latency = 0.0

    def write(self, data):
        raise NotImplementedError

    def read(self, count, timeout):
        raise NotImplementedError

    def usb_reset(self, hold):
        raise NotImplementedError

    def sleep(self, seconds):
        time.sleep(seconds)

    def now(self):
        return time.monotonic()

    def close(self):
        pass

    def __enter__(self):
        return self

    def __exit__(self, *exc):
        self.close()
