from pdmodel import gen, regs, synth
from pdmodel.check import check

STEP_PS = regs.CAPTURE_STEP_NS * 1000


def write_case(tmp_path, scenario, variant):
    path = tmp_path / ("%s_%s.case" % (variant.lower(), scenario))
    path.write_text(gen.generate(scenario, variant))
    return path


def run_check(tmp_path, case, lines, variant):
    trace = tmp_path / "edited.trace"
    trace.write_text("\n".join(lines) + "\n")
    report = tmp_path / "report.txt"
    with open(report, "w") as out:
        ok = check(str(case), str(trace), variant, out=out)
    return ok, report.read_text()


def model_lines(tmp_path, variant="A"):
    case = write_case(tmp_path, "capture_phase", variant)
    return case, synth.synthesize(str(case), variant).splitlines()


def step_indices(lines):
    return [k for k, line in enumerate(lines) if line.startswith("STEP ")]


# CASE CONTENTS

def test_case_reads_id_version_and_moves_within_the_window():
    for variant in "AB":
        lines = gen.generate("capture_phase", variant).splitlines()
        assert "R 100000 0000 00ffffff 00010300" in lines
        targets = [int(line.split()[3], 16) for line in lines if line.startswith("W ") and line.split()[2] == "0038"]
        assert len(targets) > 20
        assert min(targets) == 1 and max(targets) == 7
        assert targets[-1] == regs.CAPTURE_PHASE_RESET


def test_case_moves_the_phase_in_ingress_and_in_egress():
    lines = gen.generate("capture_phase", "B").splitlines()
    times = [float(line.split()[1]) for line in lines if line.startswith("W ") and line.split()[2] == "0038"]
    frames = [float(line.split()[1]) for line in lines if line.startswith("F ")]
    window = regs.W_MAX * regs.NS_PER_CYCLE
    assert any(min(frames) < t < max(frames) for t in times)
    assert any(min(frames) + window < t < max(frames) + window for t in times)


# CHECKER

def test_case_passes_on_a_model_trace(tmp_path):
    for variant in "AB":
        case, lines = model_lines(tmp_path, variant)
        assert len(step_indices(lines)) > 100
        ok, text = run_check(tmp_path, case, lines, variant)
        assert ok, text


def test_jump_of_two_steps_fails(tmp_path):
    case, lines = model_lines(tmp_path)
    steps = step_indices(lines)
    del lines[steps[1]]
    ok, text = run_check(tmp_path, case, lines, "A")
    assert not ok
    assert "not one step" in text


def test_steps_closer_than_nine_cycles_fail(tmp_path):
    case, lines = model_lines(tmp_path)
    steps = step_indices(lines)
    first = int(lines[steps[0]].split()[1])
    fields = lines[steps[1]].split()
    lines[steps[1]] = " ".join([fields[0], str(first + 3)] + fields[2:])
    ok, text = run_check(tmp_path, case, lines, "A")
    assert not ok
    assert "closer than a step takes" in text


def test_missing_steps_fail(tmp_path):
    case, lines = model_lines(tmp_path)
    lines = [line for line in lines if not line.startswith("STEP ")]
    ok, text = run_check(tmp_path, case, lines, "A")
    assert not ok
    assert "has no STEP line" in text


def test_wrong_final_phase_fails(tmp_path):
    case, lines = model_lines(tmp_path)
    steps = step_indices(lines)
    del lines[steps[-1]]
    ok, text = run_check(tmp_path, case, lines, "A")
    assert not ok
    assert "the last target written is 4" in text


def test_steps_without_any_access_after_fail(tmp_path):
    case, lines = model_lines(tmp_path)
    for k in step_indices(lines):
        lines[k] = lines[k][:-1] + "-"
    ok, text = run_check(tmp_path, case, lines, "A")
    assert not ok
    assert "no SRAM access in the first sram cycle after" in text


def test_step_in_a_case_without_writes_fails(tmp_path):
    case = write_case(tmp_path, "window_writes", "A")
    lines = synth.synthesize(str(case), "A").splitlines()
    lines.insert(1, "STEP 500 833 - W")
    ok, text = run_check(tmp_path, case, lines, "A")
    assert not ok
    assert "capture phase steps with no CAPTURE_PHASE write" in text


def test_old_version_in_id_fails(tmp_path):
    case, lines = model_lines(tmp_path)
    reads = [k for k, line in enumerate(lines) if line.startswith("RD ") and line.split()[2] == "0"]
    assert reads
    fields = lines[reads[0]].split()
    lines[reads[0]] = " ".join(fields[:3] + ["41000100"])
    ok, text = run_check(tmp_path, case, lines, "A")
    assert not ok
    assert "ID reads 41000100, expected 41010300" in text
