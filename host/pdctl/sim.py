import os
import random
import socket
import struct
import subprocess
import sys
import tempfile
import zlib
from pathlib import Path

from .transport import Transport, TransportTimeout

REPOSITORY = Path(__file__).resolve().parents[2]

# REQUESTS
WRITE, READ, RUN, USB_RESET, FLASH_PEEK, FLASH_POKE, MDIO_REGS, FRAMES = range(1, 9)
TOOL_COUNTS, SRAM_WINDOW, ERRORS, FLASH_LOG, FINISH, CLOSE, FIFO_LEVELS = range(9, 16)

OK, TIMEOUT, ERROR, ENDED = range(4)

PS = 1e12


class SimError(RuntimeError):
    """The simulator refused a request, ended or died."""


class SimTransport(Transport):
    """The FIFO chip of a Verilator top level, driven over a socket pair.

    Simulated time moves only inside a call of this transport, so every time-out of the library
    and of a test is counted in simulated time and a run repeats exactly.

    Besides the Transport interface, tests can use:

        send_frames(tap, count, seed, length=(64, 1518))  distinct IPv4/UDP frames, queued at line rate
        tool_frames(phy), tool_fcs_errors(phy)           frames decoded on a PHY's transmit pins
        set_sram_window(early_ns, late_ns)               SRAM clock to valid data, and hold after the next edge
        flash_peek(addr, n), flash_poke(addr, data)      the flash model's memory, in no simulated time
        flash_log()                                      [(seconds, 'program' | 'erase' | 'abort', addr, length)]
        mdio_phy_regs(phy)                               the 32 registers of the PHY model at an address
        fifo_levels()                                    bytes in the chip toward the device and toward the host
        model_errors()                                   errors that the board models have counted
        finish(timeout)                                  drain, read every counter into the trace, end the run
        check()                                          the model's checker on the trace and the derived case
    """

    def __init__(self, variant, build_dir=None, plusargs=(), case=None, run_dir=None):
        if variant not in ("A", "B", "fallback"):
            raise ValueError("variant must be A, B or fallback, not %r" % (variant,))
        self.variant = variant
        self.write_timeout = 0.5
        self.fifo_to_host = 1024
        self.fifo_to_device = 1024
        self._now_ps = 0
        self._frame_number = 0

        build = Path(build_dir) if build_dir else REPOSITORY / "build" / "cosim"
        binary = build / variant / "Vcosim"
        if not binary.is_file():
            raise SimError("no co-simulation binary at %s (make cosim-%s)" % (binary, variant))
        if run_dir is None:
            (build / variant / "runs").mkdir(parents=True, exist_ok=True)
            run_dir = tempfile.mkdtemp(prefix="run-", dir=build / variant / "runs")
        self.run_dir = Path(run_dir)
        self.run_dir.mkdir(parents=True, exist_ok=True)
        self.trace_path = self.run_dir / "cosim.trace"
        self.case_path = self.run_dir / "cosim.case"
        self.log_path = self.run_dir / "sim.log"

        # An empty case keeps the testbench's case readers quiet when no case is given.
        if case is None:
            case = self.run_dir / "empty.case"
            case.write_text("")

        ours, theirs = socket.socketpair()
        self._sock = ours
        arguments = [str(binary), "+cosim_fd=%d" % theirs.fileno(), "+case=%s" % Path(case).resolve(),
                     "+trace=%s" % self.trace_path, "+case_out=%s" % self.case_path]
        arguments += list(plusargs)
        self._log = open(self.log_path, "w")
        self._process = subprocess.Popen(arguments, cwd=self.run_dir, pass_fds=(theirs.fileno(),),
                                         stdout=self._log, stderr=subprocess.STDOUT)
        theirs.close()

    # LINK
    def _receive(self, length):
        data = bytearray()
        while len(data) < length:
            chunk = self._sock.recv(length - len(data))
            if not chunk:
                self._process.wait(timeout=10)
                raise SimError("the simulator ended (exit %s), see %s:\n%s"
                               % (self._process.returncode, self.log_path, self.log_tail()))
            data += chunk
        return bytes(data)

    def _call(self, request, payload=b"", allowed=(OK,)):
        self._sock.sendall(struct.pack("<BI", request, len(payload)) + payload)
        status, now_ps, length = struct.unpack("<BQI", self._receive(13))
        data = self._receive(length)
        self._now_ps = now_ps
        if status == ENDED:
            raise SimError("the simulation has ended")
        if status not in allowed:
            raise SimError("request %d refused by the simulator (status %d)" % (request, status))
        return status, data

    def log_tail(self, lines=20):
        self._log.flush()
        try:
            return "".join(open(self.log_path).readlines()[-lines:])
        except OSError:
            return ""

    # TRANSPORT
    def write(self, data):
        data = bytes(data)
        timeout_ps = int(round(self.write_timeout * PS))
        status, reply = self._call(WRITE, struct.pack("<Q", timeout_ps) + data, allowed=(OK, TIMEOUT))
        if status == TIMEOUT:
            taken, = struct.unpack("<I", reply)
            raise TransportTimeout("the FIFO chip took %d of %d bytes in %g s" % (taken, len(data), self.write_timeout))

    def read(self, count, timeout):
        _, data = self._call(READ, struct.pack("<IQ", count, int(round(max(timeout, 0.0) * PS))))
        return data

    def usb_reset(self, hold):
        self._call(USB_RESET, struct.pack("<Q", int(round(hold * PS))))

    def sleep(self, seconds):
        self._call(RUN, struct.pack("<Q", int(round(max(seconds, 0.0) * PS))))

    def now(self):
        return self._now_ps / PS

    def close(self):
        if self._process.poll() is None:
            try:
                self._call(CLOSE)
            except (SimError, OSError):
                pass
            try:
                self._process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                self._process.kill()
                self._process.wait()
        self._sock.close()
        self._log.close()

    def __enter__(self):
        return self

    def __exit__(self, *exc):
        self.close()

    # BOARD MODELS
    def send_frames(self, tap, count, seed, length=(64, 1518)):
        """Queue count distinct IPv4/UDP frames on a PHY, sent back to back from now on."""
        low, high = (length, length) if isinstance(length, int) else length
        if not 64 <= low <= high <= 16383:
            raise ValueError("frame lengths must lie in 64 to 16383 bytes, not %r" % (length,))
        generator = random.Random(seed)
        payload = bytearray(struct.pack("<I", tap))
        for _ in range(count):
            size = generator.randint(low, high)
            frame = self._frame(tap, size, generator)
            payload += struct.pack("<I", len(frame)) + frame
        self._call(FRAMES, bytes(payload))

    def _frame(self, tap, size, generator):
        self._frame_number += 1
        number = self._frame_number
        body = bytearray(struct.pack(">Q", number)) + bytes(generator.getrandbits(8) for _ in range(size - 54))
        udp = struct.pack(">HHHH", 1024 + tap, 4789, 8 + len(body), 0) + body
        header = bytearray(struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), number & 0xFFFF, 0, 64, 17, 0,
                                       bytes([10, 0, tap, 1]), bytes([10, 1, 0, 1])))
        total = sum(struct.unpack(">10H", bytes(header)))
        while total >> 16:
            total = (total & 0xFFFF) + (total >> 16)
        header[10:12] = struct.pack(">H", ~total & 0xFFFF)
        frame = bytes.fromhex("02005e000001") + bytes([2, 0, 0, 0, 0, tap]) + b"\x08\x00" + bytes(header) + udp
        return frame + struct.pack("<I", zlib.crc32(frame))

    def _tool_counts(self, phy):
        _, data = self._call(TOOL_COUNTS, struct.pack("<I", phy))
        return struct.unpack("<qq", data)

    def tool_frames(self, phy):
        return self._tool_counts(phy)[0]

    def tool_fcs_errors(self, phy):
        return self._tool_counts(phy)[1]

    def set_sram_window(self, early_ns, late_ns):
        """Both SRAM models' read data: valid from early_ns after the loading clock edge until
        late_ns after the next edge, both at the part's pins (3.8 and 1.5 by default)."""
        if not (early_ns > 0 and late_ns >= 0):
            raise ValueError("the window needs early_ns > 0 and late_ns >= 0, not %r, %r" % (early_ns, late_ns))
        self._call(SRAM_WINDOW, struct.pack("<dd", early_ns, late_ns))

    def flash_peek(self, addr, n):
        return self._call(FLASH_PEEK, struct.pack("<II", addr, n))[1]

    def flash_poke(self, addr, data):
        self._call(FLASH_POKE, struct.pack("<I", addr) + bytes(data))

    def flash_log(self):
        events = []
        for line in self._call(FLASH_LOG)[1].decode().splitlines():
            ns, kind, addr, length = line.split()
            events.append((float(ns) * 1e-9, kind, int(addr, 16), int(length)))
        return events

    def mdio_phy_regs(self, phy):
        data = self._call(MDIO_REGS, struct.pack("<I", phy))[1]
        return list(struct.unpack("<32H", data))

    def fifo_levels(self):
        return struct.unpack("<II", self._call(FIFO_LEVELS)[1])

    def model_errors(self):
        return struct.unpack("<i", self._call(ERRORS)[1])[0]

    # END OF RUN
    def finish(self, timeout=0.02):
        """Let the engine drain, take the final snapshot and counters into the trace, and end.

        Any bytes still in the FIFO chip are dropped first. Returns the trace path; the derived
        case beside it (case_path) holds the given case's frames, the queued frames and every
        register write that the bridge took, for `python3 -m pdmodel check`.
        """
        status, data = self._call(FINISH, struct.pack("<Q", int(round(timeout * PS))), allowed=(OK, TIMEOUT))
        if status == TIMEOUT:
            raise SimError("the run did not end within %g s of simulated time" % timeout)
        self.run_failed = struct.unpack("<i", data)[0] != 0
        return self.trace_path

    def check(self):
        """Run the model's checker on the finished run; returns (passed, report)."""
        environment = dict(os.environ, PYTHONPATH=str(REPOSITORY / "model"))
        result = subprocess.run([sys.executable, "-m", "pdmodel", "check", "--case", str(self.case_path),
                                 "--trace", str(self.trace_path), "--variant", self.variant],
                                cwd=REPOSITORY, env=environment, capture_output=True, text=True)
        return result.returncode == 0, result.stdout + result.stderr
