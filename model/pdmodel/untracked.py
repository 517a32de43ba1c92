import sys

from . import regs
from .caseio import place_frames, read_case, read_trace, unwrap
from .check import CFG_NAMES
from .engine import Engine, Frame, RegWrite

TAP_COUNTERS = (("UNTRACKED", regs.UNTRACKED), ("SURVIVORS", regs.SURVIVORS), ("DUP_DROP", regs.DUP_DROP),
                ("REPLACED", regs.REPLACED))
GLOBAL_COUNTERS = (("LOOKUPS", regs.LOOKUPS), ("RELEASES", regs.RELEASES), ("WHEEL_FULL", regs.WHEEL_FULL))
LISTED = 10


def copies_passed(survivors, taps, digests):
    """Survivors of each digest beyond the most frames that one tap sent of it.

    Every packet of the case is sent once on its own tap and copied on others, and a repeat
    on its own tap is a new packet, so a digest's packets number its frames on the tap that
    sent the most. A survivor beyond that is a copy that the table did not catch."""
    sent, kept = {}, {}
    for index, value in enumerate(digests):
        per_tap = sent.setdefault(value, {})
        per_tap[taps[index]] = per_tap.get(taps[index], 0) + 1
    for index in survivors:
        kept[digests[index]] = kept.get(digests[index], 0) + 1
    return sum(max(0, count - max(sent[value].values())) for value, count in kept.items())


def frame_at(handles, tap, rec, cyc):
    """Frame whose REC line last named record rec of tap at or before cyc."""
    found = None
    for seen, index in handles.get((tap, rec), []):
        if seen <= cyc:
            found = index
    return found


def check(case_path, trace_path, variant, out=sys.stdout):
    """Untracked frames, survivors and copies passed in a trace against the model on its own
    timestamps. Fails on any difference and when the model leaves no frame untracked at lookup
    step 2 or 4 or lets no copy pass."""
    errors = []

    def fail(message):
        errors.append(message)
        print("FAIL " + message, file=out)

    case = read_case(case_path)
    trace = read_trace(trace_path)
    for error in case.errors + trace.errors:
        fail(error)
    if trace.done is None:
        fail("%s has no DONE line" % trace_path)
    if case.clocks or case.resets or any(frame.wait for frame in case.frames):
        fail("the case stops a clock, resets a domain or waits for a port")
    if not trace.admissions:
        fail("the trace has no ADM lines, so its survivors are unknown")
    if errors:
        print("untracked: FAIL", file=out)
        return False

    # FRAMES ON THE RTL'S TIMESTAMPS
    placed = place_frames(case, {})
    taps, frames, lines, handles = [], [], [], {}
    for tap in regs.variant_taps(variant):
        stimulus = [f for f in placed if f.phy == tap]
        records = [r for r in trace.recs if r.tap == tap]
        if len(records) != len(stimulus):
            fail("tap %d: %d frames and %d records" % (tap, len(stimulus), len(records)))
            continue
        for frame, rec in zip(stimulus, records):
            handles.setdefault((tap, rec.rec), []).append((rec.cyc, len(frames)))
            frames.append(Frame(tap, unwrap(rec.cyc, rec.ts), frame.data, frame.error))
            taps.append(tap)
            lines.append(frame.line)
    if errors:
        print("untracked: FAIL", file=out)
        return False
    writes = [RegWrite(cyc, CFG_NAMES[name], value) for cyc, name, value in trace.cfgs if name in CFG_NAMES]
    result = Engine(variant).run(frames, writes)
    steps = result.table["untracked_step"]

    # COUNTERS
    print("%-10s" % "tap" + "".join("%12s %7s" % (name, "model") for name, _ in TAP_COUNTERS), file=out)
    differences = []
    for tap in regs.variant_taps(variant):
        row = "%-10d" % tap
        for name, group in TAP_COUNTERS:
            rtl = trace.counters.get(group + tap)
            model = result.counters[group + tap]
            row += "%12s %7d" % ("-" if rtl is None else rtl, model)
            if rtl != model:
                differences.append("%s[%d] is %s, model %d" % (name, tap, "missing" if rtl is None else rtl, model))
        print(row, file=out)
    for name, index in GLOBAL_COUNTERS:
        rtl = trace.counters.get(index)
        print("%-10s%12s %7d" % (name, "-" if rtl is None else rtl, result.counters[index]), file=out)
        if rtl != result.counters[index]:
            differences.append("%s is %s, model %d" % (name, "missing" if rtl is None else rtl, result.counters[index]))
    for message in differences:
        fail(message)

    # UNTRACKED FRAMES
    untracked = set()
    for cyc, tap, rec, line in trace.untracked:
        index = frame_at(handles, tap, rec, cyc)
        if index is None:
            fail("trace line %d: UNT of tap %d record %d, which has no REC line" % (line, tap, rec))
        elif index in untracked:
            fail("trace line %d: frame of case line %d untracked twice" % (line, lines[index]))
        else:
            untracked.add(index)
    only_rtl = sorted(untracked - set(steps))
    only_model = sorted(set(steps) - untracked)
    for index in only_rtl[:LISTED]:
        fail("case line %d, tap %d at cycle %d: untracked in the RTL, tracked in the model"
             % (lines[index], taps[index], frames[index].ts))
    for index in only_model[:LISTED]:
        fail("case line %d, tap %d at cycle %d: untracked at step %d in the model, not in the RTL"
             % (lines[index], taps[index], frames[index].ts, steps[index]))
    if len(only_rtl) + len(only_model) > 2 * LISTED:
        fail("%d frames untracked in the RTL only and %d in the model only" % (len(only_rtl), len(only_model)))
    step2 = sum(1 for step in steps.values() if step == 2)
    step4 = sum(1 for step in steps.values() if step == 4)
    print("frames untracked: RTL %d, model %d (step 2: %d, step 4: %d), %d in both"
          % (len(untracked), len(steps), step2, step4, len(untracked & set(steps))), file=out)

    # SURVIVORS AND COPIES PASSED
    survivors = set()
    for adm in trace.admissions:
        index = frame_at(handles, adm.tap, adm.rec, adm.cyc)
        if index is None:
            fail("trace line %d: ADM of tap %d record %d, which has no REC line" % (adm.line, adm.tap, adm.rec))
        else:
            survivors.add(index)
    # a variant B release offers the copy that replaced the held one, so frames are taken from the releases
    expected = {release.frame for release in result.releases}
    if survivors != expected:
        fail("%d survivors offered by the RTL only and %d released by the model only"
             % (len(survivors - expected), len(expected - survivors)))
    rtl_passed = copies_passed(survivors, taps, result.digests)
    model_passed = copies_passed(expected, taps, result.digests)
    print("survivors: RTL %d, model %d; copies passed: RTL %d, model %d"
          % (len(survivors), len(expected), rtl_passed, model_passed), file=out)
    if rtl_passed != model_passed:
        fail("%d copies passed in the RTL, model %d" % (rtl_passed, model_passed))

    # RUNS THAT SHOW NOTHING
    if not step2:
        fail("the model leaves no frame untracked at lookup step 2")
    if not step4:
        fail("the model leaves no frame untracked at lookup step 4")
    if not model_passed:
        fail("the model lets no copy pass")

    print("untracked: %s" % ("FAIL" if errors else "PASS"), file=out)
    return not errors


def main(args):
    try:
        ok = check(args.case, args.trace, args.variant)
    except OSError as error:
        print("FAIL cannot read %s" % error.filename)
        print("untracked: FAIL")
        return 1
    return 0 if ok else 1
