import statistics
import sys

from . import regs
from .caseio import frame_status, read_case, read_trace, unwrap
from .digest import digest, select_bit
from .engine import Engine, Frame, RegWrite

CONFIG_ADDRS = (regs.SEED_LO, regs.SEED_HI, regs.MASK_LO, regs.MASK_HI, regs.EXCLUDE, regs.CONTROL)
CONFIG_SETTLE_NS = 10000.0     # a host write reaches every parser well within this
REJOIN_NS = 60000.0            # 4,096 cycles of clean RXC plus margin
TS_SPREAD = 32                 # allowed deviation of a timestamp from the stimulus EOF, cycles
CFG_NAMES = {"W": regs.WINDOW, "T": regs.TICK, "PREF": regs.PREFERENCE}


class Report:
    def __init__(self, out):
        self.out = out
        self.passed = 0
        self.failed = 0

    def check(self, ok, message):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL " + message, file=self.out)
        return ok

    def note(self, message):
        print("note: " + message, file=self.out)


class DigestConfig:
    """Digest registers over stimulus time, from the case's host writes."""

    def __init__(self, writes):
        values = dict((addr, regs.RESET_VALUES[addr]) for addr in CONFIG_ADDRS)
        self.steps = [(float("-inf"), self.freeze(values))]
        for write in sorted(writes, key=lambda w: w.t):
            if write.addr in CONFIG_ADDRS:
                values[write.addr] = regs.stored_value(write.addr, write.value)
                self.steps.append((write.t, self.freeze(values)))

    @staticmethod
    def freeze(values):
        return (values[regs.SEED_HI] << 32 | values[regs.SEED_LO],
                values[regs.MASK_HI] << 32 | values[regs.MASK_LO],
                values[regs.EXCLUDE],
                bool(values[regs.CONTROL] & regs.CONTROL_SELECT_EN))

    def candidates(self, start, end):
        """Settings a parser may have used for a frame from start to end, newest last."""
        chosen = [value for t, value in self.steps if t <= start - CONFIG_SETTLE_NS][-1:]
        chosen += [value for t, value in self.steps if start - CONFIG_SETTLE_NS < t <= end]
        return chosen


def windows_of_trouble(case):
    """Per PHY, stimulus intervals in which a frame may be cut or never seen."""
    windows = {}
    stopped = {}
    for t, phy, action in sorted(case.clocks):
        if action == "stop":
            stopped.setdefault(phy, t)
        elif phy in stopped:
            windows.setdefault(phy, []).append((stopped.pop(phy), t + REJOIN_NS))
    for phy, t in stopped.items():
        windows.setdefault(phy, []).append((t, float("inf")))
    held = {}
    for write in sorted(case.writes, key=lambda w: w.t):
        if write.addr != regs.RESET:
            continue
        for phy in range(6):
            if write.value >> phy & 1:
                held.setdefault(phy, write.t)
            elif phy in held:
                windows.setdefault(phy, []).append((held.pop(phy), write.t + CONFIG_SETTLE_NS))
    for phy, t in held.items():
        windows.setdefault(phy, []).append((t, float("inf")))
    return windows


def pair_frames(case, trace, taps, config, report):
    """Pair stimulus frames with REC lines per tap; returns (pairs, unpaired)."""
    pairs = []
    unpaired = []
    by_tap = {}
    for frame in case.frames:
        by_tap.setdefault(frame.phy, []).append(frame)
    recs = {}
    for rec in trace.recs:
        recs.setdefault(rec.tap, []).append(rec)
    for tap in sorted(set(by_tap) | set(recs)):
        stimuli = by_tap.get(tap, [])
        lines = recs.get(tap, [])
        if lines and tap not in taps:
            report.check(False, "REC lines for PHY %d, which is not a tap" % tap)
            continue
        digests = [None] * len(stimuli)

        def allowed(k):
            if digests[k] is None:
                frame = stimuli[k]
                digests[k] = [digest(frame.data, seed, mask, exclude)
                              for seed, mask, exclude, _ in config.candidates(frame.start, frame.eof)]
            return digests[k]

        position = 0
        for rec in lines:
            found = None
            for k in range(position, len(stimuli)):
                if min(len(stimuli[k].data), 2047) == rec.len and rec.digest in allowed(k):
                    found = k
                    break
            if found is None:
                for k in range(position, len(stimuli)):
                    if min(len(stimuli[k].data), 2047) == rec.len:
                        found = k
                        break
            if found is None:
                report.check(False, "trace line %d: REC on tap %d (len %d, digest %016x) matches no stimulus frame"
                             % (rec.line, tap, rec.len, rec.digest))
                continue
            unpaired.extend(stimuli[position:found])
            pairs.append((stimuli[found], rec, allowed(found)))
            position = found + 1
        unpaired.extend(stimuli[position:])
    return pairs, unpaired


def hold_intervals(trace, tools, report):
    intervals = []
    started = {}
    for cyc, port, value in trace.holds:
        if not report.check(0 <= port < len(tools), "TXHOLD names tool port index %d" % port):
            continue
        phy = tools[port]
        if value and phy not in started:
            started[phy] = cyc
        elif not value and phy in started:
            intervals.append((started.pop(phy), cyc, phy))
    for phy, cyc in started.items():
        intervals.append((cyc, float("inf"), phy))
    return intervals


def uncertain_releases(releases, frame_data, intervals):
    """Releases that a tx_hold edge may have put on either side."""
    D, L = regs.D_CYCLES, regs.L_CYCLES
    uncertain = set()
    for k, release in enumerate(releases):
        for start, end, phy in intervals:
            if phy != release.phy:
                continue
            if any(release.due - L <= edge <= release.due + D + L for edge in (start, end)):
                uncertain.add(k)
            if release.outcome in ("ADMITTED", "FLUSHED"):
                wire = (3 * (len(frame_data[release.frame]) + 20) + 3) // 4
                if release.due <= start <= release.deadline + wire + 1:
                    uncertain.add(k)
    return uncertain


def _matches(sent, optional, data):
    if data == sent:
        return True
    return optional and 0 < len(data) < len(sent) and sent.startswith(data)


def compare_port(phy, releases, frame_data, uncertain, txs, report):
    expected = []
    for k, release in enumerate(releases):
        if release.phy == phy and (release.outcome == "ADMITTED" or k in uncertain):
            expected.append((release, frame_data[release.frame], k in uncertain))
    position = 0
    for count, (cyc, _, data, line) in enumerate(txs):
        k = position
        while k < len(expected) and not _matches(expected[k][1], expected[k][2], data):
            k += 1
        if k == len(expected):
            report.check(False, "trace line %d: PHY %d TX #%d at cycle %d is no frame the model sends next"
                         % (line, phy, count, cyc))
            continue
        for release, _, optional in expected[position:k]:
            if not optional:
                report.check(False, "PHY %d: model frame %d (due %d) is missing before TX #%d"
                             % (phy, release.frame, release.due, count))
        release, sent, _ = expected[k]
        if data != sent:
            report.note("PHY %d: TX at cycle %d is frame %d cut short by a transmit reset (%d of %d bytes)"
                        % (phy, cyc, release.frame, len(data), len(sent)))
        report.check(True, "")
        if release.virtual_start_q is not None:
            low = release.virtual_start_q // 4
            report.check(low <= cyc <= release.deadline,
                         "trace line %d: PHY %d frame %d left at cycle %d, outside [%d, %d]"
                         % (line, phy, release.frame, cyc, low, release.deadline))
        position = k + 1
    for release, _, optional in expected[position:]:
        if not optional:
            report.check(False, "PHY %d: model frame %d (due %d) never left" % (phy, release.frame, release.due))


def check(case_path, trace_path, variant, out=sys.stdout):
    report = Report(out)
    case = read_case(case_path)
    trace = read_trace(trace_path)
    for error in case.errors + trace.errors:
        report.check(False, error)
    engine = Engine(variant)
    taps, tools = engine.taps, engine.tools

    config = DigestConfig(case.writes)
    pairs, unpaired = pair_frames(case, trace, taps, config, report)
    pairs.sort(key=lambda p: (p[1].cyc, p[1].tap))

    # FRAMES FOR THE MODEL
    frames, digests, tool_bits, last_ts = [], [], [], {}
    for stimulus, rec, allowed in pairs:
        ts = unwrap(rec.cyc, rec.ts)
        report.check(rec.digest in allowed, "trace line %d: REC digest %016x of tap %d, model %s"
                     % (rec.line, rec.digest, rec.tap, " or ".join("%016x" % d for d in allowed)))
        len_ok, fcs_good = frame_status(stimulus.data, stimulus.error)
        # fcs_ok of a length error is not specified
        report.check(rec.len_ok == len_ok and (rec.fcs_ok == fcs_good or not len_ok),
                     "trace line %d: REC len_ok %d fcs_ok %d, model %d %d"
                     % (rec.line, rec.len_ok, rec.fcs_ok, len_ok, fcs_good))
        report.check(ts >= last_ts.get(rec.tap, ts), "trace line %d: tap %d timestamp %d goes backwards"
                     % (rec.line, rec.tap, ts))
        last_ts[rec.tap] = ts
        tool = None
        if variant == "A" and len_ok and fcs_good:
            options = {select_bit(stimulus.data) if select else 0
                       for _, _, _, select in config.candidates(stimulus.start, stimulus.eof)}
            report.check(rec.tool in options, "trace line %d: REC tool %d, model %s"
                         % (rec.line, rec.tool, sorted(options)))
            tool = rec.tool if rec.tool in options else min(options)
        frames.append(Frame(rec.tap, ts, stimulus.data, stimulus.error))
        digests.append(rec.digest if rec.digest in allowed else allowed[-1])
        tool_bits.append(tool)

    # TIMESTAMPS AGAINST STIMULUS
    if pairs:
        skews = [stim.eof * regs.CYCLES_PER_NS - frame.ts for (stim, _, _), frame in zip(pairs, frames)]
        offset = statistics.median(skews)
        for (stim, rec, _), skew in zip(pairs, skews):
            report.check(abs(skew - offset) <= TS_SPREAD,
                         "trace line %d: tap %d timestamp is %.1f cycles from its stimulus EOF (median offset)"
                         % (rec.line, rec.tap, offset - skew))

    # CONFIGURATION AND HOLDS
    writes = []
    for cyc, name, value in trace.cfgs:
        if name in CFG_NAMES:
            writes.append(RegWrite(cyc, CFG_NAMES[name], value))
        elif name != "INGEST":
            report.check(False, "CFG %s is not a known name" % name)
    intervals = hold_intervals(trace, tools, report)

    result = engine.run(frames, writes, intervals, digests=digests, tools=tool_bits)
    frame_data = [frame.data for frame in frames]
    releases = result.releases
    uncertain = uncertain_releases(releases, frame_data, intervals)

    # TOOL PORTS
    txs = {}
    for tx in trace.txs:
        txs.setdefault(tx[1], []).append(tx)
    for phy in sorted(txs):
        report.check(phy in tools, "TX on PHY %d, which is not a tool port" % phy)
    for phy in tools:
        compare_port(phy, releases, frame_data, uncertain, txs.get(phy, []), report)

    # COUNTERS
    expected = dict(result.counters)
    tolerance = {}
    trouble = windows_of_trouble(case)
    for stimulus in unpaired:
        len_ok, fcs_good = frame_status(stimulus.data, stimulus.error)
        phy = stimulus.phy
        expected[regs.RX_FRAMES + phy] += 1
        expected[regs.RX_BYTES + phy] += min(len(stimulus.data), 2047)
        if not len_ok:
            expected[regs.RX_LEN_ERR + phy] += 1
        elif not fcs_good:
            expected[regs.RX_FCS_ERR + phy] += 1
        expected[regs.RX_SOF_DROP + phy] += 1
        if any(a <= stimulus.eof and stimulus.start <= b for a, b in trouble.get(phy, [])):
            for group in (regs.RX_FRAMES, regs.RX_FCS_ERR, regs.RX_LEN_ERR, regs.RX_SOF_DROP):
                tolerance[group + phy] = tolerance.get(group + phy, 0) + 1
            tolerance[regs.RX_BYTES + phy] = tolerance.get(regs.RX_BYTES + phy, 0) + len(stimulus.data)
    cut = sum(1 for s in unpaired if any(a <= s.eof and s.start <= b for a, b in trouble.get(s.phy, [])))
    if cut:
        report.note("%d unpaired frames fall in a clock-stop or receive-reset window, so their receive "
                    "counters are compared within that tolerance" % cut)
    for phy in tools:
        near = [k for k in uncertain if releases[k].phy == phy]
        if not near:
            continue
        size = sum(len(frame_data[releases[k].frame]) for k in near)
        for group in (regs.ADMITTED, regs.RATE_DROP, regs.TX_RESET_DROP, regs.TX_FRAMES):
            tolerance[group + phy] = tolerance.get(group + phy, 0) + len(near)
        tolerance[regs.TX_BYTES + phy] = tolerance.get(regs.TX_BYTES + phy, 0) + size
        report.note("PHY %d: %d survivors have due times within [edge - D - L, edge + L] of a tx_hold edge "
                    "or were queued across one; each may be admitted or dropped, and the port's counters "
                    "are compared within +-%d frames" % (phy, len(near), len(near)))

    indices = sorted(set(regs.documented_counters()) | set(trace.counters))
    for index in indices:
        name = regs.counter_name(index)
        if index not in trace.counters:
            report.check(False, "no CNT line for %s (counter %d)" % (name, index))
            continue
        value, model = trace.counters[index], expected.get(index, 0)
        if index in (regs.DOUBLE_FREE,) or regs.LATE <= index < regs.LATE + 8:
            report.check(value == 0, "%s is %d and must be 0" % (name, value))
            continue
        slack = tolerance.get(index, 0)
        report.check(abs(value - model) <= slack, "%s is %d, model %d%s"
                     % (name, value, model, " (+-%d)" % slack if slack else ""))

    # SNAPSHOTS AND READS
    _check_snapshots(case, trace, trouble, report)
    for cyc, addr, data in trace.reads:
        if addr == regs.ID:
            report.check(data >> 24 == ord(variant), "ID reads %08x" % data)
        elif addr == regs.LATENCY:
            report.check(data == regs.L_CYCLES, "LATENCY reads %d" % data)
        elif addr == regs.DELAY:
            report.check(data == regs.D_CYCLES, "DELAY reads %d" % data)

    report.check(trace.done is not None, "no DONE line")
    print("%d passed, %d failed" % (report.passed, report.failed), file=out)
    return report.failed == 0


def _check_snapshots(case, trace, trouble, report):
    stops = {}
    for t, phy, action in sorted(case.clocks):
        if action == "stop":
            stops.setdefault(phy, []).append([t, float("inf")])
        elif stops.get(phy) and stops[phy][-1][1] == float("inf"):
            stops[phy][-1][1] = t
    times = list(case.snapshots) + [case.end]
    for (cyc, flags), t in zip(trace.snaps, times):
        for phy in range(6):
            down = [(a, b) for a, b in stops.get(phy, [])]
            if any(a + 5000 <= t <= b for a, b in down):
                report.check(flags >> phy & 1, "snapshot at cycle %d: PHY %d was stopped but its flag is clear"
                             % (cyc, phy))
            elif not any(a - 5000 <= t <= b + REJOIN_NS for a, b in trouble.get(phy, [])):
                report.check(not flags >> phy & 1, "snapshot at cycle %d: PHY %d flagged down" % (cyc, phy))


def main(args):
    try:
        ok = check(args.case, args.trace, args.variant)
    except OSError as error:
        print("FAIL cannot read %s" % error.filename)
        print("0 passed, 1 failed")
        return 1
    return 0 if ok else 1
