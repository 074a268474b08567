"""Self-checks of the revision 3 reference model at the recovery limit, on the patched copy in build/eco2/src."""

import dataclasses
import functools
import importlib.util
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
REV3_SOURCES = ROOT / "build" / "eco2" / "src"
REV3_CASES = ROOT / "tests" / "cases" / "rev3"
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import generate_rev3  # noqa: E402

CENSORED_BIT = 107
RECOVERED_BIT = 108
ID_PATTERN = re.compile(r"localparam logic \[31:0\] ID_VALUE = 32'h([0-9A-Fa-f]+);")


@functools.cache
def rev3_model():
    # Loaded under its own name, because tests/test_model.py has the release model as rvr_model.
    path = REV3_SOURCES / "model" / "rvr_model.py"
    if not path.is_file():
        pytest.fail(f"{path} is missing: run make eco2-sources first", pytrace=False)
    spec = importlib.util.spec_from_file_location("rvr_model_eco2", path)
    module = importlib.util.module_from_spec(spec)
    sys.modules[spec.name] = module
    spec.loader.exec_module(module)
    if not hasattr(module, "count_censored"):
        pytest.fail(f"{path} has no censored-gate count: eco/model.patch was not applied", pytrace=False)
    return module


@functools.cache
def generator():
    return generate_rev3.load_generator(rev3_model())


@functools.cache
def boundary_case():
    return generate_rev3.case_boundary(generator())


@functools.cache
def thresholds_case():
    case = generate_rev3.case_thresholds(generator())
    return case, case.run()


def gate_data(case, index):
    return [word for word, _, _ in case.draw.beats[32 * index:32 * (index + 1)]]


def gate_beats(case, index):
    return case.draw.beats[32 * index:32 * (index + 1)]


def ratio_of(model, decision):
    return model.lg(decision.coherent[decision.strong]) - model.lg(decision.coherent[decision.weak])


def at_limit(case, limit):
    return dataclasses.replace(case.draw.tables0, recovery_limit=limit)


def flags(word):
    return word >> RECOVERED_BIT & 1, word >> CENSORED_BIT & 1


# ID

def test_id_of_each_revision():
    ids = rev3_model().ID_VALUE
    assert ids == {1: 0x52565201, 2: 0x52565202, 3: 0x52565203}

    release = ID_PATTERN.search((ROOT / "rtl" / "rvr_regs.sv").read_text())
    revision2 = re.search(r"^\+\s*" + ID_PATTERN.pattern, (ROOT / "eco" / "rtl.patch").read_text(), re.M)
    revision3 = ID_PATTERN.search((REV3_SOURCES / "rtl" / "rvr_regs.sv").read_text())
    for revision, found in ((1, release), (2, revision2), (3, revision3)):
        assert found, f"no ID_VALUE of revision {revision}"
        assert int(found.group(1), 16) == ids[revision], f"revision {revision} gives ID {found.group(1)}"


# one gate at the limit and one step above it

@pytest.mark.parametrize("index", range(len(generate_rev3.BOUNDARY_GATES)))
def test_ratio_equal_to_limit_is_censored(index):
    model = rev3_model()
    case = boundary_case()
    ratio = case.ratios[index]
    tag = gate_beats(case, index)[0][1]

    outcome = model.process_gate(gate_data(case, index), tag, at_limit(case, ratio), 500)
    assert ratio_of(model, outcome.decision) == ratio
    assert outcome.decision.floor_ok
    assert outcome.decision.weak_censored, f"log ratio {ratio} at RECOVERY_LIMIT {ratio} is not censored"
    assert not outcome.decision.recover
    assert outcome.weak_beat is None
    assert flags(outcome.strong_beat) == (0, 1)

    stream = model.run_stream(gate_beats(case, index), at_limit(case, ratio), {0x0B: 500})
    assert stream.censored == 1, f"CENSORED_GATES {stream.censored} after one gate at the limit"
    assert stream.weak == []


@pytest.mark.parametrize("index", range(len(generate_rev3.BOUNDARY_GATES)))
def test_limit_one_above_ratio_is_the_first_to_recover(index):
    model = rev3_model()
    case = boundary_case()
    ratio = case.ratios[index]
    tag = gate_beats(case, index)[0][1]

    outcome = model.process_gate(gate_data(case, index), tag, at_limit(case, ratio + 1), 500)
    assert outcome.decision.recover, f"log ratio {ratio} at RECOVERY_LIMIT {ratio + 1} is not recovered"
    assert not outcome.decision.weak_censored
    assert outcome.weak_beat is not None
    assert flags(outcome.strong_beat) == (1, 0)

    # One step lower the same strong beat comes out censored, with only its two flags changed.
    censored = model.process_gate(gate_data(case, index), tag, at_limit(case, ratio), 500)
    flag_bits = 1 << RECOVERED_BIT | 1 << CENSORED_BIT
    assert flags(censored.strong_beat) == (0, 1), f"log ratio {ratio} recovered at RECOVERY_LIMIT {ratio}"
    assert outcome.strong_beat & ~flag_bits == censored.strong_beat & ~flag_bits

    stream = model.run_stream(gate_beats(case, index), at_limit(case, ratio + 1), {0x0B: 500})
    assert stream.censored == 0, f"CENSORED_GATES {stream.censored} after one recovered gate"
    assert stream.weak == [outcome.weak_beat]


def test_count_over_boundary_passes():
    # Every gate at its own limit, then every gate one step above it, as the testbench runs them
    model = rev3_model()
    case = boundary_case()
    count = 0
    for limit_step in (0, 1):
        for index, ratio in enumerate(case.ratios):
            stream = model.run_stream(gate_beats(case, index), at_limit(case, ratio + limit_step), {0x0B: 500})
            count = model.count_censored(count, stream.strong[0])
    assert count == len(case.ratios)


# the second table set of the thresholds case

def test_thresholds_case_on_the_revision_3_boundary():
    case, result = thresholds_case()
    generate_rev3.check_thresholds(generator(), case, result)
    limit = case.tables1.recovery_limit
    model = rev3_model()
    outcomes = [(ratio_of(model, gate.decision) - limit, gate.decision.recover, gate.decision.weak_censored)
                for gate, (_, recovered) in zip(result.gates, case.plan) if recovered is not None]
    assert sorted(set(outcomes)) == [(-1, True, False), (0, False, True)]


# committed case files

def read_words(path):
    lines = path.read_text().split("\n")
    assert lines[0] == generate_rev3.HEADER, path
    assert lines[-1] == "" and set(lines[-2]) == {"f"}, path
    return [int(line, 16) for line in lines[1:-2]]


def test_case_files_match_generator():
    case, result = thresholds_case()
    folder = REV3_CASES / "thresholds"
    assert read_words(folder / "expect_strong.hex") == result.strong
    assert read_words(folder / "expect_weak.hex") == result.weak
    assert (0x010 << 32 | case.tables1.recovery_limit) in read_words(folder / "tables1.hex")

    boundary = boundary_case()
    folder = REV3_CASES / "boundary"
    assert read_words(folder / "ratio.hex") == boundary.ratios
    assert read_words(folder / "expect_strong.hex") == [gate.strong_beat for gate in boundary.censored + boundary.recovered]
    assert read_words(folder / "expect_weak.hex") == [gate.weak_beat for gate in boundary.recovered]
    beats = boundary.draw.beats * 2
    assert read_words(folder / "beats.hex") == [int(last) << 80 | tag << 64 | data for data, tag, last in beats]
    gates = len(boundary.ratios)
    assert read_words(folder / "meta.hex") == [32 * 2 * gates, 32 * gates, 2 * gates, gates, 0, 2 * gates]
