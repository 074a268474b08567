"""Self-checks of the revision 2 reference model, on the patched copy in build/eco/src."""

import functools
import importlib.util
import re
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
ECO_SOURCES = ROOT / "build" / "eco" / "src"
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import generate  # noqa: E402
import rvr_model as release_model  # noqa: E402
from signals import Echo, hann_window  # noqa: E402

CENSORED_BIT = 107


@functools.cache
def eco_model():
    # Loaded under its own name, because tests/test_model.py has the release model as rvr_model.
    path = ECO_SOURCES / "model" / "rvr_model.py"
    if not path.is_file():
        pytest.fail(f"{path} is missing: run make eco-sources first", pytrace=False)
    spec = importlib.util.spec_from_file_location("rvr_model_eco", path)
    module = importlib.util.module_from_spec(spec)
    sys.modules[spec.name] = module
    spec.loader.exec_module(module)
    if not hasattr(module, "count_censored"):
        pytest.fail(f"{path} has no censored-gate count: eco/model.patch was not applied", pytrace=False)
    return module


def censored_bits(words):
    return sum(word >> CENSORED_BIT & 1 for word in words)


def mixed_tables():
    octaves = generate.octaves
    return generate.tables(generate.CODE0, hann_window(), release_model.DEFAULT_RULE,
                           octaves(3), octaves(3), octaves(5.5), 2)


def build_stream(seed, plan):
    case = generate.Case(f"censored_{seed}", seed, mixed_tables(), {0x07: 1000, 0x08: 500})
    starts = []
    for kind in plan:
        starts.append(len(case.beats))
        strong = int(case.rng.integers(4))
        weak = int((strong + 1 + case.rng.integers(3)) % 4)
        if kind == "single":
            power = generate.power_for(1000, case.rng.uniform(10, 18))
            case.add_gate([Echo(strong, case.rng.uniform(-4000, 4000), power)], 1000, 0x07, kind)
        elif kind == "recovered":
            case.two_trip(strong, weak, 5e6, case.rng.uniform(4, 7), 500, 0x08, kind)
        elif kind == "censored":
            case.two_trip(strong, weak, 5e6, case.rng.uniform(16, 20), 500, 0x08, kind)
        elif kind == "short":
            case.add_wrong_length(int(case.rng.integers(1, 32)), 0x07)
        else:
            case.add_wrong_length(int(case.rng.integers(33, 48)), 0x07)
    return case, starts


def random_plan(seed, gates):
    rng = np.random.default_rng(seed)
    kinds = ["single", "recovered", "censored", "short", "long"]
    weights = rng.dirichlet([2, 2, 2, 0.5, 0.5])
    plan = list(rng.choice(kinds, size=gates - 2, p=weights)) + ["recovered", "censored"]
    return [str(kind) for kind in rng.permutation(plan)]


def run(case, beats=None):
    return eco_model().run_stream(case.beats if beats is None else beats, case.tables0, case.noise0)


def check_count(result):
    count = result.censored
    beats = censored_bits(result.strong)
    decided = sum(gate.decision.weak_censored for gate in result.gates)
    assert count == beats, f"CENSORED_GATES {count}, strong beats with bit 107 set {beats}"
    assert count == decided, f"CENSORED_GATES {count}, censored decisions {decided}"
    assert censored_bits(result.weak) == 0, "a weak beat has weak_censored set"


# ID

def test_id_of_each_revision():
    ids = eco_model().ID_VALUE
    assert ids == {1: 0x52565201, 2: 0x52565202}

    pattern = re.compile(r"localparam logic \[31:0\] ID_VALUE = 32'h([0-9A-Fa-f]+);")
    for revision, path in ((1, ROOT / "rtl" / "rvr_regs.sv"), (2, ECO_SOURCES / "rtl" / "rvr_regs.sv")):
        found = pattern.search(path.read_text())
        assert found, f"no ID_VALUE in {path}"
        assert int(found.group(1), 16) == ids[revision], f"{path} gives ID {found.group(1)}"


# count over streams

@pytest.mark.parametrize("seed", [31, 32, 33])
def test_count_over_mixed_stream(seed):
    plan = random_plan(seed, 36)
    case, _ = build_stream(seed, plan)
    result = run(case)
    check_count(result)
    count = result.censored
    sent = plan.count("censored")
    assert count == sent, f"CENSORED_GATES {count}, censored gates sent {sent}"
    assert result.dropped == plan.count("short") + plan.count("long")
    assert len(result.weak) == plan.count("recovered")


def test_count_over_generated_cases():
    for build in generate.CASES:
        case = build()
        result = eco_model().run_stream(case.beats, case.tables0, case.noise0,
                                        case.tables1, case.noise1, case.switch)
        check_count(result)
        if case.name == "mixed":
            assert result.censored == 12


def test_count_restarts_after_core_reset():
    plan = ["censored", "recovered", "censored", "single", "censored", "short",
            "censored", "recovered", "censored"]
    case, starts = build_stream(41, plan)
    whole = run(case).censored
    assert whole == 5, f"CENSORED_GATES {whole} over the whole stream"

    # A reset 5 beats into the third gate leaves its tail as a short gate, which is dropped.
    tail = run(case, case.beats[starts[2] + 5:])
    check_count(tail)
    count = tail.censored
    assert count == 3, f"CENSORED_GATES {count} after the reset"
    assert tail.dropped == 2


# saturation

def test_counting_step_saturates():
    model = eco_model()
    record = model.TripRecord(power=4000, velocity=-300, width=20, trip=1, below_noise=False,
                              dealias_invalid=False)
    censored = model.moment_beat(0x1234, record, model.STRONG, False, True)
    recovered = model.moment_beat(0x1234, record, model.STRONG, True, False)
    weak = model.moment_beat(0x1234, record, model.WEAK, True, False)

    count = 0
    for _ in range(0xFFFE):
        count = model.count_censored(count, censored)
    assert count == 0xFFFE
    count = model.count_censored(count, censored)
    assert count == 0xFFFF
    for _ in range(3):
        count = model.count_censored(count, censored)
        assert count == 0xFFFF, f"count went from 0xFFFF to {count:#x}"

    assert model.count_censored(0x00FF, recovered) == 0x00FF
    assert model.count_censored(0x00FF, weak) == 0x00FF
    assert model.count_censored(0, censored) == 1


def test_stream_count_saturates(monkeypatch):
    # Every gate of the stream reuses one real censored outcome, so that 65,540 gates take seconds.
    model = eco_model()
    case, _ = build_stream(51, ["censored"])
    outcome = run(case).gates[0]
    assert outcome.decision.weak_censored
    monkeypatch.setattr(model, "process_gate", lambda beat_data, tag, tables, noise: outcome)

    gates = 0x10000 + 4
    result = run(case, case.beats * gates)
    count = result.censored
    assert len(result.strong) == gates
    assert count == 0xFFFF, f"CENSORED_GATES {count:#x} after {gates} censored gates"
